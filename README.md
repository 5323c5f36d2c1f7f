# Verden-SMR

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It renders a terrain tile from the sun into a 128 x 64 shadow map
and from the camera into a 64 x 64 tile of 12-bit depths and 4-bit lit
fractions, and streams the tile out. It is built on sky130hd at 105 MHz as one
hardened top, `smr_top`, holding four instances of the hardened fragment lane
`smr_lane` and twelve 512 x 32 SRAMs around the crossbar hub.

![Placed top](runs/smr_top_place.png)

The design is **not signed off**. The RTL carries the rate changes (5.044
fragments a cycle on the reference tile) and a new outline: three bank
columns above a row of four lanes of 557 x 2,290 um (`doc/plan.rst`, RTL
freeze and outline). The lane of this RTL is routed and passed the sign-off
command whole on run r25; the lane of r30, with the reciprocal's operand
copy, is being signed off again (see below). The top on this outline is
synthesized, scan-stitched and placed with setup met at the slow corner
(r31, +0.35 ns placed, +0.30 ns after the tree), but it does not route: the
buses of the upper banks must climb through the narrow channels between the
bank columns (`runs/r26_top_placement.rst`). The last routed and signed-off
top is r12, on the old outline and RTL.

## Targets and results

Lane figures come from sign-off run r25 (commit `1502e58`) and the lane
placement of r30 (commit `5ab1139`), top figures from r31 (placement of
commit `11a3390`) unless the row names an older run on the old outline:
r12 (commit `f328686`, signed off whole), r13 (commit `a4c474e`) and r14
(commit `4a2a3aa`). `runs/runs.csv` has every run. SRAM timing rests on its
typical-only model, so every figure that includes an SRAM path is an
estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.064 ns (slow), hold +0.094 ns (fast), clock slew 129 ps, skew 0.35 ns, DRC and LVS clean, IR drop 0.0096%, 34.5 mW | r25 | met |
| Lane placed setup | WNS no worse than -0.48 ns | -0.009 ns placed, +0.079 ns routed (flow, r30); +0.064 ns at sign-off (r25) | r30, r25 | met |
| Top placed setup | WNS no worse than -0.48 ns | +0.35 ns, TNS 0 (ideal clocks, with setup repair before detailed placement); -0.60 ns without that repair on r29; +0.30 ns setup and +0.10 ns hold after the tree (flow) | r31 | met |
| Top routing | no overflow, no DRC | global routing fails: 2,880 nets across the bank rows against 1,219 tracks in the channels, 22.4% of the die over capacity; r14 on the old outline routed with 0 router violations | r31 | open |
| Top sign-off | SIGNOFF PASS | FAIL on the old outline: setup -0.568 ns, 36 antenna nets, 1,208 slew misses, two met4 holes, RTL register pairing, clock port skew and slew | r12 | open |
| Flat timing, both levels linked | 0 ns | func setup -0.290 ns, hold +0.006 ns (old outline) | r13 | open |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 5.044 (12,601 fragments in 2,498 cycles); sign-off's goals check passes | bench `workload` | met |
| Bit-exact tiles against the model | every beat | all twelve top runs and ten lane runs pass in both simulators | bench checks | met |
| Top cells (synthesized) | 60,000 planned, 90,000 allowed | 98,489 | r31 | open |
| Lane cells (synthesized) | 40,000 planned, 60,000 allowed | 53,254 | r30 | met |
| Lane utilization | 60% | 60% at the outline, 64% routed | r25 | met |
| Top utilization of its free area | 55% | 42.0% of 3.32 mm2 (die 2,298.62 x 5,442.72 um); 22.7% on the old outline | r31 | open |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 for every lane and bank, in the RTL and by register stages in the placed netlists | `make latency` in CI | met |
| Coverage | 90% of lines and branches | lane passes (r25 sign-off); top passes but for two exclusions that the rate changes left matching nothing, since removed | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28/30 and 20/20; top 26/30 and 17/20, survivors listed in `doc/verification.rst` | sign-off mutants, commit `2b82215` | met |
| Equivalence with the RTL | proved | lane's routed netlist passes sign-off's check, where 769 of 51,963 compare points rest on 20,000 random cycles and are not proved; both placed netlists in CI (`make equiv`) | r25, CI | met, with that caveat |
| Scan shift through every chain | every chain | 8 lane and 16 top chains on the placed netlists in CI (`make scan-flush`) | CI | met |
| Static IR drop | 2% top, 1% lane | lane 0.0096% (r25); top 0.07% on the old outline (r12) | r25, r12 | open at the top |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Murphi models of the crossbar
(`doc/models.rst`), the bit-exact reference model and cases
(`doc/model.rst`), the RTL at full size with `PIPES_PER_LANE = 2` and the
rate changes, with the outline derived in `doc/plan.rst`, the top and lane
benches with their coverage and mutants (`doc/verification.rst`), the
sustained rate, the lane from RTL to GDS with its hand-off views and a
sign-off pass (r25, `runs/r17_rate.rst`), equivalence
of both levels, the four-state reset check, the scan shift simulation and
the lookup latency measurement.

Open, each with its figure in `signoff/pending` or above: the top's
routing on the three-column outline, which global routing cannot finish
because the request and read buses of the upper banks have only the
channels between the bank columns (`runs/r26_top_placement.rst`), and with
it the top's GDS, sign-off and flat timing on the new outline; the top's
cell count (98,489 against 90,000); the utilization of its free area (42.0%
against 55%). The post-route repair stage (`flow/scripts/eco.tcl`) is run
only on request (`ECO_smr_top`).

## Running it

The test command, which CI runs through `.ci/run` (1,465 s from a clean clone of commit `120a345`):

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
