import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype, such as 30/0")
parser.add_argument("--add-box", type=float, metavar="UM", help="side of a square added where the layer is empty")
parser.add_argument("--move", type=int, metavar="DBU", help="shift east of the top cell's first shape on the layer")
parser.add_argument("--out", required=True)
args = parser.parse_args()
if (args.add_box is None) == (args.move is None):
    sys.exit("give --add-box or --move")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
layer, datatype = (int(part) for part in args.layer.split("/"))
index = layout.find_layer(db.LayerInfo(layer, datatype))
if index is None:
    sys.exit(f"no layer {args.layer} in {args.gds}")

# ADDED SQUARE
# The square goes where nothing of the layer lies within 1 um, so that no
# shape of the reference can cover it in the XOR.
if args.add_box is not None:
    side = int(round(args.add_box / layout.dbu))
    margin = int(round(1.0 / layout.dbu))
    step = int(round(10.0 / layout.dbu))
    outline = top.bbox()
    for x in range(outline.left + step, outline.right - step, step):
        for y in range(outline.bottom + step, outline.top - step, step):
            box = db.Box(x, y, x + side, y + side)
            if top.begin_shapes_rec_overlapping(index, box.enlarged(margin, margin)).at_end():
                top.shapes(index).insert(box)
                print(f"added {box} on {args.layer}")
                break
        else:
            continue
        break
    else:
        sys.exit(f"no free place for a square on {args.layer}")

# MOVED SHAPE
else:
    shape = next(iter(top.shapes(index).each()), None)
    if shape is None:
        sys.exit(f"the top cell has no shape of its own on {args.layer}")
    before = str(shape)
    shape.transform(db.Trans(args.move, 0))
    print(f"moved {before} by {args.move} dbu east")

layout.write(args.out)
