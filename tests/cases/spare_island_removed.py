import argparse
import sys

import odb

parser = argparse.ArgumentParser(description="Write a copy of a database without one island of spare cells")
parser.add_argument("--odb", required=True)
parser.add_argument("--island", type=int, default=0)
parser.add_argument("--out", required=True)
args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
prefix = f"spare_{args.island}_"

# dont_touch comes off the nets first, since a cell on a dont_touch net cannot be disconnected (ODB-0372)
nets = [net for net in block.getNets() if net.getName().startswith(prefix)]
for net in nets:
    net.setDoNotTouch(False)
removed = 0
for inst in list(block.getInsts()):
    if inst.getName().startswith(prefix):
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
        removed += 1
for net in nets:
    odb.dbNet_destroy(net)

if removed == 0:
    print(f"{args.odb} holds no cell named {prefix}*")
    sys.exit(1)
odb.write_db(db, args.out)
print(f"{removed} cells of island {args.island} removed, written to {args.out}")
