First synthesis and the stream count
====================================

We synthesized the full RTL at the planned 16 streams (commit ``1bd4104``'s parent RTL with ``STREAMS = 16``),
once flat for the flow and once with the hierarchy kept, for the counts per unit. The flat netlist had 66,277
cells and 8,596 um2, of which 31% was flip-flops (9,169 ``DFFHQNx1``). The hierarchical run gave these counts
(``make synth-units``, before scan, clock tree and repair):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``l1pf_stream_table``
     - 19,451
     - 2,552
   * - ``l1pf_lookup``
     - 14,340
     - 1,658
   * - ``l1pf_filter``
     - 7,491
     - 1,049
   * - ``l1pf_inval``
     - 6,609
     - 761
   * - ``l1pf_markov``
     - 6,581
     - 750
   * - ``l1pf_issue``
     - 5,596
     - 657
   * - ``l1pf_deliver``
     - 5,513
     - 773
   * - ``l1pf_line_store``
     - 3,539
     - 463
   * - ``l1pf_regs``
     - 3,286
     - 376
   * - ``l1pf_stride``
     - 1,676
     - 217
   * - ``l1pf_fill``
     - 1,621
     - 246
   * - ``l1pf_train``, ``l1pf_axi``, reset registers
     - 868
     - 133
   * - total
     - 76,588
     - 9,638

The stream table, the lookup lanes and the invalidation match scale with ``STREAMS`` and make up 53% of the
cells. The filter is twice the plan's estimate, because its 32 x 42 compare bits and their flops cannot be
shared. The placement of this netlist on the 258 x 129 um core reached 75,510 cells and 10,338 um2 and stopped
in repair with RSZ-0025 (maximum utilization), at -172 ps on the LK2 grant path into the priority counters.

Decision: ``STREAMS = 12``, the smallest count the architects accept, since even that stays above the
49,000-cell estimate. No function was cut or padded. At 12 streams the flat netlist has 57,668 cells and
7,600 um2, and the placed design 62,401 cells (see the placement record). The estimate of 49,000 placed cells is
therefore missed by about 27%, and the outline is sized from the measured area.
