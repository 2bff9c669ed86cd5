Release 1.0
===========

Release 1.0 of Variscite-L1PF holds both revisions of the block: the base (``l1pf``), whose feedback inputs are
read by nothing, and the final drop (``l1pf_final``), with accuracy feedback and the memory-pressure throttle.
Both have the same outline, pins and macro places. The release commit is ``d4fca8b``, named in the README. It
was first marked at ``b137468``; it moved because a clean rebuild showed that the final drop's signed-off rounds
had read a pin list that a clean checkout of that commit lacks (see Clean rebuilds below).

Allocation step 3 changed after the release, so that full streams of ready lines that the L1 never looks up are
reallocated (Variscite-L1PF plan, Filter and allocation). That RTL is not part of release 1.0. Since then the
base is signed off on it: ``make signoff`` from commit ``f330686`` ends SIGNOFF PASS with 28 checks passed (setup
+1.9 ps at SS, hold +0.7 ps at FF; runs: Allocation of full ready streams), and the project's own checks pass.
The final drop is not signed off on it; its last signed-off layout is the one below. The README states the
status of both.

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off
     - Layout and figures
   * - ``l1pf``
     - SIGNOFF PASS, 28 checks passed (``signoff run signoff/l1pf.toml --record``)
     - build/flow, runs: Second closure run of the base; setup +3.1 ps at SS, hold +3.5 ps at FF
   * - ``l1pf_final``
     - SIGNOFF PASS, 30 checks passed (``signoff run signoff/l1pf_final.toml --record``, commit ``7b38715``)
     - build/final_flow2, runs: Last round of the final drop; setup +0.5 ps at SS, hold +4.9 ps at FF

The project's own checks on the final layouts (scan flush of all 16 chains, SLVT share, frozen floorplan and
start, feed points, clock insertion of both domains) pass for both revisions, except the final drop's
utilization below.

Pending
-------

signoff/pending holds one row, a target of the specification that the project's own check measures:

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Reason
   * - ``final-utilization``
     - 56.97% of the free core area (12,069.8 um2 of cells), against 54%
     - Three different attempts missed it. Logic mapped for area reached 51.89% at global route but missed
       setup at SS by 558 ps (runs: Area mapping of the final drop). Scan chains ordered by leaf after the tree
       freed 184 um2 at global route (55.46%) and doubled the setup miss there (runs: Hold buffers and scan order
       of the final drop). Downsizing on the routed layout frees 166 um2 at most (56.2%) and breaks slew on 7,594
       pins (runs: Last round of the final drop). The design already has the 12 streams that are the smallest
       count the specification accepts.

The final drop is therefore handed off from its best routed layout, which is signed off by ``signoff`` but does
not meet the specification's utilization.

Hand-off
--------

- ``make views`` and ``make drop-views`` write, for each revision, the GDS, LEF, Verilog netlist, an SDC per
  mode, and a Liberty timing model and SPEF per corner, each corner in a session of its own. The final drop's
  LEF and both Liberty models are committed in views/l1pf_final, and sign-off compares them with the rebuilt
  ones.
- doc/integration.rst gives the pin map, clocks, port budgets, resets, the L2 contract, the assumed feedback
  encoding, power and IR-drop assumptions, and the known weaknesses.

Runs for this release
---------------------

- ``signoff run signoff/l1pf_final.toml --release`` on build/final_flow2: SIGNOFF PASS, 31 passed, its figures
  equal to runs/signoff.csv (record, 22 of 22).
- ``signoff run signoff/l1pf.toml --release`` on build/flow: SIGNOFF PASS, 29 passed, its figures equal to
  runs/signoff.csv (record, 20 of 20).
- ``.ci/run`` (``make ci``) on a clean clone of commit ``7b38715`` with an empty HOME: passed, in 25 minutes.
- In the existing builds, ``make gds views`` and ``make drop-gds drop-views`` ran synthesis again, since its
  script changed with the ABC script option, wrote the same netlists and rebuilt nothing else. The base's
  6_final.odb, .def and .v are byte for byte those that were signed off.

Clean rebuilds
--------------

runs/clean_rebuild.rst (runs: Clean rebuilds) holds these runs.

- Base: a fresh clone of commit ``1f8a0e9`` rebuilt the base through detailed routing and extraction and was
  stopped in the clock round; the same clone, brought to commit ``9f129c8`` (no stage input changed, and make
  reran no finished stage), ran ``make signoff`` to its end. Every stage's output is byte for byte that of
  build/flow, the SPEF files but for the date in their headers and the GDS but for its time stamps (KLayout
  finds the layouts equal). Sign-off: SIGNOFF PASS, 28 passed, record 20 of 20 equal; ``lock`` was not
  applicable there, since the clone's folder has no locked limits beside it. The project's own checks passed.
  The release commit changes no input of the base's stages (their stamps were computed again and are equal).
- Final drop: a fresh clone of commit ``9f129c8`` was started with the final drop's settings and ran through the
  swaps (5_5_eco); it was then brought to commit ``f9ec639``, whose stage inputs are the release commit's (the
  pin list included), and ran from the port round to the end of ``make drop-signoff``. Every stage's output is
  byte for byte that of build/final_flow2, the SPEF files but for their header dates, the GDS but for its time
  stamps (KLayout finds the layouts equal), and the func SDC view but for the order of its per-cell derates.
  Sign-off: SIGNOFF PASS, 30 passed, record 22 of 22 equal, ``rebuilt`` 3 of 3 against the committed views;
  ``lock`` was not applicable, as for the base. The project's own checks passed except utilization (56.97%),
  the pending row above.

Not run
-------

- The clean rebuilds ran without a copy of the locked limits beside the clone, so their sign-off did not run
  ``lock``; the release runs above, in the working repository, ran it (base 2 of 2, final drop 1 of 1 passed).
- ``signoff run --release`` was not run in the clean clones; their runs were ``signoff run`` with ``--out``, as
  ``make signoff`` and ``make drop-signoff`` call it.
