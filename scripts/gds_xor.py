import argparse
import multiprocessing
from concurrent.futures import ProcessPoolExecutor
import sys
import time
from collections import Counter

import klayout.db as db

GEOMETRY = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
SOURCES = ()


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def shapes(top, layer, flags):
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = flags
    return iterator


def texts(top, layer):
    found = Counter()
    for text in db.Texts(shapes(top, layer, db.Shapes.STexts)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def compare_layer(job):
    key, indexes = job
    store = db.DeepShapeStore()
    regions = []
    labels = []
    for index, (_, top) in zip(indexes, SOURCES):
        if index is None:
            regions.append(db.Region())
            labels.append(Counter())
        else:
            regions.append(db.Region(shapes(top, index, GEOMETRY), store))
            labels.append(texts(top, index))
    xor = (regions[0] ^ regions[1]).count()
    text_diff = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
    return (key, indexes, [region.count() for region in regions], xor, [sum(found.values()) for found in labels],
            text_diff)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    lines = [f"reference {args.reference}", f"layout    {args.layout}"]
    differences = 0

    def note(text):
        lines.append(text)
        print(text, flush=True)

    for text in lines:
        print(text)
    reference, reference_top = read_gds(args.reference)
    layout, layout_top = read_gds(args.layout)

    # CELLS, UNITS AND OUTLINE
    if reference.dbu != layout.dbu:
        raise SystemExit(f"database units differ: {reference.dbu} and {layout.dbu}")
    same_top = reference_top.name == layout_top.name
    differences += not same_top
    note(f"top cell {reference_top.name} / {layout_top.name} {'same' if same_top else 'DIFFERS'}")

    reference_cells = {cell.name for cell in reference.each_cell()}
    layout_cells = {cell.name for cell in layout.each_cell()}
    only_reference = sorted(reference_cells - layout_cells)
    only_layout = sorted(layout_cells - reference_cells)
    differences += len(only_reference) + len(only_layout)
    note(f"cells {len(reference_cells)} / {len(layout_cells)}, only in the reference {len(only_reference)}, "
         f"only in the layout {len(only_layout)}")
    for name in only_reference[:10]:
        note(f"  only in the reference: {name}")
    for name in only_layout[:10]:
        note(f"  only in the layout: {name}")

    same_box = reference_top.bbox() == layout_top.bbox()
    differences += not same_box
    note(f"top cell box {reference_top.bbox()} / {layout_top.bbox()} {'same' if same_box else 'DIFFERS'}")

    # LAYERS
    # A layer counts as present in a file when the top cell holds any shape
    # or text on it, its own or below. Paths are compared as the polygons
    # they cover.
    present = {}
    for side, (source, top) in enumerate(((reference, reference_top), (layout, layout_top))):
        for index in source.layer_indexes():
            if not top.bbox_per_layer(index).empty():
                info = source.get_info(index)
                present.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # Each worker process compares whole layers on its own shape store, so
    # the layouts read above are shared with the workers by fork.
    global SOURCES
    SOURCES = ((reference, reference_top), (layout, layout_top))
    note("")
    note(f"{'layer':<8} {'shapes ref':>11} {'shapes lay':>11} {'XOR':>7} {'texts ref':>10} {'texts lay':>10} "
         f"{'text diff':>9}  verdict")
    jobs = sorted(present.items())
    with ProcessPoolExecutor(args.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        rows = list(pool.map(compare_layer, jobs))
    for key, indexes, counts, xor, label_counts, text_diff in rows:
        layer_diff = xor + text_diff + abs(counts[0] - counts[1])
        if None in indexes:
            verdict = "only in the " + ("layout" if indexes[0] is None else "reference") + " FAIL"
            layer_diff = max(layer_diff, 1)
        else:
            verdict = "same" if layer_diff == 0 else "DIFFERS FAIL"
        differences += layer_diff
        name = f"{key[0]}/{key[1]}"
        note(f"{name:<8} {counts[0]:>11} {counts[1]:>11} {xor:>7} {label_counts[0]:>10} {label_counts[1]:>10} "
             f"{text_diff:>9}  {verdict}")

    note("")
    note(f"layers {len(present)}, differences {differences}, {args.jobs} processes, {time.time() - start:.1f} s")
    note(f"GDS same as the reference: {'PASS' if differences == 0 else 'FAIL'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
