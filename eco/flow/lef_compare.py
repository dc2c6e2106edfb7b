#!/usr/bin/env python3
"""Compare the hand-off LEF of the change order with release 1.2's.

The macro's SIZE, CLASS, ORIGIN and every PIN block (direction, use, and each port's layers and
rectangles, so the signal pins and the power straps) must be equal. The OBS block is left out,
since the change order reroutes nets inside the block. Exits 1 on any difference, or when either
file has no macro, no pins or no power pin.
"""
import sys


def read_macro(path):
    """Header lines, and each pin's lines, of the first MACRO; OBS is left out."""
    head = []
    pins = {}
    macro = None
    pin = None
    obs = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO":
                macro = words[1]
            continue
        if obs:
            obs = words != ["END"]
            continue
        if pin is not None:
            if words == ["END", pin]:
                pin = None
            else:
                pins[pin].append(" ".join(words))
            continue
        if words == ["END", macro]:
            break
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            obs = True
        else:
            head.append(" ".join(words))
    return head, pins


def main():
    if len(sys.argv) != 3:
        print("usage: lef_compare.py RELEASE_LEF ECO_LEF")
        return 2
    old_head, old_pins = read_macro(sys.argv[1])
    new_head, new_pins = read_macro(sys.argv[2])
    failed = False
    for name, pins in (("release", old_pins), ("change order", new_pins)):
        if not pins or "VDD" not in pins or "VSS" not in pins:
            print(f"lef compare FAIL: the {name} LEF has no pins or no power pins")
            return 1
    if not any(line.startswith("SIZE") for line in old_head + new_head):
        print("lef compare FAIL: no SIZE in the macro header")
        return 1
    if old_head != new_head:
        print("lef compare FAIL: macro header differs:", old_head, new_head)
        failed = True
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in old_pins or pin not in new_pins:
            print(f"lef compare FAIL: pin {pin} is in one LEF only")
            failed = True
        elif old_pins[pin] != new_pins[pin]:
            print(f"lef compare FAIL: pin {pin} differs")
            failed = True
    straps = sum(1 for line in old_pins["VDD"] + old_pins["VSS"] if line.startswith("RECT"))
    signal = len(old_pins) - 2
    if failed:
        return 1
    print(f"lef compare pass: {signal} signal pins and 2 power pins with {straps} strap rectangles equal, size and class equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
