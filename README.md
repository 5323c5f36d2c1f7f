# Verden-SMR

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It renders a terrain tile from the sun into a 128 x 64 shadow map
and from the camera into a 64 x 64 tile of 12-bit depths and 4-bit lit
fractions, and streams the tile out. It is built on sky130hd at 105 MHz as one
hardened top, `smr_top`, holding four instances of the hardened fragment lane
`smr_lane` and twelve 512 x 32 SRAMs around the crossbar hub.

![Placed top](runs/smr_top_place.png)

The design is **not signed off**. The lane `smr_lane` passes the sign-off
command whole (SIGNOFF PASS, run r11). The top is synthesized, scan-stitched,
placed, routed and streamed to GDS at full size (run r12), but it has not
passed sign-off, and it misses its timing, throughput, cell-count and
utilization targets (below).

## Targets and results

Lane figures come from sign-off run r11 on commit `20e1f05` (the lane has not
changed since); top figures from flow run r12 on commit `f328686`; bench,
coverage and mutant figures from the sign-off runs named. `runs/runs.csv`
has every run. SRAM timing rests on its typical-only model, so every figure
that includes an SRAM path is an estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.176 ns (slow), hold +0.070 ns (fast), DRC and LVS clean, IR drop 0.011% | r11 | met |
| Lane placed setup | WNS no worse than -0.48 ns | -0.36 ns placed; +0.18 ns at sign-off | r11 build | met |
| Top placed setup | WNS no worse than -0.48 ns | -2.76 ns, TNS -1,170 ns (ideal clocks) | r12 | open |
| Top after the clock tree and repair | 0 ns | +0.06 ns setup, +0.10 ns hold (flow estimate); -0.63 ns after global routing | r12 | open |
| Top routing | no overflow, no DRC | routed to GDS: 0 router violations; 45 antenna nets into lane and SRAM pins; setup -0.333 ns, hold +0.044 ns (flow) | r12 | open |
| Flat timing, both levels linked | 0 ns | func setup -0.806 ns (lanes' chain ends to `scan_out`), hold -0.054 ns (fast corner, input ports); crossings into lanes +0.468 ns | r12 | open |
| Clock skew across both levels | | top registers 5.58 to 6.78 ns, lanes' registers 0.16 to 0.37 ns earlier on average, SRAM read ports within -0.19 to +0.67 ns of their capture registers | r12 | reported |
| Top sign-off | SIGNOFF PASS | started on the routed top; the checks that finished are in `runs/r12/smr_top_signoff.txt` | r12 | open |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 3.374 (12,601 fragments in 3,735 cycles) | bench `workload` | open |
| Bit-exact tiles against the model | every beat | all twelve top runs and ten lane runs pass | bench checks | met |
| Top cells (synthesized) | 60,000 planned, 90,000 allowed | 99,501 | r12 | open |
| Lane cells (synthesized) | 40,000 planned, 60,000 allowed | 36,645 (41,454 placed) | r11 | met |
| Lane utilization | 60% | 64.3% routed (60% at the outline) | r11 | met |
| Top utilization of its free area | 55% | 22.1% of 6.03 mm2 (die 3,013.82 x 4,304.64 um) | r12 | open |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 for every lane and bank, in the RTL and by register stages in the routed netlists | r12, `make latency` | met |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 99.85% | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 29/30 and 20/20; top 27/30 and 16/20 | sign-off mutants | met |
| Equivalence with the RTL | proved | both levels' placed netlists | `make equiv` | met |
| Scan shift through every chain | every chain | 48 chains of at most 1,011 flops, no mismatch, on the routed netlists | r12, `make scan-flush` | met |
| Static IR drop | 2% top, 1% lane | lane 0.011%; top not run | r11 | open at the top |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Murphi models of the crossbar
(`doc/models.rst`), the bit-exact reference model and cases
(`doc/model.rst`), the RTL at full size with `PIPES_PER_LANE = 2`, the top
and lane benches with their coverage (`doc/verification.rst`), the lane
from RTL to GDS and its hand-off views with a sign-off pass, equivalence of
both levels, the four-state reset check, the scan shift simulation, the
lookup latency measurement, and flat timing and clock skew across both
levels (`flow/timing.mk`, results in `runs/r12/`).

Open, each with its figure in `signoff/pending`: the top's sign-off (the
run was started on the routed top of r12), its 45 antenna nets and its flat
setup and hold misses (`runs/r12_top_routing.rst`); the top's placed setup
slack; the rate of 5.0 fragments a
cycle (the throughput model in `doc/plan.rst` names the changes that reach
it); the top's cell count; the utilization of the top's free area;
`PIPES_PER_LANE`, which stays at 2 although the first cell count points to 1
(see `doc/plan.rst`, Sizing). RTL freeze has not been declared, so the
outline is not fixed yet.

## Running it

The test command, which CI runs through `.ci/run` (about 22 minutes):

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, takes the lane from RTL to GDS and writes its views, synthesizes and
places the top on them, holds both placed levels to the floorplan and scan
targets (`scripts/check_floorplan.tcl`), gates on placed slack unless
`signoff/pending` lists the miss, runs early sign-off on each placed level,
proves each level's netlist equal to the RTL, and runs the four-state reset
check, the scan shift through every chain and the lookup latency. Other
targets:

| Target | What it does |
|---|---|
| `make final LEVEL=smr_lane` | one level from synthesis to GDS (also `synth`, `floorplan`, `place`, `cts`, `route`) |
| `signoff run signoff/smr_lane.toml` | the whole sign-off of one level |
| `make bench LEVEL=smr_top` | lock, design and bench checks of one level |
| `make flat-timing`, `make clock-skew` | both levels timed together from the routed netlists |
| `make scan-flush`, `make latency` | scan shift and lookup latency on the placed netlists |
| `make model` | the Murphi models (about 15 minutes, outside CI) |
| `make equiv`, `make xcheck` | equivalence and the four-state reset check |
| `tests/run_bench.sh top workload` | one bench run in Verilator and the simulator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the tools that `tools/README.rst` lists with their versions and the steps
they run. The flow is OpenROAD-flow-scripts (`$FLOW_HOME`) with the project's
own Tcl hooks in `flow/scripts/`; the process kit is sky130A (`$PDK_ROOT`).
Verilator, rumur (for `make model`) and Python 3.11 are also used.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | benches, and the project's own models of the SRAM and kit cells |
| `model/` | reference model, case generator, throughput model, Murphi models |
| `tests/` | generated cases, unit tests, the four-state check, scan shift, lookup latency |
| `flow/` | constraints by mode and the flow's settings and hooks per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the floorplan and scan target check, flat timing and clock skew |
| `tools/` | tool-specific scripts and notes |
| `doc/` | specification, interface, review, models, verification, flow |
| `runs/` | run table, run records and layout pictures |
