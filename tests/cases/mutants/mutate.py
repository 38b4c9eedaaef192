#!/usr/bin/env python3
"""Write the RTL of one surviving mutant, or of a known-bad mutation, as a renamed module.

With --tile, also write the tile with the renamed unit in place of its own, for a unit
of the tile.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

# name: (source, [(line, text on that line, replacement)])
# A replacement given as an int takes the statement of that line, which turns
# a reset branch into the normal branch for one register.
MUTANTS = {
    "top_91": ("rtl/snook_regfile.sv", [
        (60, "beat_write && beat_bank == 1'(bank)", "(beat_write || (bank == 1 && slot == 0)) && beat_bank == 1'(bank)"),
    ]),
    "top_102": ("rtl/snook_window_ctrl.sv", [
        (301, "bwd_stage_read <= '0;", 304),
    ]),
    "tile_2": ("rtl/snook_fwd_bmu.sv", [
        (58, "(residue_q[iu] != 5'd0)", "1'b1"),
    ]),
    "top_90": ("rtl/snook_window_ctrl.sv", [
        (148, "fwd_index == INDEX_BITS'(LAST_STEP)", "1'b1"),
    ]),
    "tile_98": ("rtl/snook_window_ctrl.sv", [
        (232, "store_write <= 1'b0;", 236),
    ]),
    # a mutation that does change a port, for a proof's failing run
    "bad_slot_bank": ("rtl/snook_regfile.sv", [
        (60, "beat_write && beat_bank == 1'(bank)", "beat_write"),
    ]),
    "bad_fwd_free": ("rtl/snook_window_ctrl.sv", [
        (148, "!fwd_read || fwd_index == INDEX_BITS'(LAST_STEP)", "!fwd_read"),
    ]),
    "bad_dealer_stride": ("rtl/snook_dealer.sv", [
        (66, "target + 1'b1", "target + 2'd2"),
    ]),
    "bad_backward_delay": ("rtl/snook_window_ctrl.sv", [
        (55, "BACKWARD_DELAY = 2;", "BACKWARD_DELAY = 1;"),
    ]),
    "bad_store_read": ("rtl/snook_window_ctrl.sv", [
        (302, "store_read <= 1'b0;", 305),
    ]),
}


def statement(lines, number):
    return lines[number - 1].strip()


def mutate(name):
    source, edits = MUTANTS[name]
    lines = (ROOT / source).read_text().splitlines(keepends=True)

    for number, old, new in edits:
        line = lines[number - 1]
        if line.count(old) != 1:
            sys.exit(f"{source}:{number}: expected '{old}' once in: {line.rstrip()}")
        if isinstance(new, int):
            new = statement(lines, new)
        lines[number - 1] = line.replace(old, new)

    text = "".join(lines)
    module = re.search(r"^module (\w+)", text, re.M).group(1)
    text = re.sub(rf"^module {module}\b", f"module {module}_mutant", text, count=1, flags=re.M)
    return module, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("output")
    parser.add_argument("--tile", help="output for the tile that holds the mutant")
    args = parser.parse_args()

    module, text = mutate(args.name)
    pathlib.Path(args.output).write_text(text)
    print(f"{args.name}: {module}_mutant written to {args.output}")

    if args.tile:
        tile = (ROOT / "rtl/snook_tile.sv").read_text()
        top = (ROOT / "rtl/snook_sod.sv").read_text()
        if not re.search(rf"^  {module} ", tile, re.M) and len(re.findall(rf"^  {module} ", top, re.M)) == 1:
            print(f"{args.name}: {module} sits in the top, so no tile is written")
            return
        if len(re.findall(rf"^  {module} ", tile, re.M)) != 1 or tile.count("module snook_tile\n") != 1:
            sys.exit(f"expected one instance of {module} in rtl/snook_tile.sv")
        tile = re.sub(rf"^  {module} ", f"  {module}_mutant ", tile, flags=re.M)
        tile = tile.replace("module snook_tile\n", "module snook_tile_mutant\n")
        pathlib.Path(args.tile).write_text(tile)
        print(f"{args.name}: snook_tile_mutant written to {args.tile}")


if __name__ == "__main__":
    main()
