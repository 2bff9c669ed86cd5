Clock tree and scan order of the final drop
===========================================

The released flow of the final drop, rebuilt in build/final_flow2 from the release's stage inputs, grows from
10,544.5 um2 at placement (49.77%) to 11,733.1 um2 after the tree (55.39%) and 11,933.6 um2 at global route
(56.33%). Its stage reports equal the release's (placement +18.9 ps setup at SS and -10.8 ps hold at FF, tree
-8.4 and -2.0 ps, global route -47.5 and -28.3 ps). The area table (scripts/area_table.py, ``make
drop-area-table``) puts 674.9 um2 of the tree stage's growth in clock cells, 318.7 um2 of them padding, and
444.7 um2 in hold buffers, 241.6 um2 of them on scan links between two leaves. We read why and changed the tree
and the scan order, for the final drop only.

Leaf arrivals before the padding
--------------------------------

The first part of flow/cts.tcl (the tree and the split of long leaves) was run on the released placement in a
session of its own, and the mean arrival of each leaf's registers was read at SS before any padding:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Count
     - Registers
     - Arrival (ps): least, median, 98th percentile, most
   * - free (below the register tree, ``clkbuf_regs_0_clk``)
     - 167
     - 1,681
     - 407.2, 450.6, 528.5, 544.5
   * - gated (below one of the 104 clock gates)
     - 874
     - 7,892
     - 342.3, 449.5, 509.0, 536.2
   * - all
     - 1,041
     - 9,573
     - 98th percentile 509.7

The padding pads every leaf more than 50 ps ahead of the 98th percentile, so with 509.7 ps it took 690 leaves
and 1,592 buffers, each a copy of the leaf's driver. Two causes set that picture:

- The 182 leaves made by splitting the 67 long leaf nets hang one buffer below their old leaf buffer. They
  arrive at 477.6 ps on average against 435.4 ps for the others, and they are most of the late tail that sets
  the 98th percentile.
- The tree builder hangs the clock gates on a short tree of their own (three levels), and a gate's own tree has
  two to four, so a gated leaf sees 8 to 10 buffers from the port against 12 to 14 for a free leaf. The most
  fanned-out gates came earliest (``u_markov.u_kept_gate``, 16 leaves at 353 to 365 ps). The builder warns that
  ``-balance_levels`` is obsolete, so the option in flow/cts.tcl has no effect.

Changes
-------

Each change is an option of flow/cts.tcl that only the final drop's settings turn on. With none of them set the
stage writes the base's 4_cts.odb byte for byte as before (below).

- ``FLOW_TREE_SPLIT=parent``: the buffers of a split leaf hang on the input net of the leaf's buffer, which then
  goes with its dummy loads, so the split adds no level. On the released placement this moved the split leaves
  from 477.6 to 452.0 ps and the 98th percentile from 509.7 to 490.2 ps.
- ``FLOW_TREE_GATES=delay``: each round, every clock gate whose registers arrive more than 15 ps before the
  free registers' mean gets one more BUFx2 ahead of its clock pin. One buffer in front of a gate delays all of
  its leaves, where the padding put one on each.
- ``FLOW_TREE_PAD=input``: a padded leaf that drives only registers gets a BUFx2 ahead of its driver instead of
  a copy of the driver at its root.
- ``FLOW_SCAN_ORDER=leaf``: after the port-register step and before the repair, each chain keeps its registers,
  its first and its last, and is run through a leaf at a time, the leaves ordered nearest first and then
  improved by 2-opt between the chain's ends; within a leaf the nearest register comes next. scan_chains.txt is
  rewritten and ``make scan-flush`` reads it.
- ``FLOW_TREE_SRAM=balance``: an SRAM whose input pins miss hold moves one level up the tree a round, while its
  input pins keep 30 ps of setup slack at SS. The models hold their inputs 50 ps past the clock at both corners.

A first form of the gate step moved each early gate onto the register tree instead, at the net whose arrival
suited it. The register tree's pins within 20 um of the gates are leaf pins at 440 to 456 ps, while the gates
wanted 326 to 375 ps, so 33 of 34 moves overshot and were taken back. The delays ahead of the gates replaced it.

Runs
----

All runs start from the released placement (the same 3_3_place.odb). Each ran the tree stage and global route
with the final drop's settings and the options named, at 4 or 8 threads, in build folders of its own:

