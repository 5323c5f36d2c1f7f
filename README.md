# Verden-SMR

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It renders a terrain tile from the sun into a 128 x 64 shadow map
and from the camera into a 64 x 64 tile of 12-bit depths and 4-bit lit
fractions, and streams the tile out. It is built on sky130hd at 105 MHz as one
hardened top, `smr_top`, holding four instances of the hardened fragment lane
`smr_lane` and twelve 512 x 32 SRAMs around the crossbar hub.

![Routed top](runs/smr_top_route.png)

The design is **not signed off**. Release 1.0 is commit `6e87999`, tagged
`v1.0` (run r64). The latest layout, run r73, is a new layout of the top
from placement on with the flow of commits `e742ef4` and `6f0ea9e`: cells
are padded in placement, the pairs of repair buffers that successive
repairs left are taken out, the clock is trimmed on the routes for the
lanes, the early port registers, and the SRAM ports and register groups
whose inputs miss setup while their outputs have slack, and hold and a
last slew round are repaired on parasitics extracted as sign-off extracts
them. The lane passes sign-off. The top misses its die area (14.68 mm2
against 12.6 mm2) and the utilization of its free area (30.5% against
55%), which three outline attempts could not reach, and its routed layout
has setup, slew, port-skew, clock-slew and two routing-check misses;
flat timing and the
lanes' clock arrival miss too. Each miss is listed below with its best
figure and cause, and in `signoff/pending`.

The top is laid out from the data flow (`doc/plan.rst`, outline at RTL
freeze). Two columns of six unrotated banks stand at the west edge, mirrored
in pairs so that facing pin faces share a strip that runs east into the hub
spine. The four lanes stand in one column east of the spine, with their
crossbar faces west and their setup faces east, and the front-end band runs
along the east edge with the keep-out in its north-east corner. Each lane
has its own copy of the broadcast register, placed beside it.

## Targets and results

