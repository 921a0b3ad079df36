Rebuild on a slower machine and the ECO's clock round
=====================================================

The machine was replaced and its build folder was empty, so both levels were rebuilt from the
committed files. This record gives the stage times on the new machine, the slice's sign-off run,
the top's clock tree and global route, and the clock round that commit d918c09 adds to the top's
ECO for the early leaves that cost 0ac5730 its setup.

Stage times
-----------

Every stage on this machine took about twice as long as on the machines of the earlier rebuilds.
The slice's detailed route, on eight threads as before, took 90.6 minutes against 40.7, and the
top's first three routing passes 149 minutes against 85. Part of the slice's time was spent
beside the top's placement (six threads) and a trial clock tree (four threads), so up to 18
threads shared the 15 cores for about 40 minutes. The top's detailed route ran alone.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - this machine
     - before
   * - slice, synthesis to the early views (``make slice-early-views``)
     - 8
     - 18.8 min
     -
   * - slice global route
     - 8
     - 24.8 min
     -
   * - slice detailed route
     - 8
     - 90.6 min
     - 40.7 min (84c3d02)
   * - slice ECO, final, GDS, views
     - 8
     - 10.7 min
     -
   * - slice sign-off run
     - ``-j 4``
     - 34 min, beside the top's global route
     - 13 min
   * - top synthesis
     - 4
     - 0.9 min
     -
   * - top floorplan to detailed placement
     - 6
     - 15.1 min
     - about 8 min
   * - top clock tree
     - 4
     - about 27 min, beside the slice's route
     - 12 min (0ac5730)
   * - top shift hold
     - 6
     - 2.9 min
     - 1.5 min
   * - top global route
     - 6
     - 77.8 min (23.1 in the router)
     - 37.6 min on 8 (0ac5730)
   * - top detailed route, first three passes
     - 12
     - 149 min
     - 85 min (0ac5730)

At these times a ``make signoff`` from a clean checkout would take about twelve hours here, of
which the ECO's second whole route is about three.

Slice
-----

``make slice-early-views``, then ``make slice-gds slice-views slice-route-image`` on eight
threads and ``make signoff-slice`` with ``-j 4``. The figures equal those of the slice's fifth
whole sign-off run and of its rebuilds at a9d8807 and 84c3d02.

.. code-block:: text

   SIGNOFF PASS wb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.010141 hold_slack_ns=0.008323 timed_endpoints=25596 ...

Top clock tree on the slice's early views
-----------------------------------------

To save about an hour, the top's clock tree ran on the slice's clock-tree views while the slice
routed, and its shift hold stage and global route ran on them too. The slice's LEF from its
clock tree is identical to the final one (compared line by line), so the detailed route is the
same as on the final views. The timing views differ in the slice's own insertion, which is
6.1 ps later at SS on the early views (159.8 to 212.8 ps against 156.4 to 204.0 ps), so the
top's registers stand about 6 ps later against the slices than the clock tree stage intended.
Every stage from the detailed route on reads the final views. ``make signoff`` runs the clock
tree on the final views, so this build is not what it would give.

The clock tree's figures equal those of 0ac5730 (top skew 49.7 ps at SS, port registers
+29.9 ps), with 3,273 hold buffers against 3,287.

Global route
------------

On six threads, with no overflow:

.. list-table::
   :header-rows: 1

   * - at SS, flow report
     - 0ac5730, eight threads, final views
     - this build, six threads, early views
   * - setup WNS, hold WNS at SS and FF
     - +14.8 ps, +21.6 ps, +9.1 ps
     - -4.0 ps, +20.8 ps, +9.7 ps
   * - top registers
     - 482.8 to 556.4 ps, skew 73.6 ps
     - 482.7 to 580.4 ps, skew 97.7 ps
   * - cluster skew, latest late arrival
     - 74.0 ps, 584.6 ps
     - 97.8 ps, 609.5 ps
   * - port registers from the mean
     - -37.7 ps (``u_iso_clamp3``)
     - -33.7 ps (``u_iso_clamp3``)

