import sys

import odb

# Run as: openroad -python -exit scripts/plant_target_faults.py TOP_DATABASE COPY
# Bank 5 is turned to R0 and bank 1 moved 3 um east, which widens the channel to bank 0.
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
turned = block.findInst("u_bank_5")
moved = block.findInst("u_bank_1")
for inst in (turned, moved):
    inst.setPlacementStatus("PLACED")
turned.setOrient("R0")
x, y = moved.getLocation()
moved.setLocation(x + 3 * dbu, y)
odb.write_db(db, sys.argv[2])
print(f"planted: u_bank_5 R0, u_bank_1 moved 3 um east, written to {sys.argv[2]}")
