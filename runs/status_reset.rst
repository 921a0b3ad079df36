STATUS reset and the top at the mended RTL
==========================================

Cause and mend
--------------

From a04e5fc, STATUS[23:2] crosses from ``ctl_clk`` to ``hclk`` as one word on a toggle
handshake. Neither the ``hclk`` copy ``status_q`` nor the returned toggle ``status_taken_q`` had
a reset, and the controller side takes no word until 15 cycles after ``ctl_rst_n`` is released.
After power-up a read therefore returned the copy's power-up value, or the controller side's
unreset word, until a word taken after the release had crossed. In four-state simulation the
read is unknown, which is why the netlist power cycle failed on the final database of 0943789
(12 reads of STATUS in cycles 20 to 41).

From 484302c both registers reset on ``hresetn``. The copy takes 0x10 in [23:2] (STATUS 0x40),
the word that the sequencer holds in reset with the rail not good, and its clock gate is enabled
while ``hresetn`` is low. The returned toggle resets to 0, so the controller side then loads a
word, which crosses on the release. The controller side's word keeps no reset. It is held through
``ctl_rst_n`` so that a capture in flight sees one whole word, and with both toggles reset its
power-up value never crosses.

Tests
-----

Both benches run the sequence from power-up: both resets low, ``hresetn`` released after ten
``ctl_clk`` cycles, twelve STATUS reads 0 to 20 ``ctl_clk`` cycles apart while ``ctl_rst_n`` is
low, then reads back to back after its release until LOAD sets loaded, with no START
(093030b).

.. list-table::
   :header-rows: 1

   * - bench
     - RTL of 48f89de
     - RTL of 484302c
   * - four-state reset (``make scripts-reset``), every register unknown, rail good throughout
     - FAIL, 22 bad STATUS reads (``00xxxxxX``)
     - PASS, 12 reads in reset, 23 after the release until loaded
   * - status crossing (``make scripts-status-crossing``), unreset registers drawn from the seed,
       rail good from the release
     - FAIL on all five seeds (for example 003ee491, DRAIN with slice states set, while
       ``ctl_rst_n`` is low)
     - PASS, 159,532 STATUS reads over five seeds

The crossing bench took the reset value after ``hresetn`` alone for a word never held, and failed
every seed on the mend (STATUS 0x40 while the slices run, for 2 to 4 ``hclk`` cycles). The
interface now gives that value and its bound, eight ``hclk`` cycles after the release, and the
bench allows exactly that. The top's sign-off bench was not changed, since it has its twelve
runs.

Layout
------

A new run from synthesis would take about seven hours before its sign-off run, so the mend was
laid into the routed database of the RTL before it (the flow of 0943789 on the RTL of a04e5fc) by
``eco/status_reset.tcl`` (``make top-status-reset``). It adds what synthesis of the mended RTL
gives: an AND2 on the D input of 21 bits of ``status_q`` and of ``status_taken_q``, an OR2 on bit
4 (the isolated flag, which resets to 1) and on the clock gate's enable, and a BUFx4f and an
inverter fed from the nearest net of the ``hresetn`` buffer tree, 55 um away. The 23 flops take
the names that synthesis now gives them (``$_SDFF_PN0_`` and ``$_SDFF_PN1_`` for ``$_DFF_P_``),
and the sign-off's ``equiv`` and ``rtl`` checks pair the final netlist with the new synthesis and
the RTL. The 26 cells were legalised with every other cell locked (0.3 um at most), and 51 nets
lost their wires.

The ECO rounds then ran from it with the flow of 484302c, which has two changes against the
final database of 0943789: the shift round's extra output hold margin as ``-min -35`` (19ca3b0),
and the functional round's hold repair to 10 ps in place of 5.

.. list-table::
   :header-rows: 1

   * - round
     - 0943789
     - 484302c
   * - clock
     - 160 leaves, 244 delay buffers
     - 160 leaves, 245 delay buffers
   * - shift hold repair
     - 364 buffers against -46.6 ps
     - 453 buffers against -80.1 ps (``ahb_hrdata[15]``)
   * - functional, before repair at SS and FF
     - setup -25.0 ps
     - setup -35.8 ps (``ahb_hrdata[8]``), hold +4.6 ps
   * - functional repair
     - 140 buffers on 106 nets for slew, setup +2.0 ps
     - 141 buffers on 107 nets for slew, setup +2.1 ps, 253 hold buffers to +10.0 ps
   * - whole route, twelve threads
     - 37,457, 5,596, 3,549, 77, 10, 8, 8, 0 in 121 minutes
     - 38,014, 5,692, 3,616, 81, 15, 15, 0 in about 100 minutes (round 109 minutes)
   * - routed, before the threshold swaps
     - setup -19.7 ps, hold -1.0 ps
     - setup -175.5 ps (``ahb_hrdata[15]``), hold +3.3 ps
   * - threshold swaps
     - 10
     - 23, setup -10.2 ps by the swap session's estimate

