# Verden-SMR

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It renders a terrain tile from the sun into a 128 x 64 shadow map
and from the camera into a 64 x 64 tile of 12-bit depths and 4-bit lit
fractions, and streams the tile out. It is built on sky130hd at 105 MHz as one
hardened top, `smr_top`, holding four instances of the hardened fragment lane
`smr_lane` and twelve 512 x 32 SRAMs around the crossbar hub.

![Routed top](runs/smr_top_route.png)

The design is **not signed off**. Release 1.0 is commit `6e87999`, tagged
`v1.0` (run r64). The latest layout, run r69, is r68's routed top with the
post-route repair of commit `b6479fd`: every repair that mends hold times
the shift mode beside the functional one, every signal port keeps a
buffer, cells stand 10 um off the keep-out, setup is sized once more after
the reroute on the global routes, small holes in a net's own metal are
filled, and on the extracted routes the clock of the lanes, the early port
registers and the shadow SRAM ports is trimmed by chains of clock cells
sized within the tree's slew aim. The lane passes sign-off. The top misses
its die area (14.68 mm2 against 12.6 mm2) and the utilization of its free
area (31% against 55%), which three outline attempts could not reach, and
its routed layout has setup, recovery, output, slew, capacitance and
port-skew misses. Each miss is listed below with its best figure and
cause, and in `signoff/pending`.

The top is laid out from the data flow (`doc/plan.rst`, outline at RTL
freeze). Two columns of six unrotated banks stand at the west edge, mirrored
in pairs so that facing pin faces share a strip that runs east into the hub
spine. The four lanes stand in one column east of the spine, with their
crossbar faces west and their setup faces east, and the front-end band runs
along the east edge with the keep-out in its north-east corner. Each lane
has its own copy of the broadcast register, placed beside it.

## Targets and results

Figures come from run r69 (NUM_CORES=8): r68's routed top, whose
placement, tree and routes the flow of commit `b13c5df` made, with the
post-route repair, fill and GDS of the flow of commit `b6479fd`, and the
sign-off command's whole run on each level and the project's checks on
that build (`make signoff`, `runs/r69`), unless a row names another run.
It is not a clean-checkout release run. Later commits change documents,
pending rows and the run table only. Release 1.0 (run r64) is described
below.
`runs/runs.csv` has every run, and the records in `runs/`
(`r49_r51_outline.rst`, `r52_r54_band.rst`, `r55_r58_timing.rst`,
`r59_r63_routing.rst`, `r65_r66_corner_repair.rst`, `r67_r68_relayout.rst`,
`r69_clock_trim.rst`)
cover the outline attempts, the timing work, the routing trials and the
last layouts. SRAM timing rests on its typical-only model, so every figure
that includes an SRAM path is an estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.316 ns (slow) and hold +0.102 ns (fast), DRC and LVS clean (`runs/r69/lane_signoff_summary.txt`) | r69 | met |
| Lane outline | at most 1.30 mm2, 60% | 1,454.06 x 878.56 um, 1.277 mm2, 60% of the core | r69 | met |
| Top sign-off | SIGNOFF PASS | not signed off (SIGNOFF OPEN, 26 checks pass): setup -0.552 ns (slow, func, 207 of 42,275 endpoints, TNS -23.36 ns; worst `token[3]` into the broadcast copy `g_copy[0].beat_data[72]`, whose clock comes about 1 ns before the launch), recovery -0.691 ns on one endpoint (the core reset synchronizer to lane 3's reset stage) and `tile_data[22]` 0.219 ns late at its port; hold and removal met in both modes at every corner; 303 pins over the slew limit at the slow corner (worst 2.937 ns), 115 at the typical and 22 at the fast, 3 over the capacitance limit; port skew 0.838 ns (slow, 6 of 215 port registers); clock slew met; DRC, LVS, routing and antenna clean; every signal port has its buffer. Bench, coverage, mutants, equivalence, RTL, gate-level simulation, size, structure, placement, macros, crossings, grid, IR drop, power, corners, constraints, exceptions, parasitics and SDC pass (`runs/r69/top_signoff_summary.txt`) | r69 | open |
| Top die area | at most 12.6 mm2 | 14.68 mm2 (4,080.66 x 3,598.56 um); attempts at 12.60, 13.83 and 14.76 mm2 overflowed global routing | r49 to r51, r54 | open |
| Top aspect | 0.87 to 1.15 | 1.134 | r69 | met |
| Top utilization of its free area | 55% | 30.6% placed | r68, r69 | open |
| Top cells (synthesized) | planned 100,000; sign-off's size check allows 1.5 times, buffers and ties aside | 99,294 from synthesis (19,558 registers; the flow's floorplan removes 60 unread ones, leaving 19,498) | r68, r69 | met |
| Top routing | no overflow, no violation | global routing without overflow; no router marker, no antenna net and no small hole after detailed routing and after the post-route repair (one hole filled) | r69 | met |
| Top flow slack | 0 ns | placed +0.537 ns, after the tree -0.01 ns, global routing -2.52 ns in the flow's figures and -0.77 ns after the sizing round, hold +0.03 ns over both modes (r68's routes); after the post-route repair -0.74 ns (worst `tile_data[22]` at its port, which the flow reads 0.52 ns worse than sign-off) and +0.09 ns, each corner on its own extraction | r68, r69 | open |
| Flat timing, both levels linked, per-corner extraction | 0 ns | func setup -0.790 ns (slow, 447 endpoints, worst `tile_data[22]` at its port), func hold +0.088 ns (fast); shift hold met, +0.497 ns (slow) and +0.088 ns (fast) (`runs/r69/flat_timing_summary.rst`) | r69 | open |
| Clock arrival across the levels | within 0.15 ns (slow) and 0.07 ns (fast) of the top's mean | lanes +0.022, +0.026, +0.038, +0.036 ns at the slow corner; +0.023, +0.028, +0.009, -0.014 ns fast (`runs/r69/clock_skew.txt`, `runs/r69/verdicts.txt`) | r69 | met |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 5.044 (12,601 fragments in 2,498 cycles) | bench `workload` | met |
| Bit-exact tiles against the model | every beat | all top and lane runs pass in both simulators | sign-off bench | met |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 for every lane and bank in the RTL and in the routed netlists (`make latency`) | r69 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28/30 and 17/20, lane 28/30 and 20/20; mutant 9 is caught by the hub unit test and the other survivors are argued equivalent in `doc/verification.rst` | r69 | met |
| Static IR drop | 2% top, 1% lane | top 0.069% (estimate, 432.56 mW on the workload at the typical corner, each lane counted at its own 30.03 mW); lane 0.0135% | r69 | met |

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
entry is left. On r68 and r69: hold and removal in shift mode are met at
every corner (each hold repair times both modes), every signal port has
its buffer, the router leaves no marker at the keep-out's edge and no
antenna net, sign-off's antenna check passes, and no hole under its
minimum area is left. On r69 the clock trim on the routes is sized within
the tree's slew aim and again on its own routes, so the clock slew is met
and the lanes' clock arrival is within its budget at both corners, and the
shadow SRAM ports' clock is delayed where their inputs missed setup, which
takes the SRAM paths out of the worst. Each of r66's misses was mended in
the flow itself, so no ECO script or metal patch was written for them.

