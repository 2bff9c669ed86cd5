Hold buffers and scan order of the final drop
=============================================

The final drop's final layout (build/final_flow2, First closure run of the final drop) holds 12,063.6 um2 of
cells in 21,184.5 um2 of free core area, 56.95% against the specification's 54%, so about 625 um2 of cells
must go. By cell name, 6,319 hold buffers take 643.2 um2, 1,592 padding buffers of the clock tree 318.8 um2 and
7,516 repair buffers 709.6 um2. We read where the hold buffers and the padding sit, and ran one change from the
clock tree through global route to measure what it frees.

Hold buffers on the final layout
--------------------------------

The final database was read in a session of its own with the views' SPEF for each corner and the func SDC read
after the wires (as scripts/worst_path.tcl does). Each hold buffer was given the worst hold path at FF through
its output and classed by that path's endpoint and startpoint. Skew is the capture register's clock arrival
minus the launch register's at FF, each the mean of early and late; for a port it is the capture register's
arrival minus the mean arrival of ``clk`` (270.6 ps at FF).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Area (um2)
     - Endpoints
     - Hold slack at FF, worst and median (ps)
     - Skew at FF, median and largest (ps)
   * - scan shift (SI), register to register
     - 3,882
     - 396.2
     - 3,653
     - +2.9, +48.7
     - +1.1, +95.0
   * - scan shift from ``scan_in``
     - 7
     - 0.7
     - 6
     - +8.8, +43.9
     - +10.9, +25.2
   * - macro pins, line store
     - 753
     - 76.8
     - 548
     - +23.9, +43.6
     - -16.3, +16.5
   * - macro pins, Markov banks
     - 386
     - 37.8
     - 172
     - +5.2, +28.2
     - +72.7, +87.6
   * - macro pins, stride banks
     - 148
     - 15.1
     - 72
     - +9.9, +25.4
     - +43.2, +47.0
   * - L2 fill, invalidation and feedback inputs
     - 549
     - 55.9
     - 305
     - +9.7, +42.4
     - +14.8, +24.7
   * - lookup inputs
     - 113
     - 11.5
     - 86
     - -17.5, -8.2
     - +33.7, +34.4
   * - AXI4-Lite inputs
     - 65
     - 6.6
     - 65
     - +10.5, +17.3
     - not read (``axi_clk``)
   * - training inputs
     - 59
     - 6.0
     - 59
     - +21.7, +24.5
     - -12.6, +14.9
   * - ``mc_pressure`` and ``rst_n``
     - 5
     - 0.5
     - 3
     - +10.5, +39.1
     - +7.3, +16.6
   * - internal D, top module
     - 143
     - 14.6
     - 135
     - +17.2, +45.4
     - +1.9, +95.2
   * - internal D, ``u_fill``
     - 98
     - 10.0
     - 98
     - +29.0, +48.0
     - +0.5, +12.8
   * - internal D, ten other units
     - 111
     - 11.3
     - 83
     - +30.5, +46.3
     - +9.3, +94.9
   * - total
     - 6,319
     - 643.2
     -
     -
     -

Scan shift takes 62% of the hold buffers. The skew on those links is small, so we read every SI pin of the
layout by whether its register and the one before it on the chain hang on the same leaf net of the tree
(worst hold slack at either corner)::

    links within a leaf      2,592   0 buffered, no hold buffer       slack +14.2 ps worst, +19.9 median
    links between leaves     6,986   3,823 buffered, 4,128 buffers    slack  -1.1 ps worst, +35.4 median
    links through a buffer     101   9 buffered, 11 buffers (scan_in wires, repair buffers)

A QN to SI link met hold without help wherever both registers hang on one leaf. Between leaves the mean skew is
about 1 ps, so what the buffers pay for is most likely the early and late derates of 5% on the clock paths below
the last buffer that both registers share, which exceed the link's clock-to-output time. This was not read path
by path. The stitch orders each chain by place in 8 um bands before the tree exists, so 7,048 of the 9,663 links
ran between leaves.

The macro pins come next (1,287 buffers, 129.7 um2, on 792 pins), then the input ports (791 buffers, 80.6 um2).
The lookup inputs are sign-off's open hold misses, behind the port registers that the port round moved.
Internal D paths take few buffers (352 in all).

Clock padding on the final layout
---------------------------------

Each padding buffer was traced down its chain to the leaf that it delays. Delays are the buffer's own, from
input to output, at SS and FF.

