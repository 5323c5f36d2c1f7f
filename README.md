# Verden-SMR

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It renders a terrain tile from the sun into a 128 x 64 shadow map
and from the camera into a 64 x 64 tile of 12-bit depths and 4-bit lit
fractions, and streams the tile out. It is built on sky130hd at 105 MHz as one
hardened top, `smr_top`, holding four instances of the hardened fragment lane
`smr_lane` and twelve 512 x 32 SRAMs around the crossbar hub.

![Routed top](runs/smr_top_route.png)

The design is **not signed off**. Release 1.0 is commit `6e87999`, tagged
`v1.0` (run r64). The latest layout, run r66, is this session's build of
commit `9a2ef7f`: its post-route repairs time each corner on its own
extraction, its lane pin diodes and SRAM pin buffers stand beside the
faces that hold their pins, and the top's registers take the names by
which sign-off's RTL check pairs them, so that no `[[retimed]]` entry is
left. The lane passes sign-off. The top misses its die area (14.68 mm2
against 12.6 mm2) and the utilization of its free area (31% against 55%),
which three outline attempts could not reach, and its routed layout has
setup, removal, slew, antenna, port-skew, router-marker and DRC misses.
Each miss is listed below with its best figure and cause, and in
`signoff/pending`.

The top is laid out from the data flow (`doc/plan.rst`, outline at RTL
freeze). Two columns of six unrotated banks stand at the west edge, mirrored
in pairs so that facing pin faces share a strip that runs east into the hub
spine. The four lanes stand in one column east of the spine, with their
crossbar faces west and their setup faces east, and the front-end band runs
along the east edge with the keep-out in its north-east corner. Each lane
has its own copy of the broadcast register, placed beside it.

## Targets and results

Figures come from run r66, the layout of commit `9a2ef7f` built in this
session (NUM_CORES=8), with the sign-off command's whole run on each level
and the project's checks on that build (`runs/r66`), unless a row names
another run. It is not a clean-checkout release run: the lane's sign-off
ran on the lane of r65, whose files are the same as r66's byte for byte,
and the commits after `9a2ef7f` change documents, pending rows, the run
table, the tool check and the order of the extraction step. Release 1.0
(run r64) is described below. `runs/runs.csv` has every run, and the
records in `runs/` (`r49_r51_outline.rst`, `r52_r54_band.rst`,
`r55_r58_timing.rst`, `r59_r63_routing.rst`, `r65_r66_corner_repair.rst`)
cover the outline attempts, the timing work, the routing trials and this
layout. SRAM timing rests on its typical-only model, so every figure that
includes an SRAM path is an estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.316 ns (slow) and hold +0.102 ns (fast), DRC and LVS clean, figures within 2% of `runs/signoff.csv` (`runs/r66/lane_signoff_summary.txt`) | r65, r66 | met |
| Lane outline | at most 1.30 mm2, 60% | 1,454.06 x 878.56 um, 1.277 mm2, 60% of the core | r66 | met |
| Top sign-off | SIGNOFF PASS | not signed off: setup -0.907 ns (slow, func, 249 of 42,275 endpoints; worst into shadow bank 0's address, an estimate), removal -0.436 ns in shift mode from `rst_n` and `axi_rst_n` to reset pins, which bypass the synchronizers there (166 to 184 endpoints at each corner), hold met at every corner; 57 pins over the slew limit at the slow corner (worst 1.349 ns) and 10 at the typical, none over the capacitance limit; `s_axi_wstrb[2]` without a port buffer; 12 antenna nets; port skew 1.087 ns (slow, 86 of 215 port registers); routing fails on 8 met1 spacing markers at the keep-out's edge (the router counts 7) and DRC on one met4 hole under its minimum area in the band, left by the post-route repair's routing; LVS clean (the lanes and SRAMs compared at their pins). Bench, coverage, mutants, equivalence, RTL with no `[[retimed]]` entry, gate-level simulation, size, structure, placement, macros, crossings, grid, IR drop, power, corners, constraints, exceptions, parasitics and SDC pass (`runs/r66/top_signoff_summary.txt`) | r66 | open |
| Top die area | at most 12.6 mm2 | 14.68 mm2 (4,080.66 x 3,598.56 um); attempts at 12.60, 13.83 and 14.76 mm2 overflowed global routing | r49 to r51, r54 | open |
| Top aspect | 0.87 to 1.15 | 1.134 | r66 | met |
| Top utilization of its free area | 55% | 30.9% placed | r66 | open |
| Top cells (synthesized) | planned 100,000; sign-off's size check allows 1.5 times, buffers and ties aside | 99,294 from synthesis (19,558 registers; the flow's floorplan removes 60 unread ones, leaving 19,498) | r66 | met |
| Top routing | no overflow, no violation | global routing without overflow; 7 router markers at the keep-out's edge and 26 antenna nets left after detailed routing (r64: 8 and 50) | r66 | open |
| Top flow slack | 0 ns | placed +0.422 ns, after the tree +0.05 ns, global routing -0.928 ns and +0.033 ns; after the post-route repair -0.865 ns and +0.095 ns, each corner on its own extraction | r66 | open |
| Flat timing, both levels linked, per-corner extraction | 0 ns | func setup -0.764 ns (slow, 347 endpoints), func hold +0.095 ns (fast); shift hold (removal from the reset pins) -0.452 ns (slow) and -0.181 ns (fast) (`runs/r66/flat_timing_summary.rst`) | r66 | open |
| Clock arrival across the levels | within 0.15 ns (slow) and 0.07 ns (fast) of the top's mean | lanes -0.274, -0.179, -0.113, -0.126 ns at the slow corner, -0.121, -0.071, -0.064 and -0.071 ns fast (`runs/r66/clock_skew.txt`) | r66 | open |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 5.044 (12,601 fragments in 2,498 cycles) | bench `workload` | met |
| Bit-exact tiles against the model | every beat | all top and lane runs pass in both simulators | sign-off bench | met |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 for every lane and bank in the RTL and in the routed netlists (`make latency`) | r66 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28/30 and 17/20, lane 28/30 and 20/20; mutant 9 is caught by the hub unit test and the other survivors are argued equivalent in `doc/verification.rst` | r66 | met |
| Static IR drop | 2% top, 1% lane | top 0.07% (estimate, 431.96 mW on the workload at the typical corner, each lane counted at its own 30.03 mW); lane 0.0135% | r66 | met |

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
time each corner on its own extraction, and the repair's fast-corner hold
(+0.09 ns) agrees with flat timing (+0.095 ns) and sign-off (+0.0932 ns) on
r66; the lane pin diodes stand beside their pins (346, the farthest
8.3 um away), and the SRAM pin buffers beside the faces that hold their
pins; the top's registers are named as sign-off's RTL check reads the RTL,
which removed all four `[[retimed]]` entries, and the check passes with
none.

