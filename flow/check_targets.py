import os
import re
import sys

import odb

LEVEL = os.environ.get("CHECK_LEVEL", "")
DATABASE = os.environ.get("CHECK_DB", f"build/{LEVEL}/final.odb")

# TARGETS
SLVT_LIMIT = 0.28
HOLD_LIMIT = 0.08
UTILIZATION = 0.54
# The core is fixed at the floorplan and the cells are about a sixth of it,
# so 2 points of utilization is about 12% of the placed cell area. The clock
# tree and hold repair must fit in that, and the same tolerance holds the
# placed partition in CI.
UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT_UM = 12.0
PARTITION = "redm_stream"
PARTITION_COUNT = 8
SRAM_COUNT = 12

SLVT = re.compile(r"_SL$")
# repair_timing -hold names each buffer that it inserts hold<N>. The name
# must end there, because the output queue's holding registers start with
# hold as well.
HOLD_BUFFER = re.compile(r"(^|[./])hold\d+$")

rows = []


def report(figure, limit, result, passed):
    rows.append((figure, limit, result, passed))


def percent(value):
    return f"{100 * value:.2f}%"


def give_up(message):
    print(f"check_targets.py: {message}")
    print("FAIL check_targets")
    sys.exit(1)


if LEVEL not in (PARTITION, "zircon_redm"):
    give_up(f"CHECK_LEVEL is '{LEVEL}', expected {PARTITION} or zircon_redm")
if not os.path.isfile(DATABASE):
    give_up(f"no database {DATABASE}")

database = odb.dbDatabase.create()
odb.read_db(database, DATABASE)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None or block.getName() != LEVEL:
    give_up(f"{DATABASE} does not hold {LEVEL}")
units = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / units ** 2


# INSTANCES
# Cells are what signoff counts as placed cells: no fill, decap or tap, and
# no macro. Fill and decap are CORE SPACER in the kit's LEF.
cells = []
taps = []
macros = []
spacers = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() == "CORE_WELLTAP":
        taps.append(inst)
    elif master.getType() == "CORE_SPACER":
        spacers += 1
    else:
        cells.append(inst)
if not cells:
    give_up(f"{DATABASE} holds no standard cells")
unplaced = [inst.getName() for inst in cells + taps + macros if not inst.isPlaced()]
if unplaced:
    give_up(f"{len(unplaced)} instances are not placed, for example {unplaced[0]}")
cell_area = sum(area_um2(inst.getMaster()) for inst in cells)

# SLVT
slvt = [inst for inst in cells if SLVT.search(inst.getMaster().getName())]
share = len(slvt) / len(cells)
report("SLVT share of cells", f"at most {percent(SLVT_LIMIT)}",
       f"{percent(share)}, {len(slvt)} of {len(cells)}", share <= SLVT_LIMIT)

# HOLD BUFFERS
hold = [inst for inst in cells if HOLD_BUFFER.search(inst.getName())]
hold_area = sum(area_um2(inst.getMaster()) for inst in hold)
hold_share = hold_area / cell_area
report("hold buffer area", f"under {percent(HOLD_LIMIT)} of cell area",
       f"{percent(hold_share)}, {len(hold)} buffers, {hold_area:.1f} of {cell_area:.1f} um2",
       hold_share < HOLD_LIMIT)

# UTILIZATION
if LEVEL == PARTITION:
    if len(macros) != SRAM_COUNT:
        give_up(f"{len(macros)} macros in {LEVEL}, expected {SRAM_COUNT} SRAMs")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    if core_area <= 0:
        give_up(f"{DATABASE} has no core area")
    used = cell_area + sum(area_um2(inst.getMaster()) for inst in taps + macros)
    utilization = used / core_area
    report("utilization, cells, taps and SRAMs over core",
           f"{percent(UTILIZATION)} within {100 * UTILIZATION_TOLERANCE:.0f} points",
           f"{percent(utilization)}, {used:.1f} of {core_area:.1f} um2",
           abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE)

# CHANNELS
# Each gap between a partition and its nearest neighbour across a side, or
# the die edge where it has none, is a channel. Gaps of one channel are
# grouped by the span that they cover.
if LEVEL == "zircon_redm":
    partitions = [inst.getBBox() for inst in macros if inst.getMaster().getName() == PARTITION]
    if len(partitions) != PARTITION_COUNT:
        give_up(f"{len(partitions)} instances of {PARTITION}, expected {PARTITION_COUNT}")
    die = block.getDieArea()

    def overlaps(low, high, other_low, other_high):
        return low < other_high and other_low < high

    channels = {}
    for box in partitions:
        east = [other.xMin() for other in partitions
                if other.xMin() >= box.xMax() and overlaps(box.yMin(), box.yMax(), other.yMin(), other.yMax())]
        west = [other.xMax() for other in partitions
                if other.xMax() <= box.xMin() and overlaps(box.yMin(), box.yMax(), other.yMin(), other.yMax())]
        north = [other.yMin() for other in partitions
                 if other.yMin() >= box.yMax() and overlaps(box.xMin(), box.xMax(), other.xMin(), other.xMax())]
        south = [other.yMax() for other in partitions
                 if other.yMax() <= box.yMin() and overlaps(box.xMin(), box.xMax(), other.xMin(), other.xMax())]
        channels[("x", box.xMax(), min(east, default=die.xMax()))] = 1
        channels[("x", max(west, default=die.xMin()), box.xMin())] = 1
        channels[("y", box.yMax(), min(north, default=die.yMax()))] = 1
        channels[("y", max(south, default=die.yMin()), box.yMin())] = 1
    if any(low > high for _, low, high in channels):
        give_up("partitions overlap")
    for axis, low, high in sorted(channels):
        width = (high - low) / units
        edge = {die.xMin(): "west", die.xMax(): "east"} if axis == "x" else {die.yMin(): "south", die.yMax(): "north"}
        name = edge.get(low, edge.get(high, "between partitions"))
        span = f"{'x' if axis == 'x' else 'y'} {low / units:.3f} to {high / units:.3f} um"
        report(f"channel, {name}, {span}", f"at most {CHANNEL_LIMIT_UM:.1f} um", f"{width:.3f} um",
               width <= CHANNEL_LIMIT_UM)

# TABLE
print(f"{LEVEL} in {DATABASE}: {len(cells)} cells, {len(taps)} taps, {spacers} fill and decap, "
      f"{len(macros)} macros")
width = max(len(row[0]) for row in rows)
limit_width = max(len(row[1]) for row in rows)
result_width = max(len(row[2]) for row in rows)
print(f"{'figure':<{width}}  {'limit':<{limit_width}}  {'result':<{result_width}}  verdict")
for figure, limit, result, passed in rows:
    print(f"{figure:<{width}}  {limit:<{limit_width}}  {result:<{result_width}}  {'pass' if passed else 'FAIL'}")
misses = [row for row in rows if not row[3]]
if misses:
    print(f"FAIL check_targets: {len(misses)} of {len(rows)} targets missed")
    sys.exit(1)
print(f"PASS check_targets: {len(rows)} targets met")
