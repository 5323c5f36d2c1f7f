# Verden-SMR

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It renders a terrain tile from the sun into a 128 x 64 shadow map
and from the camera into a 64 x 64 tile of 12-bit depths and 4-bit lit
fractions, and streams the tile out. It is built on sky130hd at 105 MHz as one
hardened top, `smr_top`, holding four instances of the hardened fragment lane
`smr_lane` and twelve 512 x 32 SRAMs around the crossbar hub.

![Placed top](runs/smr_top_place.png)

The design is **not signed off**. The RTL carries the rate changes (5.044
fragments a cycle on the reference tile). The outline (`doc/plan.rst`, RTL
freeze and outline) puts three bank columns above a row of four lanes of
717 x 1,782 um, with routing channels of 340 um between the columns and
100 um at the die's edges, since an SRAM blocks met1 to met4 and the wires
of the upper banks must climb beside it (`runs/r32_bank_channels.rst`).
The lane passes the sign-off command whole (SIGNOFF PASS, run r38). The
top's whole sign-off run of r48 passes timing in both modes at every
corner, antenna, DRC, LVS, the RTL and equivalence checks, clocks, IR drop
and power; the slew limit on long nets and the top's cell count stay open,
with the utilization of its free area.

## Targets and results

Lane figures come from run r38 (commit `634a4fc`), top figures from the
routed top of r48 (commit `06f5acf`, on the lane of r38) and its whole
sign-off run (`runs/r48`), unless the row names another run.
`runs/runs.csv` has every run; `runs/r41_r48_post_route_repair.rst`
records how r39's failures were closed. SRAM timing rests on its
typical-only model, so every figure that includes an SRAM path is an
estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.266 ns (slow), hold +0.100 ns, clock slew 120 ps, port skew 0.19 ns, DRC and LVS clean, IR drop 0.0067%, 31.0 mW (`runs/r38`) | r38 | met |
| Lane placed setup | WNS no worse than -0.48 ns | +0.058 ns placed (hold -0.238 ns before the tree), +0.30 ns routed and repaired (flow) | r38 | met |
| Top placed setup | WNS no worse than -0.48 ns | +0.673 ns, hold +0.070 ns (flow, placed) | r48 | met |
| Top routing | no overflow, no DRC | 0 violations after detailed routing and after the post-route repair; sign-off's routing, antenna and DRC checks pass | r48 | met |
| Top sign-off | SIGNOFF PASS | FAIL on r48: electrical, 963 pins over the 0.75 ns slew limit at the slow corner (worst 2.152 ns), and size, 98,060 cells over 90,000; slack passes (setup +0.178 ns slow, hold +0.073 ns fast, recovery +1.23 ns, shift mode met), and so do antenna, DRC, LVS, RTL, equivalence, clocks (slew 127 ps, port skew 0.14 ns), IR drop and power; the antenna, DRC and slack items fail only on stale pending rows of r39 (`runs/r48`) | r48 | open |
| Flat timing, both levels linked | 0 ns | func setup -0.153 ns (slow) on `vtx_ready`, whose budget counts from a mean clock arrival that the lanes' registers move (sign-off: +0.538 ns); hold -0.024 ns (fast) on 7 scan-input endpoints and -0.017 ns in shift mode on `rst_n` to its synchronizer, on the slow extraction rules read at the fast corner | r48 | open |
| Clock skew across both levels | reported | 0.938 ns over all 86,922 registers at the slow corner, lanes' means 0.41 to 0.54 ns before the top's (`make clock-skew`, `runs/r48`) | r48 | reported |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 5.044 (12,601 fragments in 2,498 cycles); sign-off's goals check passes | bench `workload`, r48 | met |
| Bit-exact tiles against the model | every beat | all twelve top runs and ten lane runs pass in both simulators; gate-level runs of the synthesized top pass | bench checks, r48 | met |
| Top cells (synthesized) | 60,000 planned, 90,000 allowed | 98,666 synthesized; 98,060 at sign-off, buffers and ties aside | r48 | open |
| Lane cells (synthesized) | 40,000 planned, 60,000 allowed | 53,254 | r38 | met |
| Lane utilization | 60% | 60% at the outline and placed | r38 | met |
| Top utilization of its free area | 55% | 30.9% of the 4.74 mm2 of rows outside the blocks and channels (die 2,938.94 x 5,350.24 um) | r48 | open |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 for every lane and bank, in the RTL, and by simulation of the placed (CI) and routed netlists (`runs/r48`) | r48, CI | met |
| Coverage | 90% of lines and branches | lane passes (r38 sign-off); top passes (r48 sign-off) | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28/30 and 20/20; top 27/30 and 17/20 (r48); the survivors of an earlier draw are listed in `doc/verification.rst` | r38, r48 | met |
| Equivalence with the RTL | proved | routed netlists pass sign-off's check, where 769 of 52,035 compare points of the lane (r38) and 277 of 18,385 registers of the top (r48) rest on random cycles and are not proved; both placed netlists in CI (`make equiv`) | r38, r48, CI | met, with that caveat |
| Scan shift through every chain | every chain | 8 lane and 48 top chains (16 of the top's own) on the placed netlists in CI and the routed netlists of r48 (`runs/r48`) | r48, CI | met |
| Static IR drop | 2% top, 1% lane | top 0.069%; lane 0.0067% | r48, r38 | met |
| Power on the workload | reported | top 419.1 mW with the SRAMs at 8 mW each; lane 31.0 mW | r48, r38 | reported |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Murphi models of the crossbar
(`doc/models.rst`), the bit-exact reference model and cases
(`doc/model.rst`), the RTL at full size with `PIPES_PER_LANE = 2` (set from
the first cell counts and the rate goal, `doc/plan.rst`) and the rate
changes, with the outline derived in `doc/plan.rst`, the top and lane
benches with their coverage and mutants (`doc/verification.rst`), the
sustained rate, the lane from RTL to GDS with its hand-off views and a
whole sign-off pass (r38), both levels placed within the placed-slack
target, the top routed to GDS with a post-route repair stage, the top's
timing, antenna, DRC, LVS and RTL checks at sign-off (r48), equivalence of
both levels, the four-state reset check, the scan shift simulation, the
lookup latency measurement, and flat timing and clock skew of the routed
levels.

Two RTL changes followed the freeze, each for a sign-off report: the phase
unit's result counters have a reset stage of their own (recovery, r39 and
r42), and the phase barrier's decision is registered beside its counts
(setup, r39 and r45), which opens each phase one cycle later.