The late end is new. Leaves 152 to 155 of the register tree, in the spine around x = 350 to
380 um, arrive at 563 to 580 ps, 43 to 60 ps after the mean. Their parent,
``clkbuf_4_11__f_ctl_clk_regs`` at (402.4, 223.0) um, takes its input at 452.2 ps, and the leaf
buffers 45 um to its west take theirs at 544.0 ps, so 92 ps lie in that one parent and its net.
A parent of the same depth elsewhere (``clkbuf_4_2__f``) takes 26 ps to its leaf. The early
end is the south tree's single-register leaves (482.7 to 497.2 ps, mean 520.4 ps) and leaves
26, 27, 32, 33, 58 and 62 to 64 of the register tree (490 to 498 ps).

ECO clock round
---------------

On 0ac5730 the south tree came 43 to 58 ps early once routed (37.7 ps at global route), and leaf 4
of the register tree 63 ps early, whose fabric port 0 registers then missed setup by 28.8 ps at
SS. The clock tree stage balances on placement estimates, and only the routed parasitics show
these offsets. The ECO therefore starts with a round of its own on the routed database
(``ECO_MODE=clock``, writing 9_eco_clock.odb): every leaf whose earliest register lies more than
25 ps before the top's mean at SS gets delay buffers ahead of its driver, enough to bring it to
10 ps before the mean and never more than 25 ps after it. The shift and functional rounds come
after it, so both repair hold against the new arrivals.

The round was tried on the clock tree database of this build with placement estimates, where no
leaf is 25 ps early. With a 15 ps trial bound it delayed 43 leaves by one BUFx2 each, 15 to 20 ps,
but the top's earliest register moved from 470.1 to 467.1 ps. A BUFx2 loads the leaf's parent
less than the leaf's BUFx12f driver did, so the other leaves on that parent came earlier. The
round now uses buffers of the driver's own size (8434897). On the global route database with a
12 ps trial bound, the first pass then delayed 15 leaves and the second only one, where BUFx2
had needed 15 and then 17.

With global routing estimates (``estimate_parasitics -global_routing``), insert_buffer stopped
OpenROAD with a floating-point exception in the detailed placer's ``pointOffMacro``, called from
the buffer's legalisation. With placement estimates, and in the ECO's rounds, which read the
extracted SPEF, it did not. The round therefore cannot be judged at global route, only on the
routed database.

Shift round margins
-------------------

The sign-off of 0ac5730 read shift hold -18.6 ps at FF into two configuration capture registers,
where the ECO's shift round had left them at +5 ps with 15 ps of extra hold uncertainty between
the hclk and ctl_clk trees, so they lost 38.6 ps in the functional round and its second route.
The extra uncertainty is now 45 ps. The chain ends and AHB outputs, whose worst lost 31 ps
(``scan_out[34]`` at -26.0 ps), get 35 ps of minimum output delay in that round. On this build's
routed database, after the clock round, the shift round read hold -98.0 ps with these margins,
found 886 endpoints under them and inserted 562 hold buffers, with none left (6.2 minutes on
twelve threads). Whether the margins hold through the functional round is not known yet.

Detailed route
--------------

The detailed route of this build ran on twelve threads, alone.

The detailed route reached 0 violations after nine passes. The router took 183.6 minutes and the
stage 192 minutes, at a peak of 33.3 GB.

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
     - 8
   * - violations, this build
     - 37,647
     - 5,540
     - 3,485
     - 87
     - 19
     - 18
     - 17
     - 17
     - 0
   * - minutes, this build
     - 54.4
     - 59.6
     - 35.4
     - 19.9
     - 2.0
     - 0.7
     - 0.8
     - 1.1
     - 8.9
   * - violations, 0ac5730
     - 36,298
     - 5,447
     - 3,348
     - 74
     - 15
     - 14
     - 14
     - 0
     -
   * - minutes, 0ac5730
     - 26.2
     - 39.9
     - 18.7
     - 8.9
     - 1.1
     - 1.1
     - 0.2
     - 3.9
     -

Clock round on the routed database
----------------------------------