Open, each with its figure in `signoff/pending` or above:

- The die area and the utilization of the top's free area. A lane and an
  SRAM block met1 to met4 and met5 runs east to west, so the crossbar's
  north-to-south wires need a spine of about 450 um and the front end a band
  of 600 um, on top of the lane column and the bank block, which already
  take 3,147 um of a square die's width.
- Setup: -0.552 ns at sign-off on 207 endpoints (r68 -0.741 ns on 342),
  worst from the setup unit into a broadcast copy whose clock comes about
  1 ns before the launch; recovery -0.691 ns from the core reset
  synchronizer to lane 3's reset stage, through 41 buffers over 3.1 mm
  (r68 -0.514 ns); `tile_data[22]` 0.219 ns late at its port; flat timing
  -0.790 ns at that port. Release 1.0 read -0.008 ns on r58's placement,
  which later netlists have not matched. The tree is balanced on the
  placement's estimates, and its routes spread the registers' clock over
  1.36 ns (`runs/r69_clock_trim.rst`).
- Slew and capacitance: 303 pins over the slew limit at the slow corner
  (worst 2.937 ns) and 3 over the capacitance limit (r68: 251 and 2).
- Clocks: port skew 0.838 ns on 6 of 215 port registers (r64 0.718 ns on
  one), worst a camera register that the trim did not take.
- The flow reads the outputs 0.52 ns worse than sign-off (`tile_data[22]`
  -0.74 ns against -0.219 ns), so its figure after the post-route repair
  is not sign-off's.
- CI time: `.ci/run` passed in 2,745 s from a clean clone of commit
  `ca0f015` and in 3,008 s on the landing of commit `2f6cbf1`, against the
  half hour that CI aims at (r64: 871 s); the top's detailed
  routing of this placement takes about 22 minutes of it (1,329 s), where
  the spine's middle and the band beside the lanes ask for up to 153% of
  what detailed routing can fill. r69 changes no step that CI runs.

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

The test command, which CI runs through `.ci/run` (2,745 s from a clean clone of commit `ca0f015`, alone on the machine; 3,008 s on the landing of commit `2f6cbf1`; over the half hour that CI aims at, since the top's detailed routing of this layout takes about 22 minutes of it):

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
| `make extract` | each routed level extracted once for each corner with the kit's rules |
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
