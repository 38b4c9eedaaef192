"""Writes the bad input of the shift coverage check: a level's shift
constraints with scan_en and test_mode held at 1 by case analysis, as they
were before the shift mode timed them, and a copy of a sign-off
configuration whose shift mode reads them.

    shift_held.py --config signoff/snook_tile_v2.toml --out DIR

DIR receives <level>_shift.sdc and the configuration under its own name.
Paths in the copy stay relative to the project's root, where the sign-off
runs."""
import argparse
import re
import sys
from pathlib import Path

HELD = """# test controls
# both are held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = args.config.read_text()
    shift = re.findall(r'\[\[mode\]\]\nname = "shift"\nsdc = \["([^"]+)"\]', text)
    if len(shift) != 1:
        sys.exit(f"shift_held: {args.config} has no single shift mode with one SDC")
    sdc = Path(shift[0]).read_text()
    # the test controls' paragraph runs from its heading to the next blank line
    paragraph = re.search(r"# test controls\n(?:#.*\n)*\n", sdc)
    if paragraph is None or "set_case_analysis" in sdc:
        sys.exit(f"shift_held: {shift[0]} has no free test controls' paragraph to replace")
    args.out.mkdir(parents=True, exist_ok=True)
    held = args.out / Path(shift[0]).name
    held.write_text(sdc[:paragraph.start()] + HELD + "\n" + sdc[paragraph.end():])
    config = args.out / args.config.name
    config.write_text(text.replace(f'sdc = ["{shift[0]}"]', f'sdc = ["{held}"]', 1))
    print(f"shift_held: {held} and {config}")


if __name__ == "__main__":
    main()
