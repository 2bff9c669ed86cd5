Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 16 streams, 258 x 129 um
     - ``1bd4104`` parent
     - detailed placement, stopped by RSZ-0025
     - -172
     - -79,142
     - not reached
     - not reached
     - not reached
     - 10,338
     - First synthesis and the stream count
   * - 12 streams, 270 x 135 um, clean checkout
     - ``9524764``
     - detailed placement
     - +7.5
     - 0
     - -11.2 (FF, before the tree)
     - not reached
     - not reached
     - 8,896
     - Placement of the base at 12 streams
   * - 12 streams, clock tree
     - ``996107f``
     - clock tree with repair
     - -142.0
     - -6,851
     - -6.9 (FF)
     - not reached
     - not reached
     - not recorded
     - First clock tree
   * - 12 streams, 270 x 135 um
     - ``996107f``
     - detailed placement
     - +18.8
     - 0
     - -11.8 (FF, before the tree)
     - not reached
     - not reached
     - 8,822
     - Placement of the base at 12 streams
