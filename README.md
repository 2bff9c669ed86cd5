# Variscite-L1PF

Variscite-L1PF is the L1 data prefetch and stream engine of one server core. It trains on L1 misses with a
stride predictor and a Markov predictor, fetches the predicted lines from the L2 into 12 stream buffers of 8
lines, and answers two L1 lookups a cycle from them, with the lines held in SEC-DED-protected SRAM. It is one
flat level, `l1pf`, in ASAP7 at 960 MHz, with 15 SRAM macros and an AXI4-Lite register port at 480 MHz.

![Routed base revision: line store in the west, Markov banks in the north-east, stride banks at the south-east](doc/l1pf_routed.png)

The picture shows the routed base revision (M3 and M4 wires and the macro outlines), made by `make picture`
(flow/picture.py) from the final layout of the run First routed pass and sign-off in runs/.

**Status: not signed off.** The base revision has been through the whole flow to GDS and one whole
`signoff run`, which ended SIGNOFF FAIL with seven checks failing: setup (-218 ps at SS) and hold (-37.6 ps at FF),
slew and capacitance, clock slew and port-register skew, VDD IR drop (4.5%), and the routing, DRC and LVS markers
that a detailed route stopped after three passes left. Each is a row of signoff/pending, and the same run with
the list read back ends SIGNOFF OPEN (22 checks passed, 7 open). The final RTL drop has been placed in the
frozen floorplan (48.7% utilization, +16.1 ps of setup slack at SS before the tree), and has not yet been
through the clock tree, routing or sign-off (runs: Placement of the final drop in the frozen floorplan).

## Targets and results

