Placement of the final drop in the frozen floorplan
===================================================

The final drop ran from the RTL of commit ``d3a5e4a`` with the scripts of ``7f62adf`` through synthesis,
floorplan, scan swap, power grid, global placement, chain stitching and detailed placement with timing repair
(``make drop-place FLOW_THREADS=4``, 17 min 40 s). It is the first run of ``l1pf_final`` through the flow, and
the first in which the floorplan was read from flow/l1pf_floorplan.def instead of computed.

The floorplan stage read the DEF and rebuilt tracks and taps as the base does:

::

    [INFO ODB-0252]     Updated 961 pins.
    [INFO ODB-0253]     Updated 15 components.
    [INFO ODB-0303] The initial 1989 rows (1360918 sites) were cut with 15 shapes for a total of 1989 rows (1360918 sites).
    [INFO TAP-0004] Inserted 3978 endcaps.
    [INFO TAP-0005] Inserted 1114 tapcells.
    floorplan: 1989 rows, 0 taps added to bare rows

We compared the placed database with the base's own placement of the same outline. Die, core, the 1,989 rows,
the 5,107 taps, end caps and macros, the track grids, and all 963 pins (the 961 signal pins on M4 and M5 and the
M9 supply pins of the grid) have the same names, layers, shapes, places and status. ``scripts/check_frozen_floorplan.py``
passed on the floorplan and on the placement (15 macros at the frozen places and orientations).

Repair in detailed placement started from -160 ps and ended at the 20 ps margin:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -160.423 |    -6440.6 |   -33487.7 |    973 | u_deliver.credits\[3\]_reg/D
    final |       0 |     533 |       34 |      0 |     3 |    +0.0% |   20.023 |     -520.8 |        0.0 |      0 | u_stream_table.direct_next\[28\]_reg/D

After legalisation the worst path at SS runs from ``u_stream_table.slot_state[115]_reg`` to
``u_issue.choice_index[1]_reg`` at +16.1 ps, into the issue choice of T6, where the final drop adds its lookahead
limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - base, its build at the time
     - final drop
   * - cells after synthesis
     - 66,960
     - 73,721
   * - cell area after synthesis (um2)
     - 8,290.5
     - 9,025.2
   * - placed cells, taps aside
     - 69,251
     - 76,863
   * - placed cell area (um2)
     - 9,316.9
     - 10,173.9
   * - utilization, placed
     - 44.68%
     - 48.73% (scripts/check_utilization.py)
   * - highest 10 um bin
     - 61.1%
     - 69.8% at (0, 10) um, against 70% (scripts/density_map.py)
   * - setup WNS at SS, ideal clocks
     - +5.4 ps, TNS 0
     - +16.1 ps, TNS 0
   * - hold WNS at FF, ideal clocks
     - -11.8 ps
     - -11.9 ps (repaired after the tree)
   * - SLVT share
     - not measured here
     - 0.57% (scripts/check_vt.py)

The base column comes from the base's own build, made with the scripts before ``940d0f8`` on the base's RTL of
that time. On the RTL of ``d3a5e4a`` the base synthesises to 69,154 cells (8,473.4 um2), so the final drop adds
about 6.6% to it. With the defaults the new scripts synthesise that base to the same netlist byte for byte as the
old ones, and the base's floorplan from the new floorplan.tcl matches the base build's in every figure above.

``make check-density check-utilization check-vt check-floorplan`` passed on the final drop's placement, with the
16 chains at 634 or 635 flops and 106 on ``axi_clk``. ``signoff run signoff/l1pf_final.toml --early`` on it passed
lock, placement (taps), exceptions, constrained and sdc (44,272 timed endpoints).
``signoff run signoff/l1pf_final.toml --only lock,design,size,structure`` ended SIGNOFF FAIL:

- lock and size passed (73,706 cells after synthesis, 67,626 without buffers and ties, against 159,000);
- design passed 9 of 10 items, and failed ``bench``, because design_final.json has no testbench yet;
- structure could not run, because it reads the final layout and the flow stopped at placement.

``make power-sources-check`` failed for both revisions alike: the grid's M9 feed points now start at x 20.76 um
(VDD), where signoff/power_sources.toml has 30.36 um, so the committed file predates the present grid.

The power-sources file was regenerated from the new grid afterwards, and the check passes for the base.

Clock tree and global route
---------------------------

The final drop then ran the base's clock-tree and global-route scripts (those of commit ``bbb28bf``), at 4
threads, beside the base's detailed route. The tree stage padded 1,897 leaf buffers and split 221; its macro
alignment left stride bank 1 107.6 ps after the register mean, and hold repair added 896 buffers. Global
routing had no overflow.

::

    4_cts   slow setup wns -26.0 tns -350.7 hold wns 6.0
            fast setup wns 157.7 tns 0.0 hold wns 4.8
            mean insertion clk 512.9 ps, axi_clk 507.3 ps at SS
    5_1_grt slow setup wns -42.0 tns -1809.2 hold wns 6.2
            fast setup wns 181.8 tns 0.0 hold wns -8.5

    worst 200 setup endpoints of clk, slack -42.0 to 15.2 ps
    endpoints  worst (ps)  launch unit      capture unit
           79         2.1  port l2_req_ready u_stream_table
           77       -42.0  u_stream_table   u_stream_table
           16        11.1  port l2_req_ready u_issue

The worst paths start at ``u_stream_table.reallocated[1]_reg`` (the forward select of T4's compare) and run
through T5's decision into the direct registers, a path that the base meets at the same stage (+5.8 ps or more
away from the L2 request gate). The final drop's 6,700 more cells lie in the same south band, which probably
lengthens it; this has not been looked into further. Detailed routing was not run, because it cannot share the
machine's memory with the base's; it, the ECO, sign-off and the hand-off views of the final drop are the next
work.

Not run: detailed routing, fill, GDS, views and every sign-off check after global routing, and gate simulation
and equivalence of the final revision.
