#!/usr/bin/env python3
"""Floorplan check bad inputs"""

import re
import sys

PLACED = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def fail(message):
    sys.exit(f"bad_inputs: {message}")


def section(text, name):
    """Start and end of one DEF section."""
    start = text.index(f"\n{name} ")
    return start, text.index(f"\nEND {name}", start)


def dbu(text):
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        fail("no UNITS line")
    return int(found.group(1))


def scan_gate(text):
    """Move one scan output gate's enable from scan_mode to scan_en."""
    start = text.index("\nNETS ")
    head, nets = text[:start], text[start:]
    pin = " ( scan_out_gate_3 B )"
    if nets.count(pin) != 1:
        fail("scan_out_gate_3 B not found once")
    nets = nets.replace(pin, "", 1)
    anchor = "- scan_en "
    where = nets.index(anchor) + len(anchor)
    return head + nets[:where] + pin.strip() + " " + nets[where:]


def lane_channel(text):
    """Move the outermost lane of the lane row 40 um away from the others."""
    start, end = section(text, "COMPONENTS")
    lanes = []
    for found in re.finditer(r"^ *- (\S+) smr_lane .*$", text[start:end], re.M):
        place = PLACED.search(found.group(0))
        if not place:
            fail(f"lane {found.group(1)} is not placed")
        lanes.append((start + found.start(), start + found.end(), int(place.group(2)), int(place.group(3))))
    if len(lanes) < 2:
        fail(f"{len(lanes)} lanes found")

    # Move along the axis on which the lanes spread
    xs = [lane[2] for lane in lanes]
    ys = [lane[3] for lane in lanes]
    along_x = max(xs) - min(xs) >= max(ys) - min(ys)
    axis = 2 if along_x else 3
    first, last, x, y = max(lanes, key=lambda lane: lane[axis])
    shift = 40 * dbu(text)
    x, y = (x + shift, y) if along_x else (x, y + shift)
    line = PLACED.sub(lambda place: f"+ {place.group(1)} ( {x} {y} ) {place.group(4)}", text[first:last], count=1)
    print(f"bad_inputs: {line.split()[1]} moved 40 um {'east' if along_x else 'north'}")
    return text[:first] + line + text[last:]


def keepout_cell(text):
    """Move one placed standard cell 100 um inside the die's north-east corner."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail("no rectangular DIEAREA")
    inset = 100 * dbu(text)
    x, y = int(die.group(3)) - inset, int(die.group(4)) - inset
    start, end = section(text, "COMPONENTS")
    found = re.search(r"^ *- (\S+) sky130_fd_sc_hd__(?!tap)\S+ .*\+ PLACED \( -?\d+ -?\d+ \) \w+ ;$", text[start:end], re.M)
    if not found:
        fail("no placed standard cell")
    first, last = start + found.start(), start + found.end()
    line = PLACED.sub(lambda place: f"+ PLACED ( {x} {y} ) {place.group(4)}", text[first:last], count=1)
    print(f"bad_inputs: {found.group(1)} moved into the keep-out")
    return text[:first] + line + text[last:]


def lane_pin(text):
    """Move the crossbar pin lane_eop onto the setup pin clk."""
    start, end = section(text, "PINS")
    pins = text[start:end]
    blocks = {}
    for name in ("lane_eop", "clk"):
        found = re.search(rf"^ *- {re.escape(name)} \+ NET .*?;$", pins, re.M | re.S)
        if not found:
            fail(f"pin {name} not found")
        blocks[name] = found
    clock = PLACED.search(blocks["clk"].group(0))
    if not clock:
        fail("pin clk is not placed")
    old = blocks["lane_eop"]
    new = PLACED.sub(
        lambda place: f"+ {place.group(1)} ( {clock.group(2)} {clock.group(3)} ) {clock.group(4)}", old.group(0), count=1
    )
    if new == old.group(0):
        fail("pin lane_eop is not placed")
    print("bad_inputs: lane_eop moved onto clk")
    return text[: start + old.start()] + new + text[start + old.end() :]


FAULTS = {"scan-gate": scan_gate, "lane-channel": lane_channel, "keepout-cell": keepout_cell, "lane-pin": lane_pin}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: bad_inputs.py {'|'.join(FAULTS)} IN.def OUT.def")
fault, source, target = sys.argv[1:]
with open(source) as handle:
    layout = handle.read()
with open(target, "w") as handle:
    handle.write(FAULTS[fault](layout))
print(f"bad_inputs: {fault} planted in {target}")
