Design defects, the slice's sign-off and the top's rebuild
==========================================================

A review of the RTL at 95ed825 against the specification and the DDR5 command truth table found
eight defects. Each was mended at its cause in a04e5fc (RTL), 7d6c647 (constraints and hand-off)
and 70f8b46 (documents), and each has a test that fails on 95ed825 and passes now. The layout was
then rebuilt from synthesis on a new machine with an empty build folder: the slice to a sign-off
run, the top as far as the session allowed.

Defects and their tests
-----------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause and mend
     - test, result on 95ed825
   * - SRE sent as Power Down Entry
     - CA10 was high (0617h); SRE is now 0217h, CA9 high and CA10 low
     - DDR5 checker in both benches: nine of twelve slice runs fail (``SRE with CA10 high, which is
       Power Down Entry (CA 0617 0000)`` or the REFab line below)
   * - REFab sent with CA9 low, an RFMab on a device with refresh management
     - REFab is now 0213h
     - DDR5 checker: ``REFab with CA9 low, an RFM on a device with refresh management (CA 0013 0000)``
   * - ACT after an auto-precharge too early with a field below 2
     - the bank table loaded the raw sum tWR + tRP; each field is now taken as at least 2
     - slice ``broadcast``: ``ACT to bank 16 5 cycles after a WR with auto-precharge, tWR 4 and tRP 1
       need 6`` and the same with 3 for 4
   * - auto-precharge inside tRAS
     - the WR took auto-precharge from the queued writes alone; the bank table now clears it only
       when tRAS and the last RD's tRTP end by tWR after the WR, and the row otherwise stays open
     - slice ``broadcast``: ``tRAS: auto-precharge of WR to bank 13 falls 19 cycles after its ACT,
       needs 40`` and ``tRTP: auto-precharge of WR to bank 22 falls 7 cycles after a RD, needs 21``
   * - power-up noise committed as a LOAD after ctl_rst_n with hclk stopped
     - the controller side took any request after its reset; it now takes one only once it has seen
       the request low, acknowledges one already high without effect, and keeps its LOAD request
       until a LOAD begun after the reset; STATUS.loaded reads 0 meanwhile
     - top ``powerup`` (random start, seed 5; 9 of 24 seeds fail): ``fab0_wdata_credit is 1 while
       the port must return no credit``
   * - fabric ready and credit high at the first edge in reset
     - both registers reset at the next edge; both pins are now gated by the reset synchroniser's
       output, and the path from its clock is false (proof in flow/top/budgets.sdc)
     - top ``ctlreset``: ``reset under offers 0: port 0 keeps fab0_cmd_ready 1 and
       fab0_wdata_credit 1 after ctl_rst_n fell`` on every port
   * - four ports streaming to two slices each carry 0.93 beats a cycle
     - a watermark margin of 4 covered the credit loop only; the default is now 15, for the drain's
       start-up of about 26 cycles plus the credit loop at one write every two cycles
     - top ``stream`` on the default registers: ``FIGURE stream_beats_per_cycle 0.9325``; 1.0000 now
   * - STATUS state fields read as codes never held
     - 22 bits crossed on their own synchronisers; the word now crosses whole on a toggle handshake
     - ``make scripts-status-crossing`` (synchroniser model that resolves early or late): every
       seed fails, 138 to 227 reads of words never held (state 111, and 000 during RUNNING to
       DRAIN); seeds 1 to 5 and 101 to 130 pass now
   * - hand-off SDCs not readable outside the checkout
     - they sourced a repository path and the sign-off command's helper; handoff_sdc.tcl now writes
       one SDC for each mode and corner with the budgets inside and the mean arrival as numbers
     - ``make handoff-faults``: the read-back in an empty folder fails on the old sourced form, an
       unmatched port and a UPF supply that is not a LEF pin

Both benches pass whole on the mended RTL: the slice's twelve runs in 1.7 s with 100% of lines
and branches and mutants 27 of 30 and 19 of 20, the top's twelve in 9.2 s of CPU with 99.28% and
98.44% and mutants 28 of 30 and 19 of 20. The slice's four survivors change no output: the
scheduler's ``head_active`` stuck at 1 blocks writes to a bank only in the cycle after its ACT, when
tRCD blocks them anyway; an inverted clock-gate test enable only stops the gating; and the reset
values of bank 23's precharge timer and of the tRRD_L timer run out within the start sequence. The
top's two are the sequencer's eight-cycle idle wait before
self-refresh, for which the interface gives no figure, and the tRRD_S timer's reset, which the start
sequence outlasts. The rail-failure part of the top's ``power`` run had counted its lost writes
after it read HALTED, by which time the recovered slice takes writes again; with the slower STATUS
word the read moved 37 cycles later, so the count now comes before the rail returns (15 writes,
as on 95ed825).

The slice
---------

