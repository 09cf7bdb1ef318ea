#!/usr/bin/env python3
"""Holds a bench file to insertions only against its copy at a base commit.

Usage: bench_insertions.py BASE_FILE NEW_FILE [BASE_FILE NEW_FILE ...]
"""
import difflib
import sys


def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read().splitlines(keepends=True)


def is_subsequence(old, new):
    position = 0
    for line in old:
        while position < len(new) and new[position] != line:
            position += 1
        if position == len(new):
            return False
        position += 1
    return True


def removed_lines(old, new, limit=5):
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    found = []
    for tag, old_start, old_end, new_start, _ in matcher.get_opcodes():
        if tag not in ("replace", "delete"):
            continue
        for index in range(old_start, old_end):
            kind = "changed" if tag == "replace" else "removed"
            found.append("  line %d %s: %s" % (index + 1, kind, old[index].rstrip("\n")))
    return found[:limit], len(found)


def main(arguments):
    if len(arguments) < 2 or len(arguments) % 2:
        sys.exit("usage: bench_insertions.py BASE_FILE NEW_FILE [BASE_FILE NEW_FILE ...]")

    failed = False
    for base_path, new_path in zip(arguments[0::2], arguments[1::2]):
        old = read_lines(base_path)
        new = read_lines(new_path)
        if not old:
            sys.exit("%s is empty" % base_path)
        if is_subsequence(old, new):
            print("%s: %d lines at the base, %d now, %d inserted, none removed or changed PASS"
                  % (new_path, len(old), len(new), len(new) - len(old)))
            continue

        failed = True
        shown, total = removed_lines(old, new)
        print("%s: %d lines at the base, %d now, lines of the base removed or changed FAIL"
              % (new_path, len(old), len(new)))
        for line in shown:
            print(line)
        if total > len(shown):
            print("  and %d more" % (total - len(shown)))

    print("BENCH INSERTIONS %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
