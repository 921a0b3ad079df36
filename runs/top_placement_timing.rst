Placed timing of the top
========================

The first placement of the top missed its timing by 568 ps at SS (*First placement of the top*).
Three runs since then found four causes, and the last meets timing after placement: WNS +1.7 ps
and TNS 0 at SS in the functional mode, against the -62 ps that the plan allows. The slices are
their views from the slice's clock-tree stage (``make slice-early-views``), and the top's
registers are clocked at the slice's mean insertion of 256 ps, as the clock plan balances them,
with ideal clocks and placement parasitics.

Causes and fixes
----------------

* **The strip's isolation register drove the handshake clamps.** ``req_ready`` of each slice was
  clamped in the strip at the south edge, behind a 950 ps chain of buffers along the strip, and
  the path went on through the crossbar arbiter into a fabric port. The handshake, status and scan
  clamps now sit in ``kw_iso_handshake`` north of the slice, with a register of their own that
  follows the same request and resets to on (commit a7a4c78).
* **Long nets into the slices were never repaired.** The slices' views carry no slew limit, so the
  configuration nets (142 fF on one INVx4, 3.5 ns of slew at slice 7) and the test-mode net kept
  their slews. Electrical repair now runs in the detailed placement stage with the Liberty's 320 ps
  set on the design, a fanout bound of 24 that builds trees for the isolation nets, a 200 um wire
  bound and a second pass for the nets that the first creates:

  .. code-block:: text

     [INFO RSZ-0034] Found 1519 slew violations.
     [INFO RSZ-0037] Found 1087 long wires.
     [INFO RSZ-0038] Inserted 4114 buffers in 1520 nets.

* **The fabric port's head went through its FIFO multiplexer into the arbiter.** With the first two
  fixed, the worst path (-445 ps before repair) ran from a port's command read pointer through the
  head multiplexer and its fanout trees, the crossbar arbiter and the pop back into the port's
  pointers and credit count. The head's valid, write and slice bits and the beats-ready flag are now
  registers, loaded each cycle with the entry that is the head after the edge (commit e7acba4).
* **The chain ends kept the fabric budget in the functional modes.** After repair the old RTL
  stopped at -245 ps, all of it from ``scan_in`` pins on the west edge to the chains of slices 6
  and 7, 700 um away, with 500 ps spent outside. The chain ends are driven and read only in shift
  mode, so the functional modes now leave them 100 ps outside. The placed run below had them at 0
  ps, which sign-off does not take as a budget; at 100 ps the worst of those paths keeps about
  150 ps of slack by the same arithmetic, not by a new run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - worst path
     - WNS (ps)
     - TNS (ns)
   * - first placement (1a72bb0), before repair
     - isolation register to fabric port 0 credit
     - -568
     - -449
   * - handshake clamps, old repair, before timing repair
     - configuration net into slice 7
     - -684
     - -471
   * - new electrical repair, before timing repair
     - port 3 read pointer to its credit count
     - -445
     - -242
   * - same, after timing repair
     - ``scan_in[31]`` to slice 7
     - -245
     - -1.7
   * - head registers and chain-end budgets, before timing repair
     - port 0 head to ``head_slice_q``
     - -520
     - -70
   * - same, after timing repair (this run)
     - ``dfi1_address[0]``
     - +1.7
     - 0

The last run holds 65,669 cells after placement and repair (19.8% SLVT by
scripts/slvt_share.tcl), 59% of the core with the slices counted. Electrical repair added 11,120
buffers, 2% of the area. Its report still lists 30 slews between 320 and 510 ps on the
configuration controller's nets, which the clock-tree stage must repair before routing. Hold, the
fast corner and the routed slice's views have not been applied at this stage. The picture is
runs/kunzite_wb_placed.png.
