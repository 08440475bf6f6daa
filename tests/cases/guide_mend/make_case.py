# ============================================================================
# make_case.py
# Test case of flow/scripts/guide_mend.py (openroad -python)
# ============================================================================
#
#   openroad -python -no_init make_case.py TECH_LEF CELL_LEF OUT.odb
#
# A 40 x 20 um block on a 1 um gcell grid holds the block of block.lef at
# (20, 5) um and a buffer at (15, 8) um west of it. Net n1 runs from the
# buffer's output to the block's pin a at (23, 15) um. Its guides climb to
# M6 at the buffer and run east on M6 at y 8 to 9 um into the block, where
# M6 is obstructed, to x 24 um, then up M7 to the block's band and down to
# the pin: the step through the block's edge that the mend must take out.
# Net n2, beside it, stays west of the block and must keep its guides.

import sys

import odb

tech_lef, cell_lef, out = sys.argv[1:4]
here = __file__.rsplit("/", 1)[0]

db = odb.dbDatabase.create()
odb.read_lef(db, tech_lef)
odb.read_lef(db, cell_lef)
odb.read_lef(db, here + "/block.lef")
tech = db.getTech()
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "guide_case")
block.setDieArea(odb.Rect(0, 0, 40000, 20000))

def master(name):
    for lib in db.getLibs():
        found = lib.findMaster(name)
        if found:
            return found
    raise SystemExit(f"make_case: no master {name}")

blk = odb.dbInst.create(block, master("caseblk"), "u_blk")
blk.setLocation(20000, 5000)
blk.setPlacementStatus("FIRM")
buf = odb.dbInst.create(block, master("BUFx2_ASAP7_75t_R"), "u_buf")
buf.setLocation(15000, 8000)
buf.setPlacementStatus("PLACED")
buf2 = odb.dbInst.create(block, master("BUFx2_ASAP7_75t_R"), "u_buf2")
buf2.setLocation(5000, 8000)
buf2.setPlacementStatus("PLACED")

n1 = odb.dbNet.create(block, "n1")
n1.setSigType("SIGNAL")
buf.findITerm("Y").connect(n1)
blk.findITerm("a").connect(n1)
n2 = odb.dbNet.create(block, "n2")
n2.setSigType("SIGNAL")
buf2.findITerm("Y").connect(n2)
buf.findITerm("A").connect(n2)

grid = odb.dbGCellGrid.create(block)
grid.addGridPatternX(0, 40, 1000)
grid.addGridPatternY(0, 20, 1000)
for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    layer = tech.findLayer(name)
    for x in range(40):
        for y in range(20):
            grid.setCapacity(layer, x, y, 10)
            grid.setUsage(layer, x, y, 0)

def guide(net, layer, via, x0, y0, x1, y1):
    odb.dbGuide.create(net, tech.findLayer(layer), tech.findLayer(via),
                       odb.Rect(x0 * 1000, y0 * 1000, x1 * 1000, y1 * 1000), False)

# n1: buffer at x 15 to 16, y 8 to 9
guide(n1, "M1", "M2", 15, 8, 16, 9)
for low, high in (("M2", "M3"), ("M3", "M4"), ("M4", "M5"), ("M5", "M6")):
    guide(n1, low, high, 15, 8, 16, 9)
guide(n1, "M6", "M6", 15, 8, 24, 9)
guide(n1, "M6", "M7", 23, 8, 24, 9)
guide(n1, "M7", "M7", 23, 8, 24, 15)
guide(n1, "M6", "M7", 23, 14, 24, 15)
guide(n1, "M5", "M6", 23, 14, 24, 15)
# n2: along M2 west of the block
guide(n2, "M1", "M2", 5, 8, 6, 9)
guide(n2, "M2", "M2", 5, 8, 16, 9)
guide(n2, "M1", "M2", 15, 8, 16, 9)

odb.write_db(db, out)
print(f"make_case: wrote {out}")
