First clock tree and routing of the slice
=========================================

The slice placed at ``WQ_DEPTH`` 32 (commit e0e2d73, RTL of cf26c53) was taken through the
clock tree, global routing and detailed routing with the stages of commit a8292c8. The macro
clock pins were taken off the net before the tree was built and hung on the register tree after
it, and clock wires were estimated on M5. Figures are from the stages' own reports, with the
sign-off constraints, both corners loaded and placement or global-route parasitics.

.. code-block:: text

   cts SS: setup WNS 11.7 ps, TNS 0.0 ps, hold WNS 24.9 ps
   cts SS: clock insertion 238.0 to 267.6 ps, mean 250.2 ps, skew 29.6 ps
   cts SS: 951 port registers, farthest from the mean +17.4 ps (u_ingress/cfg[60]$_DFF_P_)
   global_route SS: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 25.7 ps
   global_route FF: setup WNS 97.2 ps, TNS 0.0 ps, hold WNS 14.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - clock tree
     - global route
   * - insertion at SS, from the slice pin
     - 290 ps (plan)
     - 238 to 268 ps
     - 249 to 278 ps
   * - skew at SS
     - within the cluster's 100 ps
     - 29.6 ps
     - 29.7 ps
   * - port registers from the mean arrival
     - 30 ps
     - 17.4 ps
     - 16.1 ps
   * - setup WNS at SS, hold WNS at FF
     - 0 ps, 0 ps
     - +11.7 ps, +13.3 ps
     - +0.2 ps, +14.7 ps

Global routing on M2 to M6 had no overflow (M2 48.8%, M3 51.1% of the resources used). Detailed
routing took 89 minutes on eight threads and 15 to 18 GB. Its violations fell from 20,015 after
the first pass to 3,227, 2,468, 83, 4, 4 and 0, and the antenna check found nothing. Routed, the
cells take 58% of the core.

The final stage, the GDS and the views from the routed database were then written for this
route, and a partial sign-off run (``--only layout,decks,timing``) read it:

.. list-table::
   :header-rows: 1

   * - check
     - result on the routed slice
   * - placement, grid, lvs, macros, routing, electrical, parasitics, corners, power
     - pass
   * - slack
     - setup at SS -21.4 ps on 21 endpoints, TNS -148 ps (``col_cast_bank`` to ``row_ready``); hold
       at FF +2.7 ps
   * - ir
     - 0.71% on VDD and 0.70% on VSS against the slice's 0.4%, worst at ``u_sram8``
   * - clocks, sdc, constrained, exceptions, drc
     - not finished when the run was stopped

Routed and extracted, insertion at SS is 220 to 250 ps and skew 30.0 ps. Routing cost about 22 ps
of setup against the global-route estimate, so the next route repairs setup and hold with a
25 ps margin at global route; the drop needs a denser grid over the macros.

What was not done: the whole sign-off run, and a route of the current RTL. While the final stages
were being started, the age fix of commit 074b98c changed the slice RTL, so the flow rebuilt the
slice from synthesis, and the routed database of this record belongs to the RTL before that fix.
The rebuild reached the clock tree (insertion 243 to 273 ps, skew 30.3 ps, setup +4.6 ps, hold
+13.5 ps at FF) before the session ended.
