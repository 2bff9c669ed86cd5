Bench seed sweep
================

Sign-off runs each of the twelve bench runs of design.json on one seed. We ran all twelve on 20 more seeds
(21 to 40) with ``make seeds``, which builds the bench with sign-off's simulator and options (Verilator,
``--timing``, ``-O1``) in build/seeds and runs three at a time. A run passes only when it ends with
``BENCH PASS``; a crash, a time-out or a log without that line fails. The RTL is that of the freeze
(``0554c85``), unchanged throughout. The sweep ran on the bench of ``2be7284`` first, and then, as ``make seeds``
at commit ``cdacc45``, on the bench of ``e2031d1`` with the fixes below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Failing seeds, bench of ``2be7284``
     - Failing seeds, bench of ``e2031d1``
   * - workload
     - 21, 37
     - none
   * - ids
     - none (41 fails, outside the sweep)
     - none (41 passes)
   * - reset_core
     - 23, 30, 36, 39
     - none
   * - predict, ecc, hitqueue, stale, inval, random, latency, reset_axi, reset_both
     - none
     - none
   * - all runs
     - 234 of 240 pass
     - 240 of 240 pass

Seeds 1 to 40 of every run, the twelve of sign-off included, pass on the bench of ``e2031d1`` (480 runs),
and so do ``ids`` at seed 41 and ``reset_core`` at seed 27. A second sweep of ``workload`` on seeds 1 to 300,
and of ``reset_core`` and ``reset_both`` on seeds 1 to 100, passed on the same bench with its fixes in place.

.. list-table:: Figures over seeds 21 to 40
   :header-rows: 1

   * - Figure
     - Bench of ``2be7284``
     - Bench of ``e2031d1``
   * - workload issue and delivery interval (cycles)
     - 2.000, but 2.001 at seed 21 and 2.105 at seed 37
     - 2.000 on every seed
   * - ids issue interval at L = 100 (cycles)
     - 3.236 to 3.249, and 3.421 at seed 41
     - 3.218 to 3.249, and 3.249 at seed 41
   * - reset_core lookups during the sweep (more than 20 required)
     - 4 to 100
     - 86 to 100
   * - reset_both lookups during the sweep
     - 56 to 176
     - 178 to 200

Stranded ready lines
--------------------

The ``ids`` run at seed 41 printed::

    BENCH FAIL cycle 4053: issue interval 3.421 at L2 latency 100 is slower than 32/(L+4)

We dumped the run and sorted the 2,401 cycles of the rate window. The IDs were free and no slot was pending in
1,382 of them, against 74 at seed 5, which measured 3.245. The engine was short of slots, not of IDs. Five of
the 40 slots of the five streams stayed ready through the whole window (slots 24, 26 and 35 from cycles 910 to
930, slot 3 from 1578 and slot 13 from 1966). Lane 1 of the bench's lookups had taken those lines off its list
of filled lines, and was answered miss, either before the line was sure to hit (cycle f+8) or for want of a
hit-queue credit. Lane 1 never asked again, so the lines held their slots. The engine did what the
specification says in each step, since an early lookup may miss and a lookup refused for a credit leaves its
slot ready.

The ``workload`` failures at seeds 21 and 37 have the same cause. At seed 21 one candidate (line
``a800100740``, cycle 815) was dropped by allocation rule 3, because stream 1 held four stranded ready lines,
one locked slot and three busy ones. At seed 37 five slots of stream 2 were stranded, and one candidate in four
of that stream was dropped from cycle 777 on. Each dropped candidate is an issue and a delivery missing from the
window, so both intervals went above 2.0.

The specification stated the two request rates without saying that they need a pending slot whenever an ID is
free. We derived the slot limit and wrote it into Variscite-L1PF interface, L2 request. A slot is out of use for
at least L+16 cycles, so S streams carry at most 8S/(L+16) requests a cycle, and a line that is never looked up
keeps its slot. At L = 100 the IDs set the rate from 5 streams on, and ``ids`` runs 5, so its bound of
104/32 with 2% for the L2 model's fill port stays as it was. The bench now retries a lane-1 lookup of a listed
line as it does on lane 0.

With that retry in place, ``workload`` at seed 26 still measured 2.001. Its lookups started 100 cycles after the
traffic, which left about seven of a stream's eight slots busy with lines waiting for the hit queue, and one
candidate found no free slot (cycle 1705). Lookups now start after 60 cycles, and a candidate dropped for want
of a free slot inside the window fails the run as a case not reached, because the rate of one issue every two
cycles holds only while every candidate is placed.

Lookups during the sweep
------------------------

The ``reset_core`` run requires more than 20 lookups during the table sweeps that follow its four resets in
traffic. At seeds 23, 36 and 39 it made 4 to 7::

    BENCH FAIL cycle 12303: test did not reach its case: lookups during the sweep

The lookups of the sweep are lines that were left unread for 10 cycles when the reset came. At seed 39 the
bench's list held 2 to 4 lines at the four resets, none old enough, while at seeds that pass it held 130 to
190. Lookups now pause for 60 cycles before each reset in traffic, which leaves 86 or more over the four sweeps.

The seed that was reported with this failure, 27, passes on the RTL of the freeze with 52 lookups. It passes in
the same way on the bench and RTL of ``6c45da7`` and of every later commit we built, and fails on
``28f860a`` and ``9524764`` with a different message, a request for a stream other than the one the bench
expected, which ``6c45da7`` addressed in the bench and the model. We did not find a build in which seed 27 fails
for want of sweep lookups, so the cause of that report is not found. The failures at 23, 36 and 39 have the
cause above.

AXI request in the second cycle of a core reset
-----------------------------------------------

