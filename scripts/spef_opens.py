#!/usr/bin/env python3
"""Lists the nets of a SPEF file whose resistor network leaves a pin cut off from the net's driver.

Usage: spef_opens.py LAYOUT.spef OPEN_NETS.txt

Writes one net name a line (an empty file where every net is whole) and
prints a summary with the first few pins cut off. A net without a driver
is judged from its first pin.
"""
import collections
import sys


class Unparsed(Exception):
    pass


def pin_name(pin, names):
    instance, _, terminal = pin.partition(":")
    return names.get(instance, instance) + (":" + terminal if terminal else "")


def read_nets(path, names):
    net = None
    section = None
    pins = []
    edges = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if net is None and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                if net is not None:
                    raise Unparsed(f"{path}:{number}: *D_NET inside net {net}")
                net, section, pins, edges = words[1], None, [], []
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                yield names.get(net, net), pins, edges
                net = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                if len(words) < 3:
                    raise Unparsed(f"{path}:{number}: pin line without a direction")
                pins.append((words[1], words[2]))
            elif section == "*RES":
                if len(words) != 4:
                    raise Unparsed(f"{path}:{number}: resistor line with {len(words)} fields")
                edges.append((words[1], words[2]))
    if net is not None:
        raise Unparsed(f"{path}: net {net} has no *END")


def cut_off(pins, edges):
    drivers = [pin for pin, direction in pins if direction == "O"] or [pins[0][0]]
    graph = collections.defaultdict(set)
    for a, b in edges:
        graph[a].add(b)
        graph[b].add(a)
    reached = {drivers[0]}
    stack = [drivers[0]]
    while stack:
        for node in graph[stack.pop()]:
            if node not in reached:
                reached.add(node)
                stack.append(node)
    return [pin for pin, _ in pins if pin not in reached]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_opens.py LAYOUT.spef OPEN_NETS.txt")
    spef, out = sys.argv[1:]
    opens = []
    count = 0
    names = {}
    try:
        for name, pins, edges in read_nets(spef, names):
            count += 1
            if len(pins) > 1 and edges:
                missing = cut_off(pins, edges)
                if missing:
                    opens.append((name, [pin_name(pin, names) for pin in missing]))
    except (OSError, Unparsed) as error:
        sys.exit(f"FAIL spef_opens: {error}")
    if count == 0:
        sys.exit(f"FAIL spef_opens: {spef} holds no net")
    with open(out, "w") as handle:
        handle.writelines(name + "\n" for name, _ in opens)
    for name, missing in opens[:10]:
        print(f"open {name}: {len(missing)} pin(s) cut off, first {missing[0]}")
    print(f"spef_opens: {len(opens)} of {count} nets open in {spef}")


if __name__ == "__main__":
    main()
