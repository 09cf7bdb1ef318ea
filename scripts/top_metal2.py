import argparse
import re
import sys

LAYER = "TopMetal2"
GDS_LAYERS = {134: "TopMetal2", 133: "TopVia2"}
DRAWN_SECTIONS = ("SPECIALNETS", "NETS", "PINS", "FILLS")


def lef_vias(path):
    vias = set()
    name = None
    with open(path) as file:
        for line in file:
            start = re.match(r"\s*via\s+(\S+)", line, re.IGNORECASE)
            if start and not line.strip().lower().startswith("viarule"):
                name = start.group(1)
            elif name and re.match(r"\s*END\s+" + re.escape(name) + r"\s*$", line):
                name = None
            elif name and re.match(r"\s*LAYER\s+" + LAYER + r"\s*;", line):
                vias.add(name)
    return vias


# Shapes and via uses on the layer, by section. Tracks and blockages are
# not drawn, so they are not counted.
def def_counts(path, vias):
    counts = {section: 0 for section in DRAWN_SECTIONS}
    seen = set()
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in DRAWN_SECTIONS + ("VIAS", "DIEAREA", "COMPONENTS") and len(words) > 1:
                    section = None if words[0] == "DIEAREA" else words[0]
                    seen.add(words[0])
                continue
            if section == "VIAS":
                if words[0] == "-" and LAYER in words:
                    vias.add(words[1])
                continue
            if section in counts:
                counts[section] += sum(1 for word in words if word == LAYER or word in vias)
    missing = {"DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"} - seen
    if missing:
        sys.exit(f"top_metal2: {path} has no {', '.join(sorted(missing))} section")
    return counts


def gds_counts(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"top_metal2: {path} has {len(tops)} top cells")
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in GDS_LAYERS:
            shapes = 0
            iterator = tops[0].begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
            counts[f"{GDS_LAYERS[info.layer]} {info.layer}/{info.datatype}"] = shapes
    return tops[0].name, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds")
    args = parser.parse_args()

    failures = 0
    vias = lef_vias(args.lef)
    if not vias:
        sys.exit(f"top_metal2: no via of {args.lef} reaches {LAYER}")
    for section, count in def_counts(args.def_path, vias).items():
        failures += count > 0
        print(f"DEF {section:<12} {count:8d} shapes or vias on {LAYER}  {'FAIL' if count else 'PASS'}")

    if args.gds:
        top, counts = gds_counts(args.gds)
        print(f"GDS top cell {top}")
        if not counts:
            print(f"GDS {'layers 134 and 133':<20} {0:8d} shapes  PASS")
        for layer, count in sorted(counts.items()):
            failures += count > 0
            print(f"GDS {layer:<20} {count:8d} shapes  {'FAIL' if count else 'PASS'}")
    else:
        print("GDS not given, not checked")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
