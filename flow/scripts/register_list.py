#!/usr/bin/env python3
"""Register names of a Yosys netlist, one a line.

Reads a netlist that Yosys wrote with write_verilog -noexpr after techmap,
in which each flip-flop is a cell such as $_DFF_P_, and writes for each the
name of the bit on its Q pin, for synthesis to name its registers alike
(flow/scripts/register_names.sh). Fails on a netlist without flip-flops or
with a Q pin that it cannot read.
"""
import re
import sys

CELL = re.compile(r"^\s*\\(\$_(?:S?DFF|DFFE|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)\w*_)\s+\S+")
Q_PIN = re.compile(r"^\s*\.Q\((.*)\)\s*$")


def bit_name(text):
    """Name of one bit: '\\a.b [3]' -> 'a.b[3]', '\\a.b ' -> 'a.b'."""
    text = text.strip()
    match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text)
    if match:
        return match.group(1) + (match.group(2) or "")
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[\d+\])?", text)
    if match:
        return match.group(1) + (match.group(2) or "")
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: register_list.py NETLIST LIST")
    netlist, output = sys.argv[1], sys.argv[2]
    names = []
    kind = None
    with open(netlist) as handle:
        for number, line in enumerate(handle, 1):
            cell = CELL.match(line)
            if cell:
                kind = cell.group(1)
                continue
            if kind is None:
                continue
            pin = Q_PIN.match(line)
            if pin:
                name = bit_name(pin.group(1))
                if name is None:
                    sys.exit(f"register_list: FAIL {netlist}:{number}: cannot read the Q pin '{pin.group(1).strip()}'")
                names.append(name)
                kind = None
    if not names:
        sys.exit(f"register_list: FAIL no flip-flop in {netlist}")
    with open(output, "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"register_list: {len(names)} registers in {output}")


if __name__ == "__main__":
    main()
