The project's own checks
========================

These checks stand beside the sign-off command and judge what it does not: the four-state reset,
the scan chains, the cluster's flat timing with its insertion and skew, the power cycle of the
slices and the SLVT share. ``make scripts`` runs them all and ``make scripts-faults`` shows each
one failing on a bad input. The runs below are of commit f00cb4e, each on the database named.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - four-state reset, slice
     - RTL
     - PASS, 600 cycles after reset, ``pwr_state`` 2, no control output unknown
   * - four-state reset, cluster
     - RTL
     - PASS, 200 cycles after reset
   * - power-down and power-up
     - the top's synthesised netlist, slice outputs forced unknown
     - PASS, 1,522 cycles, 59 writes and 28 reads checked, slice outputs unknown for 307 cycles
       with every top output known
   * - scan flush, slice
     - ``build/slice/final.odb``
     - PASS, 4 chains of 1,454 registers, 96 bits each
   * - scan flush, cluster
     - the top's clock-tree database with both levels' netlists
     - PASS, 35 chains, 96 bits each: 32 through the slices (1,454 registers each), two on
       ``ctl_clk`` in the top (8,481 and 8,482) and one on ``hclk`` (268)
   * - SLVT share, slice
     - ``build/slice/final.odb``
     - PASS, 8,715 of 52,470 cells, 16.6% against at most 35%

Each check failed once on the bad input made for it (``make scripts-faults``):

.. code-block:: text

   reset check: dfi_cs_n is unknown at 20000 ps
   power cycle: FAIL, dfi0_wrdata_en is unknown past the clamps while slice 0 is unpowered (64 errors)
   power cycle: FAIL, slice 0 holds 4 queued writes when isolation is applied (17 errors)
   slvt share: FAIL, wb_slice slvt_all.v, 48050 of 48050 cells SLVT, 100.0% against at most 35%
   scan flush: FAIL, 96 mismatches

Fixes to the checks
-------------------

The cluster's chains could not be traced at first. Each slice's scan output passes an isolation
clamp and then a port buffer, and the tracer stopped at the clamp. It now follows buffers behind
a clamp, and only buffers, since a clamp's output may feed other logic.

The cluster's netlist then did not compile in Icarus. Verilog keeps nets and instances in one
name space, and 66 buffers of the top's clock tree share their name with another buffer's net
(``clock_delay16513`` is both). The top's final stage now renames such instances before it writes
the netlist. The flush above ran on a copy of the clock-tree database with the same renaming.
