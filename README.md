# Variscite-L1PF

Variscite-L1PF is the L1 data prefetch and stream engine of one server core. It trains on L1 misses with a
stride predictor and a Markov predictor, fetches the predicted lines from the L2 into 12 stream buffers of 8
lines, and answers two L1 lookups a cycle from them, with the lines held in SEC-DED-protected SRAM. It is one
flat level, `l1pf`, in ASAP7 at 960 MHz, with 15 SRAM macros and an AXI4-Lite register port at 480 MHz. The final
drop, `l1pf_final`, adds per-stream accuracy feedback and a memory-pressure throttle in the same outline.

![Final layout of the base on the current RTL, signed off: cells coloured by unit, macros named, the worst setup path at SS in red](doc/l1pf_routed.png)

The picture shows the base's final layout, built by `make signoff` from commit `f330686` and signed off, its cells
coloured by unit and the worst setup path at SS drawn in red (`make picture`; run Allocation of full ready
streams in runs/). doc/l1pf_final_routed.png shows release 1.0's final drop the same way (`make drop-picture`;
run Last round of the final drop).

**Status: the base is signed off on the current RTL; the final drop is not.**

- Base (`l1pf`): the layout built by `make signoff` from commit `f330686` ends SIGNOFF PASS with 28 checks passed
  (setup +1.9 ps at SS, hold +0.7 ps at FF; runs/signoff.csv), and the project's own checks pass on it. It is the
  base's last signed-off layout, and its RTL is the current one.
