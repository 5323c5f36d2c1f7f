#!/usr/bin/env python3
# Bad inputs for the latency check

import pathlib
import re
import shutil
import sys

EXTRA_BANK = "u_hub.u_shadow5.u_sram.u_macro"
OPEN_BANK = "u_hub.u_shadow6.u_sram.u_macro"
LATE_BANK = 2


def instance_span(text, name):
    start = text.find("\\%s " % name)
    if start < 0:
        sys.exit("bad_inputs: no instance %s" % name)
    end = text.index(");\n", start) + 3
    return start, end


def connection(block, pin):
    match = re.search(r"\.%s\((\{[^}]*\}|[^()]*)\)" % pin, block)
    if not match:
        sys.exit("bad_inputs: no pin %s" % pin)
    return match


# Put one more register between every read data pin of a bank and its net
def extra_stage(source, target):
    text = pathlib.Path(source).read_text()
    start, end = instance_span(text, EXTRA_BANK)
    block = text[start:end]
    added = []
    for pin in ("dout0", "dout1"):
        match = connection(block, pin)
        nets = [net.strip() for net in match.group(1).strip("{}").split(",")]
        late = []
        for bit, net in enumerate(nets):
            early = "latency_early_%s_%d" % (pin, bit)
            late.append(early)
            added.append(" wire %s;\n" % early)
            added.append(" sky130_fd_sc_hd__dfxtp_1 latency_extra_%s_%d (.CLK(clk),\n    .D(%s),\n    .Q(%s));\n"
                         % (pin, bit, early, net if not net.startswith("\\") else net + " "))
        block = block[:match.start(1)] + "{" + ",\n    ".join(late) + "}" + block[match.end(1):]
    text = text[:start] + block + text[end:]
    tail = text.rindex("endmodule")
    text = text[:tail] + "".join(added) + text[tail:]
    pathlib.Path(target).write_text(text)
    print("bad_inputs: %s with one more register on the read data of %s" % (target, EXTRA_BANK))


# Leave the address pins of a bank open
def open_bank(source, target):
    text = pathlib.Path(source).read_text()
    start, end = instance_span(text, OPEN_BANK)
    block = text[start:end]
    for pin in ("addr0", "addr1"):
        match = connection(block, pin)
        block = block[:match.start(1)] + block[match.end(1):]
    text = text[:start] + block + text[end:]
    pathlib.Path(target).write_text(text)
    print("bad_inputs: %s with the address pins of %s open" % (target, OPEN_BANK))


# Delay the read data of one shadow bank by a register in a copy of the RTL
def late_bank(source, target):
    target = pathlib.Path(target)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    hub = target / "smr_hub.sv"
    text = hub.read_text()
    old = ("    .port0_read_data (shadow_data0[%d]),\n    .port1_read_data (shadow_data1[%d]),"
           % (LATE_BANK, LATE_BANK))
    if old not in text:
        sys.exit("bad_inputs: no read data of shadow bank %d in %s" % (LATE_BANK, hub))
    text = text.replace(old, "    .port0_read_data (late_data0),\n    .port1_read_data (late_data1),")
    text = text.replace("  // Lookups\n", """  logic [31:0] late_data0;
  logic [31:0] late_data1;

  always_ff @(posedge clk) begin
    shadow_data0[%d] <= late_data0;
    shadow_data1[%d] <= late_data1;
  end

  // Lookups
""" % (LATE_BANK, LATE_BANK), 1)
    hub.write_text(text)
    print("bad_inputs: %s with the read data of shadow bank %d one cycle late" % (target, LATE_BANK))


if __name__ == "__main__":
    actions = {"extra-stage": extra_stage, "open-bank": open_bank, "late-bank": late_bank}
    if len(sys.argv) != 4 or sys.argv[1] not in actions:
        sys.exit("usage: bad_inputs.py extra-stage|open-bank|late-bank SOURCE TARGET")
    actions[sys.argv[1]](sys.argv[2], sys.argv[3])
