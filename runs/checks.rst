The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input that it must reject. The inputs were made by short
scripts in a scratch folder, which are not kept; the commands and the checks' own lines are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scripts/check_utilization.py
     - the global-route database of the 500-row outline
     - ``utilization: FAIL, 56.91% lies outside 45.0 to 54.0%``
   * - scripts/check_vt.py
     - a copy of the placed base with every other cell swapped to its SLVT twin (``dbInst.swapMaster``)
     - ``vt: FAIL, SLVT share 50.86% is over 35.0%``
   * - scripts/clock_check.tcl
     - a copy of a tree database with the 12 ``axi_clk`` root delay buffers removed and their loads joined to
       the port net
     - ``clocks: axi_clk mean minus clk mean at slow: -271.1 ps`` and ``clocks: FAIL the gap at slow is over 30
       ps``; the same database with the buffers passes at 17.5 ps
   * - ``make power-sources-check``
     - feed points generated from the 500-row grid, compared with the committed ones of the 528-row grid
     - ``cmp`` reports ``differ: byte 253, line 4`` and exits 1
   * - SDC name guard (``read_constraints`` in flow/common.tcl)
     - a copy of constraints/func.sdc that names ``train_readyx``
     - the stage stops: ``constraints/../build/badinputs/func_bad.sdc: [WARNING STA-0366] port 'train_readyx'
       not found.``
   * - tests/scan/run.sh
     - a chain file with two flops of chain 3 swapped; a database with one SI link of chain 7 bypassed
     - the first fails the structure check (``order differs at position 10``); the second fails it
       (``length differs from the chain file``) and the shift (``SCAN FAIL: 1 of 16 chains``)
   * - tests/seeds/run.py (``make seeds``)
     - ``--tests nosuch``, a run that the bench rejects; ``--plusargs +period_ns=0``, a clock of no period;
       ``--timeout 0.05`` on ``reset_core``
     - each run is listed FAIL and the script exits 1, with ``BENCH FAIL cycle 267: unknown test nosuch``,
       ``%Error-DIDNOTCONVERGE: ... Inactive region did not converge`` and ``time-out after 0.05 s`` as the
       messages of the table
   * - scripts/check_frozen_floorplan.py (``make final-frozen``)
     - a copy of flow/l1pf_floorplan.def with the check-bit macro one row higher (y 1104 to 1374), compared with
       the 522-row base placement
     - ``frozen: FAIL u_line_store.u_check.u_macro is ('fakeram7_128x64', 18690, 1104, 'MY'), frozen
       ('fakeram7_128x64', 18690, 1374, 'MY')`` and exit 1; the committed DEF passes on the same placement
   * - scripts/endpoint_units.py (``make setup-endpoints``)
     - an endpoint list with a line of three fields
     - ``endpoint_units: unparsed line: -5.0 clk a/CLK`` and exit 1

Not shown to fail: the power-grid guard of flow/pdn.tcl (``check_power_grid`` on each net), and
scripts/density_map.py and scripts/check_floorplan.py on a bad placement in this session (the density check
failed on a real placement, see signoff/pending).

No clock-slew script is written: the SDC sets no clock-path transition limit. Sign-off's ``clocks`` check
measures clock slew against its own 60 ps and fails (signoff/pending).
