import os

import odb

DATABASE = os.environ.get("BUMP_DB", "build/zircon_redm/floorplan.odb")
OUTPUT = os.environ.get("BUMP_FILE", "build/zircon_redm/zircon_redm.bumps")
PITCH_UM = 50.0
EDGE_UM = 25.0  # bump centre to die edge, at least
GRID_UM = 0.08  # M9 track pitch

database = odb.dbDatabase.create()
odb.read_db(database, DATABASE)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / units
height = die.dy() / units

# ARRAY
# As many sites as fit at least half a pitch inside the edges, centred on the
# die. VDD and VSS alternate along rows and columns, with VDD at the
# south-west corner.
columns = int((width - 2 * EDGE_UM) // PITCH_UM) + 1
rows = int((height - 2 * EDGE_UM) // PITCH_UM) + 1
west = GRID_UM * round((width - (columns - 1) * PITCH_UM) / 2 / GRID_UM)
south = GRID_UM * round((height - (rows - 1) * PITCH_UM) / 2 / GRID_UM)

lines = []
for row in range(rows):
    for column in range(columns):
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        x = west + column * PITCH_UM
        y = south + row * PITCH_UM
        lines.append(f"{net} {x:.3f} {y:.3f}")

os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
with open(OUTPUT, "w") as bumps:
    bumps.write("\n".join(lines) + "\n")
print(f"bumps.py: {columns} x {rows} bumps at {PITCH_UM} um on a {width:.3f} x {height:.3f} um die, "
      f"first at ({west:.3f}, {south:.3f}), written to {OUTPUT}")
