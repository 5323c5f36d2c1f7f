# Verden-SMR

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It renders a terrain tile from the sun into a 128 x 64 shadow map
and from the camera into a 64 x 64 tile of 12-bit depths and 4-bit lit
fractions, and streams the tile out. It is built on sky130hd at 105 MHz as one
hardened top, `smr_top`, holding four instances of the hardened fragment lane
`smr_lane` and twelve 512 x 32 SRAMs around the crossbar hub.

![Routed top](runs/smr_top_route.png)

The design is **not signed off**. Release 1.0 is commit `6e87999`, tagged
`v1.0`. One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
it (run r64) gives SIGNOFF PASS for the lane and fails the top. The top
misses its die area (14.68 mm2 against 12.6 mm2) and the utilization of its
free area (30% against 55%), which three outline attempts could not reach,
and its routed layout still has slack, slew, antenna, clock and
router-marker misses. Each miss is listed below with its best figure and
cause, and in `signoff/pending`.

The top is laid out from the data flow (`doc/plan.rst`, outline at RTL
freeze). Two columns of six unrotated banks stand at the west edge, mirrored
in pairs so that facing pin faces share a strip that runs east into the hub
spine. The four lanes stand in one column east of the spine, with their
crossbar faces west and their setup faces east, and the front-end band runs
along the east edge with the keep-out in its north-east corner. Each lane
has its own copy of the broadcast register, placed beside it.

## Targets and results

