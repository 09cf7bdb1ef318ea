import argparse

import klayout.db as db

BOUNDARY = db.LayerInfo(189, 4)  # prBoundary


# Two macros back to back as the column stacks them, the lower one N with
# its pins down and the upper one FS with its pins up.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro-gds", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--gap", type=float, required=True, help="um between the macros")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.macro_gds)
    layout = db.Layout()
    layout.dbu = source.dbu
    macro = layout.create_cell(args.macro)
    macro.copy_tree(source.cell(args.macro))
    frame = macro.dbbox_per_layer(layout.find_layer(BOUNDARY))
    if frame.empty():
        raise SystemExit(f"seam_pair: {args.macro} has nothing on {BOUNDARY}")

    top = layout.create_cell("seam_pair")
    lower = db.DTrans(db.DTrans.R0, db.DVector(-frame.left, -frame.bottom))
    upper_bottom = frame.height() + args.gap
    upper = db.DTrans(db.DTrans.M0, db.DVector(-frame.left, upper_bottom + frame.top))
    for trans in (lower, upper):
        top.insert(db.DCellInstArray(macro.cell_index(), trans))
    layout.write(args.gds)

    scale = round(1 / layout.dbu)
    width, height = round(frame.width() * scale), round((2 * frame.height() + args.gap) * scale)
    with open(args.def_path, "w") as file:
        file.write("VERSION 5.8 ;\nDESIGN seam_pair ;\n")
        file.write(f"UNITS DISTANCE MICRONS {scale} ;\nDIEAREA ( 0 0 ) ( {width} {height} ) ;\n")
        file.write("COMPONENTS 2 ;\n")
        file.write(f"    - lower {args.macro} + FIXED ( 0 0 ) N ;\n")
        file.write(f"    - upper {args.macro} + FIXED ( 0 {round(upper_bottom * scale)} ) FS ;\n")
        file.write("END COMPONENTS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
