ECO and final database of the top
=================================

This record covers the top's routed database of 84c3d02 (*Top closure on the rebuilt flow*) taken
through the ECO stage of 898b747, the threshold swaps of 378e55a, the final stage, the GDS, the
views and a whole sign-off run. The slice is its final database of 84c3d02, unchanged.

ECO with a second whole route
-----------------------------

Drawing only the changed nets over the wires read back in a new session failed on the router's
read-back markers (*Top closure on the rebuilt flow*). The ECO stage of 898b747 therefore repairs
in two sessions and routes the design once more:

* The shift round extracts the routed wires, repairs hold in the shift mode, and leaves the nets
  that it changed without wires. It found 22 endpoints under hold at FF, the worst -29.5 ps, put
  in 23 hold buffers and left 46 nets to route. It took 2.8 minutes and 5.8 GB.
* The functional round reads the same parasitics (the shift round's new nets have none). Before
  repair: setup +0.8 ps at SS, hold -14.9 ps at FF. It repaired 43 slew and 3 fanout misses (6
  cells resized, 52 buffers in 46 nets), 11 setup endpoints (3 cells resized) and 209 hold
  endpoints with its 5 ps margin (91 buffers), so 293 nets changed their pins. It then took up the
  wires of all 80,466 signal nets and routed the design from its guides: those of global routing
  for the nets that kept their pins, and the incremental global route's for the rest.

The route on twelve threads converged as the first whole route had, in 74.7 minutes with the
router's peak at 35.9 GB (the stage: 83.4 minutes, 36.8 GB):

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
     - 34,675
     - 5,944
     - 3,326
     - 129
     - 6
     - 1
     - 1
     - 0
   * - minutes
     - 25.2
     - 27.7
     - 12.5
     - 6.7
     - 1.8
     - 0.4
     - 0.0
     - 0.2

On its new wires the ECO read setup -10.8 ps at SS and hold +2.2 ps at FF (scan enable and test
mode free). The final stage, with the sign-off's case analysis, read setup -21.9 ps at SS on 11
endpoints (TNS -80.7 ps): slice 1's ``req_ready`` through the crossbar into fabric port 1's
``head_slice_q``, the path that global routing had left at +5.5 ps. A whole second route moves
every wire, so the ECO's repair, made on the first route's wires, does not carry over in full.

The ECO's sessions also read back their own SPEF with 1,000 warnings STA-1652 (the limit): the
clock tree stage names some buffers as another buffer's net (``south_tree16168`` is both), and
the SPEF's nodes of such a net were taken for pins of the buffer, so those clock nets lost their
wires. The final stage renames those buffers before it extracts, and reads no such warning. The
ECO's repairs were therefore made with 87 clock nets short of their wires; flow/top/eco.tcl does
not rename them yet.

Threshold swaps
---------------

The stage of 378e55a renames the 87 buffers, extracts the ECO's routed wires again and lets timing
repair swap thresholds only (``repair_timing -setup -sequence vt_swap -setup_margin 10``), as the
slice's ECO does. The driver of each pin over the slew limit takes its SLVT twin. The swaps are
chosen in one session and applied to the routed database in a fresh one, since timing repair
there takes the wires off the nets of each swapped cell.

.. code-block:: text

   before: setup -21.9 ps at SS (11 endpoints), hold +2.2 ps at FF
   6 cells swapped for setup, 4 slew drivers swapped to SLVT, 10 cells in all
   after:  setup +11.1 ps at SS, hold +2.2 ps at FF

Nine pins stay over the 320 ps slew limit at SS, since their drivers have no faster threshold of
the same outline. The worst is ``wire15137/A`` at 518.6 ps: the functional round's slew repair put
``wire21952`` (BUFx2) at (148.1, 186.6) um to drive ``wire15137`` (BUFx16f) at (151.3, 8.1) um, 178
um south in the clamp strip, which feeds the clamps of slices 0 and 1. The other eight are within
10.4 ps of the limit, in crossbar outputs 3 to 7 and one input of slice 7. None can be mended
without a route.

Final stage
-----------

``make top-final`` on the swapped database (3.0 minutes, 4.5 GB), then the GDS (24 s) and the
three timing views, one session a corner (65 to 84 s each). The stage report, on the final
extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS
     - +11.1 ps
     - +292.3 ps
   * - hold WNS
     - +16.2 ps
     - +2.2 ps
   * - top registers
     - 409.1 to 530.6 ps
     - 271.3 to 373.4 ps
   * - skew of the cluster
     - 121.5 ps
     - 102.2 ps
   * - latest late arrival
     - 557.1 ps
     - 392.1 ps
   * - port registers from the top mean
     - -35.9 ps
     - -39.2 ps

The cluster's latest arrival is now within 595 ps; its skew and the port registers are still
over 100 ps and 30 ps. runs/kunzite_wb_routed.png is this final database (commit 378e55a).
