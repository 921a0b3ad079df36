Top closure on the rebuilt flow
===============================

The machine was replaced again, so both levels were rebuilt from committed files. This record
covers the slice's rebuild and sign-off run, the cause of the top's ECO crash, the late clock
leaf that set the cluster's skew, and the top's global route of 84c3d02.

Slice
-----

``make slice-early-views``, then ``make slice-gds slice-views`` on eight threads and ``make
signoff-slice`` with ``-j 4``. The slice files are those of a015957.

.. code-block:: text

   SIGNOFF PASS wb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.010141 hold_slack_ns=0.008323 timed_endpoints=25596 ...

The figures equal those of the two earlier rebuilds. The detailed route took 40.7 minutes and
18.7 GB, and the sign-off run 13 minutes. ``make handoff-slice`` wrote every view of the slice and
read each back (GDS, LEF, both netlists, SPEF, Liberty at SS, TT and FF).

ECO crash
---------

The top's first ECO on its routed database ended on signal 11 after the router found 753 nets
with broken connectivity (runs/top_next_build.rst). The ECO stage finds the nets to draw again by
comparing each net's pins before and after the repairs, and it compared only the cell, the pin
name and the cell's place. Timing repair resizes cells in place, so a net on a resized cell kept
its old wires, which no longer reach the new cell's pin shapes. The stage also locked cells through
handles taken before the repairs, which point at nothing once repair removes a buffer.

The comparison now includes the cell's master and orientation, cells are found again by name
after the repairs, and only cells that keep their master are locked, so that a resized cell can
be legalised (d518c57). This cause was found by reading the stage, not by reproducing the crash.
A small trial on the slice's routed database did not reach the router: its timing repair stopped
in the incremental global route (RSZ-0074 on a 24-pin fanout net), so the trial says nothing about
the fix. The top's ECO on its new route is the test.

Cluster skew
------------

The clock tree stage of the committed flow with the final slice views gave 140.4 ps of skew among
the top's registers at SS, but 99.5% of them arrived within 452.1 to 522.2 ps. The five latest
shared one leaf buffer at (88.7, 201.7) um, fed over about 125 um by a repair buffer:

.. code-block:: text

   586.8 ps  u_config_ctl/power_down_q
   586.9 ps  u_config_ctl/check_count[2]
   592.5 ps  u_power_seq/u_sync_rail_good/stage_meta
   592.5 ps  u_power_seq/u_sync_rail_good/stage_out
   clkbuf_leaf_167_ctl_clk_regs  BUFx12f  (88.7, 201.7)   fanout 7
   wire16045                     BUFx16f  (213.3, 194.1)  fanout 6

The placer had pulled the ``pwr_rail_good`` synchroniser to its pin on the west edge, at x = 11
to 15 um, and the tree builder gave it and the nearest sequencer and configuration registers one
leaf between them. The input is asynchronous under a 1,250 ps bound, so the synchroniser now
stands at the median place of the sequencer's registers, (232.8, 183.4) um, before the electrical
repair of detailed placement (84c3d02). The leaf balancing of 5e50b9d, which made the skew worse
at global route, is taken out (d518c57).

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree, before
     - clock tree, 84c3d02
     - global route, 84c3d02
   * - top registers at SS
     - 452.1 to 592.5 ps
     - 449.5 to 544.0 ps
     - 481.0 to 572.3 ps
   * - skew of the cluster at SS
     - 141.0 ps
     - 94.9 ps
     - 91.3 ps
   * - latest late arrival at SS
     - 622.2 ps
     - 571.2 ps
     - 600.9 ps
   * - skew of the cluster at FF
     - 126.9 ps
     - 80.1 ps
     - 82.9 ps
   * - port registers from the top mean
     - +46.4 ps SS, +55.1 ps FF
     - +33.4 ps SS, +34.3 ps FF
     - +34.2 ps SS, +40.7 ps FF
   * - setup WNS at SS
     - -1.0 ps
     - -1.5 ps
     - +5.5 ps
   * - hold WNS at FF
     - +4.9 ps
     - +4.8 ps
     - +10.0 ps

The "before" column is the first clock tree stage of this session, on the flow of d518c57 with
the final slice views. These figures come from the flow's own stage reports with estimated
parasitics. The cluster's targets (100 ps of skew and 595 ps of latest arrival, judged by
scripts/clock_insertion.tcl on the routed database) and the port registers' 30 ps remain to be
judged on the routed top.

Global route
------------

``make top-groute`` on eight threads ran on the final slice views and took 40.0 minutes, with no
overflow (M4 the fullest layer at 25.3%). Setup at SS is +5.5 ps, where the same flow with the
synchroniser at its pin and the slice's clock-tree views gave -49.6 ps. That path ran from slice 1's
``req_ready`` through the crossbar's output stage into ``head_slice_q`` of fabric port 0, and its
capture register sat on the free tree behind four delay buffers.
