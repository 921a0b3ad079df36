Routing of the top
==================

This record follows *Clock tree and first global route of the top*, whose global route did not
converge. The top was run again from its floorplan with the slice's final views (from its routed
database after the threshold ECO): placement at commit 4cf4b41, clock tree at 6c9843d, global
route and detailed route at f56598a.

Why global routing overflowed
-----------------------------

A global route of the earlier clock-tree database with one rip-up pass (grt on
``build/top_post/7_cts.odb``) gave a total overflow of 208,248, largest 37 on one edge, at only
20% of the routing resources in use. The overflow lay in the 30 um of spine just above the slices
and, as detours, inside the slices' north ends, where the abstract leaves no horizontal layer. The
routes of one net showed why: the crossbar's cells stood in a band about 15 um tall at the foot of
its region, pulled down by the 4,544 nets to the slices' north pins, so every bus to a slice had its
bounding box, and so its horizontal run, in the same strip between the crossbar and the slice
edge. Counting the router's horizontal segments across the cut at x = 350 um gave about 1,860
nets between y = 185 and 220 um and almost none between 220 and 250 um.

Moving the crossbar region higher alone did not help: the placer kept the cells at the foot of
whatever region it had. Blocked rows inside the region, which would have spread the cells, made
the placer diverge (GPL-0304, also with a smaller initial density penalty). Regions of their own
for the eight crossbar outputs, one above each slice, overflowed more (66,201 in the congestion
report against 51,641) with the same one-pass route.

What changed
------------

* The crossbar region starts 12 um above the slices, and the global placement stage stretches the
  crossbar's band (199.1 to 220.7 um) over the region's height (198.7 to 249.5 um), keeping each
  cell's x and the cells' order in y, before detailed placement legalises it.
* The clock pin is forced onto the die edge; it stood half outside (GRT-0036).
* Hold repair may use the hold buffers HB1xp67 to HB4xp67, which the platform bars with the other
  small cells; they are barred again after it. The clock tree stage then inserted 12,528 hold
  buffers, against 19,878 of BUFx2 before.

The same one-pass global route of the new placed database overflowed 22,034 times, largest 7, and
the flow's global route converged to no overflow:

.. code-block:: text

   M2   3043378  867857  28.52%  0 / 0 / 0
   M4   2913152  722275  24.79%  0 / 0 / 0
   Total 15670880 2990247 19.08%  0 / 0 / 0

Placed setup at SS in the functional mode is +3.9 ps with TNS 0 (+1.7 ps before).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics, slice final views)
     - SS
     - FF
   * - slice clock pins
     - 298.7 to 300.5 ps
     - 208.4 to 210.0 ps
   * - top registers (16,965)
     - 475.8 to 550.2 ps
     - 307.8 to 376.2 ps
   * - skew over every ctl_clk register of the cluster (limit 100 ps)
     - 85.9 ps
     - 68.4 ps
   * - latest arrival from the cluster pin (limit 595 ps)
     - 577.7 ps
     - 395.0 ps
   * - port register farthest from the mean (limit 30 ps)
     - +53.3 ps
     - +48.2 ps
   * - setup WNS, hold WNS
     - -3.3 ps, +5.0 ps
     - +156.4 ps, +4.6 ps

155 of the 1,484 port registers lie more than 30 ps from the mean: 146 fabric port 3 input
registers at up to +40.8 ps, behind a branch buffer (BUFx12f) that drives 66 fF and a leaf with
a long wire, and the three power-sequencer registers of the self-refresh holds at +53.3 ps. Three
fixes were tried and none is in the flow:

* Trees of their own for the fabric input registers, two levels built by script and brought to
  15 ps before the mean (on the previous placement): the port registers spread from -51 ps at SS
  to +59 ps at FF and the cluster's skew rose to 93 ps.
* Upsizing the last two buffers ahead of every port register beyond 22 ps to BUFx24 (placement
  parasitics): the farthest went from +53.3 to +61.7 ps, since the parents then drive more.
* Moving each such leaf buffer up one level, onto the net that feeds its branch buffer: +54.8 ps,
  since the leaf then hangs on a long wire from the branch's parent.

The tree builder's sink clustering sets these branches; the next try is a clustering bound on the
register tree (-sink_clustering_max_diameter) or a sub-tree of its own for each fabric port's
input registers built by the tree builder in its one run.

Global route stage
------------------

Two tries of the stage were lost to hold repair after the global route. With the route's
parasitics, hold repair routes the changed nets again after every buffer (a stack of the running
stage showed updateDirtyRoutes under makeHoldDelay), and 2,320 endpoints at the 10 ps margin ran
for 45 minutes before the stage was stopped. On placement parasitics it finished in minutes, but
legalising its 2,060 buffers inside an incremental route crashed (signal 11 in
GlobalRouter::addDirtyNet). Hold is now repaired before pin access and the global route (2,061
buffers), and the route converged again with no overflow. Setup repair on the route's parasitics
(margin 25 ps) left:

.. code-block:: text

   global_route SS: setup WNS -88.0 ps, TNS -230.3 ps, hold WNS -1.0 ps
   global_route SS: cluster registers 473.9 to 578.4 ps, skew 104.5 ps, latest late arrival 607.3 ps
   global_route SS: 1492 port registers, farthest from the top mean +54.9 ps (u_power_seq/sr_hold_q[0])
   global_route FF: setup WNS 67.2 ps, TNS 0.0 ps, hold WNS -17.4 ps

The setup misses are four paths: the chain inputs ``scan_in[31]`` and ``scan_in[30]`` to slice 7
(-88.0 and -72.9 ps; the slice's view times its chain inputs in every mode, and the router takes the
net from the west edge round the slices, 635 ps of slew at the slice pin), the self-refresh hold
output ``pwr_sr_hold[7]`` (-44.9 ps, its register 55 ps late on the clock) and the enables of the
clock gates of slices 6 and 7 (-13.7 and -10.9 ps). The stage's electrical repair did not buffer
the scan nets because the slices' views carry no slew limit and the stage did not set the
Liberty's 320 ps on the design, as detailed placement does; the stage now sets it (commit after
f56598a), which the routed database below does not have. The clock figures are estimates from the
global route; the slice clock pins came 8 to 22 ps later than at the clock tree.

Detailed route
--------------

The detailed route of this global route (flow/top/route.tcl, eight threads, 382,286 filler and
decap cells placed first) finished its first pass in 1 h 53 min with 45,661 violations, at a peak
of 31 GB (13 h 38 min of processor time). Its repair passes had only begun when this record was
written, so the top still has no final database, GDS or sign-off run in it. The first pass's
time, about four times the 30 to 40 minutes seen for tops of half this size, is the budget for the
next run: a route started early in a session, with its repair passes, takes most of three hours
at eight threads.