- Final drop (`l1pf_final`): not signed off on the current RTL. Its last finished, signed-off layout is release
  1.0's, on the RTL before the change to allocation step 3: `signoff run signoff/l1pf_final.toml --record` at
  commit `7b38715` ended SIGNOFF PASS with 30 checks passed, and the project's own checks passed there but
  utilization (56.97% against the specification's 54%). On the current RTL its layout, rebuilt from an empty build folder at
  commit `731f134`, is detail-routed to 0 violations, with setup -36.1 ps at SS and hold -10.6 ps at FF on its
  extraction; its clock round had begun and its other routed rounds, views and sign-off were not run (run
  Allocation of full ready streams, section The final drop rebuilt from an empty build folder). Built again at
  commit `d8b793c` on the same RTL, flow and scripts, it gave the same figures through detailed route (0
  violations) and wrote its extraction, and its clock round had not ended when this status was written (same run, section The
  final drop built again at commit `d8b793c`). Such a rebuild takes some 11 to 12 hours on the machine it ran on. Row `relayout` of signoff/pending holds
  the figures reached, and views/l1pf_final still holds release 1.0's LEF and Liberty, which a layout of the
  current RTL will not equal.
- The RTL: allocation step 3 (Variscite-L1PF plan, Filter and allocation) reallocates, for a candidate in the
  range of streams with no open slot, the lowest-numbered of them whose eight slots are all ready and none of
  whose lines a lookup in LK2 names, so that ready lines that the L1 never looks up no longer stop prefetching in
  their range. The bench, the reference model, coverage, mutants and the seed sweeps pass on it in both revisions
  (bench of commit `860e139`, RTL of `82d9bf0`, unchanged since).

Release 1.0 is commit `d4fca8b`, on the RTL before that change; its notes, doc/release.rst, say what was and was
not run for it, and what has been signed off since.

### Area recovery of the final drop

The final drop misses the specification's utilization (row `final-utilization` of signoff/pending). A committed
area table (`make drop-area-table`, scripts/area_table.py) classes every cell of a stage's database. These stage
options, all off by default so that every released stage input builds as before, were measured on release 1.0's
RTL:

| Option | What it does | Best result (run in runs/) |
|---|---|---|
| `FLOW_SYNTH_XP` | frees the kit's fractional-drive cells (`*xp*`) for synthesis | 43.21% at placement, setup -696.9 ps at SS at global route (Fractional-drive cells in the final drop's synthesis) |
| `make drop-tree-X` (`FLOW_TREE_*`, `FLOW_SCAN_ORDER`) | the tree's padding and scan hold buffers taken out | 53.63% at global route, setup -45.8 ps at SS, hold -53.1 ps at FF (Clock tree and scan order of the final drop) |
| `FLOW_TREE_REPEAT=60` | repeaters on clock nets over 60 um after the leaf split | setup at SS at global route from -47.5 to -37.6 ps, for 45.8 um2 more (Clock arrivals of the final drop, estimated against extracted) |
| `FLOW_PLACE_UNBUFFER=60` | the placer's leftover buffers off nets of fewer than 12 loads within 60 um | 189.5 um2 less at placement, setup +18.6 ps (Clock tree and scan order of the final drop) |
| `FLOW_GRT_XP` | logic cells with slack swapped for fractional-drive twins on the global route | about 480 um2 off the logic (Fractional-drive cells in the final drop's synthesis) |
| `FLOW_GRT_HOLD=0` | the port budgets read again on the route's estimate, hold repaired once more | with the two above (run v2, scripts of commit `6ab65cc`): 53.27% at global route, setup -38.9 ps, hold -5.3 ps |

Run v2, taken through every routed round, ends at 54.02% (11,444.0 um2, 4.4 um2 over 54%) and fails sign-off on
slew (40 pins) and port-register skew (52 registers), so it is not handed off (runs: Routed area recovery of the
final drop). Remapping the logic for area in four more ways saved no area once placed (runs: Synthesis area of
the final drop). runs/final_drop_hold_area.patch, an earlier scan-order experiment kept outside the build and CI,
applies at commit `72226dd` (runs: Hold buffers and scan order of the final drop).

## Targets and results

Figures of the base come from `make signoff` from commit `f330686` in build/flow: its layout, `signoff run
signoff/l1pf.toml --record` on it (SIGNOFF PASS, 28 checks passed; the 18 figures in runs/signoff.csv), and the
project's own checks on it (run Allocation of full ready streams in runs/). The bench, coverage and mutant figures
come from the sign-off groups on the sources at commit `860e139`, whose RTL the layout carries. Where a figure
below is not in that run's committed record, the row says so. `.ci/run`, which also runs the final drop's sources
(`signoff run signoff/l1pf_final.toml --only lock,design,bench,mutants,coverage`) and the check of the final
drop's frozen start, passed on a clean clone of commit `731f134` with an empty HOME in 44 minutes (exit status
0), beside the final drop's placement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Training interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Issue interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Delivery interval | at most 2.0 cycles | 2.000 | sign-off, bench `test=workload` |
| Lookup to response | at most 6 cycles | 3 cycles | sign-off, every bench run |
| Miss to first prefetch request | at most 8 cycles | 7 cycles (8 for a second candidate) | sign-off, every bench run |
| Bench on 20 more seeds | every run passes | 240 of 240 (commit `860e139`) | `make seeds` (Bench seed sweep) |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.66% of branches (commit `860e139`) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 100% and 100% (commit `860e139`) | sign-off `mutants` |
| Setup at SS | slack of 0 or more | +1.9 ps (the worst path's endpoints are not in the committed record) | sign-off `slack` |
| Hold at FF | slack of 0 or more | +0.7 ps | sign-off `slack` |
| Slew | Liberty's 320 ps | 0 pins over (the worst pin's figure is not in the committed record) | sign-off `electrical` |
| Port-register skew | within 5% of the period (52.1 ps) | 30.5 ps | sign-off `clocks` |
| Clock slew | sign-off's 60 ps at TT | 47.3 ps at the worst pin | sign-off `clocks` |
| Register skew by domain | 50 ps at SS (own target) | **113.5 ps** (clk), placement parasitics | make final-clocks |
| axi_clk against clk insertion | within 30 ps | +1.9 ps at SS | make final-clocks |
| Static IR drop | at most 3% per rail (2.7% aimed at) | VDD 2.00%, VSS 2.45% | sign-off `ir` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Routing | no marker | 0 markers, no open or short | sign-off `routing` |
| Die area | at most 41,000 um2 | 40,955.2 um2 | sign-off `goals` |
| Utilization | about 50% in the base, 54% at the final drop | 51.36% (routed base) | make final-utilization |
| SLVT share | at most 35% of cells | 1.59% of 79,746 cells | make final-vt |
| Placed density | every 10 um bin at 70% or less | 62.7% at the densest of 231 bins (CI run on commit `731f134`) | make check-density (CI) |
| Placed cells | about 49,000 in the base | **79,746** on the final layout, 63% over (68,359 after synthesis): the stream table, lookup lanes and invalidation match scale with the streams, and 12 is the smallest count allowed, already taken | make final-vt; sign-off `placement` |
| Scan chains | 16, each flushed | 16 of 16 shift | make scan-flush |
| Power | | 103.5 mW on the workload (SRAMs by the specification's figures); 10,732.4 um2 of cells | sign-off `power` |

### Final drop

The final drop is not signed off on the current RTL (status above). The layout, sign-off and own-check figures
below are those of its last signed-off layout, release 1.0's, on the RTL before the change to allocation step 3:
`make drop-views` in build/final_flow2 on the RTL of commit `72226dd` and the scripts of commit `2efc7d9`, and
`signoff run signoff/l1pf_final.toml --record` on that layout at commit `7b38715` (SIGNOFF PASS, 30 checks
passed; run Last round of the final drop, whose record gives the rounds that made it; runs/signoff.csv). The
bench, coverage, mutant and seed figures are those of the current RTL and bench (commit `860e139`). The project's own
checks are `make drop-final-checks`, `make drop-final-clocks` and `make drop-scan-flush`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Training, issue and delivery intervals | at most 2.0 cycles | 2.000, 2.000, 2.000 | sign-off, bench `test=workload` |
| Issue interval at pressure levels 1 and 2 | 4 and 16 cycles (throttle) | 4.000 and 16.000 | sign-off, bench |
| Lookup to response | at most 6 cycles | 3 cycles | sign-off, every bench run |
| Miss to first prefetch request | at most 8 cycles | 7 cycles (8 for a second candidate) | sign-off, every bench run |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.72% of branches (commit `860e139`) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 100% and 100% (commit `860e139`) | sign-off `mutants` |
| Every base run on the final drop | every run passes | 380 of 380: the 19 runs of both revisions on seeds 21 to 40 (commit `860e139`) | `make drop-seeds` (Bench seed sweep) |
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

## Pictures

Made by `make pictures` from release 1.0's base build and sign-off reports (runs: Second closure run of the
base), on the RTL before the change to allocation step 3, except doc/l1pf_routed.png, which `make picture` drew
from the base built from commit `f330686`. In the maps, blue is the least and red the most of the figure named.

