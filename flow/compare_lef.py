#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : outline, pins and pin order of two releases
# ============================================================================
"""Compares the abstracts and pin orders of two hand-off folders.

The outline (SIZE), the set of pins, each pin's direction and use, and each
pin's shapes (layer and rectangle) must be equal, and so must every pin
order file. Antenna figures and obstructions are not compared, since they
follow the layout inside the block. Exits 1 on a difference, 2 when a file
can't be read or holds nothing to compare.
"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("seq_plane", "seq_top")
PIN_ORDERS = ("seq_plane_north.txt", "seq_top_bus.txt", "seq_top_north.txt")


class Unreadable(Exception):
    pass


def read_lef(path):
    """Returns (macro, size, pins) with pins[name] = (direction, use, shapes)."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise Unreadable(f"{path}:{number}: a second MACRO")
            macro = words[1]
        elif words[0] == "SIZE" and macro and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif pin is not None and in_port and words[0] == "END":
            in_port = False
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] == "RECT":
            values = [float(value) for value in words[1:5]]
            pins[pin]["shapes"].append((layer, *values))
    if macro is None or size is None or not pins:
        raise Unreadable(f"{path}: no MACRO, SIZE or PIN found")
    for name, pin_data in pins.items():
        if pin_data["direction"] is None or not pin_data["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no direction or no shape")
        pin_data["shapes"].sort()
    return macro, size, pins


def compare_lef(old_path, new_path, report):
    old_macro, old_size, old_pins = read_lef(old_path)
    new_macro, new_size, new_pins = read_lef(new_path)
    faults = []
    if old_macro != new_macro:
        faults.append(f"macro {old_macro} against {new_macro}")
    if old_size != new_size:
        faults.append(f"outline {old_size[0]} x {old_size[1]} against {new_size[0]} x {new_size[1]} um")
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} only in the old abstract")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} only in the new abstract")
    moved = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name} {key} {old[key]} against {new[key]}")
        if old["shapes"] != new["shapes"]:
            moved += 1
            if moved <= 10:
                faults.append(f"pin {name} shapes {old['shapes']} against {new['shapes']}")
    if moved > 10:
        faults.append(f"{moved - 10} more pins with other shapes")
    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    status = "FAIL" if faults else "PASS"
    report.append(f"{status}  {new_macro}: outline {new_size[0]} x {new_size[1]} um, "
                  f"{len(new_pins)} pins, {shapes} pin shapes, against {old_path}")
    report.extend(f"      {fault}" for fault in faults)
    return not faults


def compare_order(old_path, new_path, report):
    try:
        old = Path(old_path).read_text().splitlines()
        new = Path(new_path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    old = [line for line in old if line.strip() and not line.startswith("#")]
    new = [line for line in new if line.strip() and not line.startswith("#")]
    if not new:
        raise Unreadable(f"{new_path}: no pins")
    same = old == new
    report.append(f"{'PASS' if same else 'FAIL'}  pin order {Path(new_path).name}: {len(new)} entries"
                  + ("" if same else f", {len(old)} in the old file, first difference at entry "
                     f"{next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new))) + 1}"))
    return same


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="hand-off folder of the earlier release")
    parser.add_argument("new", help="hand-off folder of this release")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    report = [f"Outline, pins and pin order: {args.new} against {args.old}"]
    passed = True
    try:
        for level in LEVELS:
            passed &= compare_lef(Path(args.old) / level / f"{level}.lef",
                                  Path(args.new) / level / f"{level}.lef", report)
        for name in PIN_ORDERS:
            passed &= compare_order(Path(args.old) / "pins" / name, Path(args.new) / "pins" / name, report)
    except (Unreadable, ValueError, IndexError) as error:
        report.append(f"ERROR {error}")
        print("\n".join(report))
        return 2
    report.append("PASS" if passed else "FAIL")
    text = "\n".join(report)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
