Clock tree and first global route of the top
============================================

The top's stages after placement (flow/top/cts.tcl to views.tcl) were run on the placed top of
commit 36686d8, with the slice's views from its clock tree (``make slice-early-views``). The
clock tree was built; global routing did not converge and was stopped after 49 minutes, so the
top has no route, GDS or sign-off run yet. The route, final, GDS and view stages were only tried
on the clock-tree database (final.tcl up to extraction, which finds nothing to extract, and the
SS view and the GDS merge of the unrouted design).

Clock tree
----------

A balanced binary trunk of BUFx12f buffers runs east and west along the clamp strip and up each
channel to the slice clock gates, which sit beside the slice pins and are sized up to ICGx4
(ICGx1 gave the pin 256 ps of slew at SS). The top's own registers get their tree from the pin
up the centre channel, and the 24 registers south of the spine a tree of their own along the
strip. A script measures the arrivals and adds delay buffers ahead of both register trees until
the top's registers are clocked with the slices' registers.

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics, slice views of its clock tree)
     - SS
     - FF
   * - slice clock pins
     - 301.2 to 302.7 ps
     - 209.5 to 210.9 ps
   * - top registers (16,965)
     - 486.9 to 543.9 ps
     - 315.2 to 369.6 ps
   * - skew over every ctl_clk register of the cluster (limit 100 ps)
     - 68.6 ps
     - 54.4 ps
   * - latest arrival from the cluster pin (limit 595 ps)
     - 571.1 ps
     - 388.1 ps
   * - port register farthest from the mean (limit 30 ps)
     - +32.4 ps
     - +37.9 ps
   * - setup WNS, hold WNS
     - -1.2 ps, +7.0 ps
     - +199.3 ps, +4.7 ps

These figures come from the stage's own report on estimated parasitics, not from the project's
cluster timing script, which needs routed databases at both levels. The fabric port 3 input
registers (146 of them at FF) sit up to 38 ps from the mean behind one leaf buffer of 28 sinks.
Hold repair inserted 19,878 buffers, about 1,460 of the failing endpoints being fabric inputs.
The first try stopped at the buffer limit (RSZ-0060 after 17,862 buffers) with a 10 ps margin,
so the stage repairs hold with 5 ps.

Global route
------------

With its rip-up iterations off, the first global route showed the overflow that the placed
database already had (323,068 of 338,841):

.. code-block:: text

   M2  3043221  914699  30.06%  29 / 1 / 175800
   M4  2913152  750556  25.76%  24 / 2 / 130831
   Total 15670723 2973104 18.97%  72 / 17 / 338841

About 30,000 of it lies in the top 11.5 um of the slices, where the slice's abstract obstructs
M1 to M6 over the whole outline up to its north pins, and about 30,600 in the bottom 43 um of the
spine around the crossbar. The channels and the strip are nearly clear. The next run needs pin
access kept open at the slices' north edge (an abstract cut back from the pins, or the pins moved
in from the edge), and the crossbar region spread over more of the spine. The clock pin also lies
across the die edge (GRT-0036).