.. list-table::
   :header-rows: 1

   * - Leaf padded
     - Buffers
     - Area (um2)
     - Leaves
     - Registers
     - Delay a buffer, SS and FF (ps)
     - Added a leaf at SS (ps)
   * - below a clock gate
     - 1,217
     - 250.3
     - 516
     - 4,912
     - 25.8, 13.5
     - 60.8
   * - holding port registers
     - 365
     - 66.6
     - 173
     - 1,989 (1,650 port registers)
     - 26.7, 13.8
     - 56.4
   * - free branch
     - 10
     - 1.9
     - 9
     - 86
     - 31.0, 15.6
     - 34.5
   * - macro clock delay cells
     - 11
     - 1.1
     -
     -
     - 41.4, 19.7
     -
   * - ``axi_clk`` root delay
     - 14
     - 1.4
     -
     -
     - 26.4, 13.6
     -

The padding closes the spread from below toward the 98th percentile of the leaf arrivals (509.7 ps at SS in the
tree stage), and most of it delays gated branches. It was left as it is in this run.

Change: scan chains ordered by leaf after the tree
--------------------------------------------------

The scan links between leaves are the largest class. The plan fixes the chains' number and clocks (16 chains,
15 on ``clk`` and 1 on ``axi_clk``) and says that they are stitched by placement, so the clock tree stage now orders each chain by leaf before its repair when ``FLOW_SCAN_BY_LEAF`` is set
(flow/cts.tcl, SCAN ORDER BY LEAF). Each chain keeps its registers, its first register and its last one, so the
scan ports, their wires and the chain lengths stay as the stitch made them. The leaves of a chain follow the mean
of their registers' places in the stitch order, and within a leaf the nearest register comes next. The stage
traces each chain from its ``scan_in`` port in the database, stops if a traced chain differs in length from the
stitch's listing, and writes the new order to scan_chains.txt, which the scan flush reads. Only the final
drop's settings (``DROP_SETTINGS`` in the Makefile) set the variable, and the base's tree stage skips the step.
The floorplan, pins and macros are untouched. If the change is kept, the plan's Test section must say that the
final drop's chains are ordered by leaf after the tree.

