import fnmatch
import math
import os
import re

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# pin layers
TRACK = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}

# tile origins are on a common multiple of the site, the row and the pin layers' tracks
GRID_X = 1.728
GRID_Y = 8.640


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def scan_twin(database, master):
    match = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master.getName())
    if not match:
        return master
    edge, drive, flavor = match.groups()
    return database.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{flavor}")


def area_um2(database, block, inst):
    # flops count as the scan flops that replace them after the floorplan
    master = scan_twin(database, inst.getMaster())
    micron = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / micron / micron


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def group_areas(database, block, groups, named=None):
    """Area of each group; a cell belongs to the group whose list of names
    holds it, else to the first group whose patterns match it."""
    areas = {name: 0.0 for name, _ in groups}
    other = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        area = area_um2(database, block, inst)
        listed = [name for name, cells in (named or {}).items() if inst.getName() in cells]
        if listed:
            areas[listed[0]] += area
            continue
        for name, patterns in groups:
            if matches(inst.getName(), patterns):
                areas[name] += area
                break
        else:
            other += area
    return areas, other


def stack_columns(core, columns, areas):
    """Cut the core into columns from west to east and each column into boxes
    from south to north, each in proportion to the area of its groups."""
    x0, y0, x1, y1 = core
    total = sum(areas[name] for column in columns for name in column)
    boxes = {}
    left = x0
    for index, column in enumerate(columns):
        column_area = sum(areas[name] for name in column)
        if index == len(columns) - 1:
            right = x1
        else:
            right = left + snap_down((x1 - x0) * column_area / total, SITE_WIDTH)
        bottom = y0
        for position, name in enumerate(column):
            if position == len(column) - 1:
                top = y1
            else:
                top = bottom + snap_down((y1 - y0) * areas[name] / column_area, ROW_HEIGHT)
            boxes[name] = (left, bottom, right, top)
            bottom = top
        left = right
    return boxes


def edge_positions(layer, center, count, spacing_tracks):
    """Track positions for count pins, spacing_tracks apart, centred on center."""
    offset, pitch = TRACK[layer]
    spacing = spacing_tracks * pitch
    first = center - spacing * (count - 1) / 2
    first = offset + round((first - offset) / pitch) * pitch
    return [round(first + index * spacing, 3) for index in range(count)]


def bus(block, name):
    """The bits of a port bus, least significant first, or the scalar port."""
    found = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if match:
            found.append((int(match.group(1)), bterm))
        elif bterm.getName() == name:
            found.append((0, bterm))
    if not found:
        raise SystemExit(f"no port matches {name}")
    return [bterm for _, bterm in sorted(found, key=lambda item: item[0])]


def ports(block, names):
    found = []
    for name in names:
        found.extend(bus(block, name))
    return found


def check_all_placed(block, placed):
    missing = sorted(set(bterm.getName() for bterm in block.getBTerms()) - set(placed))
    if missing:
        raise SystemExit(f"ports without a place: {' '.join(missing)}")


def output_folder():
    folder = os.environ["FLOORPLAN_PLAN_DIR"]
    os.makedirs(folder, exist_ok=True)
    return folder


def write_outline(folder, die, core):
    with open(os.path.join(folder, "outline.tcl"), "w") as out:
        out.write("set ::env(DIE_AREA) {%s}\n" % " ".join(f"{value:.3f}" for value in die))
        out.write("set ::env(CORE_AREA) {%s}\n" % " ".join(f"{value:.3f}" for value in core))


def driver_insts(iterm):
    net = iterm.getNet()
    if net is None:
        return []
    return [other.getInst() for other in net.getITerms() if other.isOutputSignal()]


def load_insts(iterm):
    net = iterm.getNet()
    if net is None or net.getBTerms():
        return [None]
    return [other.getInst() for other in net.getITerms() if other.isInputSignal()]


