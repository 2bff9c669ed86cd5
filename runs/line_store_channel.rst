Line-store channel and the first global route
=============================================

The first global route ran on the tree of the RTL of ``9524764`` on the 500-row outline, with the line-store
columns 12 um apart as the plan first had them. Global routing did not converge: the congestion iterations
ended with 5,131 overflows on M4 and M6, in and under the channel. Some 2,000 macro pins of the four data
macros open into that channel, and the write fan-out, the read mux and the check-bit logic all stand there.

We moved the west column onto the core's west edge, which widened the channel to about 30 um on that outline
(45 um on the present one), and moved the west pins clear of the column. Global routing then had no overflow,
and it took 2 min 49 s.

The same run showed two further faults, which later runs took up:

- After the tree, setup was -70.9 ps at the slow corner with a TNS of -3,132 ps, all on clock-gate enables
  (runs: Clock tree and clock-gate enables).
- The repair after global routing added 891 hold buffers, after which the incremental route stopped on
  congestion (GRT-0116). A whole new route of the repaired design converged in under 3 minutes, so the stage now
  routes afresh after repair. Timing on that new route read -341 ps of setup and -49.8 ps of hold at the fast
  corner, against the route that the repair had seen. The routed utilization was 56.9% of the free area
  (scripts/check_utilization.py on that database), over the 54% target, which set the outline's sizing on the
  routed layout.

Detailed routing of that database was started and stopped after two hours, in its third iteration with 3,409
violations left, because it held 26 GB that the next run needed. Figures in this record come from the stage
reports of those runs; the databases were not kept.
