#!/usr/bin/env python3
"""Replaces the wiring of chosen nets in a DEF by the same shapes in path order.

Usage: splice_wires.py LAYOUT.def ORDERED.def NETS.txt OUT.def

ORDERED.def is the same layout with its wires put in path order and without
patch rectangles. Each net named in NETS.txt (one a line) takes its paths
from ORDERED.def and keeps its own patch rectangles. The script stops
unless every such net covers exactly the same wire, via and patch shapes
as before.
"""
import re
import sys


class Unparsed(Exception):
    pass


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def via_layers(name):
    match = re.match(r"Via(\d)_", name)
    if match:
        low = int(match.group(1))
        return "Metal%d" % low, "Metal%d" % (low + 1)
    if name.startswith("TopVia1"):
        return "Metal5", "TopMetal1"
    if name.startswith("TopVia2"):
        return "TopMetal1", "TopMetal2"
    raise Unparsed("via %s has no known layers" % name)


def net_span(text, name):
    start = text.find("\n    - %s " % name)
    if start < 0:
        raise Unparsed("net %s is not in the DEF" % name)
    end = text.find(";\n", start)
    return start + 1, end + 2


def shapes(statement):
    """Wire intervals by layer and line, vias and patches of one net."""
    routed = statement.find("+ ROUTED")
    if routed < 0:
        raise Unparsed("net without routing")
    body = statement[routed + len("+ ROUTED"):].rstrip().rstrip(";")
    wires, vias, patches = {}, set(), set()
    for branch in re.split(r"\bNEW\b", body):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", branch)
        if not tokens:
            continue
        layer, rest = tokens[0], tokens[1:]
        point = None
        index = 0
        while index < len(rest):
            token = rest[index]
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    raise Unparsed("point %s" % token)
                x = point[0] if match.group(1) == "*" else int(match.group(1))
                y = point[1] if match.group(2) == "*" else int(match.group(2))
                if point is not None and (x, y) != point:
                    if x != point[0] and y != point[1]:
                        raise Unparsed("diagonal wire at %s" % token)
                    key = (layer, "y", y) if y == point[1] else (layer, "x", x)
                    low, high = sorted((point[0], x) if y == point[1] else (point[1], y))
                    wires.setdefault(key, []).append((low, high))
                point = (x, y)
            elif token == "RECT":
                numbers = rest[index + 1].strip("()").split()
                if len(numbers) != 4 or point is None:
                    raise Unparsed("patch %s" % rest[index + 1])
                dx1, dy1, dx2, dy2 = (int(value) for value in numbers)
                patches.add((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                raise Unparsed("wire keyword %s" % token)
            else:
                if point is None:
                    raise Unparsed("via %s without a point" % token)
                low, high = via_layers(token)
                if layer not in (low, high):
                    raise Unparsed("via %s on %s" % (token, layer))
                vias.add((token, point))
                layer = high if layer == low else low
            index += 1
    merged = {}
    for key, spans in wires.items():
        spans.sort()
        union = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= union[-1][1]:
                union[-1][1] = max(union[-1][1], high)
            else:
                union.append([low, high])
        merged[key] = [tuple(span) for span in union]
    return merged, vias, patches


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    layout_path, ordered_path, nets_path, out_path = sys.argv[1:]
    layout = open(layout_path).read()
    ordered = open(ordered_path).read()
    names = [line.strip() for line in open(nets_path) if line.strip()]
    try:
        for name in names:
            start, end = net_span(layout, name)
            statement = layout[start:end]
            ordered_start, ordered_end = net_span(ordered, name)
            paths = ordered[ordered_start:ordered_end].rstrip().rstrip(";").rstrip()
            rects = []
            for line in statement.splitlines():
                if "RECT" in line:
                    rects.append("      NEW " + re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", line).rstrip())
            spliced = "\n".join([paths] + rects) + " ;\n"
            before, after = shapes(statement), shapes(spliced)
            if before != after:
                raise Unparsed("net %s: the ordered paths do not cover the same shapes" % name)
            layout = layout[:start] + spliced + layout[end:]
            print("splice_wires: %s in path order, %d patches kept" % (name, len(rects)))
    except Unparsed as error:
        sys.exit("splice_wires: %s" % error)
    with open(out_path, "w") as handle:
        handle.write(layout)
    print("splice_wires: %d nets spliced into %s" % (len(names), out_path))


if __name__ == "__main__":
    main()