| Picture | What it shows |
|---|---|
| doc/l1pf_units.png | the placement, cells coloured by unit (gates take the unit of most of their neighbours), macros named |
| doc/l1pf_streams.png | the placement's registers coloured by the stream they belong to |
| doc/l1pf_congestion.png | global-route usage: the share of each gcell's M2 to M7 tracks that the route guides take (0 to 100%) |
| doc/l1pf_clock.png | clock arrival of the `clk` registers at SS on the final layout, mean of each 4 um bin (453.9 to 576.9 ps) |
| doc/l1pf_ir_vdd.png, doc/l1pf_ir_vss.png | static drop on each rail at sign-off, worst of each 2 um bin (0 to 15.5 mV and 0 to 17.2 mV) |
| doc/l1pf_routed.png | the base's final layout on the current RTL, cells by unit, with the worst setup path at SS in red |
| doc/l1pf_final_routed.png | the same for release 1.0's final drop (`make drop-picture`, Last round of the final drop) |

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
  coverage and mutants, and the seed sweeps of both (`make seeds`, `make drop-seeds`), on commit `860e139`, and
  the four-state reset check of each (tests/xcheck, with the final drop's pressure and eviction pins driven
  through reset) on the same RTL (commit `82d9bf0`);
- the base (`l1pf`) on the current RTL: SIGNOFF PASS of `signoff run signoff/l1pf.toml` in both modes at every
  corner on the 522-row outline within the die-area goal, on the layout built by `make signoff` from commit
  `f330686`, with the project's own checks passing on it; its floorplan is frozen for both revisions
  (flow/l1pf_floorplan.def) and held by `make final-frozen`. Its hand-off views (`make views`: GDS, LEF, netlist,
  an SDC per mode, and a timing model and SPEF per corner, each corner in a session of its own) are built, not
  committed;
