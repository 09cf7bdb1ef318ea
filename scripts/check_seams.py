import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# DEF orientations of the macro against KLayout's fixed transformations
ORIENTS = {"N": db.Trans.R0.rot, "S": db.Trans.R180.rot, "FN": db.Trans.M90.rot, "FS": db.Trans.M0.rot}
BOUNDARY = db.LayerInfo(189, 4)  # prBoundary
NEEDED_RULES = ("NW.b", "NW.b1", "NW.a")


def fail(message):
    sys.exit(f"check_seams: {message}")


def read_macros(path, master):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        fail(f"{path} has no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {len(statements)}")

    macros = []
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"unparsed component in {path}: {statement[:80]}")
        if words[2] != master:
            continue
        placed = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not placed:
            fail(f"macro {words[1]} has no placement in {path}")
        if placed.group(4) not in ORIENTS:
            fail(f"macro {words[1]} has orientation {placed.group(4)}, which the check does not handle")
        macros.append({"name": words[1].replace("\\", ""), "x": int(placed.group(2)) / scale,
                       "y": int(placed.group(3)) / scale, "orient": placed.group(4)})
    return macros


def macro_frame(layout, cell):
    boundary = layout.find_layer(BOUNDARY)
    if boundary is None:
        fail(f"the layout has no boundary layer {BOUNDARY}")
    shapes = list(cell.each_shape(boundary))
    if len(shapes) != 1 or not shapes[0].is_box():
        fail(f"{cell.name} has {len(shapes)} shapes on {BOUNDARY}, not one box")
    return shapes[0].dbox


# Every macro of the DEF must be one instance in the GDS, at the same
# place and in the same orientation, and the other way round.
def place_macros(layout, top, cell, macros):
    frame = macro_frame(layout, cell)
    instances = []
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        trans = iterator.dtrans() * iterator.inst_dtrans()
        instances.append((trans, trans * frame))
        iterator.next()
    if len(instances) != len(macros):
        fail(f"the GDS holds {len(instances)} instances of {cell.name}, the DEF {len(macros)}")

    tolerance = layout.dbu
    for macro in macros:
        found = [(trans, box) for trans, box in instances
                 if abs(box.left - macro["x"]) < tolerance and abs(box.bottom - macro["y"]) < tolerance]
        if len(found) != 1:
            fail(f"{macro['name']} at ({macro['x']}, {macro['y']}) matches {len(found)} instances of the GDS")
        trans, box = found[0]
        if trans.is_complex() or trans.rot() != ORIENTS[macro["orient"]]:
            fail(f"{macro['name']} is {macro['orient']} in the DEF and {trans} in the GDS")
        macro["box"] = box
    return sorted(macros, key=lambda macro: (macro["box"].bottom, macro["box"].left))


# Macros stacked one above the other with facing edges closer than the
# reach form a seam.
def find_seams(macros, reach):
    seams = []
    for lower_index, lower in enumerate(macros):
        for upper_index, upper in enumerate(macros):
            overlap = min(lower["box"].right, upper["box"].right) - max(lower["box"].left, upper["box"].left)
            gap = upper["box"].bottom - lower["box"].top
            if upper_index != lower_index and overlap > 0 and upper["box"].bottom > lower["box"].bottom and gap < reach:
                seams.append({"name": f"S{lower_index}_S{upper_index}", "lower": lower, "upper": upper, "gap": gap})
    return seams


def clip_seam(layout, top, seam, depth, margin, path):
    lower, upper = seam["lower"]["box"], seam["upper"]["box"]
    window = db.DBox(min(lower.left, upper.left) - margin, lower.top - depth,
                     max(lower.right, upper.right) + margin, upper.bottom + depth)
    clip = layout.cell(layout.clip(top.cell_index(), window))
    clip.name = f"seam_{seam['name']}"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(clip.cell_index())
    layout.write(str(path), options)
    seam["window"] = window
    return clip.name


def run_deck(deck, gds, topcell, run_dir, threads, timeout):
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    command = [sys.executable, str(deck / "run_drc.py"), f"--path={gds}", f"--topcell={topcell}",
               f"--run_dir={run_dir}", "--mp=1", f"--density_thr={threads}", "--no_density", "--run_mode=flat"]
    # The runner starts klayout through a shell, so a time-out ends the
    # whole process group, not the runner alone.
    with open(run_dir / "deck.log", "w") as log:
        runner = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return runner.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(runner.pid, signal.SIGKILL)
            runner.wait()
            fail(f"the deck ran over {timeout} s on {gds}")


