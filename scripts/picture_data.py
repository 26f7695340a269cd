import json
import os
import sys

import odb
from openroad import Design, Tech

domains = ["clk_core", "clk_usb", "clk_emu_rx", "clk_emu_tx", "clk_apb"]
tree_clock = "clk_core"

for name in ("PICTURES_ODB", "PICTURES_GROUTE", "PICTURES_DATA"):
    if not os.environ.get(name):
        sys.exit(f"PICTURES FAIL: {name} is not set")
    if name != "PICTURES_DATA" and not os.path.exists(os.environ[name]):
        sys.exit(f"PICTURES FAIL: no database {os.environ[name]}")

tech = Tech()
design = Design(tech)
design.evalTclString("""
source flow/settings.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach file [glob $lib_dir/asap7sc7p5t_${group}_*VT_TT_nldm_*] {
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
""")
design.evalTclString(f"read_db {{{os.environ['PICTURES_ODB']}}}")
design.evalTclString("set ::clock_tree_built 1; read_sdc $func_sdc")
block = design.getBlock()
scale = 1.0 / block.getDefUnits()


def microns(box):
    return [round(value * scale, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def centre(box):
    return [round((box.xMin() + box.xMax()) * scale / 2, 3), round((box.yMin() + box.yMax()) * scale / 2, 3)]


def instance_ids(command):
    text = design.evalTclString(f"join [lmap cell [{command}] {{[sta::sta_to_db_inst $cell] getId}}]")
    return {int(word) for word in text.split()}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_input(iterm):
    return iterm.getMTerm().getSigType() == "CLOCK" or iterm.getNet().getSigType() == "CLOCK"


# register domains from the clock that reaches each clock pin
registers = instance_ids("all_registers -cells")
domain_of = {}
for index, clock in enumerate(domains):
    for inst_id in instance_ids(f"all_registers -cells -clock [get_clocks {clock}]"):
        domain_of.setdefault(inst_id, index)
flops = [0] * len(domains)
for inst_id, index in domain_of.items():
    flops[index] += not odb.dbInst.getInst(block, inst_id).getMaster().isBlock()
if not domain_of:
    sys.exit("PICTURES FAIL: no register on any clock")

# Logic takes the domain of the nearest register it feeds, found level by level backwards from
# the register inputs, so that a cell between two domains goes to the closer one.
frontier = [inst for inst in block.getInsts() if inst.getId() in domain_of]
while frontier:
    following = []
    for inst in frontier:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or clock_input(iterm):
                continue
            source = driver(net)
            if source is None:
                continue
            cell = source.getInst()
            if cell.getId() in domain_of or cell.getId() in registers or cell.getMaster().isBlock():
                continue
            domain_of[cell.getId()] = domain_of[inst.getId()]
            following.append(cell)
    frontier = following

# clock buffers and gates take their clock's domain
for index, clock in enumerate(domains):
    nets = [block.findBTerm(clock).getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getId() in registers or inst.getMaster().isBlock():
                continue
            domain_of.setdefault(inst.getId(), index)
            source = next((term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()), None)
            if source is not None:
                nets.append(source.getNet())

cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append({"name": inst.getName(), "box": microns(inst.getBBox())})
    elif master.getType() == "CORE" and any(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal()):
        cells.append(microns(inst.getBBox()) + [domain_of.get(inst.getId(), -1)])

# clock tree from the port, one level per buffer or gate
port = block.findBTerm(tree_clock)
tree = {"port": centre(port.getBBox()), "nodes": [], "wires": [], "sinks": []}
trunk_end = block.findNet(f"{tree_clock}_regs")
if trunk_end is None:
    sys.exit(f"PICTURES FAIL: no register tree net {tree_clock}_regs")


def wire_segments(net):
    wire = net.getWire()
    if wire is None:
        return []
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        last = (path.point.getX(), path.point.getY())
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            point = (shape.point.getX(), shape.point.getY())
            if point != last:
                segments.append([round(value * scale, 3) for value in last + point])
            last = point
    return segments


# Nets without a routed wire are drawn as flight lines from driver to load.
parents = {}
origins = {port.getNet().getId(): tree["port"]}
todo = [(port.getNet(), 0, tree["port"])]
while todo:
    net, level, origin = todo.pop()
    flights = []
    leaf = True
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        place = centre(iterm.getBBox()) if inst.getMaster().isBlock() else centre(inst.getBBox())
        flights.append(origin + place)
        output = next((term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()), None)
        if inst.getId() in registers or inst.getMaster().isBlock():
            tree["sinks"].append(place + [int(inst.getMaster().isBlock())])
            continue
        if output is None:
            continue
        leaf = False
        parents[output.getNet().getId()] = net
        origins[output.getNet().getId()] = place
        kind = "gate" if inst.getMaster().getName().startswith("ICG") else "buffer"
        tree["nodes"].append(place + [level + 1, kind])
        todo.append((output.getNet(), level + 1, place))
    for segment in wire_segments(net) or flights:
        tree["wires"].append(segment + [level, int(leaf)])

# trunk: the nets from the port down to the register tree's first buffer
trunk = []
net = trunk_end
while net is not None:
    trunk.append(net)
    net = parents.get(net.getId())
trunk.reverse()
if trunk[0].getName() != port.getNet().getName():
    sys.exit(f"PICTURES FAIL: {trunk_end.getName()} is not on the tree of {tree_clock}")
tree["trunk"] = [segment for net in trunk for segment in wire_segments(net)]
if not tree["trunk"]:
    first = next(iterm.getInst() for iterm in trunk_end.getITerms() if iterm.isInputSignal())
    stops = [origins[net.getId()] for net in trunk] + [centre(first.getBBox())]
    tree["trunk"] = [start + end for start, end in zip(stops, stops[1:])]
tree["trunk_nets"] = [net.getName() for net in trunk]

# global-route usage over capacity per GCell, summed over the routing layers
groute = odb.dbDatabase.create()
odb.read_db(groute, os.environ["PICTURES_GROUTE"])
grid = groute.getChip().getBlock().getGCellGrid()
if grid is None:
    sys.exit("PICTURES FAIL: the global-route database holds no GCell grid")
layers = [layer for layer in groute.getTech().getLayers() if layer.getType() == "ROUTING"]
xs = grid.getGridX()
ys = grid.getGridY()
capacity = [[0.0] * len(xs) for _ in ys]
usage = [[0.0] * len(xs) for _ in ys]
used_layers = []
for layer in layers:
    total = 0.0
    for row in range(len(ys)):
        for column in range(len(xs)):
            amount = grid.getCapacity(layer, column, row)
            capacity[row][column] += amount
            usage[row][column] += grid.getUsage(layer, column, row)
            total += amount
    if total > 0:
        used_layers.append(layer.getName())
if not used_layers:
    sys.exit("PICTURES FAIL: the global-route database holds no capacity")
congestion = {
    "x": [round(value * scale, 3) for value in xs],
    "y": [round(value * scale, 3) for value in ys],
    "layers": used_layers,
    "ratio": [[round(use / cap, 3) if cap > 0 else None for use, cap in zip(*pair)] for pair in zip(usage, capacity)],
}

# supply straps on the top two grid layers and the block's supply pins, from PICTURES_SUPPLY
supply_db = odb.dbDatabase.create()
supply_path = os.environ.get("PICTURES_SUPPLY") or os.environ["PICTURES_ODB"]
if not os.path.exists(supply_path):
    sys.exit(f"PICTURES FAIL: no database {supply_path}")
odb.read_db(supply_db, supply_path)
supply_block = supply_db.getChip().getBlock()
supply = {"odb": supply_path, "straps": [], "pins": []}
for name in ("VDD", "VSS"):
    net = supply_block.findNet(name)
    if net is None:
        sys.exit(f"PICTURES FAIL: no net {name} in {supply_path}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in ("M6", "M7"):
                supply["straps"].append(microns(box) + [box.getTechLayer().getName(), name])
    bterm = supply_block.findBTerm(name)
    for bpin in bterm.getBPins() if bterm else []:
        for box in bpin.getBoxes():
            supply["pins"].append(microns(box) + [box.getTechLayer().getName(), name])
if not supply["pins"]:
    sys.exit(f"PICTURES FAIL: no supply pins in {supply_path}")

blockages = [microns(blockage.getBBox()) for blockage in block.getBlockages()]
data = {
    "odb": os.environ["PICTURES_ODB"],
    "groute": os.environ["PICTURES_GROUTE"],
    "die": microns(block.getDieArea()),
    "keepouts": blockages,
    "macros": macros,
    "domains": domains,
    "flops": flops,
    "cells": cells,
    "tree_clock": tree_clock,
    "tree": tree,
    "congestion": congestion,
    "supply": supply,
}
with open(os.environ["PICTURES_DATA"], "w") as out:
    json.dump(data, out)
print(f"{len(cells)} cells, {len(macros)} macros, {len(tree['nodes'])} {tree_clock} tree cells, "
      f"{len(tree['sinks'])} sinks, trunk {' '.join(tree['trunk_nets'])}, "
      f"{len(xs)} x {len(ys)} GCells on {' '.join(used_layers)}")
print("registers by clock: " + ", ".join(f"{name} {count}" for name, count in zip(domains, flops)))
