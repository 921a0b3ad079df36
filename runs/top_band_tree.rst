Band clock tree, spine row and outline
======================================

The sign-off run on the final database of 01fb4c5 ended SIGNOFF FAIL with 21 checks passed. Its
open and failed items after the pending rows were cleared were the port registers' clock skew,
four slew pins, eight routing shorts, the die-area goal and the missing record row. This record
gives the cause of each and the fix in commit 0ac5730, which the top was built again with from
its floorplan.

Port-register skew
------------------

The sign-off read 158.4 ps against 62.5 ps at SS in ``func``, at
``u_iso_handshake7/isolate_q`` (619.0 ps against a mean of 460.7 ps), and fabric port 3's input
registers at +83 ps in ``slices_off``. Tracing the clock path on the final database showed that
the tree builder had hung the band's few registers on long leaves. For example,
``clknet_leaf_142_ctl_clk_regs`` drove five registers from x = 508 to 643 um. The ECO's leaf split
then put a further buffer ahead of each of them for clock slew. The same trace on the clock tree
of the new floorplan found a second group. Sparse registers at the spine's west end
(``u_config_ctl`` state and synchroniser, fabric port 0's ``in_wdata[57]``) hung on leaves whose
buffer input already arrived at 544 ps. Those leaves had a wire buffer from the tree's net repair,
which comes after the tree builder's balancing.

The clock tree stage now builds a third tree of its own, beside the slice trunk and the south
tree, along the band above the slices (y = spine bottom + 3 um). Its root leg rises in the centre
channel. It serves the sequencer, the isolation handshakes and every register in the band below
the crossbar. It also takes every register that the tree builder leaves over 30 ps later than the
mean at SS. Registers within 20 um share a leaf, and the tree is padded to the top's mean like the
south tree. On the placement of 0ac5730 it took 88 registers on 28 leaves, 49 of them late ones,
and needed 8 delay buffers of 18.5 ps.

.. list-table::
   :header-rows: 1

   * - at SS, flow report
     - global route, 01fb4c5
     - clock tree, band registers only
     - clock tree, 0ac5730
     - global route, 0ac5730
   * - top registers
     - 466.6 to 663.8 ps, skew 197.3 ps
     - 468.5 to 568.9 ps, skew 100.4 ps
     - 470.1 to 519.9 ps, skew 49.7 ps
     - 482.8 to 556.4 ps, skew 73.6 ps
   * - cluster skew, latest late arrival
     - 197.3 ps, 697.0 ps
     - 113.8 ps, 597.4 ps
     - 64.6 ps, 545.9 ps
     - 74.0 ps, 584.6 ps
   * - port registers from the mean
     - +83.8 ps
     - +74.1 ps
     - +29.9 ps
     - -37.7 ps (``u_iso_clamp3``)

The middle two columns are of the same placement. The first clock tree run of this build had the
band tree for the 28 registers of the band alone, and the late registers still on the tree
builder's leaves. The hold repair after the tree put 3,287 hold buffers on 2,455 endpoints. Global
route of 0ac5730 took 37.6 minutes on eight threads with no overflow, and read setup +14.8 ps at
SS, hold +21.6 ps at SS and +9.1 ps at FF.

Routing shorts
--------------

The eight shorts were VSS to each slice's M2 obstruction at y = 186.565 um. The spine's bottom
row starts on the slices' north edge (y = 186.57 um), and its VSS rail, 18 nm wide, is centred
on that edge. Half of it lies on the obstruction, which covers the slice up to its edge. The strip's
top row had the same geometry on the south edge until fc425af. The floorplan now cuts the spine's
bottom row back to the channels and end margins, as it does the strip's top row, so the rail stands
only where no slice is.

Die area
--------

The goal reads 240,880.07 um2 against 240,880 um2. The floorplan derived the width from the slice
pitch and two end margins of 10.368 um, which gives 811.782 um where the outline fixed at RTL
freeze is 811.78 um. The width is now set to the outline's, and the east margin is what the row
leaves (10.366 um). The rows end at 811.728 um on the site grid, and the bumps' sources did not
move.

Slew
----

The four pins (345.6 ps at SS) are the loads of one net, ``u_crossbar/net9025``, a select line
driven by a BUFx16f about 95 um from loads in crossbar outputs 4 to 7. On the first route's
parasitics the pins read 315.2 ps, over the ECO's 288 ps target, yet repair_design left the net
as it was. It buffers a net by its own wire estimate, which for this net stays under the limit.
After the second route the same net read 345.6 ps. The ECO now finds every data net still over
288 ps after repair_design and puts a BUFx12f halfway from the driver to the loads' centre, moved
into a channel if that point is over a slice. On the routed ECO of 01fb4c5 this found 12 nets, this
one among them. Two further pins over 288 ps are the output ports ``scan_out[26]`` and
``scan_out[32]``, which the step leaves, as it reports.

Record
------

runs/signoff.csv had no row for the top. ``make signoff-top SIGNOFF_FLAGS=--record`` now writes
it, and the row is committed with the run.

Detailed route
--------------

The whole detailed route of 0ac5730 on twelve threads reached 0 violations after eight passes.
The router took 100.2 minutes and the stage 103.1 minutes, at a peak of 30.5 GB. The first two
passes took 14 minutes longer than at 01fb4c5 (22.0 and 25.0 minutes there), and the tail is the
same.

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
     - 36,298
     - 5,447
     - 3,348
     - 74
     - 15
     - 14
     - 14
     - 0
   * - minutes
     - 26.2
     - 39.9
     - 18.7
     - 8.9
     - 1.1
     - 1.1
     - 0.2
     - 3.9

ECO and final database
----------------------

The routed database read setup -37.2 ps at SS before the ECO's functional round, 52 ps worse than
at global route, and hold +5.1 ps. The round's slew repair found 114 violations and inserted 144
buffers in 110 nets. The slow-net step then buffered 7 nets still over 288 ps, and the leaf split
added 2 clock buffers on one leaf. Timing repair found 51 setup endpoints and stopped with
makeBufferedNet failures (RSZ-0075) on the drivers of the worst path. The whole second route
reached 0 violations after seven passes (36,512, 5,531, 3,420, 74, 7, 7, 0) in 93.2 minutes at a
peak of 36.6 GB, and the stage took 102.5 minutes. The swap stage changed 18 cells.

.. list-table::
   :header-rows: 1

   * - final stage, flow report
     - SS
     - FF
   * - setup WNS, TNS
     - -28.8 ps, -138.9 ps
     - +274.7 ps
   * - hold WNS
     - +16.9 ps
     - +2.8 ps
   * - top registers
     - 409.4 to 514.9 ps, skew 105.5 ps
     - 270.3 to 361.0 ps, skew 90.6 ps
   * - cluster skew, latest late arrival
     - 105.5 ps, 540.7 ps
     - 90.6 ps, 379.0 ps
   * - port registers from the mean
     - -39.4 ps (``u_fabric_port1/in_wdata[292]``)
     - -41.4 ps (``u_iso_clamp5``)

The setup miss is new. Its ten worst endpoints are all in fabric port 0 (``data_count``,
``cmd_count``, ``head_slice_q`` and ``head_write_q``), launched by slice 0's ``req_ready`` and
reached through the isolation handshake, crossbar output 0 and the crossbar's port multiplexer.
The slice pin is clocked at 292.2 ps. The capturing leaf (``clknet_leaf_4_ctl_clk_regs``) arrives
at 403.7 ps, 63 ps before the top's mean, at the early end of a register tree whose spread grew
from 73.6 ps at global route to 105.5 ps once routed. What moved that leaf early has not been
traced. Delaying it, or bringing the path's registers and buffers nearer the crossbar, needs
another ECO round with its whole route, and was not started this session.

The routed arrivals at SS (midway between early and late, read from final.spef) show where the
spread lies. The latest registers, up to 514.9 ps, are on the gated data clock leaves of crossbar
outputs 5 and 7. The earliest, 409.4 to 423.9 ps, are on the south tree: the slice clock enables,
and sequencer and isolation handshake registers that the placer moved into the channels, below the
spine's bottom edge, so that the south tree and not the band tree took them. The clock tree stage
had balanced the south tree to the top's mean on placement estimates. At global route it was
already 37.7 ps early, and once routed 43 to 58 ps. The next build needs the south and band trees
balanced against the routed register tree, or given a later target.

Own checks on the final database
--------------------------------

Run by hand with make on the final databases of 0ac5730 (top) and of the slice:

* ``make scripts-slvt``: top 21.1% SLVT (16,518 of 78,415 cells), slice 17.4%, PASS.
* ``make scripts-scan``: cluster 35 chains, longest 8,541 registers, slice 4 chains, PASS.
* ``make scripts-power``: PASS, 840 cycles, slices' registers unknown at power-up, queues empty at
  isolation, every DRAM held in self-refresh until its slice started, all four ports taking
  commands from cycle 555.
* ``make scripts-wells``: every n-well of the merged GDS, the slices' included, overlaps a tap
  cell, PASS.