Open, each with its figure in `signoff/pending` or above:

- The die area and the utilization of the top's free area. A lane and an
  SRAM block met1 to met4 and met5 runs east to west, so the crossbar's
  north-to-south wires need a spine of about 450 um and the front end a band
  of 600 um, on top of the lane column and the bank block, which already
  take 3,147 um of a square die's width.
- Setup. r66's netlist (register names for the RTL check, and lane views
  on per-corner extraction) gave another placement than r58's, and its
  routes came out at -1.00 ns, which the post-route repair took only to
  -0.865 ns; sign-off reads -0.907 ns, worst into shadow bank 0's address
  and on the setup unit's stage 2, the planes' sums and the read-out's
  credit from `tile_ready`.
- Removal in shift mode: there the reset pins bypass the synchronizers,
  and the flow repairs hold in the functional mode only, so the paths from
  `rst_n` and `axi_rst_n` to the reset pins of the hub's phase counters and
  the AXI registers miss by up to 0.436 ns (r64 met them by chance of its
  layout).
- One met4 hole under its minimum area (m4.7) in the band, which the
  post-route repair's routing left after the pass that opens such rings.
- The router's 7 markers at the keep-out's edge, 12 antenna nets (seven
  SRAM address pins on the outer bank column's west faces, which have no
  rows beside them, three clock nets and two address nets of shadow banks
  6 and 7), 57 slew pins,
  86 port registers over the port-skew limit, `s_axi_wstrb[2]` without a
  port buffer since placement, and the lanes' clock arrival (lanes 0 and 1
  0.274 and 0.179 ns before the top's mean at the slow corner).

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

The test command, which CI runs through `.ci/run` (2,471 s from a clean clone of commit `60906ab`, with a sign-off run's DRC beside it for its first 28 minutes; over the half hour that CI aims at, since the top's detailed routing of r66's layout takes about 16 minutes of it, against under 5 for r58's):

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