Rebuilt from synthesis on eight threads: synthesis to the clock tree in 11 minutes, global route
18.1 minutes, detailed route 53.6 minutes (0 violations), ECO, final, GDS and views 6 minutes. Its
sign-off run (``make signoff-slice``, ``-j 6``, 18.6 minutes) gave SIGNOFF PASS with 28 checks::

    figures: bench_drain_gbps=25.6 synth_cells=46381 ... power_mw=60.542 period_ns=1.25
    setup_slack_ns=0.011396 hold_slack_ns=0.008733 timed_endpoints=25750
    SIGNOFF PASS wb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - a015957 (5th whole run)
     - a04e5fc
   * - cells synthesised
     - 45,017
     - 46,381
   * - setup at SS, hold at FF (sign-off)
     - +10.1 ps, +8.3 ps
     - +11.4 ps, +8.7 ps
   * - power at the workload, TT
     - 60.2 mW
     - 60.5 mW
   * - static drop, VDD and VSS
     - 0.133%, 0.159%
     - 0.134%, 0.159%
   * - port registers from the mean, SS
     - 14.8 ps
     - 17.7 ps

The top
-------

The top was placed, clock-tree built and globally routed on the slice's clock-tree views while
the slice routed (identical LEF), on six threads, and routed on twelve. The first start was stopped
after its clock tree because a comment in the budgets that the floorplan stamps was found false (it
said the asynchronous input's bound covered the ready and credit pins, where the timer has no arc
from the synchroniser's clear), so the floorplan and everything after it ran again.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
   * - floorplan to detailed placement
     - 6
     - 13.1 min
   * - clock tree
     - 6
     - 14.1 min
   * - shift hold
     - 6
     - 1.7 min
   * - global route with repair
     - 6
     - 60.0 min
   * - detailed route
     - 12
     - 112.0 min (router 107.8 min, peak 31.1 GB)
   * - ECO clock round, its extraction included
     - 12
     - 5.4 min
   * - ECO shift round
     - 12
     - 3.9 min

At the clock tree (SS) the top's registers spread over 54.9 ps, the cluster's skew is 57.9 ps and
its latest late arrival 547.2 ps, with 3,051 hold buffers. At global route::

    global_route SS: setup WNS -76.0 ps, TNS -1452.1 ps, hold WNS 23.2 ps
    global_route SS: cluster registers 481.6 to 581.5 ps, skew 99.9 ps, latest late arrival 610.6 ps
    global_route SS: 1493 port registers, farthest from the top mean -29.9 ps

The worst paths (52 endpoints after repair, -63.6 ps at the repair's end) all start at a slice's
``req_ready`` and run through the slice's isolation handshake and the crossbar's output to fabric
port 0's head registers (``u_fabric_port0/head_slice_q[4]`` at -76.0 ps): the slice's view puts
``req_ready`` 525 ps after its clock pin, the crossbar output for slice 0 lies about 300 um east, and
the capturing leaf (``clkbuf_leaf_3_ctl_clk_regs``) arrives 486 ps after the edge, 37 ps before the
top's mean. This is the path family that cost 0ac5730 its setup (-28.8 ps at sign-off). At
0ac5730's global route the worst slack was +14.8 ps and at 7b97592's -4.0 ps; the new RTL adds no
logic on it, so the spread is the placement's and the tree's. The ECO's clock round delays such
early capturing leaves within the launch slack of their registers, and its functional round repairs
what is left on the routed parasitics.

The detailed route ended with 0 violations after eight passes (37,353, 5,646, 3,336, 86, 26, 24,
24, 0). Routed, with extracted parasitics, setup reads -40.7 ps at SS (TNS -291.8 ps) and hold
-15.8 ps. The ECO's clock round raised 161 leaves with 247 delay buffers, each within the launch
slack of its registers: the top's registers went from 414.3 to 435.0 ps at their early end, the
late end stayed at 544.2 ps, so their skew went from 129.9 to 109.2 ps, and the cluster's to 117.6
ps with its latest late arrival at 571.4 ps (session figures, before the new nets are routed). The
late end is again a few branches of the register tree that the round cannot move. The shift round
found shift hold at -46.6 ps with its wider margins and put in 363 hold buffers.

ECO without the second whole route
----------------------------------

The ECO's functional round used to take up every wire and route the whole top again (about 100
minutes), because an incremental route of a read-back database found markers on wires that the
router had ended clean. The cause is the extraction, not the read-back: ``extract_parasitics``
rewrites each routed wire of the database in place and drops most of the router's patches, and
each round extracted in the session that then wrote the next round's database. On the stock gcd
(ASAP7, 430 cells, two threads), with 6 cells resized and 3 buffers inserted (16 nets):

.. list-table::
   :header-rows: 1

   * - run
     - first pass
     - end
   * - in the route's own session
     - 51
     - 0
   * - read back, kept nets' guides cleared
     - 18
     - 0
   * - in the route's own session, extracted, then the edit
     - 65
     - 0
   * - read back after extraction in that session
     - 5,259
     - signal 11
   * - read back, timing from a SPEF of another session
     - 18
     - 0

From 6ad6367 each round reads its parasitics from a SPEF that a session of its own extracts
(flow/top/eco_extract.tcl), and the functional round keeps every wire that still reaches its
pins, clears those nets' guides and their non-default rules for the route, and routes only the
changed nets. A DRT-1231 stop (a kept net's pin left without an access point, seen once on a
trial ECO of the slice) routes that net again from its saved guides, and any other error falls
back to the whole route; both were shown on gcd with the stop injected.

On the routed top of this build the functional round repaired setup from -40.7 to -17.5 ps at SS
(9 endpoints left, fabric port 0's ``head_slice_q`` behind slice 0's ``req_ready``, the drivers
refusing more buffers with RSZ-0075) and cleared hold, resizing 39 cells; with the two earlier
rounds, 1,383 nets were left to route and 81,174 kept their wires. Pin access took 3 minutes on
twelve threads. The first pass stood at 640 violations at 10% and 5,508 at 90%, where the router
stopped with::

    [ERROR DRT-1231] Pin u_fabric_port2/g_data_entry\[1\].entry_data\[145\]$_DFF_P_/SE does not have access point

The round's handler then failed to find that cell, because it stripped the escapes of the bus
brackets that the database keeps in its names, so the stage ended with an error and wrote no
database. The lookup is mended in the next commit and was checked on this database (the name as
given finds the cell and its net); the round has not run again. Whether the route of the changed
nets converges on the top, and how long it takes against the whole route's 108 minutes, is still
open, as are the final stage, the top's views and its sign-off run at a04e5fc.

The top's ECO on the slice's final views
----------------------------------------

The ECO was run again from the routed database of this build (stages of 6ad6367), with the
slice's views from its routed final database in place of its clock-tree views. The clock-tree
views, on placement estimates, give ``req_ready`` a clock-to-output 36 ps longer than the routed
views (487.1 against 450.9 ps at SS at the smallest load) and the clock pin 3 to 4 ps more
insertion, so routed setup read -25.8 ps at SS against -40.7 ps, and the clock round balances the
top's registers to the latency that the routed slice has. The clock round raised 160 leaves with 244 delay buffers (top registers
433.4 to 544.2 ps at SS, skew 110.8 ps; with the slices, 420.1 to 544.2 ps and 124.1 ps, the top's
mean 29.6 ps after the slices'), and the shift round put in 364 hold buffers against -46.6 ps.
The functional round put 140 buffers on 106 nets for slew and repaired setup from -25.0 to +2.0
ps on the routed parasitics (3 endpoints left inside its 5 ps margin), leaving 1,379 nets without
wires over the three rounds.

The route of those nets beside the kept wires did not converge. Its first pass stopped on
DRT-1231 at 90% with 5,271 violations, at the same flop's SE pin as before; the handler found
the pin's net and routed it again, and the second try stood at 9,471 violations at 70% of its
first pass, so it was stopped. With the kept nets' guides cleared, the router still rips up kept
nets inside its windows, and their pins then lack access points. From 08d531f the functional round
routes every signal net again on the incremental global route's guides, as before 6ad6367:

.. list-table::
   :header-rows: 1

   * - route
     - passes (violations at each end)
     - time, twelve threads
   * - route of the changed nets, first try
     - stopped on DRT-1231 at 90% of pass 0 (5,271)
     - 21 minutes
   * - route of the changed nets, second try
     - stopped at 70% of pass 0 (9,471)
     - 21 minutes
   * - whole route, 08d531f
     - 37,457, 5,596, 3,549, 77, 10, 8, 8, 0
     - 121 minutes (peak 36.5 GB)

Routed, setup read -19.7 ps at SS and hold -1.0 ps. The threshold swaps then stopped in their
apply session, because the swap sequence had sized three cells up (``u_crossbar/_142_`` from
NAND2x1 to NAND2x2); from 0943789 such a cell keeps its size, and ten swaps were applied. The
final stage took 3.5 minutes, the GDS 0.5 and each view about 1.6.

Sign-off of the top at a04e5fc
------------------------------

The top's whole sign-off run on the final database of 0943789 (``make signoff-top
SIGNOFF_FLAGS=--record``, ``-j 12``, 86 minutes) ended::

    figures: ... synth_cells=57367 ... power_mw=342.99 period_ns=1.25 setup_slack_ns=-0.019735
    hold_slack_ns=-0.014626 timed_endpoints=1.1932e+05 exceptions=17 excepted_endpoints=936
    SIGNOFF OPEN kunzite_wb (not signed off): 27 passed; open: lvs, slack; not applicable: frozen,
    antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - 0ac5730
     - 0943789 (RTL of a04e5fc)
   * - setup at SS, func
     - -28.8 ps, 15 endpoints, TNS -138.9 ps
     - -19.7 ps, 9 endpoints, TNS -88.4 ps
   * - hold at FF, func and slices_off
     - +2.8 ps (flow)
     - -1.8 ps, 1 endpoint (worse)
   * - hold at FF, shift
     - -18.6 ps, 2 endpoints
     - -1.8 ps, 1 endpoint
   * - output hold at FF, shift
     - -26.0 ps, 7 endpoints
     - -14.6 ps, 8 endpoints, TNS -55.5 ps
   * - static drop, VDD, VDD_SW, VSS
     - 1.28%, 1.62%, 1.77% (01fb4c5)
     - 1.47%, 1.62%, 1.77%
   * - lvs, well count
     - open (fault of the command)
     - open (fault of the command)

