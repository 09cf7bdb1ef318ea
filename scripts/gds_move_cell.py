import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", required=True, help="master of the instance to move")
parser.add_argument("--dx", type=float, required=True, help="shift east in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
master = layout.cell(args.cell)
if master is None:
    sys.exit(f"no cell {args.cell} in {args.gds}")

# The first placement of the master in the top cell, alone, so that an
# array would be split off first.
for instance in top.each_inst():
    if instance.cell_index == master.cell_index() and not instance.is_regular_array():
        before = instance.dcplx_trans
        instance.dcplx_trans = db.DCplxTrans(args.dx, 0) * before
        print(f"moved {args.cell} from {before.disp} by {args.dx} um east")
        break
else:
    sys.exit(f"no single placement of {args.cell} in {top.name}")

layout.write(args.out)
