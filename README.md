# Variscite-L1PF

Variscite-L1PF is the L1 data prefetch and stream engine of one server core. It trains on L1 misses with a
stride predictor and a Markov predictor, fetches the predicted lines from the L2 into 12 stream buffers of 8
lines, and answers two L1 lookups a cycle from them, with the lines held in SEC-DED-protected SRAM. It is one
flat level, `l1pf`, in ASAP7 at 960 MHz, with 15 SRAM macros and an AXI4-Lite register port at 480 MHz. The final
drop, `l1pf_final`, adds per-stream accuracy feedback and a memory-pressure throttle in the same outline.

![Final layout of the base: cells coloured by unit, macros named, the worst setup path at SS in red](doc/l1pf_routed.png)

The picture shows the final layout of the base, its cells coloured by unit and the worst setup path at SS drawn
in red (`make picture`, from the run Closure of the base on the 522-row outline in runs/).

**Status: not signed off.** The base revision has been floorplanned again on the 522-row outline that the
specification's die-area goal calls for, its stream table changed so that T5's decision no longer fans out
over the die, and taken through the flow with a clock tree balanced from below, repair routed incrementally, a
detailed route to the end and a threshold-swap ECO. A whole `signoff run` of that layout ends SIGNOFF OPEN:
DRC, LVS, IR drop, clock slew, placement, power, the die-area goal and every function and logic check pass, and
four checks stay open in signoff/pending: slack (setup -6.7 ps at SS on one clock-gate enable, hold -14.7 ps at
FF on 44 scan-in pins), electrical (slew on 103 pins, mostly scan-enable pins), clocks (two port registers 62.5 ps
from the mean arrival against 52.1 ps) and routing (four router markers where two macros are stacked without a
gap). The final drop
(`l1pf_final`) has its specification, RTL, testbench and sign-off configuration, and has been placed, given its
clock tree and globally routed in the frozen floorplan; it has not been detail-routed or signed off.

## Targets and results

Layout and sign-off figures of the base come from `make gds views` in build/flow on the RTL of commit `cb58520`
with the scripts of commit `d454258`, and from `signoff run signoff/l1pf.toml` on that layout (runs: Closure of
the base on the 522-row outline; runs/signoff.csv), recorded at commit `70621cf`. The bench, coverage and mutant
figures come from the same sign-off run. The final drop was merged after that run (commit `bf09e13`): its hooks
in the shared RTL are generated only with `FEEDBACK` set, and the base's logic was proven unchanged by a Yosys
equivalence check (runs: First synthesis of the final drop), but Yosys maps the changed source to a different netlist,
so `make signoff` at a later commit rebuilds the base and its figures have not been measured there yet. `.ci/run`
passed on a clean clone of commit `c29bb76` with an empty HOME in 25 minutes; its placement of the base from the
merged source held 71,360 cells (45.56% utilization, densest bin 65.5%), against 69,251 for the closure run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Training interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Issue interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Delivery interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Lookup to response | at most 6 cycles | 3 cycles | sign-off, every bench run |
| Miss to first prefetch request | at most 8 cycles | 7 cycles (8 for a second candidate) | sign-off, every bench run |
| Bench on 20 more seeds | every run passes | 240 of 240 | `make seeds` (Bench seed sweep) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 100% and 100% | sign-off `mutants` |
| Setup at SS | slack of 0 or more | **-6.7 ps**, 1 of 20,771 endpoints (the L2 request clock gate's enable) | sign-off `slack` |
| Hold at FF | slack of 0 or more | **-14.7 ps**, 44 endpoints, scan-in pins (func and shift) | sign-off `slack` |
| Slew | Liberty's 320 ps | **103 pins** over at SS (79 at TT, 211 at FF) | sign-off `electrical` |
| Port-register skew | within 5% of the period (52.1 ps) | **62.5 ps**, 2 of 1,819 registers | sign-off `clocks` |
| Clock slew | sign-off's 60 ps at TT | 48.1 ps at the worst pin | sign-off `clocks` |
| Register skew by domain | 50 ps at SS (own target) | **64.5 ps** (clk), 15.2 ps (axi_clk) | make final-clocks |
| axi_clk against clk insertion | within 30 ps | -1.3 ps at SS, -1.6 ps at FF | make final-clocks |
| Static IR drop | at most 3% per rail (2.7% aimed at) | VDD 2.92%, VSS 2.49% | sign-off `ir` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Routing | no marker | **4 markers** (M4 spacing at stacked macros) | sign-off `routing` |
| Die area | at most 41,000 um2 | 40,955.2 um2 | sign-off `goals` |
| Utilization | about 50% in the base, 54% at the final drop | 50.79% (routed base) | make final-utilization |
| SLVT share | at most 35% of cells | 2.23% | make final-vt |
| Placed density | every 10 um bin at 70% or less | 61.1% at the densest bin | make check-density (CI) |
| Placed cells | about 77,000 at 12 streams (specification, corrected size) | 78,379 (66,960 after synthesis) | sign-off `placement` |
| Scan chains | 16, each flushed | 16 of 16 shift | make scan-flush |
| Power | | 103.7 mW on the workload (SRAMs by the specification's figures) | sign-off `power` |

The final drop's figures are in runs/ (Placement of the final drop in the frozen floorplan; Bench of the final
drop): 73,721 cells after synthesis (8.8% more than the base), 48.7% placed utilization, its bench, coverage
(99.8% of lines, 99.7% of branches) and mutants (29 of 30, 19 of 20) passing, and -26.0 ps of setup after the tree
and -42.0 ps at global route on T5's paths.

## Pictures

Made by `make pictures` from the closure run's build and sign-off reports (runs: Closure of the base on the
522-row outline). In the maps, blue is the least and red the most of the figure named.