The change is not part of the flow. It is kept as runs/final_drop_hold_area.patch (``git apply`` on the flow of
this record's time reproduces the run), because any edit of flow/cts.tcl makes both revisions' tree stages run
again, and the final drop's settings would then build another tree than the one signed off.

On the final drop's placement the step left 1,642 links between leaves, against 7,047 in the stitch order::

    cts: scan chains ordered by leaf, 1642 links between leaves (stitch order 7047), 5 loose buffers removed

Five buffers that had driven only an old scan link were removed.

Run
---

The change ran on the final drop in build/hold_area at 3 threads, from the placement of build/final_flow2
(its stage files copied, and every stamp up to placement written afresh for the new build path, so that make
started at the tree). Every step of the tree stage before the new one reported what build/final_flow2 had
(67 long leaves split, 1,592 padding buffers, the same macro and ``axi_clk`` lines, 65 port registers off the
mean and 17 moved). The tree stage's hold repair then started from 3,012 endpoints under the margin instead of
4,889 (TNS -66.2 ns instead of -82.4 ns). Its repair_design found 47 slew misses instead of 2 and put in 259
buffers instead of 133, since the new scan links load the QN nets with longer wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - build/final_flow2
     - build/hold_area
   * - Tree: setup at SS, TNS
     - -8.4 ps, -55.7 ps
     - -7.5 ps, -43.4 ps
   * - Tree: hold at SS, at FF
     - +5.2 ps, -2.0 ps
     - +6.7 ps, -2.0 ps
   * - Tree: mean insertion of clk at SS, FF
     - 477.2 ps, 278.8 ps
     - 477.2 ps, 278.8 ps
   * - Tree: hold buffers, area
     - 4,370, 444.7 um2
     - 2,602, 264.2 um2
   * - Tree: clock cells, area
     - 3,506, 661.7 um2
     - 3,506, 661.7 um2
   * - Tree: cell area, utilization
     - 11,733.1 um2, 55.39%
     - 11,569.0 um2, 54.61%

Global route then read (flow/global_route.tcl, 3 threads, 31 minutes)::

    slow setup wns -93.9 tns -1868.7 hold wns -8.4
    fast setup wns 184.9 tns 0.0 hold wns -32.2

.. list-table::
   :header-rows: 1

   * - Figure
     - build/final_flow2
     - build/hold_area
   * - Slew and capacitance repair
     - 404 buffers on 213 nets
     - 554 buffers on 282 nets
   * - Hold repair: endpoints, buffers
     - 1,059, 1,053
     - 323, 345
   * - Setup repair: endpoints at the start, worst before and after
     - 1,455, -181.3 ps, -47.6 ps (97 left)
     - 1,743, -195.4 ps, -110.0 ps (636 left)
   * - Setup at SS, TNS
     - -47.5 ps, -477.6 ps
     - -93.9 ps, -1,868.7 ps
   * - Hold at SS, at FF
     - +5.3 ps, -28.3 ps
     - -8.4 ps, -32.2 ps
   * - Hold buffers, area
     - 5,370, 546.7 um2
     - 2,894, 293.9 um2
   * - Clock cells, area
     - 3,506, 661.7 um2
     - 3,506, 661.7 um2
   * - Other cells (repair buffers ``place*`` among them), area
     - 85,164, 10,725.2 um2
     - 85,543, 10,793.9 um2
   * - Cell area, utilization
     - 11,933.6 um2, 56.33%
     - 11,749.5 um2, 55.46%
   * - Overflow, usage of M2 to M7, wirelength
     - none, 37.66%, 1,015,531 um
     - none, 38.27%, 1,029,537 um

Clock cells are the cells named ``clkbuf*``, ``clkload*``, ``clock_*``, ``axi_clock_delay*`` and the macros'
clock buffers and delay cells; the tree is the same in both builds.

What it gives
-------------

At global route the new order saves 2,476 hold buffers (252.8 um2), and the extra slew and setup repair takes
back 68.7 um2, so the cell area falls by 184.1 um2 and the utilization by 0.87 points, to 55.46%. That is about
30% of the 625 um2 that the final layout must lose. If the later stages add what they added on the first layout
(130.0 um2 from global route to the final layout, 949 hold buffers among them), the final layout would land near
56.1%, so this change alone does not reach 54%.

It costs setup. The worst path at SS, read on placement estimates in a session of its own, leaves
``u_deliver.raw_beat_reg/QN`` through a chain of five wire and slew buffers (about 180 ps) before its logic::

     3    2.6   42.0   75.5  602.5 v u_deliver.raw_beat_reg/QN (SDFHx1_ASAP7_75t_L)
     1    8.2   23.5   30.4  632.8 v load_slew22015/Y (BUFx4f_ASAP7_75t_SL)
     1    7.4   23.2   38.7  671.5 v wire22014/Y (BUFx4f_ASAP7_75t_L)
     1    1.8   12.0   32.2  703.7 v wire22013/Y (BUFx3_ASAP7_75t_L)
     1   13.3   34.5   31.3  735.0 v wire22012/Y (BUFx4f_ASAP7_75t_L)
     2    7.3   22.8   46.6  781.6 v wire22011/Y (BUFx4f_ASAP7_75t_SL)
    33   20.0   25.8   37.9  819.4 v place15578/Y (BUFx10_ASAP7_75t_SL)
    ...
                             -48.0   slack (VIOLATED)

A link that jumps from one leaf to the next can be long, since the leaves are taken by the mean of their places
and not by distance, and such a wire on a QN net is buffered in the functional path. The half-perimeter
wirelength after the tree rose from 710,838 to 716,155 um, and the global route's wirelength by 1.4%.

Not run
-------

- Detailed routing, the routed ECO and sign-off of this layout, so the final utilization, setup and hold are
  not measured; the scan flush ran on the tree database only (``tests/scan/run.sh``, SCAN PASS, 16 chains, 9,679
  flops traced).
- The base was not run through the changed tree stage. The step is skipped unless ``FLOW_SCAN_BY_LEAF`` is set,
  and only ``DROP_SETTINGS`` sets it, but the byte-for-byte check of the base's 4_cts.odb was not made.
- An order that takes the next leaf by distance, or keeps the scan wire off the QN net with a buffer of its own,
  was not tried; nor were the padding of gated branches (250.3 um2) and the macro pins' hold buffers (129.7 um2).
- Two comment lines in flow/cts.tcl were reworded after the run, so the build's 4_cts stamp differs from the
  committed script by those lines only.
- The classification of hold buffers and padding buffers above came from OpenDB and timing sessions whose
  scripts are not committed; the patch holds only the change to the flow.