- B1: split, gates, padding and a first scan order that took the next leaf by shared tree depth within 30 um,
  else the nearest (a form that was not committed). flow/cts.tcl was edited while the stage ran, and OpenROAD
  reads a script as it goes, so the stage ended with an error after it had written its database and report;
  its figures stand for the tree only.
- B2: split, gates, padding and the scan order by 2-opt on distance alone (commit ``b44c63f``).
- B3: as B2 with the scan order's cost including the unshared tree buffers, and the SRAM step (commit
  ``5aa5b19``). Its build folder was made from B2's placement without the stitch's scan_chains.txt, so the
  stage stopped at the scan-order step. It was not run again, since B4 holds the same steps.
- B4: as B3 with the padding spread at 35 ps (commit ``9c63f15``, ``FLOW_TREE_SPREAD=35``).

B3 and B4 reused B2's stage files up to placement, with stamps computed for their own build folders by the
stamp rule of flow/Makefile.flow, so make started them at the tree.

.. list-table:: Tree stage (placement parasitics)
   :header-rows: 1

   * - Figure
     - released
     - B1
     - B2
     - B4
   * - cell area, utilization
     - 11,733.1 um2, 55.39%
     - 11,186.5 um2, 52.81%
     - 11,221.7 um2, 52.97%
     - 11,245.1 um2, 53.08%
   * - clock cells
     - 3,561, 674.9 um2
     - 2,246, 368.6 um2
     - 2,246, 368.6 um2
     - 2,719, 407.1 um2
   * - padding (buffers, area)
     - 1,592, 318.7 um2
     - 303, 27.4 um2
     - 303, 27.4 um2
     - 769, 65.1 um2
   * - gate delay buffers
     - none
     - 94, 6.9 um2
     - 94, 6.9 um2
     - 94, 6.9 um2
   * - hold buffers
     - 4,370, 444.7 um2
     - 2,016, 204.2 um2
     - 2,379, 241.4 um2
     - 2,191, 223.6 um2
   * - of them on scan links between leaves
     - 2,367, 241.6 um2
     - 187, 19.1 um2
     - 563, 57.5 um2
     - 223, 22.8 um2
   * - scan links between leaves, longest link
     - 7,047, 62.6 um
     - 1,645, 240.0 um
     - 1,657, 97.9 um
     - 1,649, 137.1 um
   * - setup at SS (WNS, TNS)
     - -8.4 ps, -55.7 ps
     - -11.5 ps, -60.2 ps
     - -15.0 ps, -79.0 ps
     - -5.2 ps, -7.3 ps
   * - hold at FF
     - -2.0 ps
     - +3.7 ps
     - +4.2 ps
     - -23.2 ps
   * - register skew of clk at SS, mean insertion
     - 119.7 ps, 477.2 ps
     - not read
     - 77.5 ps, 459.5 ps
     - 106.5 ps, 472.4 ps

.. list-table:: Global route
   :header-rows: 1

   * - Figure
     - released
     - B2
     - B4
   * - cell area, utilization
     - 11,933.6 um2, 56.33%
     - 11,372.7 um2, 53.68%
     - 11,360.5 um2, 53.63%
   * - clock cells
     - 674.9 um2
     - 368.6 um2
     - 407.1 um2
   * - hold buffers (all, scan links between leaves, SRAM pins)
     - 546.7, 313.7, 123.8 um2
     - 277.6, 72.5, 95.2 um2
     - 240.3, 31.4, 87.2 um2
   * - repair buffers
     - 994.4 um2
     - 1,007.3 um2
     - 994.2 um2
   * - setup at SS (WNS, TNS)
     - -47.5 ps, -477.6 ps
     - -79.0 ps, -1,996.0 ps
     - -45.8 ps, -411.0 ps
   * - hold at SS, at FF
     - +5.3 ps, -28.3 ps
     - +8.9 ps, -21.3 ps
     - -16.2 ps, -53.1 ps
   * - overflow, usage of M2 to M7
     - none, 37.66%
     - none, 37.04%
     - none, 37.12%

The full tables are in runs/area/ (``make drop-area-table`` on each database; ``scripts/area_compare.py`` for
the differences).

What it gives
-------------

In B2 the tree changes take 306 um2 of clock cells out (padding 318.7 to 27.4 um2, and 67 leaf buffers with 52 dummy
loads that the split no longer needs), and the scan order takes 184 to 222 um2 of hold buffers out at the tree.
The register skew at the tree falls from 119.7 to 77.5 ps. Through global route B2 holds 560.9 um2 less than the
released flow, 53.68% against the 53.3% at which detailed routing may start.

