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

The "before" column is the first clock tree stage of this rebuild, on the flow of d518c57 with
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

Detailed route
--------------

``make top-route`` on twelve threads ran on that global route to the router's own end, with no
violation left, in 81.3 minutes and 31.1 GB at its peak (105.7 minutes for the route of a9d8807).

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
   * - violations
     - 34,568
     - 5,574
     - 3,415
     - 132
     - 6
     - 6
     - 0

Routed timing
-------------

The routed database was extracted and timed in the functional mode with the ECO stage's settings
(the SPEF of its first round, scan enable and test mode free). The stage report of the flow gives:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS
     - +0.8 ps
     - +292.6 ps
   * - hold WNS
     - +6.2 ps
     - -29.5 ps, 24 endpoints
   * - top registers
     - 390.2 to 529.8 ps
     - 259.6 to 372.8 ps
   * - skew of the cluster
     - 139.6 ps
     - 113.2 ps
   * - port registers from the top mean
     - -62.6 ps
     - -56.3 ps
   * - slew and fanout misses
     - 43 and 3
     - not read

Setup holds on the extracted wires, but the clock figures are worse than on estimates. The seven
worst hold misses end in the sequencer's status registers (``slice_state_q``, ``slice_idle_q``),
whose clock arrives at 392.8 ps at FF against a top mean of 318.7 ps:

.. code-block:: text

   u_iso_clamp1/isolate_q -> u_power_seq/slice_state_q[0]/SI        -29.5 ps
   u_iso_handshake0/isolate_q -> u_power_seq/slice_state_q[1]/D     -14.9 ps
   u_slice_clock3/enable_q -> u_power_seq/slice_state_q[4]/SI       -14.7 ps

The other 17 are fabric port data entries and one crossbar register, each within 3.6 ps. The
status registers' clock path on the extracted wires ends much as the rail synchroniser's did
before its move. A repair buffer on a long branch feeds one leaf buffer with nine registers, and
that leaf alone takes 61.1 ps:

.. code-block:: text

   clkbuf_4_0_0_ctl_clk_regs     BUFx12f   300.4 ps
   wire16103                     BUFx16f   325.5 ps   fanout 5, 42.9 fF
   clkbuf_leaf_173_ctl_clk_regs  BUFx12f   386.6 ps   fanout 9, 23.4 fF
   u_power_seq/slice_state_q[0]  CLK       392.8 ps

The status registers sample each slice's state and idle outputs, and the placer spreads them
towards their slices, so one leaf spans them. The free tree also carries seven delay buffers
(``delaybuf_15`` to ``delaybuf_21``) in this build against four in the build before the move. The
next build should place the status registers with the rest of the sequencer, as the synchroniser
now is, and judge the leaf on the extracted wires. This has not been tried.

ECO on the routed database
--------------------------

With the fix of d518c57 the ECO stage repaired 43 slew and 3 fanout misses (6 cells resized, 52
buffers), 11 setup endpoints (3 cells resized) and 220 hold endpoints with its 5 ps margin (102
buffers), and drew 315 nets again. No net was reported broken this time, so the first crash's
cause is gone. The router then found 334,404 violations at 10% of its first pass, and 2.17 million
at 30%, and was stopped.

Its track assignment had laid about 735,000 wires, as many as the whole route, because the routed
database keeps every net's guides. The stage now clears the guides of every net that keeps its
wires. The next run laid 2,634 wires, for the changed nets alone, but again counted 334,410
violations at 10% of the first pass, so the count comes from the wires that were read back.