Figures come from run r73 (NUM_CORES=8): the top laid out from placement
to detailed routing as r72 and repaired after routing by the flow of
commit `6f0ea9e` (three of its scripts' comments were corrected after the
repair had read them; their other lines are those that ran), then fill, GDS, extraction, flat
timing, clock arrival and the hand-off views, the sign-off command's whole
run on the top and the project's checks on that build (`runs/r73`). The
lane is the lane of r68, whose sign-off was run again on the same database
for r73. It is not a clean-checkout release run; a clean clone of commit
`6f0ea9e`, run through `.ci/run`, rebuilt the top's placed and routed
databases bit for bit (equal checksums of `3_place.odb` and
`5_3_fillcell.odb`). Later commits change documents, pending rows and the run table only.
Release 1.0 (run r64) is described below.
`runs/runs.csv` has every run, and the records in `runs/`
(`r49_r51_outline.rst`, `r52_r54_band.rst`, `r55_r58_timing.rst`,
`r59_r63_routing.rst`, `r65_r66_corner_repair.rst`, `r67_r68_relayout.rst`,
`r69_clock_trim.rst`, `r70_r73_relayout.rst`)
cover the outline attempts, the timing work, the routing trials and the
last layouts. SRAM timing rests on its typical-only model, so every figure
that includes an SRAM path is an estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.316 ns (slow) and hold +0.102 ns (fast), DRC and LVS clean (`runs/r73/lane_signoff_summary.txt`) | r73 | met |
| Lane outline | at most 1.30 mm2, 60% | 1,454.06 x 878.56 um, 1.277 mm2, 60% of the core | r73 | met |
| Top sign-off | SIGNOFF PASS | not signed off (SIGNOFF FAIL: routing fails, since its row was added to `signoff/pending` after the run; slack, clocks, electrical, the die-area goal and the record open; 25 checks pass): setup -0.23 ns (slow, func, 49 of 42,275 endpoints, TNS -1.891 ns; worst shadow bank 3's read data into `port1_read_data[15]`, then the setup unit's reciprocal into the lanes' plane units); recovery, removal, hold and the outputs met in both modes at every corner (worst output +0.368 ns, recovery +0.299 ns, fast hold +0.086 ns); 118 pins over the slew limit at the slow corner (worst 2.55 ns, on the `scan_mode` net), 32 at the typical and 5 at the fast, none over the capacitance limit; port skew 0.703 ns (slow, 5 of 217 port registers) and 1.282 ns in shift mode (8 of 1,680, against 1.2 ns); clock slew 173.4 ps at the typical corner on 5 of 19,498 pins; DRC, LVS and antenna clean; the routing check finds 2 met4 spacing markers between two nets west of lane 1; every signal port has its buffer. Bench, coverage, mutants, equivalence, RTL, gate-level simulation, size, structure, placement, macros, crossings, grid, IR drop, power, corners, constraints, exceptions, parasitics and SDC pass (`runs/r73/top_signoff_summary.txt`) | r73 | open |
| Top die area | at most 12.6 mm2 | 14.68 mm2 (4,080.66 x 3,598.56 um); attempts at 12.60, 13.83 and 14.76 mm2 overflowed global routing | r49 to r51, r54 | open |
| Top aspect | 0.87 to 1.15 | 1.134 | r73 | met |
| Top utilization of its free area | 55% | 30.5% placed | r73 | open |
| Top cells (synthesized) | planned 100,000; sign-off's size check allows 1.5 times, buffers and ties aside | 99,294 from synthesis (19,558 registers; the flow's floorplan removes 60 unread ones, leaving 19,498) | r73 | met |
| Top routing | no overflow, no violation | global routing without overflow; the router counted no marker, no antenna net and no small hole after detailed routing and after the post-route repair, but sign-off's routing check finds 2 met4 spacing markers west of lane 1; DRC clean; detailed routing converged in 4.5 minutes (r69's placement: 17.7) | r73 | open |
| Top flow slack | 0 ns | placed +0.056 ns, after the tree -0.58 ns, global routing -0.73 ns in the flow's figures and -0.56 ns after the sizing round, hold +0.08 ns over both modes (r72's routes); after the post-route repair -0.26 ns on the router's extraction and +0.09 ns; sign-off reads -0.23 ns and +0.086 ns | r72, r73 | open |
| Flat timing, both levels linked, per-corner extraction | 0 ns | func setup -0.231 ns (slow, 64 endpoints, TNS -3.902 ns, worst `tile_ready` into the read-out's credit), func hold +0.086 ns (fast); shift hold met, +0.301 ns (slow) and +0.081 ns (fast); the top extracted as sign-off extracts it (`runs/r73/flat_timing_summary.rst`) | r73 | open |
| Clock arrival across the levels | within 0.15 ns (slow) and 0.07 ns (fast) of the top's mean | lanes +0.025, +0.008, -0.013, +0.153 ns at the slow corner, worst over both modes (lane 3 over); +0.004, -0.002, +0.002, +0.037 ns fast (`runs/r73/clock_skew.txt`, `runs/r73/verdicts.txt`) | r73 | open |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 5.044 (12,601 fragments in 2,498 cycles) | bench `workload` | met |
| Bit-exact tiles against the model | every beat | all top and lane runs pass in both simulators | sign-off bench | met |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 for every lane and bank in the RTL and in the routed netlists (`make latency`) | r73 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28/30 and 17/20, lane 28/30 and 20/20; mutant 9 is caught by the hub unit test and the other survivors are argued equivalent in `doc/verification.rst` | r73 | met |
| Static IR drop | 2% top, 1% lane | top 0.069% (estimate, 430.26 mW on the workload at the typical corner, each lane counted at its own 30.03 mW); lane 0.0135% | r73 | met |

## What is closed and open

Closed since the first full pass: the locked limits at RTL freeze, the
outline rederived from the data flow with a fresh review
(`doc/design_review.rst`, rows 16 to 21), the lane reshaped for the column
and signed off, one broadcast copy per lane in the RTL (the reason is r48's
slew report), the lanes' clock pins delayed after the tree
(`flow/scripts/lane_clock_latency.tcl`), flat timing on each level's own
extraction for each corner, clock arrival per lane, tests for two of r48's
surviving mutants, the flow gate judging hold after the tree, CI routing
both levels, `make handoff` with `doc/integration.rst`, `make signoff`
with one verdict line per level and check, and release 1.0. Since the
release: the post-route repairs, the final report and the lane's views
time each corner on its own extraction; the lane pin diodes and SRAM pin
buffers stand beside the faces that hold their pins; the top's registers
are named as sign-off's RTL check reads the RTL, so no `[[retimed]]`
entry is left; each hold repair times both modes, so hold and removal in
shift mode are met at every corner; every signal port has its buffer; the
router leaves no marker at the keep-out's edge and no antenna net, and no
hole under its minimum area is left. On r73: recovery is met, since the
pairs of repair buffers that each repair left beside the last one's are
taken out (the core reset had reached lane 3 through 41 buffers); every
output meets its budget; slew misses fell from 303 pins to 118 and no pin
is over the capacitance limit, with a last slew round on parasitics
extracted as sign-off extracts them; setup fell to -0.23 ns on 49
endpoints and flat timing to -0.231 ns; flat timing, the hand-off and the
post-route repair's hold and slew rounds extract the top as sign-off does,
so flat timing agrees with sign-off (the router's own extraction reads 16%
less capacitance on a clock trunk net); and with the cells padded in
placement the top's detailed routing converges in 4.5 minutes instead of
17.7. No ECO script or metal patch was written for these; each was mended
in the flow itself.

Open, each with its figure in `signoff/pending` or above:

- The die area and the utilization of the top's free area. A lane and an
  SRAM block met1 to met4 and met5 runs east to west, so the crossbar's
  north-to-south wires need a spine of about 450 um and the front end a band
  of 600 um, on top of the lane column and the bank block, which already
  take 3,147 um of a square die's width.
- Setup: -0.23 ns at sign-off on 49 endpoints (r64 -0.008 ns on one),
  worst a shadow bank's read data, whose SRAM port the clock trim delays
  for its address, and 30 paths from the setup unit's reciprocal into the
  lanes' plane units, which the padding spreads over the front-end band;
  flat timing -0.231 ns on 64 endpoints (r64 -0.193 ns on 14), worst from
  `tile_ready`, with -0.050 ns out of lane 0 and -0.067 ns into lane 3.
- Slew: 118 pins at the slow corner (r64 265), worst 2.55 ns on a
  `scan_mode` net, which case analysis holds constant in both modes, so
  that the flow's timing gives it no slew and no repair buffers it.
- Clocks: port skew 0.703 ns on 5 of 217 port registers (r64 0.718 ns on
  one); in shift mode 1.282 ns on 8 of 1,680 against 1.2 ns, from
  registers that the clock trim delayed for their inputs' setup without
  counting them as the shift mode's port registers; clock slew 173.4 ps
  at the typical corner on 5 pins behind trim cells, which are sized
  within 0.2 ns at the slow corner (r64 156.6 ps on 9 pins).
- Clock arrival across the levels: lane 3 at +0.153 ns at the slow corner
  against 0.15 ns, since the lane pins' trim is chosen on the router's
  extraction.
- The flow reads its last setup slack on the router's extraction
  (-0.26 ns against sign-off's -0.23 ns), since its setup repair extracts
  with it.
- CI time: `.ci/run` passed in 1,889 s from a clean clone of commit
  `0123bdf` with nothing else on the machine (r69's layout: 2,745 s; r64:
  871 s), 89 s over the half hour that CI aims at. The top's detailed
  routing took 8.7 minutes of it beside the early sign-off of the placed
  top that CI runs with it, against 4.5 minutes in this session's build.
- Routing: the routing check finds 2 met4 spacing markers at (1956.47,
  962.04) um between lane 1's `wr_data[20]` net and a repair buffer's net
  that global routing passed over in every incremental round of the
  post-route repair; the router counted none, and DRC is clean.

## Release 1.0

Release 1.0 is commit `6e87999`, tagged `v1.0`. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` (run r64, 118 minutes) rebuilt both
levels, ran the sign-off command with the release bars on each, and ran
the project's checks (`runs/r64/verdicts.txt`):

| Line | Verdict |
|---|---|
| `smr_lane` sign-off | PASS |
| `smr_top` sign-off | FAIL on routing, antenna, slack, clocks, electrical, the die-area goal and the record; DRC and LVS clean |
| floorplan check | lane PASS, top OPEN on die area and utilization |
| flat timing | FAIL, setup -0.193 ns (func, slow) and hold -0.001 ns (func, fast) |
| clock skew across the levels | FAIL, lanes 0 and 1 at +0.237 and +0.247 ns (slow) |
| lookup latency, scan flush, reset check, equivalence | PASS |

`make handoff` built all 24 views of both levels from that build, and
`doc/integration_figures.rst` was generated from them. The run's reports
are in `runs/r64` and its record in `runs/r64_release.rst`.

## Running it

The test command, which CI runs through `.ci/run` (1,889 s from a clean clone of commit `0123bdf` alone on the machine, over the half hour that CI aims at; see What is closed and open):

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on both levels, takes the lane from RTL to GDS and writes its views,
takes the top through detailed routing on them, holds both placed levels
to the floorplan and scan targets (`scripts/check_floorplan.tcl`), gates on
placed setup, on slack after the tree and on the router's markers unless
`signoff/pending` lists the miss, and on the lane's routed slack, runs
early sign-off on each placed level, and proves each level's last netlist
equal to the RTL. The top's post-route repair and GDS, the four-state
reset check, the scan shift through every chain and the lookup latency on
the routed netlists run in `make signoff`, since with them CI took more
than half an hour. Other targets:

| Target | What it does |
|---|---|
| `make final LEVEL=smr_lane` | one level from synthesis to GDS, and for the lane its views (also `synth`, `floorplan`, `place`, `cts`, `detail-route`, `route`) |
| `make picture-routed LEVEL=smr_top` | a small picture of the routed level in `runs/` |
| `signoff run signoff/smr_lane.toml` | the whole sign-off of one level |
| `make bench LEVEL=smr_top` | lock, design and bench checks of one level |
| `make extract` | each routed level extracted once for each corner with the kit's rules, the top in OpenROAD from its DEF as sign-off extracts it |
| `make flat-timing`, `make clock-skew` | both levels timed together on those extractions, and clock arrival per lane |
| `make scan-flush`, `make latency` | scan shift and lookup latency on the routed netlists |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode of both levels, with a manifest |
| `make model` | the Murphi models (about 15 minutes, outside CI) |
| `make equiv`, `make xcheck` | equivalence and the four-state reset check |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each and the project's own checks, with one verdict line each (118 minutes for r64, outside CI; Implementation flow, Sign-off run) |
| `tests/run_bench.sh top workload` | one bench run in Verilator and the simulator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the tools that `tools/README.rst` lists with their versions and the steps
they run. The flow is OpenROAD-flow-scripts (`$FLOW_HOME`) with the project's
own Tcl hooks in `flow/scripts/`; the process kit is sky130A (`$PDK_ROOT`).
Verilator, Yosys with slang (the register names of the top's RTL as
sign-off's RTL check reads them), rumur (for `make model`) and Python 3.11
are also used.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | benches, and the project's own models of the SRAM and kit cells |
| `model/` | reference model, case generator, throughput model, Murphi models |
| `tests/` | generated cases, unit tests, the four-state check, scan shift, lookup latency |
| `flow/` | constraints by mode and the flow's settings and hooks per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the floorplan and scan target check, flat timing, clock skew, and the sign-off run's steps and verdicts |
| `tools/` | tool-specific scripts and notes |
| `doc/` | specification, interface, review, models, verification, flow |
| `runs/` | run table, run records and layout pictures |