Layout and sign-off figures come from `make gds` and `signoff run signoff/l1pf.toml --record` on the RTL of
commit `0554c85` with the scripts of `3353c9e` (runs: First routed pass and sign-off; runs/signoff.csv). The
bench, coverage and mutant figures come from the same sign-off run. `.ci/run` passed on a clean clone of
`3213857` with an empty HOME in 17 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Training interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Issue interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Delivery interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Lookup to response | at most 6 cycles | 3 cycles | sign-off, every bench run |
| Miss to first prefetch request | at most 8 cycles | 7 cycles (8 for a second candidate) | sign-off, every bench run |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 100% and 100% | sign-off `mutants` |
| Setup at SS, 0.63 V, 100 C | slack of 0 or more | **-218 ps**, 2,879 endpoints (func) | sign-off `slack` |
| Hold at FF | slack of 0 or more | **-37.6 ps**, 168 endpoints (func and shift) | sign-off `slack` |
| Port-register skew | within 5% of the period | **93.5 ps** from the mean, 130 of 1,818 registers | sign-off `clocks` |
| Clock slew | sign-off's 60 ps | **276 ps** at TT, 426 of 9,105 clock pins | sign-off `clocks` |
| Static IR drop | at most 3% per rail | **VDD 4.46%**, VSS 2.98% | sign-off `ir` (run again with centred feed points) |
| DRC, LVS, routing | clean | **2 DRC markers, 7 shorts, 30 router rule markers** | sign-off `drc`, `lvs`, `routing` |
| Placed cells | about 49,000 in the base | 77,334 routed (66,574 after synthesis) | sign-off `placement` |
| Utilization | about 50% in the base, 54% at the final drop | 47.7% routed (43.7% placed) | make final-utilization |
| SLVT share | at most 35% of cells | 3.24% | make final-vt |
| axi_clk against clk insertion | within 30 ps | -5.5 ps at SS, -4.4 ps at FF | make final-clocks |
| Scan chains | 16, each flushed | 16 of 16 shift | make scan-flush |
| Placed density | no region above about 70% | **1 bin at 74.9%** | scripts/density_map.py (CI) |
| Power | | 100.6 mW at SS on the workload (SRAMs by the specification's figures) | sign-off `power` |

## RTL freeze

The RTL is frozen at commit `0554c85`: rtl/ has not changed since. From here an RTL change needs a reason from a
report, a review or a failing test. The outline, pin positions and macro placement are frozen with it:

| Figure | Value |
|---|---|
| Die | 289.44 x 144.72 um, 41,887.8 um2 (`die_area_um2`) |
| Core | 285.12 x 142.56 um, 40,646.7 um2, 528 rows |
| Macros | 15, 18,543.7 um2 |
| Routed base, standard cells | 10,403 um2 (sign-off), 10,553 um2 with taps |
| Routed base, utilization | 47.7% of the core less the macros |
| Final drop, expected | about 51.6% (8% more cells) |
| Static IR drop | VDD 4.46%, VSS 2.98% (over the 3% limit on VDD) |

The final drop lands under the specification's 54%, because the outline was sized when the routed area was
expected near 10,900 um2; the difference is within the routed growth that timing closure is still to add.

## What is closed and what is open

Closed, with the figures above:
- the specification (Variscite-L1PF plan, Variscite-L1PF interface) and the review table (Design review of the
  plan), rows F1 to F7 included;
- the Murphi models of the L2 messages and of the slot pipeline (`make model`, outside CI);
- the full RTL at 12 streams, the testbench and reference model, coverage and mutants in CI;
- gate-level simulation of the synthesised and final netlists, equivalence, RTL match, structure and crossings;
- the four-state reset check (tests/xcheck/run.sh) and the scan shift of all 16 chains (tests/scan);
- the flow to GDS, with the clock tree built from the floorplan, macros on the register tree, the `axi_clk`
  root matched to `clk`, fill, and a GDS whose cells pass sign-off's comparison with the kit;
- one whole sign-off run of the routed base, every failure listed in signoff/pending;
- the hand-off views of that layout (`make views`, 3 min 43 s): GDS, LEF, netlist, SDC, SPEF and a timing model
  per corner, whose sessions read -218.1 ps of setup at SS and -37.6 ps of hold at FF, as sign-off does.

Open (signoff/pending):
- setup at SS (-218 ps) on T5's allocation decision, and hold at FF (-37.6 ps);
- slew (302 pins) and one capacitance overrun;
- clock slew behind the gates and the port-register skew;
- VDD IR drop at the south-east stride banks (4.46%);
- detailed routing to the end, which leaves DRC, LVS and routing markers now;
- one placed-density bin at 74.9%;
- the final RTL drop and its re-closure in the frozen outline.

## Known weaknesses

- The outline gives 47.7% routed, a little under the base's 50%, and about 51.6% for the final drop.
- The cell count is 58% over the 49,000 estimate: 12 streams is the smallest count allowed, and the enable
  registers that replaced late clock-gate enables added about 7,000 cells in synthesis.
- Detailed routing is limited to three passes (flow/detail_route.tcl) to fit a working session, so a clean
  checkout's `make signoff` reproduces the markers above.
- The flow repairs hold on a global route that it then replaces, and hold moves by up to 40 ps.
- The SRAM timing views are typical only, so every path through a macro is an estimate, as is the macro power.
- Sign-off runs each bench run on one seed. `make seeds` runs all twelve on seeds 21 to 40, and all 240 pass
  (runs: Bench seed sweep). The earlier misses at other seeds (`ids` at 41, `workload` at 21 and 37,
  `reset_core` at 23, 30, 36 and 39) were the bench's, and the report of `reset_core` at seed 27 was not
  reproduced. On the corrected bench one mutant of the issue choice survives (29 of 30, above the bar), because
  no directed case leaves pending slots in two streams only with the lower-numbered one ahead.
- The Murphi pipeline model runs a hit queue of 2, at which the lock rule cannot be shown; the untimed message
  model shows it (Design review of the plan, row M2).

## Use

The tools come with the machine: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed `signoff`
command, which the project needs and does not contain. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks; this is the test command |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and chain stitching in build/flow |
| `make flow-checks` | utilization, SLVT share, floorplan, pins, macros, chains, routing layers and density of the placement |
| `make gds` | the flow on to the clock tree, routing, fill and GDS |
| `make views` | hand-off views in build/flow/views: GDS, LEF, netlist, SDC, and per corner SPEF and a timing model |
| `make signoff` | every stage that its inputs call for (all of them in a clean checkout), the views, `signoff run signoff/l1pf.toml`, and the project's own checks on the final layout |
| `make drop-place`, `make drop-gds`, `make drop-signoff` | any target as `drop-` followed by its name runs it for the final drop: design_final.json in the base's frozen floorplan (flow/l1pf_floorplan.def), built in build/final_flow and judged by signoff/l1pf_final.toml |
| `make final-checks` | utilization, SLVT share, clock insertion by domain and the IR-drop feed points of the final layout |
| `make scan-flush` | traces every scan chain of the final netlist and shifts a pattern through it (tests/scan) |
| `make power-sources` | writes signoff/power_sources.toml, the M9 feed points of each rail, from the power grid |
| `make model` | the Murphi models, with rumur (Debian package `rumur`) |
| `make seeds` | every bench run on seeds 21 to 40, three at a time, with a table in build/seeds/results.txt |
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
| tests/seeds/ | the seed sweep of the bench |
| tests/scan/ | the scan chain trace and shift simulation |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts, the GDS writer and their make fragments |
| scripts/ | OpenDB scripts: scan swap and stitch, the IR-drop feed points, and the project's own checks |
| signoff/ | the sign-off configuration, the specification's locked limits, the feed points and the pending list |
| doc/ | plan, interface and design review |
| runs/ | the table of runs and a record of each run that decided something |