``drt::check_drc`` on the routed database in a fresh session, over one 60 x 60 um window of the
spine at (300, 200) um, finds 119 markers where the router ended with none: 83 end-of-line
keep-out, 22 metal spacing, 8 end-of-line spacing, 4 corner spacing and 2 minimum width, on M2 and
M3. 114 of them lie within one net, in notches 8 to 18 nm wide. The same check on the slice's routed
database, over a 60 x 60 um window at (10, 60) um, finds 186 markers of the same kinds (117
end-of-line keep-out, 25 metal spacing, 20 end-of-line spacing, 14 corner spacing, 10 minimum
width), 163 of them within one net, and the slice's final GDS passes the sign-off's DRC. The
markers therefore come from reading the router's wires back, not from the layout that the
sign-off judges. One of them on the top lies between a V1 and a V2 via 36 nm apart on a short M2
segment of ``u_crossbar/g_output[1].u_output/net5482``. The same read-back stopped the slice's
ECO (826,942 markers in a fresh session), which is why that ECO only swaps thresholds. Why the
router's own count differs from its read-back has not been traced. Two ways
remain for the top: run the ECO's repair and incremental route in the route stage's own session,
or route every net again from the ECO's guides in a fresh session, at the cost of a second whole
route. Neither has been tried. The top has no final database of this build, and its sign-off run
has not been made.

Power cycle on the routed netlists
----------------------------------

``make scripts-power SCRIPTS_POWER_TOP=build/top/9_route.odb`` ran the power cycle on the top's
routed netlist of 84c3d02, before any ECO or fill, with the slice's final netlist. The slices'
registers and latches start unknown at power-up.

.. code-block:: text

   power cycle: PASS, 840 cycles, 59 writes and 28 reads checked, slice registers unknown at
   power-up, slice outputs unknown for 203 cycles with every functional output known, queues
   empty at isolation, every DRAM held in self-refresh until its slice started, all four ports
   taking commands from cycle 555

The top's netlist is not a final one, since the top has no final database of this build, so the
power cycle on both levels' final netlists is still to be run.

``make scripts-fault-power`` on the same databases still fails on both bad inputs:

.. code-block:: text

   power cycle: FAIL, dfi0_wrdata_en is unknown past the clamps while slice 0 is unpowered (50 errors)
   power cycle: FAIL, slice 0 holds 4 queued writes when isolation is applied (8 errors)

Status registers with the sequencer (rejected)
----------------------------------------------

A trial moved the sequencer's status registers (``slice_state_q``, ``slice_idle_q``) with the rail
synchroniser to the median place of the sequencer's other registers, (200.3, 188.1) um, and was
judged at the clock tree stage, on the final slice views throughout:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - 84c3d02
     - status registers moved
   * - top registers
     - 449.5 to 544.0 ps
     - 449.5 to 558.5 ps
   * - skew of the cluster
     - 94.9 ps
     - 109.5 ps
   * - latest late arrival
     - 571.2 ps
     - 586.5 ps
   * - port registers from the top mean
     - +33.4 ps
     - +38.7 ps

The latest registers were then the isolation registers of handshakes 5 and 6 (558.5 ps), on one
leaf with 17 registers at (454.6, 207.4) um, and sequencer and configuration registers behind the
repair buffer ``wire16146`` (536 ps). The tree builder spans the sparse registers in the band
between the spine and the slices with long leaves wherever they stand, so moving one group only
moves the late leaf. The change was not kept. A fix belongs in the tree's leaves over that band.

Own checks on the routed top
----------------------------

``make scripts-slvt`` and ``make scripts-scan`` ran with ``SCRIPTS_TOP_DB=build/top/9_route.odb``:

.. code-block:: text

   slvt share: PASS, wb_slice final.odb, 9248 of 53166 cells SLVT, 17.4% against at most 35%
   slvt share: PASS, kunzite_wb 9_route.odb, 16162 of 76801 cells SLVT, 21.0% against at most 35%
   scan flush: PASS, 4 chains, longest 1454 registers, 96 bits each        (slice)
   scan flush: FAIL, compile                                               (cluster)

The slice's flush passes. The cluster's netlist from the routed database does not compile,
because some of the clock tree's cells there share their names with nets (``clock_delay16436``,
``slice_trunk16107``, ``south_tree16132``), which the final stage renames. The cluster's flush
therefore waits for the top's final database, and was not judged on this build.
