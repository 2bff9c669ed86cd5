# Variscite-L1PF

Variscite-L1PF is the L1 data prefetch and stream engine of one server core. It trains on L1 misses with a
stride predictor and a Markov predictor, fetches the predicted lines from the L2 into 12 stream buffers of 8
lines, and answers two L1 lookups a cycle from them, with the lines held in SEC-DED-protected SRAM. It is one
flat level, `l1pf`, in ASAP7 at 960 MHz, with 15 SRAM macros and an AXI4-Lite register port at 480 MHz.

![Placed base revision: line store in the west, Markov banks in the north-east, stride banks at the south-east](doc/l1pf_placed.png)

The picture is the placed base revision (first metal and macro blockages only), made by `make picture`
(flow/picture.py) from the placement that `.ci/run` made on commit `e26d78c` (RTL of `9524764`).

**Status: not signed off.** The base revision is placed with setup met at the slow corner before the clock
tree. The clock tree, routing, GDS and the sign-off run are open, and so is the final RTL drop.

## Targets and results

Figures come from the runs named in the last column. The bench figures are from `signoff run --only
lock,design,bench,mutants` and the placement figures from `make place` in a clean checkout, both on commit
`e26d78c` with the RTL of `9524764`, which later commits leave unchanged. The records are in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Training interval | at most 2.0 cycles | 2.000 | bench `test=workload` |
| Issue interval | at most 2.0 cycles | 2.000 | bench `test=workload` |
| Delivery interval | at most 2.0 cycles | 2.000 | bench `test=workload` |
| Lookup to response | at most 6 cycles | 3 cycles | every bench run |
| Miss to first prefetch request | at most 8 cycles | 7 cycles (8 for a second candidate) | every bench run |
| Setup at SS, 0.63 V, 100 C | slack of 0 or more | +7.5 ps, TNS 0 (placed, ideal clocks); -142 ps after the clock tree on an earlier RTL | run records: Placement of the base at 12 streams; First clock tree |
| Hold at FF | slack of 0 or more | -6.9 ps after the clock tree on an earlier RTL | run record: First clock tree |
| Placed cells | about 49,000 in the base | 63,628 (59,890 after synthesis) | run record: Placement of the base at 12 streams |
| Utilization | about 50% in the base, 54% at the final drop | 50.6% placed | scripts/check_utilization.py |
| SLVT share | at most 35% of cells | 0.8% placed | scripts/check_vt.py |
| Static IR drop | at most 3% per rail | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |
| Placed density | no region above about 70% | 10 bins of 10 um above 70%, highest 79.3% (listed in signoff/pending) | scripts/density_map.py |

The cell count misses the estimate by 27% even at the smallest stream count allowed (12), see
the run record First synthesis and the stream count.

## What is closed and what is open

Closed, with the figures above:
- the specification (Variscite-L1PF plan, Variscite-L1PF interface) and the review table (Design review of the plan);
- the Murphi models of the L2 messages and of the slot pipeline (`make model`, outside CI);
- the full RTL at 12 streams, its testbench and reference model, with `signoff run --only lock,design,bench`
  passing, the mutant bars at 30 of 30 and 20 of 20, and coverage of 99.7% of lines and 99.6% of branches
  (`signoff run --only coverage` on commit `b4890aa`; two AXI lines uncovered), all in CI;
- the four-state reset check (tests/xcheck/run.sh);
- the flow through detailed placement on the designed floorplan, with the project's utilization, Vt and
  floorplan checks and `signoff run --early` on the placed database.

Open:
- placed density in the band between the line store and the north edge, which holds the L2 fill logic: 10 bins
  above 70% (signoff/pending);
- setup after the clock tree: -142 ps at the slow corner on the clock-gate enables and the Markov write data;
- the clock tree, routing, GDS and a whole `signoff run`, so no sign-off figure exists yet;
- gate-level simulation;
- the scan shift simulation through every chain;
- static IR drop, DRC and LVS;
- the final RTL drop and its frozen-outline re-closure.

## Known weaknesses

- Some bench checks depend on the traffic that a seed makes, not only on the design. With seed 41 the `ids` run
  measures 3.421 cycles a request at an L2 latency of 100 cycles, above the bound of 3.25, because its IDs sat
  free with nothing pending for 1,685 of about 2,700 window cycles. With seed 21 the workload's issue interval
  is 2.001, since one candidate found no free slot. With seed 27 `reset_core` misses its required count of
  lookups during the sweep. Every run passes on its own seed and on seeds 42 to 48.
- Gate-level simulation has not been run.
- The Murphi pipeline model runs a hit queue of 2, at which the lock rule cannot be shown; the untimed
  message model shows it (Design review of the plan, row M2).

## Use

The tools come with the machine: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed `signoff`
command, which the project needs and does not contain. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks; this is the test command |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and chain stitching in build/flow |
| `make flow-checks` | utilization, SLVT share, floorplan, pins, macros, chains and routing layers of the placed design |
| `make gds` | the flow on to the clock tree, routing and GDS |
| `make model` | the Murphi models, with rumur (Debian package `rumur`) |
| `make picture` | the layout picture above |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| macros/ | simulation models of the three SRAM macros (the kit's are empty or OR their writes) |
| tb/ | the self-checking testbench |
| model/ | the Python reference model, its vector generator, and the Murphi models |
| tests/cases/ | vectors that model/gen_cases.py writes for the prediction run |
| tests/xcheck/ | the four-state reset check |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts and their make fragment |
| scripts/ | OpenDB scripts: scan swap and stitch, and the project's own checks |
| signoff/ | the sign-off configuration and the specification's locked limits |
| doc/ | plan, interface and design review |
| runs/ | the table of runs and a record of each run that decided something |
