"""Shift coverage: does a sign-off run's shift mode time the test controls and
every register that its functional mode times?

    shift_coverage.py --run build/signoff/snook_tile_v2 [--corners SS FF]

It reads the run's own netlist (layout/final.v) and its slack rows
(timing/MODE/CORNER/sta.tsv) and requires, at each corner, for setup and for
hold in the shift mode:
  - a row at the SE pin of every scan flip-flop (SDF*) and at the scan_en
    pin of every tile instance, each starting at the port scan_en;
  - a row at the SE pin of every clock gate (ICG*) and at the test_mode pin
    of every tile instance, each starting at the port test_mode;
  - a row at every endpoint that the functional mode times at that corner,
    so that the registers behind the clock gates are timed.
It prints the count and the worst slack of each group and ends with SHIFT
COVERAGE PASS or SHIFT COVERAGE FAIL. A missing file, an unparsed row or a
file without its end row fails."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
SIDES = {"max": "setup", "min": "hold"}


def instances(netlist):
    """{cell kind: [instance names]} for scan flops, clock gates and tiles."""
    found = {"scan": [], "gate": [], "tile": []}
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match:
            continue
        cell, name = match.groups()
        name = name.lstrip("\\")
        if cell.startswith("SDF"):
            found["scan"].append(name)
        elif cell.startswith("ICG"):
            found["gate"].append(name)
        elif cell == "snook_tile":
            found["tile"].append(name)
    return found


def slack_rows(path):
    """{(side, endpoint): (slack, start)} of the rows of kind 'slack' whose
    role is setup or hold, keeping each endpoint's worst."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    rows = {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"unparsed row '{line}' in {path}")
        _, side, role, _, slack, end, start = fields
        try:
            value = float(slack)
        except ValueError:
            raise ValueError(f"unparsed slack in '{line}' in {path}") from None
        if side not in SIDES or role != SIDES[side]:
            continue
        if (side, end) not in rows or value < rows[(side, end)][0]:
            rows[(side, end)] = (value, start)
    if not ended:
        raise ValueError(f"{path} has no end row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    failed = []
    try:
        netlist = args.run / "layout" / "final.v"
        if not netlist.is_file():
            raise ValueError(f"{netlist} is missing")
        found = instances(netlist)
        if not found["scan"] or not found["gate"]:
            raise ValueError(f"{netlist} has {len(found['scan'])} scan flip-flops and "
                             f"{len(found['gate'])} clock gates; both must be there")
        groups = {
            "scan enable": ("scan_en", [f"{name}/SE" for name in found["scan"]]
                            + [f"{name}/scan_en" for name in found["tile"]]),
            "test enable": ("test_mode", [f"{name}/SE" for name in found["gate"]]
                            + [f"{name}/test_mode" for name in found["tile"]]),
        }
        print(f"{args.run}: {len(found['scan'])} scan flip-flops, {len(found['gate'])} clock gates, "
              f"{len(found['tile'])} tiles")
        for corner in args.corners:
            shift = slack_rows(args.run / "timing" / "shift" / corner / "sta.tsv")
            func = slack_rows(args.run / "timing" / "func" / corner / "sta.tsv")
            for side, role in SIDES.items():
                for group, (port, pins) in groups.items():
                    missing = [pin for pin in pins
                               if (side, pin) not in shift or shift[(side, pin)][1] != port]
                    timed = [shift[(side, pin)][0] for pin in pins if pin not in missing]
                    worst = f"{min(timed) * 1000:+.1f} ps" if timed else "none"
                    print(f"shift {corner} {role} {group}: {len(timed)} of {len(pins)} pins timed from {port}, "
                          f"worst {worst}")
                    if missing:
                        failed.append(f"shift {corner} {role}: {len(missing)} {group} pins without a path "
                                      f"from {port}, such as {missing[0]}")
                ends = [end for (row_side, end) in func if row_side == side]
                untimed = [end for end in ends if (side, end) not in shift]
                print(f"shift {corner} {role}: {len(ends) - len(untimed)} of the {len(ends)} functional "
                      f"endpoints timed")
                if untimed:
                    failed.append(f"shift {corner} {role}: {len(untimed)} functional endpoints untimed, "
                                  f"such as {untimed[0]}")
    except (ValueError, OSError) as error:
        failed.append(str(error))
    if failed:
        for line in failed:
            print(f"FAIL {line}")
        print("SHIFT COVERAGE FAIL")
        sys.exit(1)
    print("SHIFT COVERAGE PASS")


if __name__ == "__main__":
    main()
