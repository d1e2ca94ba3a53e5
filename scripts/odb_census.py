import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def box_um(box):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


# MASTERS AND BLOCKS
masters = {}
blocks = []
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name not in masters:
        masters[name] = {
            "count": 0,
            "type": master.getType(),
            "area_um2": master.getWidth() * master.getHeight() / units / units,
        }
    masters[name]["count"] += 1
    if not inst.isPlaced():
        unplaced += 1
    if master.isBlock():
        blocks.append({"name": inst.getName(), "master": name, "box": box_um(inst.getBBox())})

# ROWS
row_area = 0.0
for row in block.getRows():
    row_box = row.getBBox()
    row_area += row_box.dx() * row_box.dy() / units / units

print("CENSUS " + json.dumps({
    "design": block.getName(),
    "die": box_um(block.getDieArea()),
    "core": box_um(block.getCoreArea()),
    "row_area_um2": row_area,
    "unplaced": unplaced,
    "masters": masters,
    "blocks": blocks,
}))