``reset_core`` at seed 30 printed::

    BENCH FAIL cycle 3457: read of 018 answered 2, expected OKAY

``rst_n`` was first sampled low in cycle 3348. ``axi_arready`` was still high in cycles 3349 and 3350, because
the AXI ready signals fall in the third cycle, and the read of ``ISSUE_COUNT`` was accepted at the ``axi_clk``
edge that ends cycle 3350. The engine answered SLVERR in cycle 3353, as the interface requires for a transfer
taken in those cycles. The bench counted a request as caught only when accepted by cycle r+1, and now counts
one accepted by r+2, which requires SLVERR there and gives a write accepted there no effect.

Sign-off on the new bench
-------------------------

``signoff run signoff/l1pf.toml --only lock,design,bench,coverage,mutants`` on the bench of ``e2031d1`` ended
SIGNOFF PARTIAL with every check that ran passed: bench 16 of 16, coverage, and mutants at 29 of 30 (96.7%, at
least 85) and 20 of 20 in control logic. The one survivor is new::

    survivor 1 (all): rtl/l1pf_issue.sv:106: u_issue.counter_lower[45] stuck at 1 in '~counter_lower[other][stream]',
    in the logic of u_issue.g_variant[0].g_winner[9].beaten

With the earlier bench, sign-off's runs caught it in ``random`` at seed 8. We built that mutant by hand and ran ``random`` on
seeds 1 to 40: it fails at 7 seeds with either bench (8, 10, 21, 25, 28, 33 and 40 before, 3, 7, 14, 25, 26,
36 and 38 now), so the kill was a matter of the seed, and the new traffic moved it. The mutant lets stream 9
win the issue choice over stream 3 when stream 3 has the higher or equal counter. It shows only when streams 3
and 9 both have a pending slot and no stream from 4 to 8 has one whose counter is at least stream 9's. No
directed case of the bench makes that state: its issue-order cases leave pending slots in the five newest
streams, or in every stream with counters that rise with the stream number. A case with pending slots in two
streams only, the lower-numbered one at the higher counter, is still to be written, and the survivor stands
until then.

Not run
-------

The sweep ran on RTL only. No seed other than sign-off's was run on the synthesized or final netlists, and
sign-off's other checks were not run on the new bench.

On the RTL of the delayed table write
-------------------------------------

The same sweep ran again (``tests/seeds/run.py --jobs 2 --seeds 21-40``) at commit ``3bbe914``, whose RTL is the
stream table's delayed write and registered victim rule (``cb58520``) and whose bench holds the fixes above and
the background-issue checks that kill the issue mutant. All 240 runs passed. The workload's intervals stayed at
2.000 on every seed, the lookup latency at 3 and the prefetch latency at 7 (8 in ``predict``, for a second
candidate).

On the RTL of the second closure run
------------------------------------

The sweep ran again (``tests/seeds/run.py --jobs 8 --seeds 21-40``) at commit ``3af0f1e``, whose base RTL holds
the request registers on an enable (``7fbd59d``). All 240 runs passed, with the workload's intervals at 2.000,
the lookup latency at 3 and the prefetch latency at 7 on every seed.

On the RTL of allocation step 3, both revisions
-----------------------------------------------

At commit ``fcc03f2`` (allocation step 3 in the RTL, the bench and the model), ``make seeds`` ran the base's
twelve runs on seeds 21 to 40, and ``make drop-seeds`` ran every run of both design files, 19 in all, on the
final drop (design_final.json, define ``L1PF_FINAL``) on the same seeds, three at a time. The base passed 240 of
240 and the final drop 380 of 380, so ``ecc``, ``hitqueue``, ``stale``, ``inval``, ``latency``, ``reset_axi``
and ``reset_both``, which the final drop's sign-off does not run, passed on it 20 times each. The workload's
intervals stayed at 2.000 on every seed, with the lookup latency at 3 and the prefetch latency at 7 (8 in
``predict``, for a second candidate).

Before the bench followed step 3, the same final-drop sweep on the RTL of ``37dc3e5`` passed 232 of 380: its
runs failed on the bench's old allocation shadow ("request for line ... that no slot holds as pending") and
``fb_count`` on its saturation phase, which assumed that a full ready stream keeps its lines. On the RTL before
step 3 (``83f08a2``) that bench passed 380 of 380.

With the lookup rule of step 3
------------------------------

At commit ``82d9bf0`` (step 3 passes over a full stream only for a lookup in LK2 that names one of its lines,
with the bench and the model), ``make seeds`` passed 240 of 240 and ``make drop-seeds`` 380 of 380, the same
runs on the same seeds as above. The workload's intervals stayed at 2.000 on every seed of both revisions, the
lookup latency at 3, and the prefetch latency at 7 (8 in ``predict``).

On the bench of the lookahead choice case
-----------------------------------------

At commit ``860e139`` (the RTL of ``82d9bf0``, and a bench whose background-issue check sets aside the slots of a
stream at its lookahead and whose ``fb_inflight`` holds the case of Bench of the final drop, Background choice
beside a stream at its lookahead), the base's twelve runs passed 240 of 240 on seeds 21 to 40
(``tests/seeds/run.py --jobs 4 --seeds 21-40``), and every run of both design files passed 380 of 380 on the
final drop on the same seeds (``tests/seeds/run.py --design design_final.json --runs-of
design.json,design_final.json --jobs 10 --seeds 21-40``, the runs of ``make drop-seeds`` ten at a time). The
workload's intervals stayed at 2.000 on every seed of both revisions, the lookup latency at 3, the prefetch
latency at 7 (8 in ``predict``), and the final drop's throttle intervals at 4.000 and 16.000. ``fb_inflight``
met the new case on every seed, with 6 cycles owed beside a stream at its lookahead, 5 of them after a take.
