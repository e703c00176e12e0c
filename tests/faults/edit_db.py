# Planted faults for the floorplan check

import sys

import odb

source, target, fault = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if fault == "bank_orientation":
    # Turn the eastern Doppler SRAM so that its pins face the east edge
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    east = max(banks, key=lambda inst: inst.getBBox().xMin())
    box = east.getBBox()
    east.setPlacementStatus("PLACED")
    east.setOrient("MY")
    east.setLocation(box.xMin(), box.yMin())
elif fault == "broken_chain":
    # Open the scan input of the second flop on chain 1
    first = [i for i in block.findBTerm("scan_in[1]").getNet().getITerms() if i.getMTerm().getName() == "SI"][0]
    following = first.getInst().findITerm("QN").getNet()
    second = [i for i in following.getITerms() if i.getMTerm().getName() == "SI"][0]
    second.disconnect()
elif fault == "pin_side":
    # Move res_valid to the west edge
    bpin = block.findBTerm("res_valid").getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    odb.dbBox.destroy(box)
    odb.dbBox.create(bpin, layer, 0, box.yMin(), width, box.yMin() + height)
else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(db, target)