# The runner merges the main and extra decks into one report. Their rules
# must all appear in it as categories, markers or not, so that a deck that
# stopped early is never read as clean.
def read_report(run_dir, gds, topcell):
    path = run_dir / f"{gds.stem}_{topcell}_full.lyrdb"
    if not path.is_file():
        fail(f"the deck wrote no report {path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    names = {category.rdb_id(): category.name() for category in report.each_category()}
    missing = [rule for rule in NEEDED_RULES if rule not in names.values()]
    if missing:
        fail(f"{path} has no category {', '.join(missing)}")

    markers = []
    for item in report.each_item():
        boxes = [value_box(value) for value in item.each_value()]
        markers.append((names[item.category_id()], [box for box in boxes if box is not None]))
    return len(names), markers, path


def value_box(value):
    for test, shape in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                        ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, shape)().bbox()
    return None


# The cut at the window's border leaves slivers, open wells and lost ties,
# which the deck marks there. Only markers that reach the seam zone (the
# gap and a band of each macro along it) are judged. A marker without
# geometry cannot be placed, so it is judged as well.
def seam_zone(seam, band):
    lower, upper = seam["lower"]["box"], seam["upper"]["box"]
    return db.DBox(max(lower.left, upper.left) - band, lower.top - band,
                   min(lower.right, upper.right) + band, upper.bottom + band)


def split_markers(markers, zone):
    inside, outside = {}, {}
    for rule, boxes in markers:
        touches = not boxes or any(box.overlaps(zone) or box.touches(zone) for box in boxes)
        counts = inside if touches else outside
        counts[rule] = counts.get(rule, 0) + 1
    return inside, outside


def listing(counts):
    return ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--seams", type=int, required=True, help="seams the floorplan has")
    parser.add_argument("--deck", required=True, help="the kit's klayout DRC folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=float, default=10.0, help="um of each macro in the window")
    parser.add_argument("--margin", type=float, default=10.0, help="um beyond the macros' ends")
    parser.add_argument("--band", type=float, default=1.0, help="um of each macro in the seam zone")
    parser.add_argument("--reach", type=float, default=20.0, help="largest gap taken as a seam, um")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="s for each run of the deck")
    args = parser.parse_args()

    deck = Path(args.deck)
    out = Path(args.out)
    for path in (Path(args.gds), Path(args.def_path), deck / "run_drc.py"):
        if not path.is_file():
            fail(f"{path} is missing")
    if shutil.which("klayout") is None:
        fail("klayout is not on the path, and the deck's runner calls it")
    out.mkdir(parents=True, exist_ok=True)

    # MACROS AND SEAMS
    macros = read_macros(args.def_path, args.macro)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    cell = layout.cell(args.macro)
    if cell is None:
        fail(f"{args.gds} holds no cell {args.macro}")
    macros = place_macros(layout, tops[0], cell, macros)
    for index, macro in enumerate(macros):
        print(f"S{index} {macro['name']} {macro['orient']} {macro['box']}")
    seams = find_seams(macros, args.reach)
    if len(seams) != args.seams:
        fail(f"found {len(seams)} seams closer than {args.reach} um, the floorplan has {args.seams}")

    # CLIPS
    for seam in seams:
        seam["gds"] = out / f"seam_{seam['name']}.gds"
        seam["top"] = clip_seam(layout, tops[0], seam, args.depth, args.margin, seam["gds"])

    # DECK ON EACH CLIP
    lines = []
    failed = 0
    for seam in seams:
        start = time.time()
        run_dir = (out / seam["name"]).resolve()
        status = run_deck(deck, seam["gds"].resolve(), seam["top"], run_dir, args.threads, args.timeout)
        rules, markers, report = read_report(run_dir, seam["gds"], seam["top"])
        if status != 0 and not markers:
            fail(f"the deck stopped with status {status} on {seam['gds']} (see {run_dir / 'deck.log'})")
        if status == 0 and markers:
            fail(f"the deck passed {seam['gds']} while its report holds markers")
        zone = seam_zone(seam, args.band)
        inside, outside = split_markers(markers, zone)
        failed += bool(inside)
        lines += [f"seam {seam['name']}: {seam['lower']['name']} {seam['lower']['orient']} below "
                  f"{seam['upper']['name']} {seam['upper']['orient']}, gap {seam['gap']:.3f} um",
                  f"  window {seam['window']}, zone {zone}, {rules} rules, {time.time() - start:.0f} s",
                  f"  report {report}",
                  f"  outside the zone: {listing(outside)}",
                  f"  in the zone: {listing(inside)} {'FAIL' if inside else 'PASS'}"]

    lines.append(f"seams: {len(seams)} checked, {failed} with markers")
    (out / "seams.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
