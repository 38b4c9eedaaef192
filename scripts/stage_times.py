#!/usr/bin/env python3
"""Tabulates the run time of every flow stage from the flow's logs."""
import argparse
import os
import re
import sys

from rst_tables import header, list_table

STAGES = [
    ("synthesis", ["1_1_yosys_canonicalize", "1_2_yosys", "1_synth"]),
    ("floorplan", ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]),
    ("placement", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]),
    ("clock tree", ["4_1_cts"]),
    ("global route", ["5_1_grt"]),
    ("detailed route", ["5_2_route"]),
    ("routed repair", ["5_4_eco"]),
    ("finish", ["6_1_fill", "6_report", "6_1_merge"]),
]
# The routed-database repair runs as a plain script with no time line; its
# wall time is read from its log's last write against the step before.
UNTIMED = {"5_4_eco"}
ELAPSED = re.compile(r"^Elapsed time: ([\d:.]+)\[h:\]min:sec\. CPU time: user ([\d.]+) sys ([\d.]+) "
                     r"\(\d+%\)\. Peak memory: (\d+)KB\.$", re.M)


def seconds(clock):
    total = 0.0
    for part in clock.split(":"):
        total = total * 60 + float(part)
    return total


def minutes(value):
    return f"{int(value // 60)}:{value % 60:04.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True, help="the flow's log folder for the platform")
parser.add_argument("--level", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = header("scripts/stage_times.py", f"the flow logs of {arguments.level}, {arguments.run}", "make stage-times")
problems = []
level = arguments.level
folder = os.path.join(arguments.logs, level, "base")
rows = []
total = 0.0
previous = None
for stage, steps in STAGES:
    for step in steps:
        path = os.path.join(folder, f"{step}.log")
        if not os.path.exists(path):
            problems.append(f"{level}: no log {path}")
            continue
        found = ELAPSED.findall(open(path, errors="replace").read())
        written = os.path.getmtime(path)
        if previous is not None and written < previous[1]:
            problems.append(f"{level}: {step} was written before {previous[0]}, so the logs come from more than one run")
        if step in UNTIMED:
            if found or previous is None:
                problems.append(f"{level}: {path} cannot be timed from its log's write")
                continue
            wall = written - previous[1]
            total += wall
            rows.append([stage, f"``{step}``", minutes(wall), "n/r", "n/r", "n/r"])
            previous = (step, written)
            continue
        if len(found) != 1:
            problems.append(f"{level}: {path} has {len(found)} time lines, expected one")
            continue
        previous = (step, written)
        elapsed, user, system, memory = found[0]
        wall = seconds(elapsed)
        cpu = float(user) + float(system)
        total += wall
        rows.append([stage, f"``{step}``", minutes(wall), f"{cpu:.0f}",
                     f"{cpu / wall:.1f}" if wall > 0 else "", f"{int(memory) / 1048576:.1f}"])
rows.append(["total", "", minutes(total), "", "", ""])
lines += list_table(f"Flow stages of ``{level}``", ["stage", "step", "wall (min:s)", "CPU (s)", "CPU / wall",
                                                   "peak memory (GB)"], rows, [16, 30, 12, 12, 12, 12])

if problems:
    for problem in problems:
        print(f"STAGE TIMES FAIL: {problem}")
    sys.exit(1)
with open(arguments.out, "w") as out:
    out.write("\n".join(lines))
print(f"stage times written to {arguments.out}")
