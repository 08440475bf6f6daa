# ============================================================================
# verify.py
# Guides of the mended test case (openroad -python): n1 must reach the
# block's band without any M2 to M6 guide inside the block below it, and
# n2's guides must be as make_case.py wrote them.
# ============================================================================

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
errors = 0

def boxes(name):
    net = block.findNet(name)
    return sorted((g.getLayer().getName(), g.getViaLayer().getName(),
                   g.getBox().xMin() // 1000, g.getBox().yMin() // 1000,
                   g.getBox().xMax() // 1000, g.getBox().yMax() // 1000)
                  for g in net.getGuides())

for layer, via, x0, y0, x1, y1 in boxes("n1"):
    inside = x1 > 20 and x0 < 30 and y1 > 5 and y0 < 12
    if inside and layer in ("M2", "M3", "M4", "M5", "M6"):
        print(f"verify: n1 keeps a {layer} guide inside the block: ({x0}, {y0}) to ({x1}, {y1})")
        errors += 1
n1_layers = {layer for layer, *_ in boxes("n1")}
if "M7" not in n1_layers:
    print("verify: n1 lost its M7 guides")
    errors += 1
expected = sorted([("M1", "M2", 5, 8, 6, 9), ("M2", "M2", 5, 8, 16, 9), ("M1", "M2", 15, 8, 16, 9)])
if boxes("n2") != expected:
    print(f"verify: n2's guides changed: {boxes('n2')}")
    errors += 1
if errors:
    raise SystemExit(1)
print("verify: n1 kept off the block's blocked layers, n2 unchanged")