| Picture | What it shows |
|---|---|
| doc/l1pf_units.png | the placement, cells coloured by unit (gates take the unit of most of their neighbours), macros named |
| doc/l1pf_streams.png | the placement's registers coloured by the stream they belong to |
| doc/l1pf_congestion.png | global-route usage: the share of each gcell's M2 to M7 tracks that the route guides take (0 to 100%) |
| doc/l1pf_clock.png | clock arrival of the `clk` registers at SS on the final layout, mean of each 4 um bin (441 to 565 ps) |
| doc/l1pf_ir_vdd.png, doc/l1pf_ir_vss.png | static drop on each rail at sign-off, worst of each 2 um bin (0 to 20.4 mV and 0 to 17.4 mV) |
| doc/l1pf_routed.png | the final layout's cells by unit, with the worst setup path at SS in red |

## Outline

The outline, the pin positions and the macro places are frozen for both revisions. flow/l1pf_floorplan.def holds
them (die, rows, 961 pins, 15 macros), written by `make floorplan-def`, and `make final-frozen` holds a layout to
it.

| Figure | Value |
|---|---|
| Die | 286.2 x 143.1 um, 40,955.2 um2 (specification's goal: 41,000 um2 or less) |
| Core | 281.88 x 140.94 um, 522 rows |
| Macros | 15, 18,543.7 um2 |
| Pins | south: L1 fill, lookups, `clk` and `rst_n`, training; north, over the line store: L2 fill, then L2 requests, invalidations and feedback; west: AXI4-Lite, test ports |
| Supply | M8 and M9 straps of 2 um every 10 um, fed at 28 M9 points a rail on a 40 um grid (signoff/power_sources.toml) |

## Revisions

One RTL source builds both revisions. design.json describes the base (`l1pf`); design_final.json describes the
final drop, which is rtl/l1pf.sv compiled with the define `L1PF_FINAL` (top `l1pf_final`, the same ports and
instance names, `FEEDBACK` set). `make drop-X` runs any target X for the final drop in build/final_flow, in the
frozen floorplan, and signoff/l1pf_final.toml is its sign-off configuration.

## What is closed and what is open

Closed, with the figures above:
- the specification (Variscite-L1PF plan, Variscite-L1PF interface) with the final drop's sections, the review
  table (Design review of the plan) with rows A1 to A7, and the integration notes (Variscite-L1PF integration
  notes);
- the Murphi models of the L2 messages and of the slot pipeline (`make model`, outside CI);
- the RTL of both revisions, the testbench of each with its reference, coverage and mutants; the seed sweep;
- gate-level simulation, equivalence, RTL match, structure and crossings of the base's final netlist;
- the base's outline within the die-area goal, its floorplan frozen for both revisions (flow/l1pf_floorplan.def)
  and held by `make final-frozen`;
- the base's clock tree (clock slew, `axi_clk` insertion), DRC, LVS, IR drop, power and placement at sign-off;
- the base's hand-off views of that layout (`make views`: GDS, LEF, netlist, SDC, and a timing model and SPEF per
  corner, each corner in a session of its own), which are built, not committed.

