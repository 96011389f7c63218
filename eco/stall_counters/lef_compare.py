#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_compare.py   Outline and pins of two hand-off LEF views
# ----------------------------------------------------------------------------
"""Compares the block's outline and every pin (direction, use and port
shapes) of two LEF views, obstructions aside, and fails on any difference.
Usage: lef_compare.py FROZEN.lef ECO.lef [--damage OUT.lef]
With --damage it writes a copy of the second view with one pin shape moved
by one manufacturing grid, for the self-test, and compares nothing."""

import re
import sys


def read_view(path):
    with open(path) as lef:
        lines = [line.strip() for line in lef]
    macro = None
    size = None
    pins = {}
    pin = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif words[0] == "SIZE" and pin is None and not in_obs:
            size = " ".join(words[1:4])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif pin is not None and words[0] in ("DIRECTION", "USE", "LAYER", "RECT", "POLYGON", "SHAPE"):
            pins[pin].append(" ".join(words))
    if macro is None or size is None or not pins:
        sys.exit(f"FAIL  lef_read      {path}: no macro, size or pins found")
    return macro, size, pins


def damage(source, target):
    with open(source) as lef:
        text = lef.read()
    match = re.search(r"(PIN\s+\S+.*?RECT\s+)([-\d.]+)", text, re.S)
    if not match:
        sys.exit("no pin shape to damage")
    moved = f"{float(match.group(2)) + 0.001:.4f}"
    with open(target, "w") as lef:
        lef.write(text[:match.start(2)] + moved + text[match.end(2):])


def main():
    if len(sys.argv) == 5 and sys.argv[3] == "--damage":
        damage(sys.argv[2], sys.argv[4])
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    failures = 0
    frozen_macro, frozen_size, frozen_pins = read_view(sys.argv[1])
    eco_macro, eco_size, eco_pins = read_view(sys.argv[2])

    same = frozen_macro == eco_macro and frozen_size == eco_size
    print(f"{'PASS' if same else 'FAIL'}  lef_outline   {eco_macro} {eco_size} against {frozen_macro} {frozen_size}")
    failures += not same

    missing = sorted(set(frozen_pins) - set(eco_pins))
    added = sorted(set(eco_pins) - set(frozen_pins))
    changed = sorted(pin for pin in set(frozen_pins) & set(eco_pins) if frozen_pins[pin] != eco_pins[pin])
    same = not missing and not added and not changed
    detail = f"{len(eco_pins)} pins, {len(missing)} missing, {len(added)} added, {len(changed)} changed"
    if changed:
        detail += f" (first {changed[0]})"
    print(f"{'PASS' if same else 'FAIL'}  lef_pins      {detail}")
    failures += not same

    print("LEF COMPARE " + ("PASS" if failures == 0 else f"FAIL {failures} item(s) failed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
