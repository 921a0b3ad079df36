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

What was not done: the final stage (fill and the final database), the GDS, the views from the
routed database and the whole sign-off run. While they were being started, the age fix of commit
074b98c changed the slice RTL, so the flow rebuilt the slice from synthesis, and the routed
database of this record belongs to the RTL before that fix. Timing after detailed routing with
extracted parasitics has not been read.
