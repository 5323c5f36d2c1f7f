# Verden-SMR

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It renders a terrain tile from the sun into a 128 x 64 shadow map
and from the camera into a 64 x 64 tile of 12-bit depths and 4-bit lit
fractions, and streams the tile out. It is built on sky130hd at 105 MHz as one
hardened top, `smr_top`, holding four instances of the hardened fragment lane
`smr_lane` and twelve 512 x 32 SRAMs around the crossbar hub.

![Placed top](runs/smr_top_place.png)

The design is **not signed off**. The lane `smr_lane` passes the sign-off
command whole (SIGNOFF PASS, runs r11 and r15). The top is synthesized,
scan-stitched, placed, routed and streamed to GDS at full size, and had its
first whole sign-off run (r12, SIGNOFF FAIL). It misses its timing,
throughput, cell-count and utilization targets (below). The RTL is frozen at
commit `29f0a7b` (`doc/plan.rst`, RTL freeze and outline).

## Targets and results

Lane figures come from sign-off run r15 on commit `bb307aa`, which repeats
r11 on the same layout with the GDS view written again. Top figures come
from the runs named: r12 (layout of commit `f328686`, signed off whole), r13
(commit `a4c474e`, flow figures) and r14 (commit `4a2a3aa`, the frozen RTL,
flow figures, routed but not streamed). `runs/runs.csv` has every run. SRAM timing rests on its
typical-only model, so every figure that includes an SRAM path is an
estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.176 ns (slow), hold +0.070 ns (fast), DRC and LVS clean, IR drop 0.011% | r15 | met |
| Lane placed setup | WNS no worse than -0.48 ns | -0.36 ns placed; +0.18 ns at sign-off | r11 build | met |
| Top placed setup | WNS no worse than -0.48 ns | -1.79 ns, TNS -582 ns (ideal clocks); -2.76 ns in r12 | r14 | open |
| Top after the clock tree and repair | 0 ns | -0.26 ns setup, +0.10 ns hold (flow); -0.59 ns after global routing | r14 | open |
| Top routing | no overflow, no DRC | 0 router violations; 8 antenna nets, all into lanes (17 in r13); setup -0.43 ns, hold +0.06 ns, 861 slew misses on the extracted routes | r14 | open |
| Top sign-off | SIGNOFF PASS | FAIL: setup -0.568 ns (hold +0.027 ns), 36 antenna nets, 1,208 slew misses, two met4 holes, RTL register pairing, clock port skew and slew; 20 checks pass, power 290.1 mW, IR drop 0.07%; lvs and levels pass once the lane is signed off again (r15) | r12 | open |
| Flat timing, both levels linked | 0 ns | func setup -0.290 ns (104 endpoints inside the front end), hold +0.006 ns (fast corner); -0.806 and -0.054 ns in r12 before the scan outputs were gated | r13 | open |
| Clock skew across both levels | | top registers 5.58 to 6.78 ns, lanes' registers 0.16 to 0.37 ns earlier on average, SRAM read ports within -0.19 to +0.67 ns of their capture registers | r12 | reported |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 3.374 (12,601 fragments in 3,735 cycles); 5.044 in the trial on the branch `rate` | bench `workload` | open |
| Bit-exact tiles against the model | every beat | all twelve top runs and ten lane runs pass | bench checks | met |
| Top cells (synthesized) | 60,000 planned, 90,000 allowed | 96,770 (99,501 in r12) | r14 | open |
| Lane cells (synthesized) | 40,000 planned, 60,000 allowed | 36,645 (41,454 placed) | r11 | met |
| Lane utilization | 60% | 64.3% routed (60% at the outline) | r11 | met |
| Top utilization of its free area | 55% | 22.7% of 6.03 mm2 (die 3,013.46 x 4,305.76 um) | r14 | open |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 for every lane and bank, in the RTL and by register stages in the routed netlists | r12, `make latency` | met |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 99.86% on the frozen RTL | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 29/30 and 20/20; top 26/30 and 16/20 on the frozen RTL, survivors listed in `doc/verification.rst` | sign-off mutants | met |
| Equivalence with the RTL | proved | both levels' placed netlists (r14 top in 47 s) | `make equiv` | met |
| Scan shift through every chain | every chain | 48 chains, no mismatch, on the routed netlists of r12 and the placed top of r13 | `make scan-flush` | met |
| Static IR drop | 2% top, 1% lane | top 0.07% (fed over its met5 pins), lane 0.011% | r12, r15 | met |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Murphi models of the crossbar
(`doc/models.rst`), the bit-exact reference model and cases
(`doc/model.rst`), the RTL at full size with `PIPES_PER_LANE = 2`, frozen at
commit `29f0a7b` with the outline derived in `doc/plan.rst`, the top and
lane benches with their coverage and mutants (`doc/verification.rst`), the
lane from RTL to GDS and its hand-off views with a sign-off pass,
equivalence of both levels, the four-state reset check, the scan shift
simulation, the lookup latency measurement, flat timing and clock skew
across both levels (`flow/timing.mk`, results in `runs/r12/` and `runs/r13/`), and a whole
sign-off run of the top in every mode (`runs/r12_top_signoff.rst`).

Open, each with its figure in `signoff/pending`: every failed check of the
top's sign-off (`runs/r12_top_signoff.rst`), of which the antenna, slew,
setup and RTL-pairing failures have fixes in the flow and RTL that r13 and
r14 carried only in part, and no later layout has been signed off; the
top's placed setup slack; the rate of 5.0 fragments a cycle, which the
trial on the branch `rate` reaches with a lane about half as large again,
so that the lane and the top's floorplan must be planned again before it is
taken in; the top's cell count; the utilization of the top's free area;
`PIPES_PER_LANE`, which stays at 2 although the first cell count points to 1
(`doc/plan.rst`, Sizing). The post-route repair stage
(`flow/scripts/eco.tcl`) is run only on request (`ECO_smr_top`): on r14 its
detailed routing left 5,271 violations in the congested band below the
lanes, so r14 reached no GDS (`runs/r14_top.rst`).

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
