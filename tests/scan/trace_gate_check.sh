#!/usr/bin/env bash
# Check of the chain tracer's scan-out gate rule on two small netlists:
# a chain whose output gate is enabled by scan_mode through a pair of
# inverters must trace, and one behind a single inverter must not
set -euo pipefail
work=${1:?usage: tests/scan/trace_gate_check.sh WORK_DIR}
mkdir -p "$work"

netlist() {
  # $1: the cells between the scan_mode port and the gate's B input
  cat <<VERILOG
module gate_check (clk, scan_mode, scan_en, scan_in, scan_out);
 input clk;
 input scan_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0;
 wire q1;
 wire enable_a;
 wire enable_b;
 sky130_fd_sc_hd__sdfxtp_1 flop0 (.CLK(clk), .D(q1), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sky130_fd_sc_hd__sdfxtp_1 flop1 (.CLK(clk), .D(q0), .SCD(q0), .SCE(scan_en), .Q(q1));
$1
 sky130_fd_sc_hd__and2_2 scan_out_gate_0 (.A(q1), .B(enable_b), .X(scan_out[0]));
endmodule
VERILOG
}

netlist " sky130_fd_sc_hd__inv_2 pair_a (.A(scan_mode), .Y(enable_a));
 sky130_fd_sc_hd__inv_6 pair_b (.A(enable_a), .Y(enable_b));" > "$work/pair.v"
netlist " sky130_fd_sc_hd__buf_2 single_a (.A(scan_mode), .X(enable_a));
 sky130_fd_sc_hd__inv_2 single_b (.A(enable_a), .Y(enable_b));" > "$work/single.v"

tclsh tests/scan/trace_chains.tcl gate_check "$work/pair.lengths" "$work/pair.v" > "$work/pair.log" 2>&1 \
  || { cat "$work/pair.log"; echo "trace_gate_check: FAIL, a gate behind two inverters does not trace"; exit 1; }
if tclsh tests/scan/trace_chains.tcl gate_check "$work/single.lengths" "$work/single.v" > "$work/single.log" 2>&1; then
  echo "trace_gate_check: FAIL, a gate behind one inverter traced"
  exit 1
fi
grep -q "cannot be traced" "$work/single.log" \
  || { cat "$work/single.log"; echo "trace_gate_check: FAIL, the single inverter failed for another reason"; exit 1; }
echo "trace_gate_check: PASS, two inverters trace, one inverter stops the chain at $(grep -o 'ends at [^ ]*' "$work/single.log" | head -1 | cut -d' ' -f3)"
