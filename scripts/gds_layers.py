import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db

# The routing stack of the kit. A metal-only change may alter these layers,
# every datatype of them. Every other layer must stay as it was.
ROUTING_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}

# Layers drawn in the front end, below Metal1.
BASE_LAYERS = {"Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD", "SalBlock",
               "ThickGateOx", "Cont", "nBuLayCut", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV",
               "INLDPWL", "RedBuLay", "isoNWell", "EXTBlock", "DigiSub", "BiWind", "BasPoly", "EmWind", "EmPoly",
               "DeepCo", "Varicap"}


def read_layer_table(path):
    """Kit name of every layer/datatype in the kit's layer properties."""
    names = {}
    text = open(path).read()
    for entry in re.findall(r"<properties>.*?</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)(@\d+)?</source>", entry)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise SystemExit(f"FAIL no layer read from {path}")
    return names


def group(name):
    if name is None:
        return "unknown"
    base = name.split(".")[0]
    if base in ROUTING_LAYERS:
        return "routing"
    if base in BASE_LAYERS:
        return "base"
    return "other"


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def texts(top, index):
    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="GDS of the earlier release")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    names = read_layer_table(args.layers)
    reference, reference_top = read_gds(args.reference)
    changed, changed_top = read_gds(args.changed)
    if reference.dbu != changed.dbu:
        raise SystemExit(f"FAIL database units differ: {reference.dbu} and {changed.dbu}")
    if reference_top.name != changed_top.name:
        raise SystemExit(f"FAIL top cells differ: {reference_top.name} and {changed_top.name}")

    keys = set()
    for layout in (reference, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Each layer is flattened into a hierarchical region of one shape store
    # and the two releases are XORed. Any area left differs. Texts are
    # compared apart, flattened to their strings and places.
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for layer, datatype in sorted(keys):
        regions = []
        labels = []
        for layout, top in ((reference, reference_top), (changed, changed_top)):
            index = layout.find_layer(db.LayerInfo(layer, datatype))
            if index is None:
                regions.append(db.Region())
                labels.append(Counter())
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            labels.append(texts(top, index))
        difference = regions[0] ^ regions[1]
        area = difference.area() * reference.dbu * reference.dbu
        polygons = difference.count()
        text_changes = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
        name = names.get((layer, datatype))
        rows.append((f"{layer}/{datatype}", name or "-", group(name), regions[0].count(), regions[1].count(),
                     polygons, area, sum(labels[0].values()), sum(labels[1].values()), text_changes))

    failures = 0
    lines = [f"reference {args.reference}", f"changed   {args.changed}",
             "comparison: each layer/datatype flattened (hierarchical region), XOR of the two, texts by string and place",
             "",
             f"{'layer':<9} {'kit name':<20} {'group':<8} {'shapes before':>13} {'shapes after':>12} "
             f"{'XOR shapes':>10} {'XOR um2':>12} {'texts':>13} {'verdict':<8}"]
    for key, name, kind, before, after, polygons, area, texts_before, texts_after, text_changes in rows:
        differs = polygons > 0 or text_changes > 0
        if not differs:
            verdict = "same"
        elif kind == "routing":
            verdict = "differs"
        else:
            verdict = "differs FAIL"
            failures += 1
        text_column = f"{texts_before}/{texts_after}" + (f" ({text_changes})" if text_changes else "")
        lines.append(f"{key:<9} {name:<20} {kind:<8} {before:>13} {after:>12} {polygons:>10} {area:>12.3f} "
                     f"{text_column:>13} {verdict}")

    changed_layers = [row[0] + " " + row[1] for row in rows if row[5] > 0 or row[9] > 0]
    lines.append("")
    lines.append(f"layers compared: {len(rows)}, differing: {len(changed_layers)}"
                 + (f" ({', '.join(changed_layers)})" if changed_layers else ""))
    if failures:
        lines.append(f"layers outside the routing stack that differ: {failures} FAIL")
    else:
        lines.append("layers outside the routing stack that differ: 0 PASS")
    lines.append(f"time {time.time() - start:.1f} s")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
