First clock tree
================

The flow ran the clock tree stage (flow/cts.tcl) on the placement of the RTL of commit ``996107f``, at 12 streams
on the 270 x 135 um core, with the SDC sourced again after the tree and timing repaired against the propagated
clocks. The RTL has changed since only in the issue choice. This run is the first with propagated clocks, and
it shows what the routing work has to close.

::

    slow setup wns -142.0 tns -6851.0 hold wns 4.8
    slow mean insertion clk 463.2 axi_clk 475.2 ps
    fast setup wns 118.6 tns 0.0 hold wns -6.9
    fast mean insertion clk 275.0 axi_clk 274.1 ps

Repair after the tree started at -351 ps on the enable of a stream table clock gate
(``u_stream_table.g_state[8].u_line_gate.u_cell/ENA``) and at -200 ps on Markov write data
(``u_markov.u_bank4.u_macro/wd_in[95]``). The clock gates are clocked early, because their clock pins sit above
the tree's leaves, so their enables lose most of the insertion delay that the flops gain. The worst setup skew
read 350 ps between the fill skid register and the line store's beat-0 gate.

Diagnosis: the tree builder balances the gated branches coarsely, and the gate enables of the per-stream
register groups come from the LK2 grant and the T5 allocation, which are the longest paths of the design. What
follows: either the gates move one level up the tree (fewer, larger groups) or their enables are registered a
cycle ahead. Neither has been run yet.

Not checked in this run: routing, parasitics, the clock slew at every pin, and the port-register skew.
