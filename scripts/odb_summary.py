# ============================================================================
# odb_summary.py : outline and instance counts of a database
# ============================================================================
# Runs inside OpenROAD (openroad -python), which provides the odb module.

import json
import sys

import odb

out_path = sys.argv[1]
design_path = sys.argv[2]
lef_paths = sys.argv[3:]

db = odb.dbDatabase.create()
if design_path.endswith(".def"):
    for path in lef_paths:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), design_path)
else:
    odb.read_db(db, design_path)

chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"odb_summary: {design_path} holds no block")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# ---------------------------------------------------------------- masters
masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    entry = masters.setdefault(master.getName(), {
        "name": master.getName(),
        "type": master.getType(),
        "width": master.getWidth() / dbu,
        "height": master.getHeight() / dbu,
        "count": 0,
    })
    entry["count"] += 1

summary = {
    "path": design_path,
    "block": block.getName(),
    "dbu": dbu,
    "die": microns(block.getDieArea()),
    "core": microns(block.getCoreArea()),
    "rows": len(block.getRows()),
    "masters": sorted(masters.values(), key=lambda entry: entry["name"]),
}

with open(out_path, "w") as handle:
    json.dump(summary, handle, indent=1)
