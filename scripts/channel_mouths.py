#!/usr/bin/env python3
"""Global-route demand against capacity where the SRAM channels open to the core."""
import argparse
import math
import re
import sys

# Layers that cross a vertical mouth line, their pitch (um) and the router's
# adjustment (flow/fastroute.tcl).
HORIZONTAL = {"Metal3": (0.42, 0.5), "Metal5": (0.42, 0.15)}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) RM_IHPSG13_1P_512x64_c2_bm_bist .*?\( (-?\d+) (-?\d+) \) (\S+)", section):
        name, x, y, orient = match.groups()
        slot = re.search(r"g_slot\\?\[(\d)\\?\]", name)
        if not slot:
            sys.exit(f"macro {name} has no slot index")
        macros.append((int(slot.group(1)), int(x) / units, int(y) / units, orient))
    if sorted(m[0] for m in macros) != [0, 1, 2, 3, 4]:
        sys.exit(f"{path}: expected SRAM slots 0 to 4, found {sorted(m[0] for m in macros)}")
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return units, sorted(macros), int(die.group(4)) / units


def read_guides(path, units):
    boxes = {layer: [] for layer in HORIZONTAL}
    nets = 0
    with open(path) as handle:
        net = None
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                nets += 1
            elif len(fields) == 5:
                layer = fields[4]
                if layer in boxes:
                    x1, y1, x2, y2 = (int(value) / units for value in fields[:4])
                    boxes[layer].append((net, x1, y1, x2, y2))
            elif fields[0] not in "()":
                sys.exit(f"{path}: unread line: {line.rstrip()}")
    if not nets:
        sys.exit(f"{path}: no nets")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--width", type=float, default=784.48)
    parser.add_argument("--height", type=float, default=191.34)
    parser.add_argument("--label", default="")
    parser.add_argument("--max-share", type=float, default=0.9,
                        help="largest share of a layer's real tracks that an east mouth may take")
    options = parser.parse_args()

    units, macros, die_height = read_def(options.def_path)
    boxes = read_guides(options.guide, units)
    column_left = macros[0][1]
    east = column_left + options.width
    top = {slot: y + options.height for slot, x, y, orient in macros}
    bottom = {slot: y for slot, x, y, orient in macros}
    core_top = die_height - bottom[0]
    channels = {"A": (top[0], bottom[1]), "B": (top[2], bottom[3]), "C": (top[4], core_top)}
    gcell = min(x2 - x1 for layer in boxes.values() for net, x1, y1, x2, y2 in layer)

    failures = 0
    print(f"{'run':10} {'mouth':6} {'height':>7} {'layer':7} {'tracks':>7} {'adjusted':>9} {'used':>6} {'of real':>8} {'of adj':>7}")
    for name, (low, high) in channels.items():
        for side, edge in (("east", east), ("west", column_left)):
            x = gcell * math.ceil(edge / gcell)
            if side == "west" and name == "C":
                continue
            for layer, (pitch, adjustment) in HORIZONTAL.items():
                tracks = int((high - low) / pitch)
                adjusted = tracks * (1 - adjustment)
                used = len({(net, round((y1 + y2) / 2 / gcell)) for net, x1, y1, x2, y2 in boxes[layer]
                            if x1 < x < x2 and low <= (y1 + y2) / 2 <= high})
                verdict = ""
                if side == "east":
                    verdict = "PASS" if used <= options.max_share * tracks else "FAIL"
                    failures += verdict == "FAIL"
                print(f"{options.label:10} {name + ' ' + side:6} {high - low:7.1f} {layer:7} {tracks:7d} {adjusted:9.0f} "
                      f"{used:6d} {100 * used / tracks:7.1f}% {100 * used / adjusted:6.1f}%  {verdict}")
    print(f"east mouths over {100 * options.max_share:.0f}% of a layer's real tracks: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