Open (signoff/pending, runs: Closure of the base on the 522-row outline):
- setup at SS on the L2 request clock gate's enable (-6.7 ps), which comes from the port `l2_req_ready`;
- hold at FF on scan-in pins (-14.7 ps) and slew on scan-enable pins, both of which need buffers and so an ECO
  that routes again; the routed ECO that was tried broke the route, because extraction in its session had
  dropped the router's patches;
- two port registers 62.5 ps from the mean, and the register skew of 64.5 ps against the 50 ps aimed at;
- four router markers where two macros are stacked with no gap (a floorplan fix);
- VDD IR drop of 2.92%, under the 3% limit but over the 2.7% aimed at for the final drop;
- the final drop's detailed route, sign-off, hand-off views and committed LEF and Liberty, and release 1.0.

## Known weaknesses

- The registers of one stream are not kept together in placement (doc/l1pf_streams.png); setup was met without it.
- The flow's post-route ECO swaps threshold voltages only; hold and slew repair after routing is not in the flow.
- The SRAM timing views are typical only, so every path through a macro is an estimate, as is the macro power.
- The shift-mode SDC reads a helper of the installed sign-off command, so it does not stand alone off this
  machine.
- The Murphi pipeline model runs a hit queue of 2, at which the lock rule cannot be shown; the untimed message
  model shows it (Design review of the plan, row M2).
- The final drop's eviction encoding is an assumption awaiting the L2 owner's approval (Variscite-L1PF interface,
  Accuracy feedback and throttle).

## Use

The tools come with the machine: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed `signoff`
command, which the project needs and does not contain. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks; this is the test command |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and chain stitching in build/flow |
| `make flow-checks` | utilization, SLVT share, floorplan, pins, macros, chains, routing layers and density of the placement |
| `make gds` | the flow on to the clock tree, global and detailed routing, the post-route ECO, fill and GDS |
| `make views` | hand-off views in build/flow/views: GDS, LEF, netlist, SDC, and per corner SPEF and a timing model |
| `make signoff` | every stage that its inputs call for (all of them in a clean checkout), the views, `signoff run signoff/l1pf.toml`, and the project's own checks on the final layout |
| `make final-checks` | utilization, SLVT share, clock insertion by domain, the frozen floorplan and the IR-drop feed points of the final layout |
| `make setup-endpoints` | the worst 200 setup endpoints at SS grouped by launching and capturing unit (ENDPOINTS_STAGE picks the database) |
| `make scan-flush` | traces every scan chain of the final netlist and shifts a pattern through it (tests/scan) |
| `make seeds` | every bench run on 20 more seeds, outside sign-off (tests/seeds) |
| `make power-sources` | writes signoff/power_sources.toml, the M9 feed points of each rail, from the power grid |
| `make floorplan-def` | writes flow/l1pf_floorplan.def from the base's floorplan |
| `make pictures` | the pictures in doc/: placement by unit and by stream, global-route usage, clock arrivals, IR drop, final layout |
| `make drop-X` | target X for the final drop (for example `make drop-place`, `make drop-signoff`) |
| `make model` | the Murphi models, with rumur (Debian package `rumur`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, both revisions |
| macros/ | simulation models of the three SRAM macros (the kit's are empty or OR their writes) |
| tb/ | the self-checking testbench |
| model/ | the Python reference model, its vector generator, and the Murphi models |
| tests/ | vectors for the prediction run, the four-state reset check, the scan chain trace and shift, the seed sweep |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts, the frozen floorplan, the GDS writer, the picture writer and their make fragments |
| scripts/ | OpenDB scripts: scan swap and stitch, the IR-drop feed points, the project's own checks and the report and picture generators |
| signoff/ | the sign-off configurations, the specification's locked limits, the feed points and the pending list |
| doc/ | plan, interface, design review and the pictures |
| runs/ | the table of runs and a record of each run that decided something |