B2 misses setup at global route by more than the closure run did: -79.0 ps against -47.5 ps. All of its worst 20
endpoints but five start at ``u_stream_table.reallocated[9]_reg`` and end in ``direct_next`` and
``direct_line``. On placement estimates the worst of them has the launch register on a free leaf at 494.6 ps,
below five of the builder's level delay buffers at the register tree's root, and the capture register below
``u_stream_table.u_direct_gate`` at 438.4 ps, so the path loses 56 ps to skew. The released tree padded that gate's
leaves up toward 460 to 510 ps. The gate step aims at the free registers' mean, and the padding at 50 ps behind
the late tail, so a gated capture can now sit 50 ps ahead of a late free launch.

B4 weighs the unshared tree buffers in the scan order, moved 16 SRAM clocks up the tree for hold and pads
leaves more than 35 ps ahead of the late tail. At the tree it meets setup better than the released flow (-5.2
ps), its scan links between leaves take 22.8 um2 of hold buffers against B2's 57.5 um2, and the Markov and
stride banks' pins take 7.2 um2 against 31.4 um2. The narrower spread costs 37.7 um2 more padding, and it left
176 port registers more than 35 ps off the mean (B2: 9), whose groups took most of the stage's time. The
register skew at the tree is 106.5 ps against B2's 77.5 ps, with the late tail at 559.1 ps, and hold at FF is
-23.2 ps after the stage's hold repair, against +4.2 ps in B2.

At global route B4 holds 11,360.5 um2 (53.63%) and meets setup at -45.8 ps, nearer than the closure run's -47.5
ps, with its worst paths now into the accuracy unit's open counters. Hold misses: the global route's hold repair
found 236 endpoints, put in 203 buffers and stopped short of its margin (RSZ-0064), and after the setup repair
hold stands at -16.2 ps at SS and -53.1 ps at FF, against -28.3 ps in the closure run. Those endpoints were not
read. Neither B2 nor B4 meets all the conditions for detailed routing: 53.3% or less, setup no worse than -47.5
ps and hold no worse than -28.3 ps at global route. B4 misses the first by 0.33 points and the last by 24.8 ps.

The order by distance alone (B2) left three times the hold buffers on scan links of the first order (B1), which
took the leaf sharing the most tree first, while B1's greedy order left 16 links over 60 um and one of 240 um.
The cost of B3 weighs both.

Placement buffers
-----------------

The timing-driven global placement keeps what its resizer does. In the released flow its first timing-driven
iteration removed 7,665 buffers, most of them ABC's (the netlist holds 6,233), and put in 6,422 of its own
besides 1,471 for slew and long wires, so its ``place*`` buffers largely take the place of synthesis buffers
rather than add to them. Two trial options of flow/global_place.tcl (commit ``24c3ccb``, taken out again in
``36bc6bc``) were run through detailed placement at 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure (3_3_place.txt, without taps)
     - released
     - synthesis buffers removed first
     - removed, and the placer's buffers not kept
   * - placed cells, area
     - 79,238, 10,396.2 um2
     - 79,365, 10,426.6 um2
     - 77,883, 10,766.2 um2
   * - setup at SS (WNS, TNS)
     - +18.9 ps, 0
     - +11.4 ps, 0
     - -553.5 ps, -469,338.8 ps
   * - hold at FF
     - -10.8 ps
     - -8.9 ps
     - -8.6 ps

Neither saves area, and without the placer's buffers the repair in detailed placement does not recover setup.

Which nets the placer buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/placement_buffers.py`` follows each tree of ``place*`` buffers back to its driver and classes it by
its loads and by the span (half-perimeter) of driver and loads. On the released final drop's placed layout:

.. list-table::
   :header-rows: 1

   * - Buffered net
     - Nets
     - Buffers
     - Area (um2)
   * - 32 loads or more
     - 330
     - 1,977
     - 200.0
   * - 12 to 31 loads
     - 634
     - 1,057
     - 100.3
   * - fewer than 12 loads, span 60 um or more
     - 1,410
     - 1,897
     - 185.3
   * - fewer than 12 loads, span 25 to 60 um
     - 1,107
     - 1,179
     - 102.5
   * - fewer than 12 loads, span under 25 um
     - 1,316
     - 1,412
     - 111.3

A fifth of the buffers thus sit on short nets of few loads, which need no buffer for slew or capacitance where
they ended; 1,230 of those nets hold one buffer. 5,907 buffers hang below logic cells and 1,615 below scan flops'
QN. The global placement's database (``3_1_gpl``) gives nearly the same table, so the placer leaves them from its
own repair, made while the cells were still spread out.

