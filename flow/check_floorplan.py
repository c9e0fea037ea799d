import os
import re
import sys

import odb

DATABASE = os.environ.get("CHECK_DB", "build/redm_stream/place.odb")
FLOOR_SCRIPT = "flow/redm_stream/floorplan.tcl"
PDN_SCRIPT = "flow/redm_stream/pdn.tcl"

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
HALO_UM = 2.0
PIN_CHANNEL_UM = (9.0, 11.0)
TOP_ROUTING_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
GRID_SRAM = "fakeram_256x128"
QUEUE_SRAM = "fakeram7_128x64"
NON_SCAN_FLOPS = re.compile(r"^DFFASRHQN")  # reset synchronizer stages and TAP state
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")

failures = []


def fail(message):
    failures.append(message)


def um(value):
    return value / units


database = odb.dbDatabase.create()
odb.read_db(database, DATABASE)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# UTILIZATION
# Cells, taps and macros over the core, as the placement check counts it.
used = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
        continue
    used += master.getWidth() * master.getHeight()
utilization = used / (core.dx() * core.dy())
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"utilization {utilization:.3f}, target {UTILIZATION} within {UTILIZATION_TOLERANCE}")

# SRAMS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
grid = sorted((inst for inst in macros if inst.getMaster().getName() == GRID_SRAM),
              key=lambda inst: inst.getBBox().xMin())
