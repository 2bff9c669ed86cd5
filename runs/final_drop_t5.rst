Setup paths of the final drop at global route
=============================================

The final drop's global-routed database (RTL before ``7fbd59d``, the run of the record Placement of the final
drop in the frozen floorplan) misses setup at SS by -42.0 ps with a TNS of -1,809 ps, where the base meets the
same stage. We read its paths with global-route parasitics to find what the final drop puts on them. 66
endpoints are below zero:

::

    endpoints  worst (ps)  start                               end
           62       -42.0  u_stream_table.reallocated[1]_reg   direct_next, direct_line, direct_index
            3       -24.0  u_stream_table.slot_state[19]_reg   u_issue.choice_index
            1       -27.1  u_stream_table.slot_state[19]_reg   u_issue.u_request_gate (gone since 7fbd59d)

T5's decision
-------------

The 62 endpoints share one path. It leaves ``reallocated[1]`` through T5's forward select (``l1pf_stream_table``
lines 202 to 204), the slot compare and the duplicate check (lines 209 to 217), the allocation and
reallocation terms (lines 233 to 237 and 280) and ends at the load of the direct registers (lines 321 to 328).
All of it is in ``l1pf_stream_table``, which has no ``FEEDBACK`` parameter and reads nothing from the accuracy
unit or the throttle. The final drop adds no logic to this path. What differs is the clock tree and the
placement:

::

    605.0  605.0   clock network delay (propagated)       launch, u_stream_table.reallocated[1]_reg
     ...  1518.3   data arrival time
    482.9 1524.5   clock network delay (propagated)       capture, u_stream_table.direct_next[13]_reg
           -42.0   slack (VIOLATED)

- The launch register hangs on ``clkbuf_leaf_136_clk_regs`` at 605 ps, while the mean insertion of ``clk`` is
  512.9 ps. That leaf is fed by ``wire17566``, placed 54 um to its east, which drives nine leaves spread over
  114 um. The leaf and its input wire take 124 ps. The capture register is behind ``u_direct_gate`` at 483 ps,
  so the path loses 122 ps to skew. With both ends at the mean insertion it would have about +80 ps, and with
  the launch alone at the mean about +50 ps.
- The path runs back and forth along the south band, some 410 um in x. ``reallocated[1]`` and
  ``reallocated[2]`` are placed at x = 68 um beside the delivery and accuracy registers, while the other ten
  are at 155 to 185 um. The forward select is at 186 um, the duplicate AND tree at 131 um, part of the decision
  at 66 um and the direct registers at 238 um. Two buffered wires on it (``rebuffer26266``, ``place9024``)
  take 102 ps and 139 ps.

The data path takes 913 ps in all, on logic that the base has as well. An RTL change under ``FEEDBACK`` cannot
shorten it. The fix belongs to the clock tree (the leaf of the launch register) and to placement, and it is not
part of this change.

The lookahead limit at T6
-------------------------

The other failing path is the one where the final drop's logic does sit. It runs from a slot state through the
population count of the stream's requested slots and the compare with its lookahead (``l1pf_accuracy`` lines
188 to 202 before this change) into ``stream_open``, and from there through the background choice of
``l1pf_issue`` (lines 92 to 97, the winner and the encode) into ``choice_index``. From the slot state to
``stream_open`` the path takes 14 gates and 347 ps. The same path was the final drop's worst at placement in
the run of ``d3a5e4a`` (+16.1 ps).

The count and the compares now run a cycle ahead, in the cycle before the one they judge:

- Each stream's requested slots that are not invalidated in this cycle are counted. Three compares against
  the next lookahead are registered, for the count less one, the count itself and the count plus one.
- A take of this cycle is registered for its stream, unless its slot is invalidated in the same cycle, which
  frees it first. A completed fill is registered for its stream in the same way.
- In the cycle judged, ``stream_open`` selects a compare by those two bits (plus one for a take alone, less
  one for a fill alone, the count itself otherwise). A stream with no requested slot is open. This covers a
  reallocation at the edge and the cycle after a core reset, because both leave the stream with no requested
  slot, so these registers have no reset.

The count for the cycle judged is then exact. The stream table's order of slot updates is followed, and the
cases that this order leaves out cannot occur: a slot is only issued while it is pending, so an allocation, a
fill or a second issue never meets it, and a grant needs a ready slot, so it never meets a requested one. The
function, the interface note and the specification's rules (Final drop, Lookahead) are unchanged. The plan's
reason for counting requested slots now says where the count is formed. The base does not instantiate
``l1pf_accuracy``, and its only other change is in the port list of that instance.

A first version also took the completed fill out of the registered count. At placement its worst path ran from
``fill_index`` through the fill's slot lookup, the count and the compare into ``open_held`` at +10.3 ps, so the
fill is now applied after the registers like the take.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``7fbd59d``)
     - After
   * - ``verilator --lint-only -Wall`` with the macro models, base and final drop
     - 20 and 4 warnings
     - the same warnings
   * - ``signoff run signoff/l1pf_final.toml --only lock,design,bench``
     - PASS, 16 of 16 bench items
     - PASS, 16 of 16 bench items
   * - ``signoff run signoff/l1pf.toml --only lock,design,bench``
     - PASS, 16 of 16 bench items
     - PASS, 16 of 16 bench items
   * - intervals, lookup and prefetch latency (both revisions)
     - 2, 2, 2 cycles; 3 and 7 cycles
     - 2, 2, 2 cycles; 3 and 7 cycles
   * - coverage, final drop
     - 99.78% of lines, 99.71% of branches
     - 99.78% of lines, 99.71% of branches
   * - mutants, final drop
     - 29 of 30, and 20 of 20 in control logic
     - 29 of 30, and 20 of 20 in control logic
   * - base netlist (``make synth``, flow/synth.tcl)
     - 67,290 cells
     - byte for byte the same file
   * - final drop netlist
     - 73,852 cells, 9,020.8 um2
     - 76,869 cells, 9,316.8 um2
   * - ``l1pf_accuracy`` with the hierarchy kept (``FLOW_SYNTH_HIER=1``)
     - 6,349 cells, 693.1 um2
     - 8,202 cells, 859.3 um2