def cone(block, seeds, scope):
    """Cells of scope (a name prefix) that belong with the seeds: logic fed
    only by the seeds and by cells outside scope, or feeding only the seeds."""
    inside = {inst.getName() for inst in seeds}
    candidates = [inst for inst in block.getInsts()
                  if inst.getName().startswith(scope) and inst.getName() not in inside
                  and not inst.getMaster().isSequential()]
    grown = True
    while grown:
        grown = False
        for inst in candidates:
            if inst.getName() in inside:
                continue
            inputs = [driver for iterm in inst.getITerms() if iterm.isInputSignal()
                      for driver in driver_insts(iterm)]
            outputs = [load for iterm in inst.getITerms() if iterm.isOutputSignal()
                       for load in load_insts(iterm)]
            fed = [driver for driver in inputs if driver.getName().startswith(scope)]
            if (fed and all(driver.getName() in inside for driver in fed)) or \
                    (outputs and all(load is not None and load.getName() in inside for load in outputs)):
                inside.add(inst.getName())
                grown = True
    return sorted(inside - {inst.getName() for inst in seeds})


def vote(block, groups, default):
    """Cells that no pattern places join the group that their nets lean to:
    each net votes for the group of most of its other cells, and the nets
    that a cell drives count twice. The rest join default."""
    assigned = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        for name, patterns in groups:
            if matches(inst.getName(), patterns):
                assigned[inst.getName()] = name
                break
    pending = [inst for inst in block.getInsts()
               if inst.getName() not in assigned and not inst.getMaster().isBlock()]
    voted = {}
    for _ in range(5):
        joined = 0
        for inst in pending:
            if inst.getName() in voted:
                continue
            votes = {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                counts = {}
                for other in net.getITerms():
                    name = other.getInst().getName()
                    group = assigned.get(name) or voted.get(name)
                    if group and name != inst.getName():
                        counts[group] = counts.get(group, 0) + 1
                if counts:
                    lean = max(sorted(counts), key=counts.get)
                    votes[lean] = votes.get(lean, 0) + (2 if iterm.isOutputSignal() else 1)
            if votes:
                voted[inst.getName()] = max(sorted(votes), key=votes.get)
                joined += 1
        if not joined:
            break
    for inst in pending:
        voted.setdefault(inst.getName(), default)
    listed = {}
    for name, group in sorted(voted.items()):
        listed.setdefault(group, []).append(name)
    return listed


def guide_commands(boxes, members, titles, named=None):
    """Tcl that fences each group of cells in its box: a region with a group,
    which both placers honour. A cell joins the group of its first matching
    pattern, or of the list of names it is on."""
    lines = ["set block [ord::get_db_block]", "set micron [$block getDbUnitsPerMicron]", ""]
    for name, box in boxes.items():
        lines.append(f"# {titles[name]}")
        lines.append(f"set region [odb::dbRegion_create $block {name}]")
        lines.append("$region setRegionType EXCLUSIVE")
        corners = " ".join(f"[expr {{round({value:.3f} * $micron)}}]" for value in box)
        lines.append(f"odb::dbBox_create $region {corners}")
        lines.append(f"set group({name}) [odb::dbGroup_create $region {name}]")
        lines.append("")
    for name, cells in (named or {}).items():
        lines.append(f"# {titles[name]}, logic found by connectivity")
        lines.append(f"foreach cell {{")
        lines.extend(f"  {{{cell}}}" for cell in cells)
        lines.append("} {")
        lines.append(f"  $group({name}) addInst [$block findInst $cell]")
        lines.append("}")
        lines.append("")
    lines.append("# the rest by name, first match wins")
    lines.append("set guides {")
    for name, patterns in members:
        for pattern in patterns:
            lines.append(f"  {{{pattern}}} {name}")
    lines.append("}")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[$inst getGroup] != \"NULL\" || [[$inst getMaster] isBlock]} {")
    lines.append("    continue")
    lines.append("  }")
    lines.append("  set name [$inst getName]")
    lines.append("  foreach {pattern unit} $guides {")
    lines.append("    if {[string match $pattern $name]} {")
    lines.append("      $group($unit) addInst $inst")
    lines.append("      break")
    lines.append("    }")
    lines.append("  }")
    lines.append("}")
    lines.append("")
    return lines


def pin_commands(title, layer, bterms, positions, y):
    lines = [f"# {title}"]
    for bterm, x in zip(bterms, positions):
        lines.append(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} "
                     f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    lines.append("")
    return lines