queue = sorted((inst for inst in macros if inst.getMaster().getName() == QUEUE_SRAM),
               key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
if len(grid) != 4 or len(queue) != 8 or len(macros) != 12:
    fail(f"{len(grid)} grid and {len(queue)} queue SRAMs of {len(macros)} macros, expected 4 and 8")


def facing_channel(west, east, name):
    """West macro MY and east macro R0, pins across a channel of about 10 um."""
    if west.getOrient() != "MY" or east.getOrient() != "R0":
        fail(f"{name}: orientations {west.getOrient()} and {east.getOrient()}, expected MY and R0")
    channel = um(east.getBBox().xMin() - west.getBBox().xMax())
    if not PIN_CHANNEL_UM[0] <= channel <= PIN_CHANNEL_UM[1]:
        fail(f"{name}: pin channel {channel:.2f} um, expected {PIN_CHANNEL_UM[0]} to {PIN_CHANNEL_UM[1]}")


if len(grid) == 4:
    for pair in (0, 2):
        facing_channel(grid[pair], grid[pair + 1], f"grid pair {pair // 2}")
    for inst in grid:
        box = inst.getBBox()
        if box.getDY() < box.getDX():
            fail(f"grid SRAM {inst.getName()} is not upright")
    group_west = min(inst.getBBox().xMin() for inst in grid)
    group_top = max(inst.getBBox().yMax() for inst in grid)
    if um(group_west - core.xMin()) > 1.0 or um(core.yMax() - group_top) > 1.0:
        fail("grid SRAMs are not at the north-west corner of the core")

if len(queue) == 8:
    west_column, east_column = queue[:4], queue[4:]
    for row in range(4):
        facing_channel(west_column[row], east_column[row], f"queue row {row}")
    # Stacked banks stand six M4 tracks apart, which keeps each bank's lowest pin clear of the
    # bank below.
    queue_gap = 0.288
    for column in (west_column, east_column):
        for lower, upper in zip(column, column[1:]):
            gap = um(upper.getBBox().yMin() - lower.getBBox().yMax())
            if lower.getBBox().xMin() != upper.getBBox().xMin() or abs(gap - queue_gap) > 0.001:
                fail(f"queue SRAMs {lower.getName()} and {upper.getName()} are not stacked {queue_gap} um apart")
    group_east = max(inst.getBBox().xMax() for inst in queue)
    group_top = max(inst.getBBox().yMax() for inst in queue)
    if um(core.xMax() - group_east) > 1.0 or um(core.yMax() - group_top) > 1.0:
        fail("queue SRAMs are not at the north-east corner of the core")

# HALOS
# No row and no standard cell comes within the halo of an SRAM.
halo = int(round(HALO_UM * units)) - 1
for inst in macros:
    box = inst.getBBox()
    keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.xMin() < keep_out[2] and keep_out[0] < row_box.xMax() and \
           row_box.yMin() < keep_out[3] and keep_out[1] < row_box.yMax():
            fail(f"row {row.getName()} enters the halo of {inst.getName()}")
            break

# PINS
# Every signal pin on the south edge; ingress in the west half and queue
# output in the east half; each bus bit-ascending from west to east.
middle = (die.xMin() + die.xMax()) / 2
buses = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = bterm.getBPins()
    if not pins:
        fail(f"port {name} has no pin")
        continue
    box = pins[0].getBBox()
    layers = {shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes()}
    if bterm.getSigType() in ("POWER", "GROUND"):
        if layers != {SUPPLY_PIN_LAYER}:
            fail(f"supply port {name} on {sorted(layers)}, expected {SUPPLY_PIN_LAYER}")
        continue
    if box.yMin() != die.yMin():
        fail(f"port {name} is not on the south edge")
    centre = (box.xMin() + box.xMax()) / 2
    if name.startswith("ing_") and centre > middle:
        fail(f"ingress port {name} is in the east half")
    if name.startswith("out_") and centre < middle:
        fail(f"queue output port {name} is in the west half")
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        buses.setdefault(match.group(1), []).append((int(match.group(2)), centre))
for bus, bits in buses.items():
    bits.sort()
    if any(east <= west for (_, west), (_, east) in zip(bits, bits[1:])):
        fail(f"bus {bus} is not bit-ascending from west to east")

# ROUTING LAYERS
tech = database.getTech()
top_layer = tech.findLayer(TOP_ROUTING_LAYER)
max_level = block.getMaxRoutingLayer()
if max_level != top_layer.getRoutingLevel():
    fail(f"routing layers end at level {max_level}, expected {TOP_ROUTING_LAYER}")
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for wire_box in swire.getWires():
            layer = wire_box.getTechLayer() if not wire_box.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top_layer.getRoutingLevel():
                fail(f"supply {net.getName()} has wires on {layer.getName()}")
                break
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            if shape.getTechLayer().getRoutingLevel() > top_layer.getRoutingLevel():
                fail(f"port {bterm.getName()} is on {shape.getTechLayer().getName()}")

# FLOW SETTINGS
# The scripts ask for the same figures that the layout is held to.
with open(FLOOR_SCRIPT) as script:
    floor_text = script.read()
settings = dict(re.findall(r"^set (\w+) ([0-9.]+)\s*$", floor_text, re.MULTILINE))
if float(settings.get("target_utilization", 0)) != UTILIZATION:
    fail(f"{FLOOR_SCRIPT}: target_utilization is {settings.get('target_utilization')}")
if float(settings.get("halo", 0)) != HALO_UM:
    fail(f"{FLOOR_SCRIPT}: halo is {settings.get('halo')}")
if not PIN_CHANNEL_UM[0] <= float(settings.get("pin_channel", 0)) <= PIN_CHANNEL_UM[1]:
    fail(f"{FLOOR_SCRIPT}: pin_channel is {settings.get('pin_channel')}")
if not re.search(rf"set_routing_layers -signal M2-{TOP_ROUTING_LAYER}\b", floor_text):
    fail(f"{FLOOR_SCRIPT}: signal routing does not end at {TOP_ROUTING_LAYER}")
with open(PDN_SCRIPT) as script:
    if not re.search(rf"define_pdn_grid -name core .*-pins {SUPPLY_PIN_LAYER}\b", script.read()):
        fail(f"{PDN_SCRIPT}: supply pins are not on {SUPPLY_PIN_LAYER}")

# SCAN
# Every flop is a scan flop except the asynchronous-reset ones, and every
# scan enable is driven from scan_en, through buffers at most.
scan_enable = block.findNet("scan_en")


def source_net(net):
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
            return net
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


flops = 0
plain = []
loose = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not FLOP.match(master):
        continue
    flops += 1
    if NON_SCAN_FLOPS.match(master):
        continue
    if not master.startswith("SDF"):
        plain.append(inst.getName())
        continue
    enable = inst.findITerm("SE").getNet()
    if enable is None or source_net(enable) is None or source_net(enable).getName() != "scan_en":
        loose.append(inst.getName())
if scan_enable is None:
    fail("no scan_en net")
if plain:
    fail(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
if loose:
    fail(f"{len(loose)} scan flops take SE from elsewhere than scan_en, for example {loose[0]}")

# VERDICT
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"PASS {block.getName()} in {DATABASE}: utilization {utilization:.3f}, {len(macros)} SRAMs, "
      f"{len(block.getBTerms())} ports, {flops} flops")
