First placement of the top
==========================

The top was synthesised with the slice as a black box (53,785 cells, 8,717 um2), floorplanned on
the slice's placed views (89.48 by 177.93 um), given its three grids, scanned and placed. The RTL
is that of commit 1a72bb0 (the isolation register of each clamp strip in place). The outline is
811.78 by 296.73 um, with 10.37 um end margins, 10.75 um channels, an 8.64 um clamp strip and a
110.16 um spine. After placement the design holds 61,882 standard cells (12,698 of them buffers
and 17,181 flops), 57.9% of the core with the slices counted, and the share of SLVT cells is
22.9%. The picture is ``runs/kunzite_wb_placed.png``.

Timing was read after legalisation with ideal clocks and placement parasitics, before any timing
repair, because every repair run was stopped before it ended:

.. code-block:: text

   u_fabric_port0/credit_owed[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1191.01 1759.41 -568.40 (VIOLATED)
   u_fabric_port0/cmd_read_ptr[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1190.36 1756.54 -566.18 (VIOLATED)
   ahb_hrdata[14] (output)              1570.00 1117.28  452.72 (MET)
   u_ahb_regs/g_status[19].u_sync/stage_meta$_DFF_P_/D  1212.56  446.73  765.83 (MET)

Every ``hclk`` path and every crossing bound is met. The ``ctl_clk`` misses have two causes.

* The isolation register of a clamp strip drives about 400 clamp gates. Electrical repair
  buffered that net as a serial chain of twelve large buffers along the strip, about 950 ps. The
  worst path runs from ``u_iso_clamp4`` through that chain, the ``req_ready`` clamp, the crossbar
  arbiter and back into the credit logic of fabric port 0 in one cycle.
* Set apart from the first, the worst path (-384 ps) runs from ``u_config_ctl/working_q[71]``
  through one small inverter to the ``cfg_`` pins of all eight slices, a 147 fF net with a 3.5 ns
  slew that electrical repair left unbuffered.

Two earlier runs taught the rest: timing-driven global placement stops on RSZ-2008 while
buffering a fabric port's read select, so global placement runs without timing and repair
follows; and the placement regions act as fences in legalisation once repair adds buffers
(DPL-0036), so they are dropped after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - first global placement (slices 101.6 um wide)
     - this run
   * - worst ``ctl_clk`` path
     - isolation request to ``dfi7_rddata_en``, -369 ps
     - isolation register to fabric port 0 credit, -568 ps
   * - TNS
     - not read
     - -449 ns

The next run needs the isolation register split by bit group (or a buffer tree built for it), the
configuration nets buffered to the slice pins or registered beside each slice, and timing repair
run to its end. Neither the clock tree nor hold, the fast corner, IR or ``signoff --early`` has
been run on the placed top yet.
