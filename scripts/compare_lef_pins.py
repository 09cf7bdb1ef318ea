#!/usr/bin/env python3
"""Compares a hand-off LEF's outline and pins (direction, use and shapes) with a reference LEF's.

Usage: compare_lef_pins.py REFERENCE.lef HANDOFF.lef

Obstructions and the pins' antenna figures are left out, since a new
layout of the same pins and outline changes both.
"""
from check_lef import read_lef, run
from compare_lef import MACRO, pin_failures


def compare(reference_path, handoff_path):
    reference_size, reference_pins, _ = read_lef(reference_path, MACRO)
    size, pins, _ = read_lef(handoff_path, MACRO)
    failures = []
    if size != reference_size:
        failures.append(f"size {size[0]} x {size[1]} against the reference's {reference_size[0]} x {reference_size[1]}")
    pin_faults, moved = pin_failures(reference_pins, pins)
    failures += pin_faults
    print(f"{'':20} {'reference':>10} {'hand-off':>10}")
    print(f"{'size (um)':20} {reference_size[0]:>10} {size[0]:>10}")
    print(f"{'':20} {reference_size[1]:>10} {size[1]:>10}")
    print(f"{'pins':20} {len(reference_pins):10} {len(pins):10}")
    print(f"{'pins with new shapes':20} {'':>10} {moved:10}")
    return failures


if __name__ == "__main__":
    run(compare, "compare_lef_pins.py REFERENCE.lef HANDOFF.lef")
