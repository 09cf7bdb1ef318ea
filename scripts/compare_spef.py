import itertools
import sys

# Two extractions of one layout differ only in the date of writing.
IGNORED = ("*DATE ",)


def statements(path):
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if not line.startswith(IGNORED):
                yield number, line.rstrip("\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_spef.py REFERENCE.spef HANDOFF.spef")
    reference_path, handoff_path = sys.argv[1:]
    try:
        differing = 0
        nets = [0, 0]
        first = None
        for theirs, ours in itertools.zip_longest(statements(reference_path), statements(handoff_path)):
            for side, line in enumerate((theirs, ours)):
                if line and line[1].startswith("*D_NET "):
                    nets[side] += 1
            if theirs is None or ours is None or theirs[1] != ours[1]:
                differing += 1
                first = first or (theirs, ours)
    except OSError as error:
        print(f"FAIL cannot compare: {error}")
        sys.exit(1)

    print(f"{'':12} {'reference':>10} {'hand-off':>10}")
    print(f"{'nets':12} {nets[0]:10} {nets[1]:10}")
    if first:
        for label, line in zip(("reference", "hand-off"), first):
            print(f"FAIL {label} line {line[0]}: {line[1]}" if line else f"FAIL {label} ends first")
    print(f"compare_spef: {'FAIL' if differing else 'PASS'} ({differing} lines differ)")
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
