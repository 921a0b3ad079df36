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
(``scan_out[34]`` at -26.0 ps), get 35 ps of minimum output delay in that round. Neither has
been judged yet.

Detailed route
--------------

The detailed route of this build ran on twelve threads, alone.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
   * - violations, this build
     - 37,647
     - 5,540
     - 3,485
   * - minutes, this build
     - 54.4
     - 59.6
     - 35.4
   * - violations, 0ac5730
     - 36,298
     - 5,447
     - 3,348
   * - minutes, 0ac5730
     - 26.2
     - 39.9
     - 18.7

The counts follow those of 0ac5730 within 4%, and the passes took 1.5 to 2.1 times as long.

Not run
-------

The ECO's functional round routes the whole design again, which took 93 minutes at 0ac5730 and
would take about three hours here. It, the final stage, the GDS, the views and the top's sign-off
run did not fit in this session, so the figures of 0ac5730 stand in signoff/pending and the
README. The clock round's effect on the routed arrivals is below, where the route ended in time.