- on release 1.0's RTL only: the final drop (`l1pf_final`), SIGNOFF PASS of `signoff run
  signoff/l1pf_final.toml` in both modes at every corner, in the frozen outline, pins and macro places, with the
  project's own checks passing on its final layout but utilization, and its hand-off views (`make drop-views`),
  of which the LEF and both Liberty models are committed in views/l1pf_final; and a clean-checkout `make signoff`
  of the base and `make drop-signoff` of the final drop at release 1.0's commit, every stage's output byte for
  byte the signed-off one and SIGNOFF PASS for each (runs: Clean rebuilds).

Open (signoff/pending lists the project's own misses with their figures):
- the final drop's layout on the current RTL (row `relayout`): `make drop-signoff` must end SIGNOFF PASS, and the
  final drop's committed LEF and Liberty must be renewed from that layout.
  The layout reached so far is given under Status above.
- the final drop's utilization (row `final-utilization`): 56.97% of the free core area on release 1.0's final
  layout, against the specification's 54% in the frozen outline (12,069.8 um2 of cells against the plan's
  11,400). The design has 12 streams, the smallest count that the specification accepts. What was measured
  against it is under Area recovery of the final drop above; no measured option both meets 54% and passes
  sign-off;
- the final drop's register skew of 154.8 ps at SS on release 1.0's layout, and the base's of 113.5 ps at SS,
  against the 50 ps aimed at (own target).

## Known weaknesses

- The four-state reset check misses a lost reset of a stream's lookahead in the accuracy unit, found by a probe
  with that reset removed: the unknown is lost in the issue unit's `if` choice, so Icarus drives known outputs
  (a limit of four-state RTL simulation). A lost reset of the throttle's count is caught.
- The bench's check that a background request is made when one is owed does not judge a cycle in which a stream
  with a pending slot may or may not be at its lookahead, which happens for a few cycles after each of its fills
  (the cycle in which a filled slot leaves the count is free). Where a stream is surely at its lookahead, its
  slots are set aside and the check still runs.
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
  on a clean clone of `e7be293`), and its tree and global route with the scripts of commit `6ab65cc` (compared
  with `cmp` against the released base's 4_cts.odb and 5_1_grt.odb). The base's signed-off layout on the current
  RTL was built with them off.
- The fractional-drive swaps change cell masters under the global route's guides. The one swapped layout routed
  so far (v2) routed to 0 violations, but its extracted setup total was seven times the released layout's, since
  the swaps leave many paths with little slack on global-route estimates.

- The registers of one stream are not kept together in placement (doc/l1pf_streams.png); setup was met without it.
- The base meets setup by 1.9 ps and hold by 0.7 ps at sign-off, and release 1.0's final drop by 0.5 ps and
  4.9 ps, which leaves little room for a chip's flat timing. Release 1.0's final drop's worst setup paths are lookup inputs into port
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
  whenever it edits anything.
- The port round's moves of late port registers are timed in a session of their own, since a placement
  estimate in the round's own session stopped repair_design with EST-0104. The two sessions have run together
  only on the base (once with the lateness bound lowered to 20 ps, and in the run that made its signed-off
  layout, where one move was kept: two registers behind a new buffer).
- The port round checks slew before its hold repair, so a delay cell that repair puts far from its load is seen
  only by the last round, which moves a delay cell with one load over 300 ps at SS beside that load when hold
  there reads over 40 ps. A slow net behind any other cell, or behind a delay cell with several loads, is not
  mended by any round. Scan-enable nets over 256 ps are split in the port round and again in the last round,
  but the last round's own route of every net can move a net near 256 ps over the limit (one went from 309.6
  to 329.8 ps at FF that way), and no round looks at it afterwards.
- The repair round moves a port register onto a clock net only where the tapped buffer's input reads 50 ps of
  slew or less, since a slow far end failed sign-off's clock slew at two such registers; the port round does not read slew before tapping a net, and a register
  it moves whole with its leaf, or behind a new buffer, is not exposed to it.
- A net that an ECO round makes has no wires in that session's timer, so a round's own estimate is optimistic:
  the final drop's rounds lost 12 to 25 ps of setup or hold once their new nets were routed.
- The repair round and the first swaps read the SDC before the extracted wires, so their port budgets count
  from a register chosen by arrivals without wires (13 ps of hold at SS on the final drop's lookup inputs). They
  keep that order because the signed-off base was built with it; the port round and the later swaps read the
  wires first.
- Release 1.0's final drop's clock tree spreads 154.8 ps at SS over all `clk` registers (placement parasitics).
  Its port round moved 65 port registers onto earlier taps of the tree instead of balancing it, and put in 651 hold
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