The shift round's output margin now tightens the AHB outputs' hold, so it put hold buffers on
the read data paths, which cost func setup on those outputs. The functional round repaired them
on the first route's wires, and after the whole route ``ahb_hrdata[15]`` read -175.5 ps until the
threshold swaps. At the sign-off every output passes setup, and the worst setup path is the same
family as before.

Sign-off
--------

The top's whole sign-off run on the final database of 484302c (``signoff run
signoff/kunzite_wb.toml -j 11 --record``, 101 minutes) ended::

    figures: ... synth_cells=57320 ... power_mw=342.99 period_ns=1.25 setup_slack_ns=-0.016407
    hold_slack_ns=0.003301 timed_endpoints=1.1932e+05 exceptions=17 excepted_endpoints=936
    SIGNOFF OPEN kunzite_wb (not signed off): 27 passed; open: lvs, slack; not applicable: frozen,
    antenna, rebuilt, faults, record

A first run was stopped after 18 minutes, when its slack check failed on the pending rows of
hold and output hold, under which nothing failed any more. The rows were removed and the whole
run started again. ``equiv`` and ``rtl`` pair the final netlist with the new synthesis and the
RTL, and ``crossings`` passes with the status word's clock gate enabled during ``hresetn``.

.. list-table::
   :header-rows: 1

   * - item
     - 0943789 (RTL of a04e5fc)
     - 484302c
   * - setup at SS, func
     - -19.7 ps, 9 endpoints, TNS -88.4 ps
     - -16.4 ps, 9 endpoints, TNS -58.7 ps
   * - hold at FF, every mode
     - -1.8 ps, 1 endpoint
     - +3.3 ps
   * - output hold at FF
     - -14.6 ps in shift, 8 AHB read data outputs
     - +35.1 ps
   * - static drop, VDD, VDD_SW, VSS
     - 1.47%, 1.62%, 1.77%
     - 1.47%, 1.62%, 1.77%
   * - cells by the sign-off's count
     - 57,367
     - 57,320
   * - lvs, well count
     - open (fault of the command)
     - open (fault of the command)

The setup miss is the same family as before: slice 1's ``req_ready`` (500.5 ps after its clock
pin at SS) through ``u_iso_handshake1`` and crossbar output 1 into
``u_fabric_port0/head_slice_q[7]``, whose leaf ``clkbuf_leaf_3_ctl_clk_regs`` arrives at 436.0
ps, 40 ps before the top's mean of 476.2 ps. The worst hold path is again a chain link in fabric
port 3's write data buffer, now at +3.3 ps at FF.

The project's own checks on the final databases (top at 484302c, slice at a04e5fc):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make scripts-reset``)
     - PASS at both levels, with the STATUS reads above
   * - SLVT share (``make scripts-slvt``)
     - PASS, top 17,242 of 79,091 cells SLVT, 21.8%; slice 16.3%
   * - well taps in the merged GDS (``make scripts-wells``)
     - PASS
   * - scan flush (``make scripts-scan``)
     - PASS, 35 chains, longest 8,572 registers, 96 bits each
   * - power cycle (``make scripts-power``)
     - PASS, 852 cycles, 59 writes and 28 reads checked, every functional output known; it also
       passed on the mended routed database before the ECO rounds
   * - IR sum (``make scripts-ir``)
     - PASS, VDD 1.835%, VDD_SW 2.196%, VSS 2.408% at 1.25 times the peak, against 3.0%
   * - STATUS crossing and slice clock check
     - PASS
   * - flat timing (``make scripts-timing``)
     - FAIL: func SS setup -45.3 ps (``u_config_ctl/working_q[98]`` to
       ``u_slice7/u_ingress/cfg[90]``); func FF hold +3.3 ps; shift and slices_off pass
   * - clock insertion (``scripts/clock_insertion.tcl``)
     - FAIL on skew: 460.1 to 584.8 ps at SS (124.7 ps), 303.9 to 408.8 ps at FF (104.9 ps), 63,907
       registers, against 595 ps and 100 ps

Flat setup is 1.1 ps worse than on 0943789 (-44.2 ps). The path runs from the spine to the east
end of the slice row, and the top's own run times the slice by its view and never sees it, so
neither the repair nor the whole route held it. The skew is about 1 ps better at SS and 2 ps at
FF. Both misses stand in signoff/pending.

``make handoff`` wrote every view of both levels from their final databases and read each back:
the slice's netlist (54,663 instances), SPEF, LEF, three Liberty views, GDS, UPF and six SDCs; the
cluster's netlist (79,099 instances), SPEF, LEF (811.780 x 296.730 um), three Liberty views (6,394
arc sets each), GDS, UPF (25 isolation strategies) and nine SDCs, the SDCs and UPFs in an empty
folder without the checkout. ``make handoff-faults`` failed each of its three bad inputs.

Not run: a build of the top from synthesis at 484302c, which ``make`` from a clean checkout would
do; the slice's sign-off run, since its RTL, layout and views did not change.
