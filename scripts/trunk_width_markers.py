"""DRC markers of a sign-off run that lie on the core trunk's M5 to M7 shapes, and how much of the
trunk the run's windows covered.

    trunk_width_markers.py DEF SIGNOFF_DRC_FOLDER [NDR]

DEF is the final DEF of the layout that the run judged. The trunk is the port chain (PORT_CHAIN) and
the register tree's nets of the rule NDR there, clock_trunk_wide unless given.
"""

import collections
import math
import os
import re
import sys

import klayout.db as db

PORT_CHAIN = ("clknet_port_clk_core14730", "net14729", "clk_core_regs")
LAYERS = ("M5", "M6", "M7")
VIAS = {"VIA45": "V4", "VIA56": "V5", "VIA67": "V6", "VIA78": "V7"}
NEAR_UM = 0.1
WINDOW_UM = 10
CELL_OUTLINE = 100


def fail(message):
    print(f"TRUNK MARKERS FAIL: {message}")
    sys.exit(1)


def trunk_shapes(path, rule):
    """Per net: a list of (layer, DBox) for wires on LAYERS and the V4 to V7 cuts."""
    if not os.path.exists(path):
        fail(f"no DEF {path}")
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets or not die:
        fail(f"no units, die or nets in {path}")
    scale = float(units.group(1))
    outline = db.DBox(*(int(value) / scale for value in die.groups()))
    widths = {"M5": 0.024, "M6": 0.032, "M7": 0.032}
    rules = re.search(rf"^\s+- {rule}\n(.*?);", text, re.M | re.S)
    if not rules:
        fail(f"no rule {rule} in {path}")
    for layer, width in re.findall(r"\+ LAYER (M\d) WIDTH (\d+)", rules.group(1)):
        if layer in widths:
            widths[layer] = int(width) / scale
    shapes = {}
    for block in re.split(r"^\s+- ", nets.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        head = block.split("+ ROUTED", 1)[0]
        if not ((f"NONDEFAULTRULE {rule}" in head and name.endswith("clk_core_regs")) or name in PORT_CHAIN):
            continue
        found = []
        for line in block.split("\n"):
            path_match = re.search(r"(?:ROUTED|NEW) (M\d)\b(.*)$", line)
            if not path_match:
                continue
            layer, rest = path_match.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            coordinates, last = [], None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                coordinates.append(last)
            via = re.search(r"\)\s+(VIA\w+)", rest)
            if via and via.group(1) in VIAS:
                x, y = coordinates[-1]
                found.append((VIAS[via.group(1)], db.DBox(x / scale, y / scale, x / scale, y / scale)))
            elif layer in LAYERS and len(coordinates) == 2:
                half = widths[layer] / 2 if f"NONDEFAULTRULE {rule}" in head and "TAPER" not in rest else {"M5": 0.012}.get(layer, 0.016)
                (x0, y0), (x1, y1) = coordinates
                box = db.DBox(min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale)
                found.append((layer, box.enlarged(half, half)))
        shapes[name] = found
    if not shapes:
        fail(f"no net of {rule} in {path}")
    return shapes, outline


def windows(folder, die):
    """The squares that the run checked. A window's GDS holds every shape near it whole, so each is
    found as the square of the grid that holds most of its cell outlines."""
    columns, lines = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    step_x, step_y = die.width() / columns, die.height() / lines
    boxes = []
    for name in sorted(os.listdir(folder)):
        if re.fullmatch(r"window\d+\.gds", name):
            layout = db.Layout()
            layout.read(os.path.join(folder, name))
            squares = collections.Counter()
            outline = layout.find_layer(CELL_OUTLINE, 0)
            if outline is None:
                fail(f"no cell outlines in {name}")
            for shape in layout.top_cell().shapes(outline).each():
                center = shape.dbbox().center()
                squares[int((center.x - die.left) // step_x), int((center.y - die.bottom) // step_y)] += 1
            if not squares:
                fail(f"no cells in {name}")
            (i, j), _ = squares.most_common(1)[0]
            boxes.append(db.DBox(die.left + i * step_x, die.bottom + j * step_y, die.left + (i + 1) * step_x, die.bottom + (j + 1) * step_y))
    if not boxes:
        fail(f"no windows in {folder}")
    return boxes


def markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.exists(path):
        fail(f"no markers {path}")
    found = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 5:
                fail(f"unparsed line in {path}: {line.strip()}")
            found.append((fields[0], db.DBox(*map(float, fields[1:]))))
    return found


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: trunk_width_markers.py DEF SIGNOFF_DRC_FOLDER [NDR]")
    rule = sys.argv[3] if len(sys.argv) == 4 else "clock_trunk_wide"
    shapes, die = trunk_shapes(sys.argv[1], rule)
    checked = windows(sys.argv[2], die)
    found = markers(sys.argv[2])
    print(f"{len(shapes)} trunk nets of {rule}, {len(checked)} windows, {len(found)} markers")
    print(f"{'layer':6} {'length_um':>10} {'checked_um':>10}")
    for layer in LAYERS:
        total = covered = 0.0
        for net_shapes in shapes.values():
            for level, box in net_shapes:
                if level == layer:
                    total += max(box.width(), box.height())
                    covered += sum(max((box & window).width(), (box & window).height()) for window in checked if box.overlaps(window))
        print(f"{layer:6} {total:10.1f} {covered:10.1f}")
    for via in ("V4", "V5", "V6"):
        cuts = [box for net_shapes in shapes.values() for level, box in net_shapes if level == via]
        inside = sum(any(window.contains(box.center()) for window in checked) for box in cuts)
        print(f"{via:6} {len(cuts):10} cuts, {inside} in a window")
    on_trunk = {}
    for rule_name, box in found:
        for name, net_shapes in shapes.items():
            if any(box.enlarged(NEAR_UM, NEAR_UM).overlaps(shape) or box.enlarged(NEAR_UM, NEAR_UM).contains(shape.center())
                   for level, shape in net_shapes if rule_name.startswith(level) or level in rule_name):
                on_trunk.setdefault(rule_name, []).append((name, box))
                break
    print("markers on the trunk:" if on_trunk else "markers on the trunk: none")
    for rule_name in sorted(on_trunk):
        places = ", ".join(f"{name} ({box.left:.3f}, {box.bottom:.3f})" for name, box in on_trunk[rule_name][:8])
        print(f"  {rule_name} {len(on_trunk[rule_name])}: {places}")


main()
