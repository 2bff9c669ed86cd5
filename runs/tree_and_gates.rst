Clock tree and clock-gate enables
=================================

We moved the late clock-gate enables into the data path (commit ``d2c0f52``) and reran the flow from
synthesis on a 520-row core. The run was stopped in global routing, because the tree report showed a fault of
the tree itself. Figures are from ``make gds`` in build/flow on that commit, read from the stage reports and from
``report_checks`` on the tree database.

What the first tree had shown
-----------------------------

On the RTL of ``9524764`` the tree stage ended at -70.9 ps and global routing at -341 ps. Every path among the
worst 80 ended on a clock-gate enable in the stream table or the issue ID table (for example
``u_stream_table.g_base[7].u_base_gate.u_cell/ENA``). The gates' clock pins sat at 319 ps while the launching
flops sat at 523 ps, and the gate's setup time added 65 ps. The enables come from T5's allocation decision and
from the issue take, about 800 ps of logic.

The change gave each stream one gate for its base and slot-line registers, opened from registers, with the
decision as a data select. Slot IDs and the issue ID table became enable registers, and the gate cell moved to
LVT (setup 41 to 54 ps instead of 57 to 67 ps). Synthesis grew from 59,890 to 67,340 cells, and the stream table
from 16,051 to 21,884 cells in a hierarchical run, because each of some 2,700 held bits now has a select.

Result
------

::

    placed cells 71280 area 9539.1 um2
    slow setup wns 10.8 tns 0.0 hold wns 11.0          (placed, ideal clocks)
    slow setup wns -122.3 tns -145599.8 hold wns -113.9 (after the tree and repair)
    fast setup wns 71.4 tns 0.0 hold wns -109.8

No gate enable was left among the failing endpoints. The worst path now ends on a base register
(``base_high[261]_reg/D``), but its launching flop was clocked 214 ps after the capturing one:

::

    12   62.4   27.6   32.8  359.7 ^ clkbuf_4_2__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
     7    6.4   34.2  210.0  569.8 ^ clkbuf_leaf_1_clk_regs/Y (BUFx8_ASAP7_75t_L)

A trunk wire of 62 fF (about 360 um) was left without a buffer, so its leaves came 210 ps late. The hold misses
(-110 ps) were on scan links between flops on such leaves and their neighbours. The same fault put the clock of
the stride bank 1 macro 225 ps after the register mean, since its buffer hung on a late leaf.

Tree settings
-------------

We rebuilt only the tree on the same placement (clock_tree_synthesis alone, no repair) with settings aimed at
the long trunk wire, and read the spread of the register arrivals at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, min to max (ps)
     - 5% to 95% (ps)
     - Setup WNS before repair (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - builder defaults
     - 331 to 555
     - 369 to 471
     - -186.4
     - -201,321
     - -265.2
   * - buffers every 40 um, clock-net repair
     - 331 to 492
     - 370 to 460
     - -121.0
     - -97,261
     - -205.7
   * - the same, leaf clusters of 12 within 30 um
     - 338 to 479
     - 375 to 450
     - -118.5
     - -57,025
     - -171.3
   * - buffers every 25 um, clock-net repair
     - 386 to 545
     - 426 to 504
     - -131.7
     - -106,698
     - -241.0

The third line went into flow/cts.tcl (commit ``0554c85``). -balance_levels changed nothing here.

Not checked: routing and extraction of this run, and the clock slew at every pin.
