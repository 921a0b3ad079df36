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
Liberty's 320 ps on the design, as detailed placement does. The clock figures are estimates from
the global route; the slice clock pins came 8 to 22 ps later than at the clock tree.

Global route with the slew limit
--------------------------------

Commit 4c595b5 sets the Liberty's 320 ps and the fanout bound of 24 on the design ahead of the
stage's electrical repair. The stage ran again on the same clock-tree database (45 minutes, eight
threads): hold repair put in 2,061 buffers, the route converged with no overflow, and electrical
repair buffered 226 nets with 341 buffers, the chain inputs among them.

.. code-block:: text

   global_route SS: setup WNS -89.9 ps, TNS -163.1 ps, hold WNS -1.0 ps
   global_route SS: cluster registers 473.9 to 578.4 ps, skew 104.5 ps, latest late arrival 607.3 ps
   global_route SS: 1492 port registers, farthest from the top mean +54.9 ps (u_power_seq/sr_hold_q[0])
   global_route FF: setup WNS 59.8 ps, TNS 0.0 ps, hold WNS -17.4 ps

The chain input nets now hold their slew, but not their delay: ``scan_in[31]`` runs through 14
buffers and about 900 um of wire from the west edge to slice 7 and still misses by 89.9 ps. The
self-refresh hold of slice 7 misses by 51.8 ps, and the clock-gate enables of slices 6 and 7 by
12.2 and 9.2 ps. Placing the chain ports on the south edge under their slices would shorten the
first; the second waits on the port registers' clock (see above). The worst hold at FF, -17.4 ps,
is between crossbar outputs 0 and 2, then fabric port 3's FIFO and input registers (-8.8 ps).

Detailed route
--------------

The first detailed route of the earlier global route (eight threads, 382,286 filler and decap cells
placed first) took 1 h 53 min for its first pass alone, with 45,661 violations, and was still in
its second pass when that session ended. At that rate a route that converges needs six hours or
more, longer than a working session. The route stage now runs on twelve threads (its peak memory,
35 GB, allows it here) and stops after its first three passes; what is left stands in the
router's DRC report, and the top is taken on to its GDS and sign-off with it.

.. list-table::
   :header-rows: 1

   * - pass
     - time (12 threads)
     - violations after it
   * - pin access
     - about 8 min
     -
   * - 0
     - 1 h 23 min
     - 45,964
   * - 1
     - 1 h 26 min
     - 10,524
   * - 2
     - 42 min
     - 7,932

The stage took 3 h 41 min (36 h 50 min of processor time). Most of the 7,932 violations are on M2
and M3, 3,003 of them M2 end-of-line keep-out:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    129      0     86      0     21      0      1
   EOL                  0    747      0    113      0    100      0     75      0      1      0
   Metal Spacing       53    145      0    791      0    146      0    176      0      1      0
   Recheck             12    389      0    242      0     21      0      0      0      0      0
   Short                0    396     10    251      0    126      0      2      0      1      0
   eolKeepOut           0   3003      0    380      0    443      0     65      0      6      0

The global route used 28.5% of M2 and 20.3% of M3 over the whole die, so these are not a matter
of total demand. Binned by position from the router's report, 5,574 of them lie between y = 200
and 240 um and 5,738 between x = 300 and 500 um, which is the middle of the crossbar's band in
the spine. Of all of them, 1,589 involve a supply net. The next placement should spread the
middle of the crossbar's band further before another full route is started.

Routed timing
-------------

The final stage extracts the routed top and times it with the slices' final views at each corner
on its own (commit 905eed4, 7 min 47 s):

.. code-block:: text

   route SS: setup WNS -39.2 ps, TNS -60.5 ps, hold WNS -2.7 ps
   route SS: cluster registers 414.1 to 520.1 ps, skew 106.1 ps, latest late arrival 546.1 ps, top mean +27.9 ps from the slices' mean
   route SS: 1492 port registers, farthest from the top mean +46.0 ps (u_fabric_port3/in_wdata[75]$_DFF_P_)
   route FF: setup WNS 135.3 ps, TNS 0.0 ps, hold WNS -19.6 ps
   route FF: cluster registers 284.0 to 367.3 ps, skew 83.2 ps, latest late arrival 385.6 ps, top mean +10.5 ps from the slices' mean

.. list-table::
   :header-rows: 1

   * - figure at SS
     - global route (estimate)
     - routed, extracted
   * - setup WNS, TNS
     - -89.9 ps, -163.1 ps
     - -39.2 ps, -60.5 ps
   * - hold WNS at FF
     - -17.4 ps
     - -19.6 ps
   * - latest arrival from the cluster pin (limit 595 ps)
     - 607.3 ps
     - 546.1 ps
   * - skew over every ctl_clk register (limit 100 ps)
     - 104.5 ps
     - 106.1 ps
   * - port register farthest from the mean (limit 30 ps)
     - +54.9 ps
     - +46.0 ps

Three setup paths miss: ``scan_in[31]`` to slice 7 (-39.2 ps), a configuration register to slice 7
(-20.1 ps) and ``scan_in[26]`` to slice 6 (-1.1 ps). The hold misses at FF are the crossbar paths
above. The slices' clock pins arrive 28 ps ahead of the top's registers at SS, which is what now
sets the cluster's skew.

Second global route: shift hold, crossbar reserve and buffers off the slices
----------------------------------------------------------------------------

The top was built again from its floorplan on the slice of 00ac472 (final views), with five
changes to the flow (commit 33169a4, eight threads):

