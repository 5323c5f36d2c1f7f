# Verden-SMR

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It renders a terrain tile from the sun into a 128 x 64 shadow map
and from the camera into a 64 x 64 tile of 12-bit depths and 4-bit lit
fractions, and streams the tile out. It is built on sky130hd at 105 MHz as one
hardened top, `smr_top`, holding four instances of the hardened fragment lane
`smr_lane` and twelve 512 x 32 SRAMs around the crossbar hub.

![Placed top](runs/smr_top_place.png)

The design is **not signed off**. It is synthesized, scan-stitched and placed
at full size at both levels and renders the reference tile bit-exactly; clock
trees, routing, hand-off views and the sign-off run are still to come, and the
top misses its placed timing, throughput and cell targets (below).

## Targets and results

Figures come from commit `07a23f6`, built from an empty folder by `make ci` (run r08 in `runs/runs.csv`, the bench and the mutant checks of that build); `runs/runs.csv`
has every run. SRAM timing rests on its typical-only model, so every figure
that includes an SRAM path is an estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, slow corner with OCV, placed | 9.524 ns, WNS no worse than -0.48 ns at placement | lane WNS -0.60 ns, TNS -36.9 ns; top WNS -8.53 ns, TNS -1,420 ns | r08 | open at both levels |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 3.374 (12,601 fragments in 3,735 cycles) | bench `workload` | open |
| Bit-exact tiles against the model | every beat | all twelve top runs and eight lane runs pass | bench check, r08 build | met |
| Top cells (synthesized) | 60,000 planned, 90,000 allowed | 99,501 (180,643 placed, with scan, taps and repair) | r08 | open |
| Lane cells (synthesized) | 40,000 planned, 60,000 allowed | 37,058 (49,455 placed) | r08 | met |
| Lane utilization | 60% | 60.7% | r08 | met |
| Top utilization of its free area | 55% | 56.4% | r08 | met |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 cycles for every bank by construction (fixed schedule); not yet measured on a netlist | | open |
| Mutants caught | 26 of 30 | lane 29 of 30, top 27 of 30 | mutant checks, r08 build | met |
| Equivalence with the RTL | proved | both levels' placed netlists proved (top 57 s) | r08 build | met |
| Hold, fast corner | 50 ps uncertainty | not run (no clock tree yet) | | open |
| Static IR drop | 2% top, 1% lane | not run | | open |
| DRC, LVS, antennas | clean | not run (not routed) | | open |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Murphi models of the crossbar
(`doc/models.rst`), the bit-exact reference model and cases
(`doc/model.rst`), the complete RTL at full size with `PIPES_PER_LANE = 2`,
the top and lane benches (`doc/verification.rst`), equivalence of each level's
placed netlist with the RTL, the four-state reset check, and placement of both
levels on the designed floorplan.

Open, each with its figure in `signoff/pending`: the rate of 5.0 fragments a
cycle (the throughput model in `doc/plan.rst` names the changes that reach
it), the top's cell count (the plane arithmetic needs wide products),
`PIPES_PER_LANE`, which stays at 2 although the first cell count points to 1
(see `doc/plan.rst`, Sizing), the placed setup slack at both levels (the top's
front-end stages collect long wires across the front-end band), scan chains
twice the planned length, and everything after placement (clock trees,
routing, views, sign-off). RTL freeze has not been declared, so the outline is
not fixed yet.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, synthesizes and places both levels, holds the placed designs to the
floorplan and scan targets (`scripts/check_floorplan.tcl`), gates on placed
slack unless `signoff/pending` lists the miss, runs early sign-off on each
placed level, and proves each level's netlist equal to the RTL. Other targets:

| Target | What it does |
|---|---|
| `make place LEVEL=smr_lane` | synthesis, floorplan and placement of one level |
| `make bench LEVEL=smr_top` | lock, design and bench checks of one level |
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
| `tests/` | generated cases, unit tests, the four-state check |
| `flow/` | constraints by mode and the flow's settings and hooks per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the floorplan and scan target check |
| `tools/` | tool-specific scripts and notes |
| `doc/` | specification, interface, review, models, verification, flow |
| `runs/` | run table, run records and layout pictures |