Extracted, the routed database reads setup -61.4 ps at SS and hold -6.8 ps before any repair.
The top's registers arrive from 411.0 to 539.4 ps at SS around a mean of 465.5 ps (skew 128.4 ps,
73.6 ps at global route). The early end is the south tree again: the slice clock enable registers
at 411.0 to 426.4 ps, and the sequencer, isolation handshake and clamp registers at 414.2 to
438.2 ps. Leaves 58, 63 and 27 of the register tree come at 430 to 435 ps, and the working
configuration's leaves at 432 to 439 ps. The late end, 539.4 ps, is the branch of
``clkbuf_4_11__f_ctl_clk_regs`` that was already late at global route. The slices' pins arrive at
260.3 to 266.2 ps, so the top's mean stands 22.6 ps after the slices' registers' mean.

The worst path is a configuration bit into slice 7: ``u_config_ctl/working_q[188]`` through six
BUFx16f repeaters to ``u_slice7/cfg_*``, about 700 um, at -61.4 ps. It read about -4 ps at global
route.

The first version of the round (8434897) delayed 84 leaves with 120 buffers, and then 43 more
with 44 buffers in a second pass. It made setup worse, -69.9 ps, because it delayed registers that
launch critical paths: the configuration leaves, whose paths go to slice 7, and isolation clamp 3,
whose paths go to the DFI outputs (-14.8 ps). Its second pass was wrong as well. A parent net
whose pins change loses its extracted parasitics in that session, so its other leaves read up to
18 ps early (leaf 23 read 436.8 ps after a delay buffer, against 440.1 ps before it), and the pass
delayed leaves on that reading alone.

The round now makes one pass, and it delays a leaf by no more than the worst setup slack of the
paths that its registers launch, less 5 ps (7b97592). On this database it delayed 80 leaves with
115 buffers and left four, whose launch slack was -61.4 to 12.7 ps. The session's figures after
it, with no wires yet on the changed nets:

.. list-table::
   :header-rows: 1

   * - flow report
     - routed, before the round
     - after the round, first version
     - after the round, 7b97592
   * - setup WNS, TNS at SS
     - -61.4 ps
     - -69.9 ps, -182.4 ps
     - -55.9 ps, -62.3 ps
   * - hold WNS at SS, FF
     - -6.8 ps (worst)
     - +5.3 ps, -10.0 ps
     - +5.3 ps, -3.1 ps
   * - top registers at SS
     - 411.0 to 539.4 ps, skew 128.4 ps
     - 433.4 to 539.4 ps, skew 106.1 ps
     - 429.9 to 539.4 ps, skew 109.5 ps
   * - cluster skew, latest late arrival at SS
     -
     - 122.7 ps, 566.4 ps
     - 122.7 ps, 566.4 ps

The worst path's gain from -61.4 to -55.9 ps is the lost parasitics of its leaf's parent, not
the round, whose rule left that leaf. The cluster's skew is now set by the slices' earliest
registers (416.7 ps) and the late branch (539.4 ps). The round cannot move the late end, and the
configuration path into slice 7 needs a repair of its own: the functional round's timing repair
has not run on it.

Next
----

* The configuration bus into slice 7 (-61.4 ps routed, about -4 ps at global route): its six
  repeaters stand about 115 um apart and each drives 33 to 39 fF at SS, 125 to 150 ps a stage.
  A trial session read the shift round's database with the functional constraints and the routed
  SPEF (no wires on the nets that the two rounds changed) and ran the functional round's
  ``repair_timing -setup -setup_margin 5`` alone. It found 3 setup endpoints and met them at
  +6.8 ps by resizing 3 cells (one up, two to a faster threshold), with TNS 0. Nothing was
  written, and only the whole functional round with its route shows whether this holds. If it
  doesn't, the remedy is closer repeaters or a register stage of the working configuration beside
  each group of slices, which the specification would have to allow.
* The late branch of ``clkbuf_4_11__f_ctl_clk_regs`` (539.4 ps routed, 580.4 ps at global route):
  its net to 13 leaf buffers over about 80 um needs to be split or given a wider wire at the
  clock tree stage, which needs a new route.
* The clock round's launch-slack rule leaves the leaves that launch the worst paths; the
  functional round's timing repair then has to mend those paths.

Not run
-------

The ECO's functional round routes the whole design again, which took 93 minutes at 0ac5730 and
would take about three hours here. It, the final stage, the GDS, the views, the own checks and
the top's sign-off run have not been run on this build, so the figures of 0ac5730 stand in
signoff/pending and the README. The clock round's figures above come from its own OpenROAD
session, before its changes were routed.
