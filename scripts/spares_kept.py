"""Every spare cell of a start layout stands in a changed layout with the
same master, place and orientation, and no spare cell is added or taken
away. A release that keeps its spare pool for later metal-only changes
holds its spares so."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import LayoutError, read_def  # noqa: E402
from spare_list import SPARE_NAME  # noqa: E402


def spares(layout):
    return {name: (c.master, c.x, c.y, c.orient) for name, c in layout.components.items() if SPARE_NAME.match(name)}


def main(start_path, changed_path):
    try:
        start = spares(read_def(start_path))
        changed = spares(read_def(changed_path))
    except (LayoutError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"FAIL spares_kept: {error}")
    if not start:
        sys.exit(f"FAIL spares_kept: {start_path} has no spare cell")
    faults = 0
    for name in sorted(set(start) | set(changed)):
        if name not in changed:
            print(f"FAIL spare {name} is missing from {changed_path}")
        elif name not in start:
            print(f"FAIL spare {name} is not in {start_path}")
        elif start[name] != changed[name]:
            print(f"FAIL spare {name}: {start[name]} in the start layout, {changed[name]} in the changed one")
        else:
            continue
        faults += 1
    print(f"spares_kept: {len(start)} spare cells in {start_path}, {len(changed)} in {changed_path}, "
          f"{faults} differ: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: spares_kept.py START.def CHANGED.def")
    main(sys.argv[1], sys.argv[2])