* Hold in ``shift`` is repaired in a stage of its own (flow/top/shift_hold.tcl), with the shift
  constraints alone in the session. Laid over the functional constraints in one session, the
  reference-pin input delays crashed the timer (signal 11). The stage took the worst shift-mode
  hold from -137.8 ps to +10.0 ps with 266 buffers in 96 s.
* M2 keeps a reserve of 0.45 over the crossbar's cells, and M5 to M7 one of 0.15 in place of
  0.25. The first detailed route had left 2,214 M2 end-of-line keep-out markers there, where
  M2 carried 600 of the 1,460 east-west wires across the cut at x = 406 um.
* Registers more than 45 um from their clock leaf move to a nearer leaf of the same tree (nine
  registers, among them crossbar output 3's ``row_q[4]``, the pin that missed clock slew at TT
  in the first whole run).
* Electrical repair at global route keeps a 10% slew margin for the routed wires.
* Cells that repair adds over a slice are moved to just outside the nearer of its north and
  south edges before legalisation, unless they sit on a net to a slice pin.

The last change came from the first try of the others, which missed setup at SS by 220.7 ps on
the slice's early views and by 150.9 ps on its final views. Its worst paths were all long nets
to the east slices: ``scan_in[31]`` to slice 7, the slice clock-gate enables of slices 6 and 7,
and ``pwr_sr_hold[7]``. The buffer chain of the clock-gate enable, read from a fresh global
route of the early-view database, alternated between the spine and the channels between the
slices:

.. code-block:: text

   driver u_power_seq/_229_/Y at 226.206 186.57
   driver wire13688/Y at 208.494 149.58
   driver wire31391/Y at 211.734 200.61
   driver wire13687/Y at 301.428 106.92
   driver wire31375/Y at 308.286 178.74
   driver wire13686/Y at 401.652 106.65
   driver wire31357/Y at 437.724 189.54
   driver wire13685/Y at 501.876 99.09

Repair places its buffers on the net's Steiner tree, which crosses the slices, and the legaliser
then put each one into the channel nearest its place, so the net ran down and up five channels
(hops of up to 165 ps at SS). Placement repair moved 252 cells off the slices in this run;
global-route repair added none over them.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - 4c595b5
     - new flow, buffers left in the channels
     - new flow, 33169a4
   * - setup WNS at SS, TNS
     - -89.9 ps, -163.1 ps
     - -150.9 ps, -466.9 ps
     - +1.5 ps, 0.0 ps
   * - hold WNS at SS, at FF
     - -1.0 ps, -17.4 ps
     - -6.1 ps, -13.8 ps
     - -19.6 ps, -25.6 ps
   * - shift-mode hold before routing
     - not repaired (-182.3 ps at sign-off)
     - +10.0 ps
     - +10.0 ps
   * - cluster skew at SS
     - 104.5 ps
     - 111.2 ps
     - 112.6 ps
   * - port registers from the top's mean at SS
     - +54.9 ps
     - +50.6 ps
     - +46.2 ps
   * - M2 and M7 usage, overflow
     - 28.5% and 0.34%, 0
     - 25.4% and 1.14%, 0
     - 25.4% and 1.06%, 0
   * - global route stage
     - 45 min
     - 47 min (six threads)
     - 40 min

Hold at FF now misses by 25.6 ps on the crossbar's chain inputs (``row_q`` and ``bank_q`` of one
output to ``data_q`` of the next), after hold repair at the stage's start on placement
parasitics. These are left to a hold ECO on the routed database, which the top does not have
yet. The cluster's skew is still over its 100 ps, because the slices' clock pins come 37 ps ahead
of the top's registers at SS.

A detailed route of this database (``make top-route TOP_ROUTE_THREADS=8``) was run only to read
its first pass, and was stopped in its second, since the stage would not have ended inside the
working session. Pin access took 6 minutes, and the first pass 1 h 00 min on eight threads with a
peak of 31.6 GB, where the first route's took 1 h 53 min on eight threads and 1 h 23 min on
twelve. It left 40,347 violations against 45,964. M2 end-of-line keep-out is still the largest
group:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    591      0    387      0    317      0     43      0
   EOL                  0      0   1564      0    404      0    628      0    149      0     12      0      2
   Metal Spacing      408      0    686      0   2146      0   1184      0    507      0     51      0     14
   Recheck             29      0   4541      0   3364      0   1598      0    474      0    223      0     18
   Short                0      1   2655    130   1247     38   1097     87    401     83    867     32     46
   eolKeepOut           0      0   9750      0   1276      0   2929      0    261      0     99      0      6

Where these lie has not been binned yet. The route stage keeps its twelve threads, at which the
first route peaked at 35 GB.

The stage now ends with that second hold repair at the stage's 10 ps margin (commit 299d46f,
rerun from the same shift-hold database on six threads, 53 minutes). It found 1,075 endpoints
and put in 494 buffers, and the global route's figures became:

.. code-block:: text

   global_route SS: setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 20.6 ps
   global_route SS: cluster registers 469.7 to 582.3 ps, skew 112.6 ps, latest late arrival 611.4 ps, top mean +36.8 ps from the slices' mean
   global_route FF: setup WNS 98.9 ps, TNS 0.0 ps, hold WNS 10.0 ps

This database has not been routed in detail; the first-pass figures above are of the database
before the second hold repair. Before it went into the stage, the repair was tried on the earlier
database in a session of its own (the stage's constraints, with ``scan_en`` and ``test_mode`` free): a fresh global route
read -22.0 ps of hold, and ``repair_timing -hold`` with a 5 ps margin put in 108 buffers in
107 s, after which the incremental route and legalisation ended without error and hold read
+5.1 ps. Its setup reading (-80.1 ps) included the shift paths that the free ``scan_en`` leaves
timed at the functional clock, so it is not the stage's figure.