A trial on the released placed layout took the placer's buffers off a class of nets (``remove_buffers`` by name),
then ran the stage's own ``repair_design`` and ``repair_timing -setup -setup_margin 20`` (scripts in the
session's scratch folder, not committed; the same removal is now ``FLOW_PLACE_UNBUFFER``):

.. list-table::
   :header-rows: 1

   * - Taken off
     - Buffers off
     - After repair_design
     - After repair_timing: area (um2), setup at SS
   * - none (released)
     - 0
     - none
     - 10,396.2, +18.9 ps
   * - fewer than 12 loads within 25 um
     - 1,412
     - no slew or capacitance miss
     - 10,289.8, +20.0 ps
   * - fewer than 12 loads within 60 um
     - 2,591
     - 75 buffers on 30 nets for slew
     - 10,200.3, +20.2 ps
   * - fewer than 12 loads, any span
     - 4,488
     - 993 buffers on 320 nets for slew
     - 10,243.3, +19.7 ps

``FLOW_PLACE_UNBUFFER=60`` (flow/detail_place.tcl) does the 60 um removal in the stage itself, after the port
buffers and before its repair. From the release's global placement, at 8 threads, it took 2,585 buffers off and
placed 10,206.7 um2 (189.5 um2 less than released) with setup at +18.6 ps and hold at -7.3 ps at FF
(run ``ub``). With the released tree and global route after it (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - released: setup at SS (WNS / TNS, ps), hold SS / FF (ps)
     - ``ub``
   * - tree
     - -8.4 / -55.7, 5.2 / -2.0
     - -8.4 / -57.5, 5.3 / -2.0
   * - global route
     - -47.5 / -477.6, 5.3 / -28.3
     - -42.9 / -375.0, -9.4 / -30.2
   * - global route, utilization (area table)
     - 56.33% (11,933.6 um2)
     - 55.59% (11,777.0 um2), no overflow

The same placement with the B4 run's tree options (split on the parent, gate delays, input padding, SRAM step,
leaf scan order, spread 35 ps; run ``ubt``, 4 threads) reached 53.03% at global route (11,234.2 um2, 126.3 um2
under B4) with setup at -43.6 / -489.1 ps at SS, but hold at -68.7 ps at SS and -66.6 ps at FF, worse than B4's.

Of the 189.5 um2 taken off at placement, 156.6 um2 remain at global route. Setup at global route is 4.6 ps better
than the release's, and hold at FF 1.9 ps worse, so the run misses the conditions for detailed routing on hold
and on utilization (53.3%).

With the options off
--------------------

The stage was run twice with none of the options set, from the placements rebuilt from the release's stage
inputs, at 8 threads, and its outputs compared with ``cmp``:

- the base, with flow/cts.tcl at commit ``b44c63f`` and again at ``9c63f15``: 4_cts.odb, 4_cts.txt,
  4_cts_skew.txt and scan_chains.txt equal build/flow's byte for byte;
- the final drop, with flow/cts.tcl at commit ``9c63f15`` (the script that this record ends with): 4_cts.odb,
  4_cts.txt and 4_cts_skew.txt equal build/final_flow2's byte for byte.

So ``make drop-X`` and the base's targets still build the released layouts, and only ``make drop-tree-X`` takes
the new steps. The base's tables at placement, tree and global route are in runs/area/ too. At global route it
holds 678.2 um2 of clock cells and 619.0 um2 of hold cells, as many as the final drop's released flow, so the same
options would take area out of the base as well; they were not run on it.

Not run
-------

- Detailed routing, the routed rounds and sign-off of any of these layouts, so the final utilization, skew,
  setup and hold are not measured.
- The scan flush on B1's and B4's chains. On B2's global-route database with its rewritten scan_chains.txt it
  passed (``tests/scan/run.sh``, SCAN PASS, 16 chains).
- The base's global route and later stages through the changed script (the stage's database is equal, so the
  later stamps and stages are unchanged).
- The leaf arrival reading and the gate-feed trial came from sessions that source the first part of
  flow/cts.tcl; their scripts are not committed.
- The area table of the released routed layouts. The final drop's rebuild here was stopped after global route,
  and the base's rebuild had not reached its final layout when this record was written; the tables of the
  earlier records (Hold buffers and scan order of the final drop) came from the released final layout through
  uncommitted scripts.
