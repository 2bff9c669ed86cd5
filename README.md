# Variscite-L1PF

Variscite-L1PF is the L1 data prefetch and stream engine of one server core. It trains on L1 misses with a
stride predictor and a Markov predictor, fetches the predicted lines from the L2 into 12 stream buffers of 8
lines, and answers two L1 lookups a cycle from them, with the lines held in SEC-DED-protected SRAM. It is one
flat level, `l1pf`, in ASAP7 at 960 MHz, with 15 SRAM macros and an AXI4-Lite register port at 480 MHz. The final
drop, `l1pf_final`, adds per-stream accuracy feedback and a memory-pressure throttle in the same outline.

![Final layout of the base on the current RTL, signed off: cells coloured by unit, macros named, the worst setup path at SS in red](doc/l1pf_routed.png)

The picture shows the base's final layout on the current RTL, built from commit `f330686`, which is signed
off, its cells coloured by unit and the worst setup path at SS drawn in red (`make
picture`, from the run Allocation of full ready streams in runs/). doc/l1pf_final_routed.png shows
the final drop's routed layout the same way (`make drop-picture`, run Last round of the final drop).

**Status: the base is signed off on the current RTL; the final drop is not.** The base's layout built by `make
signoff` from commit `f330686` ends SIGNOFF PASS with 28 checks passed (setup +1.9 ps at SS, hold +0.7 ps at FF,
port-register skew 30.5 ps, clock slew 47.3 ps at TT; runs/signoff.csv), and the project's own checks pass on it
(utilization 51.36%); the targets table below still lists release 1.0's figures (run: Allocation of full ready
streams). The account that follows of the earlier layouts on this RTL stands as the record of how it got there. Allocation step 3 (Variscite-L1PF plan, Filter and
allocation) now reallocates, for a candidate in the range of streams with no open slot, the lowest-numbered of
them whose eight slots are all ready and none of whose lines a lookup in LK2 names (commits `37dc3e5` and
`e314dd8`). Ready lines that the L1 never looks up therefore no longer stop prefetching in their range, even while
the L1 looks up other lines of that region (runs: Allocation of full ready streams). The bench, the reference
model, coverage, mutants and the seed sweeps pass on that RTL in both revisions (commit `82d9bf0`). The layouts
and sign-off figures below are those of the RTL before these changes (release 1.0). There the base was signed off,
and the final drop ended SIGNOFF PASS but missed the specification's utilization. On the current RTL the base was
taken by `make signoff` at commit `e6fa0f4` to a final layout on which `signoff run signoff/l1pf.toml --record`
ends SIGNOFF FAIL with 27 checks passed: setup +5.9 ps at SS, hold +2.1 ps at SS and +3.4 ps at FF, port-register
skew 31.1 ps (52.1 allowed), but clock slew 75.1 ps at TT against 60 on two port registers of LK1 that the repair
round had moved onto a long clock net. The project's own checks pass on that layout (utilization 51.04%). Taken again
from its repair round at commit `9993820`, with the repair round leaving such a register in place and the port
round moving it in a session of its own, the base's layout passed clocks but failed slew at 4 pins behind two
delay cells of the port round's hold repair 70 to 80 um from their loads. The last round now moves such a cell
beside its load (commits `731a8fc`, `28a5a26`). The base's layout built so at commit `28a5a26` ends SIGNOFF FAIL
with 27 checks passed and only electrical failed: 13 scan-enable pins of one net (88 loads) at FF, 329.8 ps
against 320, which the last round's new route of every net took over the limit; setup +4.2 ps at SS, hold +1.0 ps
at FF, port-register skew 30.3 ps, clock slew 46.9 ps at TT, and the project's own checks pass (utilization
51.32%). The last round now also splits scan-enable nets over 256 ps (commit `164d15a`); the base has not been
taken again from its last round with it. Every routed round routes every signal net, since each of the five routes
of only the touched nets on this RTL had stopped on DRT-1231. The final drop has been detail-routed on the current
RTL to 0 violations, with setup -36.1 ps at SS and hold -26.0 ps at FF on its extraction, and its routed rounds
were not run. signoff/pending, row `relayout`, holds these figures. `.ci/run` passed on a clean clone of commit
`221b62f` with an empty HOME (exit status 0, in 30 minutes beside the final drop's detailed route).

The base (`l1pf`) was taken through the flow again on the 522-row outline with stacked macros 1.1 um apart, the
L2 request registers on an enable instead of a clock gate, and a post-route ECO in routed rounds (repeaters on
long clock wires, then port registers, slew, setup and hold), followed by threshold swaps. A whole `signoff run
signoff/l1pf.toml --record` of that layout ends SIGNOFF PASS with 28 checks passed. The later ECO stages leave
the base's layout byte for byte as it was signed off (runs: First closure run of the final drop, Last round of the
final drop).

The final drop (`l1pf_final`) was taken to a routed, extracted layout in the frozen outline, pins and macro
places, with hand-off views (runs: First closure run of the final drop, Last round of the final drop;
build/final_flow2). After a port round and a last round of sizing, delay cells and one clock-buffer swap, a
whole `signoff run signoff/l1pf_final.toml --record` at commit `7b38715` ends SIGNOFF PASS with 30 checks passed:
setup +0.5 ps at SS, hold +4.9 ps at FF. The project's own utilization check fails on that layout, 56.97%
against the specification's 54%, after three different attempts recorded in runs/ (logic mapped for area, scan
chains ordered by leaf, downsizing on the routed layout); it stands in signoff/pending with its figure and cause.
A fresh clone rebuilt the base with `make signoff` (run Clean rebuilds in runs/): every stage's output is byte
for byte the signed-off one, and it ends SIGNOFF PASS with 28 checks passed, the record 20 of 20 equal and the
project's own checks passing. A fresh clone rebuilt the final drop with `make drop-signoff` from the release
commit's stage inputs: every stage's output is byte for byte the signed-off one (the func SDC view holds the same
lines in another order), it ends SIGNOFF PASS with 30 checks passed and the record 22 of 22 equal, and the
project's own checks pass but utilization, the listed miss. Release 1.0 is commit `d4fca8b`; its notes,
doc/release.rst, say what was and was not run for it.

The final drop's area recovery has gone on from release 1.0 and is not closed. A committed area table
(`make drop-area-table`, scripts/area_table.py) classes every cell of a stage's database. Mapping the logic
for area in four more ways saved no area once placed (runs: Synthesis area of the final drop). New options of
the tree stage, run by `make drop-tree-X`, take most of the padding and of the scan hold buffers out: at global
route the best layout so far holds 11,360.5 um2 (53.63%), 573.1 um2 less than the released flow, with setup at
-45.8 ps at SS (the release was closed from -47.5 ps) but hold at -53.1 ps at FF (against -28.3 ps), so it was
not detail-routed (runs: Clock tree and scan order of the final drop). `make drop-X` still builds release 1.0's layout, since
those options stay out of its settings.

Two more levers were measured and are not closed either. The kit's fractional-drive cells (`*xp*`), which the
platform bars, were freed for synthesis (`FLOW_SYNTH_XP=1`): the final drop's netlist shrinks from 9,316.8 to
7,552.3 um2 and its placement from 49.07% to 43.21%, but setup ends at -79.6 ps after the tree and at -696.9 ps
at global route (runs: Fractional-drive cells in the final drop's synthesis). The released layout's detailed
route, rebuilt and extracted, shows where the tree's estimates fail: the clock wire model is right to 3% in
total, and the skew that routing adds sits on a few long clock nets that route far longer than estimated
(`make clock-compare`; runs: Clock arrivals of the final drop, estimated against extracted). Repeaters on clock
nets over 60 um after the leaf split (`FLOW_TREE_REPEAT=60`) take the released netlist's setup at global route
from -47.5 to -37.6 ps for 45.8 um2 more, and do not mend the fractional-drive run, whose long clock nets go
round the line store's SRAMs in the global route. All these options are off by default, so every released
stage input builds as before (the base's netlist byte for byte).

Two steps save area with timing held. Taking the placer's leftover buffers off nets of fewer than 12 loads
within 60 um before the placement repair (`FLOW_PLACE_UNBUFFER=60`) places 189.5 um2 less with setup at +18.6 ps
(runs: Clock tree and scan order of the final drop). Swapping logic cells with slack for the kit's
fractional-drive twins on the repaired global route, and back on every path under 25 ps (flow/area_swap.tcl,
`FLOW_GRT_XP`), takes about 480 um2 off the logic (runs: Fractional-drive cells in the final drop's synthesis).
The global-route stage also read the port budgets from a reference register chosen before any wire was
estimated, 35.6 ps off at SS, so its repairs timed the ports differently from its own report; `FLOW_GRT_HOLD=0`
reads the constraints again on the route's estimate and repairs hold once more before the swaps. With all three
(run v2, scripts of commit `6ab65cc`), the global route holds 11,285.4 um2 (53.27%) with setup at -38.9 ps at SS
and hold at -5.3 ps at FF and no overflow, which meets the conditions set for detailed routing. That layout was
detail-routed (0 violations) and taken through all the routed rounds to a final layout with setup at +2.2 ps
at SS and hold at +5.7 ps at FF on the last round's extraction; its cells hold 11,444.0 um2, 54.02% of the
free core area, 625.8 um2 under release 1.0's final drop but 4.4 um2 over the specification's 54%, mostly
from hold repair on scan links in the port and last rounds. Its sign-off run ends SIGNOFF FAIL: besides the
committed views and recorded figures of release 1.0, 40 pins miss the slew limit (0.333 ns at most, against
0.32) and 52 lookup port registers lie up to 56.6 ps after the mean (52.1 ps allowed) (runs: Routed area recovery
of the final drop). These options
are not in `make drop-X`'s settings, which still build release 1.0's layout.

## Targets and results

Layout and sign-off figures of the base come from `make gds views` in build/flow on the RTL and scripts of
commit `ad1cbbd` (RTL unchanged since `7fbd59d` for the base: the later merge changes only the final
drop's logic, and the base's netlist was checked byte-identical), and from `signoff run signoff/l1pf.toml
--record` on that layout (runs: Second closure run of the base; runs/signoff.csv), recorded at commit
`af32918`, and again at commit `f51692d` with the same figures and SIGNOFF PASS (28 passed). `signoff run
signoff/l1pf.toml --release` at commit `7b38715` ends SIGNOFF PASS (29 passed, its figures equal to the
record). The bench, coverage and mutant figures come from the same sign-off run. The first closure run's
figures are kept in its record (Closure of the base on the 522-row outline). `.ci/run`, which also runs the
final drop's sources (`signoff run signoff/l1pf_final.toml --only lock,design,bench,mutants,coverage`) and the check of the
final drop's frozen start, passed on a clean clone of commit `7b38715` with an empty HOME in 25 minutes, beside
a sign-off run and a flow run, again on a clean clone of commit `c01304d` in 27 minutes, at a lower priority
beside three flow runs, and on a clean clone of commit `e7be293` in 15 minutes (exit status 0), beside two.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Training interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Issue interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Delivery interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Lookup to response | at most 6 cycles | 3 cycles | sign-off, every bench run |
| Miss to first prefetch request | at most 8 cycles | 7 cycles (8 for a second candidate) | sign-off, every bench run |
| Bench on 20 more seeds | every run passes | 240 of 240 (commit `fcc03f2`) | `make seeds` (Bench seed sweep) |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.66% of branches (commit `fcc03f2`) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 100% and 100% (commit `fcc03f2`) | sign-off `mutants` |
| Setup at SS | slack of 0 or more | +3.1 ps (`u_inval.high[18]_reg` to `event_inval_hit_reg`) | sign-off `slack` |
| Hold at FF | slack of 0 or more | +3.5 ps (func and shift) | sign-off `slack` |
| Slew | Liberty's 320 ps | 0 pins over, worst 315.5 ps at FF (a scan-enable pin) | sign-off `electrical` |
| Port-register skew | within 5% of the period (52.1 ps) | 34.9 ps, 0 of 1,820 registers over | sign-off `clocks` |
| Clock slew | sign-off's 60 ps at TT | 54.9 ps at the worst pin | sign-off `clocks` |
| Register skew by domain | 50 ps at SS (own target) | **88.8 ps** (clk), 6.3 ps (axi_clk), placement parasitics | make final-clocks |
| axi_clk against clk insertion | within 30 ps | -11.0 ps at SS, -7.5 ps at FF | make final-clocks |
| Static IR drop | at most 3% per rail (2.7% aimed at) | VDD 2.22%, VSS 2.46% | sign-off `ir` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Routing | no marker | 0 markers, no open or short | sign-off `routing` |
| Die area | at most 41,000 um2 | 40,955.2 um2 | sign-off `goals` |
| Utilization | about 50% in the base, 54% at the final drop | 51.69% (routed base) | make final-utilization |
| SLVT share | at most 35% of cells | 1.83% | make final-vt |
| Placed density | every 10 um bin at 70% or less | 62.6% at the densest bin | make check-density (CI) |
| Placed cells | about 49,000 in the base | **79,947**, 63% over (67,275 after synthesis): the stream table, lookup lanes and invalidation match scale with the streams, and 12 is the smallest count allowed, already taken | sign-off `placement` |
| Scan chains | 16, each flushed | 16 of 16 shift | make scan-flush |
| Power | | 104.1 mW on the workload (SRAMs by the specification's figures) | sign-off `power` |

### Final drop

Layout figures of the final drop come from `make drop-views` in build/final_flow2 on the RTL of commit `72226dd`
and the scripts of commit `2efc7d9`, and sign-off figures from `signoff run signoff/l1pf_final.toml --record` on
that layout at commit `7b38715` (run Last round of the final drop; runs/signoff.csv). `signoff run
signoff/l1pf_final.toml --release` on it ends SIGNOFF PASS (31 passed, its figures equal to the record). The project's own
checks are `make drop-final-checks`, `make drop-final-clocks` and `make drop-scan-flush` on the same build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Training, issue and delivery intervals | at most 2.0 cycles | 2.000, 2.000, 2.000 | sign-off, bench `test=workload` |
| Issue interval at pressure levels 1 and 2 | 4 and 16 cycles (throttle) | 4.000 and 16.000 | sign-off, bench |
| Lookup to response | at most 6 cycles | 3 cycles | sign-off, every bench run |
| Miss to first prefetch request | at most 8 cycles | 7 cycles (8 for a second candidate) | sign-off, every bench run |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.72% of branches (commit `fcc03f2`) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 100% and 100% (commit `fcc03f2`) | sign-off `mutants` |
| Every base run on the final drop | every run passes | 380 of 380: the 19 runs of both revisions on seeds 21 to 40 (commit `fcc03f2`) | `make drop-seeds` (Bench seed sweep) |
| Setup at SS | slack of 0 or more | +0.5 ps (`lookup0_line[34]` to `u_lookup.g_lk1[0].high[24]_reg`) | sign-off `slack` |
| Hold at FF | slack of 0 or more | +4.9 ps (`lookup0_line[1]` to `u_lookup.lk0_line[1]_reg`), func and shift; +13.9 ps at SS | sign-off `slack` |
| Slew | Liberty's 320 ps | 0 pins over, worst 297.1 ps at FF (a scan-enable pin) | sign-off `electrical` |
| Port-register skew | within 5% of the period (52.1 ps) | 37.1 ps at SS, 0 of 1,842 registers over | sign-off `clocks` |
| Clock slew | sign-off's 60 ps at TT | 48.4 ps at the worst pin | sign-off `clocks` |
| Register skew by domain | 50 ps at SS (own target) | **154.8 ps** (clk), 6.0 ps (axi_clk), placement parasitics | make drop-final-clocks |
| axi_clk against clk insertion | within 30 ps | +4.6 ps at SS, +0.9 ps at FF | make drop-final-clocks |
| Static IR drop | at most 3% per rail | VDD 1.82%, VSS 2.45% | sign-off `ir` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Routing | no marker | 0 markers, no open or short | sign-off `routing` |
| Frozen outline, pins and pin order | the base's | unchanged; 15 macros at the base's places | sign-off `frozen`, make drop-final-frozen |
| Committed LEF and Liberty | equal to the rebuilt views | equal | sign-off `rebuilt` |
| Utilization | 54% at the final drop | **56.97%** (12,069.8 um2 of cells), three attempts missed it | make drop-final-utilization |
| SLVT share | at most 35% of cells | 5.27% | make drop-final-vt |
| Placed cells | about 53,000 at the final drop | **90,223**, 70% over (76,854 after synthesis), for the same cause as the base's | sign-off `placement` |
| Scan chains | 16, each flushed | 16 of 16 shift | make drop-scan-flush |
| Power | | 104.0 mW on the workload (SRAMs by the specification's figures) | sign-off `power` |

The way there is in the two records: the tree's port-register step by leaf group, detailed routing with 0
markers, the clock round, the repair round and the swaps, then a port round that moved 65 late port registers
onto earlier taps of the tree, split 31 scan-enable nets and mended slew, and a last round (5_8_fix) that sized
12 gates on the worst path at SS and put 72 delay cells in front of register pins short of hold, followed by
threshold swaps and one clock-buffer swap for useful skew (5_10_balance). Each routed round takes the wires off
the nets beside its edits, and none stopped with DRT-1231.

## Pictures

Made by `make pictures` from the second closure run's build and sign-off reports (runs: Second closure run of
the base). In the maps, blue is the least and red the most of the figure named.

| Picture | What it shows |
|---|---|
| doc/l1pf_units.png | the placement, cells coloured by unit (gates take the unit of most of their neighbours), macros named |
| doc/l1pf_streams.png | the placement's registers coloured by the stream they belong to |
| doc/l1pf_congestion.png | global-route usage: the share of each gcell's M2 to M7 tracks that the route guides take (0 to 100%) |
| doc/l1pf_clock.png | clock arrival of the `clk` registers at SS on the final layout, mean of each 4 um bin (453.9 to 576.9 ps) |
| doc/l1pf_ir_vdd.png, doc/l1pf_ir_vss.png | static drop on each rail at sign-off, worst of each 2 um bin (0 to 15.5 mV and 0 to 17.2 mV) |
| doc/l1pf_routed.png | the final layout's cells by unit, with the worst setup path at SS in red |
| doc/l1pf_final_routed.png | the same for the final drop (`make drop-picture`, Last round of the final drop) |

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
instance names, `FEEDBACK` set). `make drop-X` runs any target X for the final drop in build/final_flow2, in the
frozen floorplan, and signoff/l1pf_final.toml is its sign-off configuration.

## What is closed and what is open

Closed, with the figures above:
- the specification (Variscite-L1PF plan, Variscite-L1PF interface) with the final drop's sections, the review
  table (Design review of the plan) with rows A1 to A7, and the integration notes (Variscite-L1PF integration
  notes);
- the Murphi models of the L2 messages and of the slot pipeline (`make model`, outside CI);
- the RTL of both revisions with allocation step 3 and its lookup rule, the testbench of each with its reference,
  coverage and mutants, the seed sweeps of both (`make seeds`, `make drop-seeds`), and the four-state reset check
  of each (tests/xcheck, with the final drop's pressure and eviction pins driven through reset), all on commit
  `82d9bf0`;
- on release 1.0's RTL, before allocation step 3, and not yet on the current RTL: the base (`l1pf`): SIGNOFF PASS
  of `signoff run signoff/l1pf.toml` in both modes at every corner on the 522-row outline within the die-area goal,
  its floorplan frozen for both revisions (flow/l1pf_floorplan.def) and held by `make final-frozen`, and the
  project's own checks on its final layout;
- on release 1.0's RTL, the base's hand-off views (`make views`: GDS, LEF, netlist, an SDC per mode, and a timing
  model and SPEF per corner, each corner in a session of its own), which are built, not committed;
- on release 1.0's RTL, the final drop (`l1pf_final`): SIGNOFF PASS of `signoff run signoff/l1pf_final.toml` in
  both modes at every corner, in the frozen outline, pins and macro places, with the project's own checks on its
  final layout but utilization passing (above), and its hand-off views (`make drop-views`), of which the LEF and
  both Liberty models are committed in views/l1pf_final and held to the rebuilt ones by sign-off;
- on release 1.0's commit, a clean-checkout `make signoff` of the base and `make drop-signoff` of the final drop,
  every stage's output byte for byte the signed-off one and SIGNOFF PASS for each (runs: Clean rebuilds); the final
  drop's own utilization check fails there as listed below.

Open (signoff/pending lists the project's own misses with their figures):
- the final drop's layout on the current RTL (row `relayout`): `make drop-signoff` must end SIGNOFF PASS, and the final drop's committed LEF and
  Liberty must be renewed. Until then views/l1pf_final holds release 1.0's models, which a new layout's views
  will not equal. The base's layout built from commit `f330686` ends SIGNOFF PASS and its own checks pass;
  the final drop has been detail-routed, and its routed rounds were not run. The runs reached so far are in the record Allocation of
  full ready streams;
- the final drop's utilization: 56.97% of the free core area on its final layout, against the specification's
  54% in the frozen outline (12,069.8 um2 of cells against the plan's 11,400). Three attempts missed it: logic
  mapped for area (51.89% at global route, but setup -558 ps at SS; runs: Area mapping of the final drop), scan
  chains ordered by leaf after the tree (184 um2 fewer at global route, 55.46%, setup -93.9 ps; runs: Hold buffers
  and scan order of the final drop), and downsizing on the routed layout (166 um2 at most, 56.2%; runs: Last
  round of the final drop). The design has 12 streams, the smallest count that the specification accepts. Since
  release 1.0, remapping the logic saved no area at placement (runs: Synthesis area of the final drop),
  the tree's new options reach 53.63% at global route with setup at -45.8 ps at SS but hold at -53.1 ps at FF,
  short of the conditions for detailed routing (runs: Clock tree and scan order of the final drop), and the
  fractional-drive cells reach 43.21% at placement and 48.45% to 51.65% at global route, with setup broken there
  (-696.9 ps and worse; runs: Fractional-drive cells in the final drop's synthesis). The placer's leftover
  buffers taken off, fractional-drive swaps on the global route and the port budgets read on the route's
  estimate reach 53.27% at global route with timing held (run v2); routed through every round, that layout ends at
  54.02% (11,444.0 um2, 4.4 um2 over) and fails sign-off on slew (40 pins) and port-register skew (52
  registers), so it is not handed off (runs: Routed area recovery of the final drop);
- the final drop's register skew of 154.8 ps at SS against the 50 ps aimed at (own target);
- the base's register skew of 88.8 ps at SS against the 50 ps aimed at (own target; 115.5 ps on the layout of
  the current RTL built at `e6fa0f4`); both rails' IR drop is now
  under the 2.7% aimed at for the final drop (VDD 2.22%, VSS 2.46%).

## Known weaknesses

- The four-state reset check misses a lost reset of a stream's lookahead in the accuracy unit, found by a probe
  with that reset removed: the unknown is lost in the issue unit's `if` choice, so Icarus drives known outputs
  (a limit of four-state RTL simulation). A lost reset of the throttle's count is caught.
- The bench builds the design at its 12 streams, so allocation step 3 beside lookups was not run at 16 streams,
  and no run presents a lookup on lane 0 that names a line of a full stream and is refused for want of a credit.
- The stale-stream case of the bench does not tell a stream full at seven ready slots from one full at eight,
  because the bench's window for a slot's ready cycle is several cycles wide; a stream table changed that way in
  a probe failed only the later traffic of the `stale` run.
- OpenROAD reads a script as it runs it, so a flow script edited while a stage runs it can end that stage with
  a stray command (runs: Clock tree and scan order of the final drop). Scripts are edited only between runs.
- The stage options added for the area recovery (`FLOW_SYNTH_XP`, `FLOW_PLACE_UNBUFFER`, `FLOW_TREE_REPEAT`,
  `FLOW_GRT_XP`, `FLOW_GRT_HOLD`) sit in guarded blocks of flow/synth.tcl, detail_place.tcl, cts.tcl and
  global_route.tcl. With them off, the base's netlist and placed database were rebuilt byte for byte (the CI run
  on a clean clone of `e7be293`), and its tree and global route with the scripts of commit `6ab65cc` (from the
  released placement, compared with `cmp` against the released base's 4_cts.odb and 5_1_grt.odb); the later
  stages' scripts are unchanged since release 1.0. The base was not taken through a whole `make signoff` again.
- The fractional-drive swaps change cell masters under the global route's guides. The one swapped layout routed
  so far (v2) routed to 0 violations, but its extracted setup total was seven times the released layout's, since
  the swaps leave many paths with little slack on global-route estimates.

- The registers of one stream are not kept together in placement (doc/l1pf_streams.png); setup was met without it.
- The base meets setup by 3.1 ps and hold by 3.5 ps at sign-off, and the final drop by 0.5 ps and 4.9 ps, which
  leaves little room for a chip's flat timing. The final drop's worst setup paths are lookup inputs into port
  registers about 40 ps after the mean arrival, whose delay cells for hold leave them a narrow window.
- The routed rounds read eco_stops.txt, a list of pins that stopped earlier routes and that a build keeps
  adding to. The final drop's signed-off rounds ran with a pin written by an earlier form of its port round,
  which a clean checkout never runs; that pin is now a committed input of the port and last rounds
  (flow/eco_stops_l1pf_final.txt; runs: Clean rebuilds). A build's result can thus depend on stops of rounds
  that were later changed, and only a clean rebuild shows it.
- The eco_stops.txt of the base's signed-off build was written by hand from the first failed clock round's log,
  with the pin that the round now writes itself (Second closure run of the base); in the clean rebuild the base's
  clock round stopped once on that pin, as expected, and routed on its second attempt. On the final drop the round
  stopped on another pin, wrote it and was started again by the flow (First closure run of the final drop), but
  the second attempt stopped at the same pass on a new pin, and only the third routed (in the clean rebuild as
  well): taking off only the stopped pins' nets does not reach the cause there.
- The clock tree is balanced on placement estimates, which underrate long clock wires (one leaf came 153 ps
  after its driver once routed, against 84 ps estimated). On the released final drop's rebuilt detailed route,
  per-leaf arrivals differ from the tree stage's by 12.0 ps (standard deviation) and from the global route's by
  8.6 ps, and one 107 um tree net went from 35.5 ps of wire delay to 82.0 ps (runs: Clock arrivals of the final
  drop, estimated against extracted). The routed ECO's clock round repairs them after the fact with repeaters;
  `FLOW_TREE_REPEAT` buffers long clock nets in the tree stage but stays off, and the padding still reads the
  placement estimate.
- Global route takes some clock nets far round the line store's SRAMs (a net of pins 72 um apart got guides 126
  um by 66 um; runs: Fractional-drive cells in the final drop's synthesis); the cause was not found.
- A routed ECO round whose router stops on a pin without access (DRT-1231) is run again in a fresh session,
  which costs that round's time once more. Every round takes the wires off the nets beside its edits (12,029
  nets in the final drop's port round), yet the base's clock round on the current RTL still stopped on pins away
  from its edits. Its next attempt then routes every signal net again, which took 70 minutes there, and the
  cause of the stops was not found. Each of the five routes of only the touched nets on the current RTL
  stopped, so every routed round now routes every signal net from the start, which costs about 70 minutes
  whenever it edits anything; the layout built at commit `e6fa0f4` had this only from its port round on (its
  repair round after a stop).
- The port round's moves of late port registers are timed in a session of their own, since a placement
  estimate in the round's own session stopped repair_design with EST-0104. The two sessions were run together
  on the base's layout with the lateness bound lowered to 20 ps, and in the base's run from its repair round at
  commit `9993820` (one move kept: two registers behind a new buffer, and clocks passed in sign-off).
- The port round checks slew before its hold repair, so a delay cell that repair puts far from its load is seen
  only by the last round, which moves a delay cell with one load over 300 ps at SS beside that load when hold
  there reads over 40 ps. A slow net behind any other cell, or behind a delay cell with several loads, is not
  mended by any round. Scan-enable nets are split only in the port round, above 256 ps; since the last round
  routes every net again when it edits anything, one scan-enable net of 88 loads went from 309.6 ps to 329.8 ps
  at FF in it. From commit `164d15a` the last round splits such nets too, by the same rule, but its own route
  can move a net near 256 ps over the limit and no round looks at it afterwards.
- The repair round can move a port register onto a clock net whose far end is slow: the base's layout on the
  current RTL failed sign-off on clock slew at two such registers. The round now reads the slew at the tapped
  buffer's input first (50 ps at most); the port round does not read slew before tapping a net, and a register
  it moves whole with its leaf, or behind a new buffer, is not exposed to it.
- A net that an ECO round makes has no wires in that session's timer, so a round's own estimate is optimistic:
  the final drop's rounds lost 12 to 25 ps of setup or hold once their new nets were routed.
- The repair round and the first swaps read the SDC before the extracted wires, so their port budgets count
  from a register chosen by arrivals without wires (13 ps of hold at SS on the final drop's lookup inputs). They
  keep that order because the signed-off base was built with it; the port round and the later swaps read the
  wires first.
- The final drop's clock tree spreads 154.8 ps at SS over all `clk` registers (placement parasitics). The port
  round moved 65 port registers onto earlier taps of the tree instead of balancing it, and put in 651 hold
  buffers, which add to the utilization miss.
- repair_timing stopped on the final drop's routed database in every form tried (RSZ-0074 with the routed
  guides, signal 11 without them, and signal 11 with -recover_power), and insert_buffer with signal 11, so the
  last round sizes gates and puts in delay cells by its own script (flow/eco_fix.tcl).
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
| `make gds` | the flow on to the clock tree, global and detailed routing, the routed ECO rounds (clock, repair, ports, last round) with threshold swaps after the last three, clock-buffer swaps, fill and GDS |
| `make views` | hand-off views in build/flow/views: GDS, LEF, netlist, an SDC per mode, and per corner SPEF and a timing model |
| `make signoff` | every stage that its inputs call for (all of them in a clean checkout), the views, `signoff run signoff/l1pf.toml`, and the project's own checks on the final layout |
| `make final-checks` | utilization, SLVT share, clock insertion by domain, the frozen floorplan and the IR-drop feed points of the final layout |
| `make setup-endpoints` | the worst 200 setup endpoints at SS grouped by launching and capturing unit (ENDPOINTS_STAGE picks the database) |
| `make scan-flush` | traces every scan chain of the final netlist and shifts a pattern through it (tests/scan) |
| `make seeds` | every bench run on 20 more seeds, outside sign-off (tests/seeds) |
| `make drop-seeds` | every bench run of both revisions on the final drop, on the same 20 seeds |
| `make power-sources` | writes signoff/power_sources.toml, the M9 feed points of each rail, from the power grid |
| `make floorplan-def` | writes flow/l1pf_floorplan.def from the base's floorplan |
| `make frozen-start` | writes flow/l1pf_final_floorplan.def, the final drop's frozen start (`make frozen-start-check` holds it) |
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
| doc/ | plan, interface, design review, integration notes, release notes and the pictures |
| runs/ | the table of runs and a record of each run that decided something |
| views/ | the final drop's committed LEF and Liberty models, copied from `make drop-views` |
