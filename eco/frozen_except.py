#!/usr/bin/env python3
"""Write the [frozen] exceptions of the ECO's sign-off configuration.

The cells of release 1.0 that the ECO removed are read from the patch
session's record and listed by kind, each kind with its reason. The lines
between the two markers of the configuration are replaced.
"""
import re
import sys

BEGIN = "# BEGIN REMOVED CELLS (written by eco/frozen_except.py)"
END = "# END REMOVED CELLS"

KINDS = [
    ("scan-link hold buffers",
     "hold buffers of release 1.0 on scan links that the new flops split, "
     "whose ends now take another signal",
     lambda name, master: name.startswith("hold")),
    ("port buffers",
     "output buffers of read-data ports that the patched read logic drives "
     "through a buffer of its own",
     lambda name, master: name.startswith("output")),
    ("logic",
     "gates and buffers of the read-data and counter-enable cones, which the "
     "patched netlist computes anew",
     lambda name, master: True),
]


def masters(def_path):
    found = {}
    inside = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    found[match.group(1)] = match.group(2)
    return found


def main(config_path, record_path, start_def):
    cell_masters = masters(start_def)
    removed = []
    with open(record_path) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] not in ("removed", "changed"):
                sys.exit(f"unreadable line in {record_path}: {line!r}")
            if fields[1] not in cell_masters:
                sys.exit(f"{fields[1]} is not a cell of {start_def}")
            removed.append(fields[1])

    block = [BEGIN]
    taken = set()
    for title, reason, belongs in KINDS:
        names = sorted(name for name in removed if name not in taken and belongs(name, cell_masters[name]))
        if not names:
            continue
        taken.update(names)
        block.append(f"# {len(names)} {title}: {reason}")
        for start in range(0, len(names), 6):
            block.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    block.append(END)

    with open(config_path) as source:
        text = source.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"{config_path} has no block between the markers")
    text = pattern.sub(lambda match: "\n".join(block), text)
    with open(config_path, "w") as target:
        target.write(text)
    print(f"{config_path}: {len(removed)} removed cells in {len(block) - 2} lines")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: frozen_except.py CONFIG PATCH_CELLS START_DEF")
    main(*sys.argv[1:])
