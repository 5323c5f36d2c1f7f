#!/usr/bin/env python3
"""Floorplan check bad inputs"""

import sys


def scan_gate(text):
    """Move one scan output gate's enable from scan_mode to scan_en."""
    start = text.index("\nNETS ")
    head, nets = text[:start], text[start:]
    pin = " ( scan_out_gate_3 B )"
    if nets.count(pin) != 1:
        sys.exit("bad_inputs: scan_out_gate_3 B not found once")
    nets = nets.replace(pin, "", 1)
    anchor = "- scan_en "
    where = nets.index(anchor) + len(anchor)
    return head + nets[:where] + pin.strip() + " " + nets[where:]


FAULTS = {"scan-gate": scan_gate}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: bad_inputs.py {'|'.join(FAULTS)} IN.def OUT.def")
fault, source, target = sys.argv[1:]
with open(source) as handle:
    layout = handle.read()
with open(target, "w") as handle:
    handle.write(FAULTS[fault](layout))
print(f"bad_inputs: {fault} planted in {target}")