The setup miss is the same family as before: slice 1's ``req_ready`` (450.9 ps after its clock
pin at SS by the routed view) through ``u_iso_handshake1`` and crossbar output 1 into
``u_fabric_port0/head_slice_q[7]``, whose leaf ``clkbuf_leaf_3_ctl_clk_regs`` arrives at 434.5 ps,
42 ps before the top's mean of 476.5 ps. The hold miss is a path within fabric port 3's write data
buffer whose capturing leaf carries two of the clock round's delay buffers; the functional round
left every hold path at +5.05 ps or more on the first route's wires, and the whole route that
followed took up to 6.9 ps off this one. The output hold misses are all AHB read data outputs from
the hclk tree. Their budget counts from the register that ``at_mean_arrival`` picks, which is not
the same register in every session (296.7 ps at FF in the sign-off's, 288.4 ps in a session with
the ECO's shift constraints and both corners, 283.8 ps with the shift constraints and FF alone),
and the ECO's shift round gave these outputs their extra 35 ps as ``-min 35``, which relaxes an
output's hold check. Read with the ECO's own shift constraints on the final database, the worst
is -16.4 ps, so the round could not have repaired it to its margin; 19ca3b0 gives the margin as
``-min -35``, and has not been run.

The project's own checks on the final databases of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (``make scripts-slvt``)
     - PASS, top 17,227 of 78,722 cells SLVT, 21.9%
   * - well taps in the merged GDS (``make scripts-wells``)
     - PASS, every n-well of ``wb_slice`` and ``kunzite_wb`` overlaps a tap cell
   * - scan flush (``make scripts-scan``)
     - PASS, 35 chains, longest 8,572 registers, 96 bits each
   * - IR sum (``make scripts-ir``)
     - PASS, VDD 1.835%, VDD_SW 2.196%, VSS 2.408% at 1.25 times the peak, against 3.0%
   * - flat timing (``make scripts-timing``)
     - FAIL: func SS setup -44.2 ps (``u_config_ctl/working_q[45]`` to
       ``u_slice7/u_ingress/cfg[151]``), func and slices_off FF hold -1.8 ps, shift FF hold
       -4.8 ps (``ahb_hrdata[30]``); shift SS and slices_off SS pass
   * - clock insertion (``scripts/clock_insertion.tcl``)
     - FAIL on skew: 460.5 to 586.2 ps at SS (125.7 ps), 304.0 to 410.7 ps at FF (106.8 ps), 63,907
       registers, against 595 ps and 100 ps
   * - power cycle (``make scripts-power``)
     - FAIL: ``ahb_hrdata`` unknown in 12 reads of STATUS in cycles 20 to 41; every later step
       of the cycle (isolation, rail off and on, self-refresh holds, ports ready again) passes

The power cycle's failure is new with the RTL of a04e5fc. The STATUS word's hclk copy has no
reset and is unknown until the toggle handshake first captures it, so the four-state netlist
simulation reads it as unknown until then. It passed on 01fb4c5's netlist. Flat timing's setup miss is the configuration bus into slice 7, as on 378e55a (-43.6
ps); the top's own run times the slices by their views and does not see it. The shift hold at
-4.8 ps is the AHB output path that the sign-off reads at -14.6 ps, with the flat netlist's own
mean register as its reference.

``make handoff`` wrote every view of both levels from their final databases and read each back:
the slice's netlist, SPEF, LEF, three Liberty views and GDS, its UPF and six SDCs; the cluster's
netlist (78,730 instances), SPEF, LEF (811.780 x 296.730 um, supply pins VDD, VDD_SW and VSS),
three Liberty views (6,394 arc sets each), GDS, its UPF (25 isolation strategies) and nine SDCs,
the SDCs and UPFs in an empty folder without the checkout. ``make handoff-faults`` failed each of
its three bad inputs.