Before the commit, the twelve runs of the final drop's bench were also run on a copy of the RTL that compared
the new ``stream_open`` with the old count and compare in every cycle outside reset. Over 1,676,964 stream
cycles no value differed. A take was applied in 21,837 of them and a fill in 18,392, with the limit on and
slots requested, and in 3,212 the correction changed the result.

The survivor before and after is the one that the final drop's bench record describes (slot 45's ready bit in
the accuracy unit). The draw of the first version also held a mutant in the new logic that survived: the bit of
stream 7's slot 2 in its fill term, stuck so that a completed fill was ignored. The count then ran one high for
the single cycle after that fill. The bench counts a filled slot as uncertain from 3 to 10 cycles after its
fill, so that cycle lies inside its window of either answer. The same holds for the ``filled`` term of the
committed version, which the draw does not reach. A test that pins the cycle in which a filled slot leaves the
count is still needed.

The accuracy unit grows by 1,853 cells with the hierarchy kept. The new logic is three compares a stream that
start from the next lookahead, and with it its raise and lower terms, two 96-way selects of the invalidated
slots and the registers. We have not split the growth further. The other units change by 186 cells together
(``u_markov`` by 210, which this change does not touch), and the flat netlist grows by 3,017 cells, so the
rest is ABC's mapping of the whole design.

Placement
---------

The final drop was placed before and after the change in the frozen floorplan with the same scripts, from
synthesis to detailed placement with timing repair (``make place FLOW_DESIGN=design_final.json
FLOW_FLOORPLAN_DEF=flow/l1pf_floorplan.def FLOW_THREADS=3``), and their worst 200 setup endpoints at SS were
read with ideal clocks and placement estimates. Repair started from -141.3 ps (``event_inval_hit``) before and
from -137.7 ps (``filled`` of stream 9) after, and ended at the 20 ps margin in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``7fbd59d``)
     - After
   * - placed cells, placed area
     - 76,553, 10,125.3 um2
     - 79,590, 10,428.5 um2
   * - setup WNS at SS, TNS
     - +13.3 ps, 0
     - +16.7 ps, 0
   * - hold WNS at SS and FF, before the tree
     - +10.9 ps and -9.9 ps
     - +10.8 ps and -10.9 ps
   * - worst endpoint
     - ``choice_index[1]`` to ``l2_req_line[2]``
     - ``u_inval.high[24]`` to ``open_held`` of stream 4
   * - worst path from a slot state into ``choice_index``
     - +19.6 ps, 4 of the worst 200 endpoints
     - none in the worst 200. The worst into ``choice_index`` starts at ``direct_index`` (+38.0 ps)
   * - worst path into the direct registers (T5)
     - +22.8 ps
     - +26.0 ps

::

    before: worst 200 setup endpoints of clk, slack 13.3 to 30.8 ps
    endpoints  worst (ps)  launch unit      capture unit
           75        19.3  port l2_req_ready u_issue
           62        18.1  port l2_req_ready u_stream_table
           17        23.2  u_fill           u_line_store
           14        22.6  u_stream_table   u_stream_table
           13        21.5  u_inval          u_stream_table
            4        13.3  u_issue          u_issue

    after: worst 200 setup endpoints of clk, slack 16.7 to 54.9 ps
    endpoints  worst (ps)  launch unit      capture unit
           68        26.0  u_stream_table   u_stream_table
           59        16.7  u_inval          top g_feedback.u_accuracy.g_stream
           28        18.8  u_issue          u_issue
           11        34.8  u_fill           u_stream_table
           11        49.7  port l2_req_ready u_stream_table

The path into the issue choice left the worst endpoints. The registered compares are now the worst group, from
the invalidation compare of I1 through the count, at +16.7 ps. Their path ends at a register of the accuracy
unit and no longer reaches the choice. The record Placement of the final drop in the frozen floorplan gives
+16.1 ps for the RTL of ``d3a5e4a`` with the scripts of that time, which is not comparable with the table.

``make setup-endpoints ENDPOINTS_STAGE=3_3_place`` times the placed database with propagated clocks over a
clock net that has no tree yet, and gives slacks near -5,000 ps. The figures above come from the same
``write_setup_endpoints`` of scripts/endpoints.tcl with ideal clocks. Called without ``FLOW_FLOORPLAN_DEF``,
that make target also rebuilds the floorplan, because the stamp of the floorplan stage holds the DEF.

Not run
-------

- Clock tree, global route and later stages of the changed RTL. The T5 path of the first section therefore
  stays as measured, and the T6 path is judged at placement only.
- Gate simulation, equivalence and every other sign-off check of the final drop.
- A test that pins the cycle in which a filled slot leaves the count (see the surviving mutant above).
- A Yosys equivalence check of the base before and after. The base netlists from flow/synth.tcl are compared
  byte for byte instead.
