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
   * - SLVT share, top
     - ``build/top/final.odb`` (905eed4)
     - PASS, 15,203 of 83,636 cells, 18.2% against at most 35%
   * - scan flush, cluster, routed
     - ``build/top/final.odb`` (905eed4) with the slice's final database
     - PASS, 35 chains, longest 8,482 registers, 96 bits each

Flat timing
-----------

``scripts/cluster_timing.py`` loads both levels' final netlists in one sta session at each corner,
with the top's parasitics from its sign-off run and the slice's on each of the eight instances,
and times every mode. It ran on the top's first whole sign-off run (final stage of 905eed4) and the
slice's run after the ECO:

.. code-block:: text

   flat timing: FAIL, func SS, setup -80.2 ps, hold -2.7 ps, 8 slices
   flat timing: FAIL, func FF, setup 137.7 ps, hold -19.6 ps, 8 slices
   flat timing: FAIL, shift SS, setup 6788.1 ps, hold -65.6 ps, 8 slices
   flat timing: FAIL, shift FF, setup 7285.0 ps, hold -115.4 ps, 8 slices
   flat timing: FAIL, slices_off SS, setup 12.5 ps, hold -2.7 ps, 8 slices
   flat timing: FAIL, slices_off FF, setup 149.1 ps, hold -19.6 ps, 8 slices
   clock insertion: FAIL, SS, 63573 registers, insertion 449.1 to 556.4 ps (at most 595), skew 107.3 ps (at most 100)
   clock insertion: PASS, FF, 63573 registers, insertion 303.6 to 394.0 ps (at most 595), skew 90.4 ps (at most 100)

The worst setup paths in ``func`` at SS end inside slice 7: configuration registers of the top
into the slice's configuration registers (``u_config_ctl/working_q[179]`` to
``u_slice7/u_ingress/cfg[15]``, -80.2 ps) and ``scan_in[31]`` into the slice's chain (-80.0 ps).
With the slice's timing view, the top's final stage read these paths at -20.1 and -39.2 ps, so
the view reads them up to 60 ps better than the flat netlist does. The cause has not been traced
yet. The hold misses are those of the top's own
sign-off run. The insertion from the cluster's clock pin stays within 595 ps at both corners, and
the skew over all 63,573 ``ctl_clk`` registers of both levels is 107.3 ps at SS, over the 100 ps
limit, with the slices' registers early against the top's.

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

Slice clock enable copies
-------------------------

``scripts/slice_clock_check.sh`` (``make scripts-slice-clock``, also a CI step) binds
``kw_tb_slice_clock_check`` into the RTL and runs ``+test=power`` and ``+test=ctlreset``. It was
first an extra bench of the sign-off configuration, but the sign-off's mutants build a flattened
design, in which the check's names do not exist, so the bench did not build there. We ran it on the RTL of a9d8807 with the new
``kw_slice_clock``, first unchanged and then with one fault at a time, each in a copy of the
sources outside the repository. In the first fault every copy resets to 1. In the second, slice 3
loads the inverse of ``slice_clock_enable_next``. In the third, slice 3 loads it through one more
register, so one cycle late. The fourth is given below. Icarus 13 cannot read the testbench or
the checker (``iverilog -g2012`` stops at unpacked structs and ``'{default: 0}``), so every run was built with Verilator
5.046 as the sign-off bench is, from the script's files and the RTL list of ``design.json``
(``verilator --binary --timing --timescale 1ns/1ps --top-module kunzite_wb_tb``, then ``sim
+test=power +period_ns=1.25`` and ``sim +test=ctlreset +period_ns=1.25``).

Unchanged, both runs print BENCH PASS (power 7,528 cycles, ctlreset 3,751 cycles). Each of the
first three faults fails both runs, with the first lines below from the power run. The ctlreset run prints the same
first line and ends with 32, 25 and 3 errors. Every error came from the checker's comparison of
the copies with ``u_power_seq.clock_enable_q``, and no other check of the testbench reported any.
A wrong copy still gates its slice exactly as its own value says, so the checker's count of gated
clock edges stayed quiet in these three. A fourth copy ties the gate's enable high, with every
register right, and the count fails the power run at cycle 2 (32 errors).

.. code-block:: text

   ERROR cycle 1: u_slice_clock0.enable_q is 1, u_power_seq.clock_enable_q is 0
   BENCH FAIL: 32 errors in test power
   ERROR cycle 17: u_slice_clock3.enable_q is 1, u_power_seq.clock_enable_q is 0
   BENCH FAIL: 25 errors in test power
   ERROR cycle 53: u_slice_clock3.enable_q is 0, u_power_seq.clock_enable_q is 1
   BENCH FAIL: 15 errors in test power
   ERROR cycle 2: slice0_clk had 1 rising edges in a cycle in which u_slice_clock0.enable_q was 0
   BENCH FAIL: 32 errors in test power
