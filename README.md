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
top routes with no router violation (r36, r39), and its whole sign-off runs
(r36, r39) leave the slew limit of long nets, a few setup, recovery and
shift-hold paths, two antenna nets and two met4 holes open, besides the cell count and the
utilization.

## Targets and results

Lane figures come from run r38 (commit `634a4fc`), top figures from the
routed top of r39 (commit `634a4fc`, on the lane of r38, the layout that CI
of commit `df5f8c9` rebuilds to placement cell for cell) and its sign-off
run (commit `b437d96`), unless the row names another run, such as the
sign-off run r36 (commit `714a32a`, on the lane views of r34). `runs/runs.csv` has every run. SRAM timing rests on its
typical-only model, so every figure that includes an SRAM path is an
estimate.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.266 ns (slow), hold +0.100 ns, clock slew 120 ps, port skew 0.19 ns, DRC and LVS clean, IR drop 0.0067%, 31.0 mW (`runs/r38`) | r38 | met |
| Lane placed setup | WNS no worse than -0.48 ns | +0.058 ns placed (hold -0.238 ns before the tree), +0.30 ns routed and repaired (flow) | r38 | met |
| Top placed setup | WNS no worse than -0.48 ns | +0.500 ns, TNS 0 (ideal clocks, with setup repair before detailed placement); +0.46 ns setup and +0.10 ns hold after the tree (flow) | r39 | met |
| Top routing | no overflow, no DRC | global routing within the router's raw capacity, 0 violations after detailed routing, 33 nets in the router's own antenna check at lane pins (sign-off's antenna check passes on r36); +0.246 ns setup and +0.097 ns hold (flow) | r39, r36 | met |
| Top sign-off | SIGNOFF PASS | FAIL on r39: slew 1,303 pins over 0.75 ns (slow), setup -0.288 ns on 5 endpoints and recovery -0.110 ns on 17 in the hub's phase unit, shift hold -0.159 ns on `axi_rst_n`, 2 antenna nets at SRAM side pins, cells 97,111 over 90,000; LVS, RTL, clocks, IR drop and power pass, and DRC finds two met4 holes under the 0.2 um2 of rule m4.7 (`runs/r39`). r36 had setup -0.233 ns on 7 broadcast endpoints and 1,340 slew pins, and passed antenna (`runs/r36`) | r39, r36 | open |
| Flat timing, both levels linked | 0 ns | func setup +0.246 ns (slow), hold +0.048 ns (fast); shift hold -0.259 ns (slow) and -0.119 ns (fast) on one endpoint, `axi_rst_n` to its synchronizer; the flow's extraction at both corners | r39 | open |
| Clock skew across both levels | reported | 0.648 ns over all 86,919 registers at the slow corner, lanes' means 0.05 to 0.10 ns before the top's (`make clock-skew`, `runs/r39`) | r39 | reported |
| Sustained rate on the reference tile | at least 5.0 fragments a cycle | 5.044 (12,601 fragments in 2,498 cycles); sign-off's goals check passes | bench `workload` | met |
| Bit-exact tiles against the model | every beat | all twelve top runs and ten lane runs pass in both simulators | bench checks | met |
| Top cells (synthesized) | 60,000 planned, 90,000 allowed | 97,781 synthesized; 97,306 at sign-off, buffers and ties aside (r36) | r39, r36 | open |
| Lane cells (synthesized) | 40,000 planned, 60,000 allowed | 53,254 | r38 | met |
| Lane utilization | 60% | 60% at the outline and placed | r38 | met |
| Top utilization of its free area | 55% | 30.9% of the 4.74 mm2 of rows outside the blocks and channels (die 2,938.94 x 5,350.24 um) | r39 | open |
| Shadow lookup latency | at most 7 cycles, equal for all banks | 7 for every lane and bank, in the RTL, and by simulation of the placed (CI) and routed netlists (r39, `runs/r39`) | r39, CI | met |
| Coverage | 90% of lines and branches | lane passes (r38 sign-off); top passes (r36 sign-off) | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28/30 and 20/20; top 26/30 and 17/20, survivors listed in `doc/verification.rst` | sign-off mutants, commit `2b82215` | met |
| Equivalence with the RTL | proved | routed netlists pass sign-off's check, where 769 of 52,035 compare points of the lane (r38) and 256 of 58,482 of the top (r36) rest on 20,000 random cycles and are not proved; both placed netlists in CI (`make equiv`) | r38, r36, CI | met, with that caveat |
| Scan shift through every chain | every chain | 8 lane and 48 top chains (16 of the top's own) on the placed netlists in CI and the routed netlists of r39 (`runs/r39`) | r39, CI | met |
| Static IR drop | 2% top, 1% lane | top 0.069% (r36); lane 0.0067% (r38) | r36, r38 | met |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Murphi models of the crossbar
(`doc/models.rst`), the bit-exact reference model and cases
(`doc/model.rst`), the RTL at full size with `PIPES_PER_LANE = 2` and the
rate changes, with the outline derived in `doc/plan.rst`, the top and lane
benches with their coverage and mutants (`doc/verification.rst`), the
sustained rate, the lane from RTL to GDS with its hand-off views and a
whole sign-off pass (r38, `runs/r32_bank_channels.rst`), both levels placed
within the placed-slack target (lane +0.058 ns, top +0.500 ns), the top
routed with no router violation and its GDS (r36, r39), the top's whole
sign-off runs with their failures in `signoff/pending` (r36, r39), equivalence of
both levels, the four-state reset check, the scan shift simulation, flat
timing of the routed levels in functional mode, and the lookup latency
measurement.

Open, each with its figure in `signoff/pending` or above: the top's
sign-off. On r39, 1,303 pins break the slew limit at the slow corner on
long nets between repair buffers, most in the front-end band and on the
broadcast nets into the lanes' south faces; the post-route repair that
would mend them stalled in detailed routing in the lanes' pin channel on
r35 and r40, so it stays off. Five setup and 17 recovery endpoints in the
hub's phase unit miss by up to 0.288 ns, the shift-mode hold from
`axi_rst_n` into its synchronizer misses by up to 0.159 ns (flat timing
shows it too), and two SRAM side pins break the antenna rule, since their
pin buffers stand at the bank's corner. DRC finds two met4 holes under the
minimum area (rule m4.7). The top's cell count (97,781
against 90,000) and the utilization of its free area (30.9% against 55%)
are open too: the routing channels, the front-end band and the avenue that
global routing needs leave more rows than the cells fill.

## Running it

The test command, which CI runs through `.ci/run` (800 s from a clean clone of commit `df5f8c9`, beside a sign-off run):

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
