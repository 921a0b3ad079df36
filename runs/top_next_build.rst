Top rebuild with the closure fixes
==================================

The build folder of the earlier runs was lost with the machine, so both levels were built again
from committed files. The slice came back from synthesis to sign-off unchanged, and the top was
built from synthesis with the fixes of its global route: an enable register for each slice clock
gate, AO221 barred, the register tree's leaves balanced to a target, and the enable copies placed
in their channels. The top was placed on the slice's clock-tree views and routed with no violation left.
Its ECO and sign-off were not run.

Slice
-----

``make slice-views slice-gds`` on eight threads, then ``make signoff-slice`` with ``-j 6``, on
the slice files of a015957 (unchanged since).

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis to clock tree
     - about 12 minutes
   * - global route
     - 19.5 minutes
   * - detailed route
     - 49.6 minutes, 18.7 GB, no violation left
   * - ECO, final, views, GDS
     - 4 minutes
   * - sign-off run, ``-j 6``
     - 22 minutes

.. code-block:: text

   SIGNOFF PASS wb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.010141 hold_slack_ns=0.008323 timed_endpoints=25596 ...

The figures are those of the fifth whole run (+10.1 ps setup at SS, +8.3 ps hold at FF), so the
rebuild repeats exactly on eight threads.

Slice clock-gate enable
-----------------------

At the clock tree of the first try, the copy of slice 7 missed setup at SS by 92.3 ps, about as
the single register had (-79.5 ps at global route of 135cb4d):

.. code-block:: text

   u_power_seq/timer_q[3]  ->  u_slice_clock7/enable_q      -92.3 ps
   wire5554   BUFx12f  175.3,   8.1     188.7 ps
   wire5550   BUFx12f  395.3, 187.7     274.4 ps

The copies stood beside their gates at mid-height in the channels. The next-state net reaches all
eight, so its Steiner tree ran across the slices at mid-height, where no repeater can stand, and
the legaliser pushed the repeaters into the strip under the slices and the spine above them. The
wire to slice 7 went down and up the channels, about 1,200 um against 650 um by the spine. The
copies now stand at the top of their channels, under the spine, and the gates stay beside the
slice pins (a9d8807). At global route of that build no enable path is among the failing ones.

Clock tree and global route
---------------------------

``make top-groute`` on six threads, with the slice views of its clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - committed flow, global route of 135cb4d
     - first try, clock tree
     - a9d8807, clock tree
     - a9d8807, global route
   * - setup WNS at SS
     - -96.4 ps
     - -92.3 ps
     - -23.9 ps
     - -47.2 ps
   * - hold WNS at FF
     - +9.7 ps
     - +4.3 ps
     - +4.4 ps
     - +9.6 ps
   * - skew of the cluster at SS
     - 114.4 ps
     - 84.5 ps
     - 116.0 ps
     - 149.1 ps
   * - latest late arrival at SS
     - 628.7 ps
     - 566.2 ps
     - 595.3 ps
     - 648.5 ps
   * - port registers from the top mean
     - +48.2 ps
     - -34.1 ps SS, +37.8 ps FF
     - -39.5 ps SS, +32.1 ps FF
     - -53.6 ps SS, +46.5 ps FF
   * - hold buffers at the clock tree
     - 3,328
     - 3,295
     - 2,920
     - 1,709 more in the stage
   * - overflow
     - 0
     - not run
     - not run
     - 0

The leaf balancing in the clock tree stage (target at the 80th percentile of the register
arrivals, port leaves 20 ps before it) gave 84.5 ps of skew on the first try and 116.0 ps on the
second, whose placement differed only by the enable copies. At global route the skew is 149.1 ps
and the latest arrival 648.5 ps, both worse than the committed flow's, and the port registers
spread to -53.6 and +46.5 ps. This is the fourth failed try on the port registers and on the
cluster's skew. The worst setup paths at global route run from slice 0's outputs into the head
registers of fabric ports 0 and 3 (-47.2 ps), on the slice's clock-tree view, and the status
synchronisers meet their 1,250 ps bound. The global route took 53 minutes on six threads with no
overflow, M4 the fullest layer at 25.4%.

Power cycle from unknown
------------------------

``scripts/power_cycle.sh`` now brings the slices' registers and latches back from VDD_SW as
unknown, and keeps the random start behind ``POWER_START=random``. On the synthesized netlists of
both levels (no scan chains, no clock tree) it passes:

.. code-block:: text

   power cycle: PASS, 840 cycles, 59 writes and 28 reads checked, slice registers unknown at
   power-up, slice outputs unknown for 203 cycles with every functional output known, queues
   empty at isolation, every DRAM held in self-refresh until its slice started, all four ports
   taking commands from cycle 555

It has not run on the final netlists, and ``make scripts-fault-power`` has not run, since both
need the top's final database.

Not run
-------

The top's ECO, final stage, GDS and sign-off run were not run on this build, nor the cluster
scripts (insertion and skew on the routed database, flat timing, IR sums).

Detailed route
--------------

``make top-route`` on twelve threads ran on the global-route database of a9d8807 (flow of 5e50b9d)
to the router's own end, with no violation left, in 105.7 minutes and 32.2 GB at its peak. The
first passes leave fewer violations than on the flow of 135cb4d with AO221 (41,454 and 8,608):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 35,359
     - 5,789
     - 3,341
     - 96
     - 17
     - 16
     - 16
     - 0

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 142059 um^2 59% utilization.

This is the top's first whole detailed route. On its extracted wires, before any repair, the
ECO stage reads the functional mode at -41.2 ps of setup at SS and -9.3 ps of hold at FF, and
finds 47 slew, 2 fanout and 1 capacitance misses, which it repairs with 7 resized cells and 60
buffers. After its timing repair it drew 327 nets again, and the router's incremental run then
reported broken connectivity on 753 nets and ended on signal 11 after 40 minutes, at 42 GB, so the
stage left no database. Its cause has not been traced. The final stage, GDS and sign-off run
were not reached, and the violations of the early passes were not binned by zone.

.. code-block:: text

   eco func: 327 nets to route again
   Error: checkConnectivity break, net ahb_haddr[10]
   Command terminated by signal 11

.. code-block:: text

   eco func: routed timing before repair
   worst slack max -41.15
   worst slack min -9.28