Open, each with its figure in `signoff/pending` or above: the top's
sign-off, on two items. 963 pins break the slew limit at the slow corner:
most on nets along the top of the front-end band under the lanes' south
faces, and the rest on the 88 nets that cross the lane row in the 20 um
channels between the lanes, which have no rows for repeaters. The
post-route repair mends a few hundred and then stops for too little gain.
The analysis points to two changes. The RTL now has a copy of the
broadcast beat register for each lane (`u_front_end.u_broadcast.g_copy[N]`),
which the floorplan does not yet place beside its lane, and the wider lane
channels with rows for repeaters are not made. The copies add 1,161
registers, and the synthesized top has 101,467 cells. The top's cell count
(98,060 at sign-off against 90,000) needs the
narrower plane arithmetic that `doc/plan.rst` describes. The utilization of
the top's free area (30.9% against 55%) is open too: the routing channels,
the front-end band and the avenue that global routing needs leave more rows
than the cells fill. Flat timing reads small misses where the two levels
are linked (above) that sign-off, which times the lanes by their views,
does not show.

## Running it

The test command, which CI runs through `.ci/run` (746 s from a clean clone of commit `7876409`):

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
| `make final LEVEL=smr_lane` | one level from synthesis to GDS, and for the lane its views (also `synth`, `floorplan`, `place`, `cts`, `route`) |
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
