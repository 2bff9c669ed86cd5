First synthesis of the final drop
=================================

We synthesized the final revision once, flat, with flow/synth.tcl run from a copy whose ``set top`` line names
``l1pf_final`` and with ``FLOW_RTL`` taken from design_final.json. The flow itself still builds the base only.
A second run kept the hierarchy (``FLOW_SYNTH_HIER=1``) for the counts by unit. The base figures come from the
same script on the RTL of ``2be7284``, which gives the netlist of the base's runs (66,574 cells). The RTL of
the final drop is that of ``5a22816``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Flip-flops
     - Clock gates
   * - base, ``2be7284``
     - 66,574
     - 8,289.8
     - 9,105
     - 92
   * - base, ``5a22816`` (``FEEDBACK`` = 0)
     - 66,040
     - 8,248.7
     - 9,105
     - 92
   * - final drop (``l1pf_final``)
     - 72,404
     - 8,927.7
     - 9,574
     - 105

The final drop adds 5,830 cells (8.8%) and 638 um2 (7.7%) to the base. With the hierarchy kept,
``l1pf_accuracy`` has 6,349 cells (693 um2) and ``l1pf_throttle`` 32. Yosys's check found no problem in the
final netlist::

    Checking module l1pf_final...
    Found and reported 0 problems.

The base netlist is not the same file as before, although the base's logic is. A first version of the hooks
gave 66,785 cells, and a test that only added two unconnected ports to ``l1pf_regs`` gave 66,857. ABC maps the
same logic differently when its nets come in another order, so no change to the text of a base module keeps the
netlist byte for byte. We kept the base's statements as they were and put every new one under ``FEEDBACK``,
then proved the base of ``5a22816`` equivalent to the RTL of ``2be7284`` with Yosys (``equiv_make``,
``equiv_simple``, ``equiv_induct``) after ``proc``, ``flatten`` and ``memory -nomap``:

::

    Found 13824 unproven $equiv cells in module equiv:
    Proved 13824 previously unproven $equiv cells.
      Of those cells 40912 are proven and 0 are unproven.
      Equivalence successfully proven!

For that proof the macros were cut out (their outputs made shared inputs and their inputs compared outputs,
``expose -cut``), and the ICG cell was modelled as a wire, so the gate enables were compared only where they are
named signals of both designs. No clock-gate enable of the base changed.

Other results on ``5a22816``:

- ``verilator --lint-only -Wall``: the final revision shows only the base's own warnings (``scan_in``,
  ``t5_first``, the unused rows of ``counter_lower``). The base adds unused-signal warnings for the feedback
  ports of ``l1pf_issue`` and ``l1pf_regs`` and their tie-offs, which it does not read.
- ``signoff run signoff/l1pf.toml --only lock,design,bench``: lock, design and all 16 bench items passed
  (train, issue and delivery intervals 2.000, lookup latency 3, prefetch latency 7).

Not run: placement, timing and every later stage of the final revision, because the flow has no top override
yet and the final revision has no sign-off configuration; and any bench of the final revision, whose testbench
is written separately from the specification. The timing of the new path into the T6 take (a population count
of eight slot states and a compare, then a 12-way select by the direct or chosen stream) is therefore unknown.