Figures come from the release run r64, `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit `6e87999` (`runs/r64`), unless a row names
another run. Its layouts repeat those of the lane of r54 and the top of
r58 figure for figure. `runs/runs.csv` has every run, and the records in
`runs/` (`r49_r51_outline.rst`, `r52_r54_band.rst`, `r55_r58_timing.rst`,
`r59_r63_routing.rst`) cover the outline attempts, the timing work and the
routing trials. SRAM timing rests on its typical-only model, so every
figure that includes an SRAM path is an estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS with the release bars: setup and hold met at every corner (setup +0.304 ns slow, hold +0.101 ns fast), DRC and LVS clean, figures equal to those recorded in `runs/signoff.csv` (`runs/r64/lane_signoff_summary.txt`) | r64 | met |
| Lane outline | at most 1.30 mm2, 60% | 1,454.06 x 878.56 um, 1.277 mm2, 60% of the core | r64 | met |
| Top sign-off | SIGNOFF PASS | not signed off: setup -0.008 ns on one endpoint (`u_lane0/bcast_ready` to a front-end clock gate), hold met at every corner; 265 pins over the slew limit at the slow corner (worst 2.39 ns, on the next beat's wires to the broadcast copies) and one over the capacitance limit; 33 antenna nets; port skew 0.718 ns on one port register and clock slew 156.6 ps on 9 register pins at the typical corner; routing fails on the router's 8 spacing markers at the keep-out's edge; DRC clean; LVS clean (the lanes and SRAMs compared at their pins). Bench, coverage, mutants, equivalence, RTL, gate-level simulation, size, structure, placement, crossings, grid, IR drop, power, corners and constraints pass (`runs/r64/top_signoff_summary.txt`) | r64 | open |
| Top die area | at most 12.6 mm2 | 14.68 mm2 (4,080.66 x 3,598.56 um); attempts at 12.60, 13.83 and 14.76 mm2 overflowed global routing | r49 to r51, r54 | open |
| Top aspect | 0.87 to 1.15 | 1.134 | r64 | met |
| Top utilization of its free area | 55% | 30.3% placed, 34.1% routed | r64 | open |
| Top cells (synthesized) | 100,000 | 99,214 from synthesis (19,498 registers, with the four broadcast copies); sign-off's size check counts 98,642 without buffers and ties, and passes | r64 | met |
| Top routing | no overflow, no violation | global routing without overflow; 8 router markers and 50 antenna nets left after detailed routing; with rows 10 um short of the keep-out (r59 to r63) none and at most one, on placements that were worse in other ways (`runs/r59_r63_routing.rst`) | r64 | open |
| Top flow slack | 0 ns | placed +0.410 ns; after the post-route repair setup +0.009 ns and hold +0.055 ns on the kit's slow rules; at global routing -1.333 and -0.276 ns | r64 | met after repair |
| Flat timing, both levels linked, per-corner extraction | 0 ns | func setup -0.193 ns (slow, 14 endpoints, out of lane 0), func hold -0.001 ns (fast, 1 endpoint); shift met at slow, -0.000 ns at fast (`runs/r64/flat_timing_summary.rst`) | r64 | open |
| Clock arrival across the levels | within 0.15 ns (slow) and 0.07 ns (fast) of the top's mean | lanes +0.237, +0.247, -0.081, +0.093 ns at the slow corner, +0.106, +0.110, +0.017 and +0.059 ns fast (`runs/r64/clock_skew.txt`) | r64 | open |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 5.044 (12,601 fragments in 2,498 cycles) | bench `workload` | met |
| Bit-exact tiles against the model | every beat | all top and lane runs pass in both simulators | sign-off bench | met |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 for every lane and bank in the RTL and in the routed netlists (`make latency`) | r64 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28/30 and 17/20, lane 28/30 and 20/20; mutant 9 is caught by the hub unit test and the other survivors are argued equivalent in `doc/verification.rst` | r64 | met |
| Static IR drop | 2% top, 1% lane | top 0.069% (estimate, 429.7 mW on the workload at the typical corner, 286 mW of it in the lanes and SRAMs); lane 0.0135% | r64 | met |

## What is closed and open

Closed since the first full pass: the locked limits at RTL freeze, the
outline rederived from the data flow with a fresh review
(`doc/design_review.rst`, rows 16 to 21), the lane reshaped for the column
and signed off, one broadcast copy per lane in the RTL (the reason is r48's
slew report), the lanes' clock pins delayed after the tree
(`flow/scripts/lane_clock_latency.tcl`), flat timing on each level's own
extraction for each corner, clock arrival per lane, the `[[retimed]]` list
reduced to the registers that sign-off's check does not pair, tests for two
of r48's surviving mutants, the flow gate judging hold after the tree, CI
routing both levels, `make handoff` with `doc/integration.rst`, `make
signoff` with one verdict line per level and check, and release 1.0.

Open, each with its figure in `signoff/pending` or above:

- The die area and the utilization of the top's free area. A lane and an
  SRAM block met1 to met4 and met5 runs east to west, so the crossbar's
  north-to-south wires need a spine of about 450 um and the front end a band
  of 600 um, on top of the lane column and the bank block, which already
  take 3,147 um of a square die's width.
- Setup on the next beat's wire to the broadcast copies, the address of
  shadow banks 2 and 3 and the read-out's `tile_ready`: 5 ns of logic
  followed by about 2 ns of wire. The post-route repair closes them in the
  flow with little margin, sign-off reads -0.008 ns on one endpoint, and
  flat timing reads -0.193 ns out of lane 0, whose registers are clocked
  0.24 ns after the top's mean.
- The router's 8 markers at the keep-out's edge, 33 antenna nets at the
  SRAM address pins on the banks' side faces, 265 slew pins, one port
  register 0.718 ns off the mean and 9 clock pins at 156.6 ps. Rows that
  stop 10 um short of the keep-out removed the markers, and a lane clock
  model fitted to flat timing placed the lanes' registers within 0.03 ns of
  it, but in r59 to r63 each such change gave placement a worse start than
  r58's (`runs/r59_r63_routing.rst`), so the release keeps r58's flow.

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
`doc/integration_figures.rst` was generated from them. The figures above
were compared with the run's reports.

## Running it

The test command, which CI runs through `.ci/run` (871 s from a clean clone of commit `45ef6a0`):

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
| `scripts/` | the floorplan and scan target check, flat timing, clock skew, and the sign-off run's steps and verdicts |
| `tools/` | tool-specific scripts and notes |
| `doc/` | specification, interface, review, models, verification, flow |
| `runs/` | run table, run records and layout pictures |
