# Holds a placed prs_tx database to the floorplan of the specification and the flow settings
import re
import sys

import openroad

sys.path.insert(0, "flow")
from settings import Settings

ASPECT_RANGE = (1.0, 1.4)
SUPPLY_NETS_TOP_LAYER = "met4"
CORNER_REACH = 250.0

database_path = sys.argv[1] if len(sys.argv) > 1 else "build/place/prs_tx.odb"
tech = openroad.Tech()
design = openroad.Design(tech)
settings = Settings(design)
design.evalTclString(f"read_db {database_path}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def um(value):
    return value / dbu


die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = um(die.xMax()), um(die.yMax())

# utilisation and outline
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
if not macros or not cells:
    sys.exit(f"check_floorplan: {database_path} holds no macros or no cells")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} instances not placed, first {unplaced[0]}")


def area(inst):
    master = inst.getMaster()
    return um(master.getWidth()) * um(master.getHeight())


core_width, core_height = um(core.dx()), um(core.dy())
utilization = sum(area(inst) for inst in block.getInsts()) / (core_width * core_height)
target = settings.number("floorplan_utilization")
# Scan flops and repair buffers come after the outline is sized, so the placed
# figure may lie a few points above the starting one, never below it.
if not target - 0.005 <= utilization <= target + 0.05:
    fail(f"utilisation {100 * utilization:.2f}% against a start of {100 * target:.0f}%")
aspect = core_width / core_height
if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
    fail(f"aspect {aspect:.3f} outside {ASPECT_RANGE}")
print(f"utilisation {100 * utilization:.2f}%, core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.3f}")

# keep-outs
channel = settings.number("floorplan_channel")
boxes = {inst.getName(): inst.getBBox() for inst in macros}
names = sorted(boxes)
for index, first in enumerate(names):
    a = boxes[first]
    for second in names[index + 1:]:
        b = boxes[second]
        gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
        gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
        if gap_x < 0 and gap_y < 0:
            fail(f"{first} overlaps {second}")
        elif gap_x < 0 <= gap_y and um(gap_y) < channel:
            fail(f"{first} and {second}: {um(gap_y):.1f} um channel")
        elif gap_y < 0 <= gap_x and um(gap_x) < channel:
            fail(f"{first} and {second}: {um(gap_x):.1f} um channel")
for name, box in boxes.items():
    for edge, gap in (("west", box.xMin() - core.xMin()), ("east", core.xMax() - box.xMax()),
                      ("south", box.yMin() - core.yMin()), ("north", core.yMax() - box.yMax())):
        if um(gap) < 0 or 0 < um(gap) < channel:
            fail(f"{name}: {um(gap):.1f} um to the {edge} core edge")

halo = settings.number("floorplan_halo") * dbu
for inst in cells:
    cell = inst.getBBox()
    for name, box in boxes.items():
        if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
            fail(f"{inst.getName()} inside the halo of {name}")

# macro orientation
columns = [column.split() for column in settings.items("floorplan_cp_columns")]
for column in columns:
    missing = [name for name in column if name not in boxes]
    if missing:
        fail(f"CP macros missing: {' '.join(missing)}")
        continue
    by_height = sorted(column, key=lambda name: boxes[name].yMin())
    for row, name in enumerate(by_height):
        expected = "R0" if row % 2 == 0 else "MX"
        orient = block.findInst(name).getOrient()
        if orient != expected:
            fail(f"{name} in row {row} is {orient}, not {expected}")
    for row in range(0, len(by_height) - 1, 2):
        below, above = by_height[row], by_height[row + 1]
        layers = {re.search(r"_l(\d)[ab]\.", name).group(1) for name in (below, above)}
        if len(layers) != 1:
            fail(f"{below} and {above} share a read channel but hold different layers")
for name in settings.items("floorplan_ifft_macros"):
    if name not in boxes:
        fail(f"IFFT macro missing: {name}")
    elif block.findInst(name).getOrient() != "R0":
        fail(f"{name} is {block.findInst(name).getOrient()}, not R0")

# pin sides
cp_south = min(boxes[name].yMin() for column in columns for name in column if name in boxes)
vertical_layer = settings.text("floorplan_pin_layer_vertical_edges")
horizontal_layer = settings.text("floorplan_pin_layer_horizontal_edges")
corner_ports = {"clk_core", "clk_smp", "clk_cfg", "scan_clk", "rst_core_n", "rst_smp_n", "rst_cfg_n"}


def pin_rule(name):
    if name in corner_ports:
        return "southwest corner", lambda edge, x, y: edge in ("west", "south") and x < CORNER_REACH and y < CORNER_REACH
    if name.startswith("s_axi_"):
        return "west edge, north half", lambda edge, x, y: edge == "west" and y > die_height / 2
    if name.startswith("ptp_"):
        return "west edge, south half", lambda edge, x, y: edge == "west" and y < die_height / 2
    if name.startswith("tx_"):
        return "east edge", lambda edge, x, y: edge == "east"
    if name.startswith("syn_"):
        return "east edge below the CP buffers", lambda edge, x, y: edge == "east" and y < um(cp_south)
    if name.startswith("scan_"):
        return "south edge", lambda edge, x, y: edge == "south"
    return None, None


def pin_edge(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


for bterm in block.getBTerms():
    name = bterm.getName()
    pins = bterm.getBPins()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
        if layers != {SUPPLY_NETS_TOP_LAYER}:
            fail(f"supply port {name} has pins on {' '.join(sorted(layers)) or 'no layer'}")
        continue
    side, rule = pin_rule(name)
    if side is None:
        fail(f"port {name} belongs to no pin group")
        continue
    if len(pins) != 1:
        fail(f"port {name} has {len(pins)} pins")
        continue
    for box in pins[0].getBoxes():
        edge = pin_edge(box)
        x, y = um((box.xMin() + box.xMax()) / 2), um((box.yMin() + box.yMax()) / 2)
        if not rule(edge, x, y):
            fail(f"port {name} at {x:.1f} {y:.1f} is not on the {side}")
        expected = vertical_layer if edge in ("west", "east") else horizontal_layer
        if box.getTechLayer().getName() != expected:
            fail(f"port {name} on {box.getTechLayer().getName()}, not {expected}")

# routing layers
lowest, highest = settings.items("kit_routing_layers")
top_level = tech.getDB().getTech().findLayer(highest).getRoutingLevel()
if block.getMaxRoutingLayer() != top_level:
    fail(f"signal routing reaches routing level {block.getMaxRoutingLayer()}, not {highest}")
supply_top = tech.getDB().getTech().findLayer(SUPPLY_NETS_TOP_LAYER).getRoutingLevel()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layers = [box.getTechLayer()] if not box.isVia() else []
            for layer in layers:
                if layer.getRoutingLevel() > supply_top:
                    fail(f"{net.getName()} has a wire on {layer.getName()}")
                    break

if failures:
    print(f"check_floorplan: {len(failures)} failures in {database_path}")
    sys.exit(1)
print(f"check_floorplan: {database_path} holds to the floorplan")
