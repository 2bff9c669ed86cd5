Second placement and global route of the final drop
===================================================

The final drop ran again through synthesis, placement, the clock tree and global route in the frozen floorplan
of commit ``98dff86`` (stacked macros 1.1 um apart), at 4 threads, beside the base's second closure run. Two
RTL versions were started: the RTL of commit ``7fbd59d`` (build/final_flow), and the same with the lookahead
compare of the accuracy unit registered a cycle ahead (commit ``09b1c67``, merged in ``72226dd``; record Setup
paths of the final drop at global route), in a build of its own at 3 threads. The second had not left the
clock tree stage when the session's runs ended, so only its placement is measured: 79,238 cells, setup +18.9
ps at SS with ideal clocks, hold -10.8 ps at FF before the tree. Detailed routing was run for neither, because
it cannot share the machine's memory with the base's routed ECO.

RTL of ``7fbd59d``
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (Placement of the final drop in the frozen floorplan)
     - This run
   * - Cells after synthesis
     - 73,721
     - 73,852
   * - Placed cells, setup WNS at SS (ideal clocks)
     - 76,863, +16.1 ps
     - 76,971, +2.9 ps
   * - After the tree: setup at SS, hold at FF
     - -26.0 ps, +4.8 ps
     - -1.9 ps, +4.4 ps
   * - Hold buffers after the tree
     - 896
     - 3,642
   * - Global route: setup at SS, TNS
     - -42.0 ps, -1,809 ps
     - -63.6 ps, -1,535 ps
   * - Global route: hold at FF, hold buffers
     - -8.5 ps
     - -1.8 ps, 1,486
   * - Global route overflow, usage
     - none
     - none, 37.6%

The worst 200 setup endpoints at global route, by launching and capturing unit (``5_1_grt_endpoints.txt``)::

    worst 200 setup endpoints of clk, slack -63.6 to 2.6 ps
    endpoints  worst (ps)  launch unit      capture unit
           66       -28.9  port l2_req_ready u_stream_table
           44       -13.9  port l2_req_ready u_issue
           28        -7.9  top g_feedback.u_accuracy.lookahead u_issue
           26       -32.6  u_stream_table   u_stream_table
            7       -39.5  u_stream_table   u_issue
            1       -63.6  u_stream_table   top event_inval_hit

The worst path runs from ``direct_index[3]_reg`` to ``event_inval_hit_reg`` and loses 171 ps to skew: its
launch register is clocked 615.1 ps after the clock port and its capture register 444.0 ps. The launch leaf
hangs on ``clock_split_17817242``, which comes 116.8 ps after its driver ``clkbuf_3_6__f_u_stream_table.direct_clk``,
a net of 47.7 fF that spans the stream table's direct registers::

     5   47.7   52.7   42.8  498.0 ^ clkbuf_3_6__f_u_stream_table.direct_clk/Y (BUFx12_ASAP7_75t_L)
     5    3.2   25.4  116.8  614.8 ^ clock_split_17817242/Y (BUFx4_ASAP7_75t_L)
                25.4    0.3  615.1 ^ direct_index[3]_reg/CLK (SDFHx1_ASAP7_75t_L)

The tree splits long leaf nets into 20 um squares behind buffers at their centres, and each of those buffers
hangs on the original leaf driver, so the wire from the driver to a far square stays as long as the leaf was.
The tree's placement estimates underrate such wires (the base's second closure run shows the same, with 84 ps
estimated against 153 ps routed on one leaf). The same skew probably explains the hold buffers: of the 6,063 hold
buffers in the globally routed database, 2,750 drive registers of the top module (the direct, event and slot-line
registers); their paths were not read one by one.
The base's routed ECO now puts repeaters on such clock wires (Second closure run of the base); the final drop has
not reached that stage.
