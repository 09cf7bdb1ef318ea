import csv
import sys

TOLERANCE_NS = 0.0005


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no endpoints")
    for row in rows:
        key = (row["corner"], row["check"], row["group"], row["endpoint"])
        slack = float(row["slack"])
        slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def worst_by_group(slacks):
    worst = {}
    for (corner, check, group, _), slack in slacks.items():
        key = (corner, check, group)
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_slacks.py LABEL REFERENCE.tsv HANDOFF.tsv")
    label, reference_path, handoff_path = sys.argv[1:]
    reference = read_slacks(reference_path)
    handoff = read_slacks(handoff_path)
    failures = []

    only_reference = sorted(set(reference) - set(handoff))
    only_handoff = sorted(set(handoff) - set(reference))
    for key in only_reference[:5]:
        failures.append(f"timed only by the project's constraints: {' '.join(key)}")
    for key in only_handoff[:5]:
        failures.append(f"timed only by the hand-off SDC: {' '.join(key)}")
    if only_reference or only_handoff:
        failures.append(f"{len(only_reference)} endpoints only in the project's timing, {len(only_handoff)} only in the hand-off's")

    # WORST SLACK BY CORNER, CHECK AND CLOCK
    reference_worst = worst_by_group(reference)
    handoff_worst = worst_by_group(handoff)
    print(f"{label}: worst slack (ns) by corner, check and clock")
    print(f"  {'corner':6} {'check':13} {'clock':9} {'project':>10} {'hand-off':>10} {'difference':>11}")
    for key in sorted(reference_worst):
        if key not in handoff_worst:
            failures.append(f"no {' '.join(key)} paths in the hand-off timing")
            continue
        difference = handoff_worst[key] - reference_worst[key]
        print(f"  {key[0]:6} {key[1]:13} {key[2]:9} {reference_worst[key]:10.4f} {handoff_worst[key]:10.4f} {difference:11.6f}")
        if abs(difference) > TOLERANCE_NS:
            failures.append(f"worst {' '.join(key)} slack differs by {difference:.6f} ns")

    # EVERY ENDPOINT
    common = sorted(set(reference) & set(handoff))
    differences = [(abs(handoff[key] - reference[key]), key) for key in common]
    largest, where = max(differences) if differences else (0.0, ())
    over = [key for difference, key in differences if difference > TOLERANCE_NS]
    print(f"  {len(common)} endpoints compared, largest difference {largest:.6f} ns at {' '.join(where)}")
    for key in over[:5]:
        failures.append(f"{' '.join(key)}: {reference[key]:.6f} against {handoff[key]:.6f} ns")
    if over:
        failures.append(f"{len(over)} endpoint slacks differ by more than {TOLERANCE_NS} ns")
    if not common:
        failures.append("no endpoint in common")

    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"{label}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
