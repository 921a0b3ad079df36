Integration notes of kunzite-wb
===============================

kunzite-wb is handed over as one hard macro, ``kunzite_wb``. It holds eight copies of the
hardened slice ``wb_slice`` in a row along its south edge, and a spine along its north edge with
the fabric ports, the crossbar, the AHB-Lite registers, the power sequencer and the isolation
clamps. The chip places three clusters for 24 DDR5 subchannels. What each port does is specified
in *Interface of kunzite-wb*, and the sizes and budgets are derived in *Plan of kunzite-wb*.

The cluster is not signed off. Each measured figure below names its run and commit, and figures
from a global route or from placement parasitics are estimates. The slice is built from the
RTL of commit a04e5fc and gives SIGNOFF PASS. The top's final database is at the RTL of commit
484302c, which gives STATUS its reset value. It routes with no violation, passes hold in every
mode and misses setup by 16.4 ps (Sign-off status below).

Placement
---------

The outline is 811.78 by 296.73 um and was fixed at RTL freeze (*Plan of kunzite-wb*, section
Floorplan). From south to north it holds an 8.64 um clamp strip, the eight slices at R0 (89.48 by
177.93 um each, 10.75 um channels, 10.37 um end margins) and a 110.16 um spine. The cluster routes
signals on M1 to M7 and keeps M8 and M9 for its power grid, so no chip wire may cross the outline
on any layer, and every connection ends at an edge. The north edge faces the fabric neighbour
and has pins only in its middle 400 um and its western 60 um. The south edge faces the PHY and
also carries each slice's chain ends. The west edge carries the top's chains, the scan controls and
the regulator handshake beside the spine, and the east edge has none.

We plan the three clusters side by side at R0, south edges on one line facing the PHY. Views,
timing and IR runs exist only for R0. The DFI pins of slice K lie under slice K, so each
subchannel's wires run straight south to the PHY.

The bumps form a grid of 16 columns and 5 rows at 50 um pitch, centred on the outline, so the
first bump sits 30.89 um from the west edge and 48.37 um from the south edge (the bump stage,
``flow/top/bumps.tcl``, on the outline above). The three clusters share the chip's grid only if
their origins are a whole number of pitches apart. The smallest such pitch is 850 um, which
leaves a 38.22 um gap between clusters and a row 2,511.78 um wide. That gap carries the chip's
wires to the west-edge pins of the cluster to its east. At 850 um the middle cluster is 17
columns from each neighbour, so its power and ground chessboard is the opposite of theirs. A chip
that keeps one chessboard throughout needs a pitch of 900 um and an 88.22 um gap.

The cluster defines no keep-out beyond its outline. Its rows stop 0.27 um inside the north and
south edges, because vias to a rail on the die edge are dropped.

Pins
----

Pin regions are set by the pin script of the top's flow and the placer puts each pin inside its
region. The slices' chain ends moved from the west edge to the south edge at commit 29f40a8. The
spans below are measured from the south-west corner on the outline above, and the counts come
from the port list. North and south pins are on M5, west pins on M4.

.. list-table::
   :header-rows: 1

   * - group
     - edge, layer
     - span (um)
     - pins
   * - ``fab0_*`` to ``fab3_*``, fabric ports 0 to 3
     - north, M5
     - 100 um each, port 0 at 205.9 to 305.9, port 3 at 505.9 to 605.9
     - 375 a port (373 in, 2 out)
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north, M5
     - 0 to 60
     - 88
   * - ``dfiK_*``, ``rtagK_*``, ``pwr_sr_hold[K]``
     - south, M5
     - under slice K, 10.37 + 100.22 K to 99.85 + 100.22 K
     - 402 a slice
   * - ``ctl_clk``, ``ctl_rst_n``
     - south, M5
     - ``ctl_clk`` at 405.89 (foot of the centre channel), ``ctl_rst_n`` within 3 um of it
     - 2
   * - ``scan_in[4K+3:4K]``, ``scan_out[4K+3:4K]``, the chains of slice K
     - south, M5
     - in the channel west of slice K, 5.87 + 100.22 K to 9.87 + 100.22 K
     - 8 a slice
   * - ``scan_in[34:32]``, ``scan_out[34:32]``, ``scan_en``, ``test_mode``, ``pwr_rail_req``,
       ``pwr_rail_good``
     - west, M4
     - 186.57 to 296.73 from the south edge
     - 10

Power pins are the M9 straps of VDD, VDD_SW and VSS. The bumps of each rail are these:

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - rows (um from the south edge)
     - columns (um from the west edge)
   * - VDD_SW
     - 24, over the slices
     - 48.37, 98.37, 148.37
     - every other column, from 30.89 in the first and third rows and from 80.89 in the second
   * - VDD
     - 16, over the spine
     - 198.37, 248.37
     - every other column, from 80.89 in the fourth row and from 30.89 in the fifth
   * - VSS
     - 40, 24 over the slices and 16 over the spine
     - all five
     - the columns between

Each bump is modelled as its 16 um pad, with a source on every M9 strap of its net under the pad
(48 sources on VDD_SW, 28 on VDD and 96 on VSS in the generated bump table). The IR limits of the
cluster therefore start at the pads, and the drop in the bumps and the package is the chip's.

Clock insertion
---------------

``ctl_clk`` comes from the PHY at the DRAM clock divided by four. The PHY's DFI registers, the
fabric neighbour's port registers and the other two clusters must see its edge when the cluster's
registers do, because every port budget counts from the mean arrival over the cluster's
``ctl_clk`` registers at each corner. The chip must therefore feed the three ``ctl_clk`` pins
with one latency and clock the PHY and the neighbour at the cluster's mean. The limit is 595 ps
from the pin with 100 ps of skew, and we planned 550 ps (*Plan of kunzite-wb*, section Clock
insertion).

.. list-table::
   :header-rows: 1

   * - run, commit, parasitics
     - SS
     - FF
   * - final database of 484302c, extracted
     - cluster skew 125.6 ps, latest late arrival 572.6 ps
     - cluster skew 100.9 ps, latest late arrival 401.7 ps
   * - project's script on the final database of 484302c, flat over both levels, 63,907
       registers
     - 460.1 to 584.8 ps, skew 124.7 ps (fails)
     - 303.9 to 408.8 ps, skew 104.9 ps (fails)

The first row is the flow's final report, which reads each slice's registers as its clock pin
arrival plus the insertion that the slice's Liberty view carries on its clock pin. The second
comes from *STATUS reset and the top at the mended RTL* and is the figure the target is held
to. The skew misses because the slices' registers arrive about 31 ps before the top's mean at SS,
while the top's register tree spreads over 106.2 ps. The DFI and fabric port
registers stand within 27.0 ps of the mean at SS and 32.3 ps at FF, against the plan's 30 ps and
within the 62.5 ps of the sign-off's clock check.

``hclk`` enters at the west end of the north edge, clocks only the AHB block and is not balanced
with ``ctl_clk``. The runs record no functional insertion figure for it.

Port budgets
------------

The constraints are arranged by mode in the ``func``, ``shift`` and ``slices_off`` SDCs, and the
top's sign-off configuration holds the same budgets as port entries. Every figure outside counts
from the mean clock arrival at the cluster's registers. In every mode the setup uncertainty is
30 ps, the hold uncertainty 10 ps, and the derate 5% early and late on cells and nets. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF, or 10 fF on ``dfi*`` and ``rtag*``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - outside, max and min
   * - fabric inputs and outputs (``fab*``)
     - ``ctl_clk``
     - ``func``, ``slices_off``
     - 500 ps and 0 ps
   * - ``dfi*``, ``rtag*``
     - ``ctl_clk``
     - ``func`` (clamped constants in ``slices_off``)
     - 625 ps and 0 ps
   * - ``pwr_sr_hold*``, ``pwr_rail_req``
     - ``ctl_clk``
     - ``func``, ``slices_off``
     - 625 ps and 0 ps
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - ``func``, ``slices_off``
     - 900 ps and 0 ps
   * - ``ctl_rst_n``, ``pwr_rail_good``
     - asynchronous
     - ``func``, ``slices_off``
     - at most 1,250 ps from the pin to the synchroniser, no hold check
   * - ``scan_in[33:0]``, ``scan_out[33:0]``, and chain 34 on ``hclk``
     - ``ctl_clk``, ``hclk``
     - ``func``, ``slices_off``
     - 100 ps and 0 ps, held static
   * - every other port
     - scan clock
     - ``shift``
     - 2,000 ps and 0 ps
   * - ``scan_en``, ``test_mode``
     - none
     - all
     - constants, 0 in ``func`` and ``slices_off``, 1 in ``shift``

The 500 ps on a fabric port covers the neighbour's register, its wire and any offset between its
clock and our mean. Hold is checked with 0 ps outside, so a neighbour clocked ahead of our mean
must cover the difference with its own minimum delay. The same holds for the PHY on the DFI.
Paths between ``hclk`` and ``ctl_clk`` are bounded to 1,250 ps and have no hold check, since the
configuration handshake holds its words for several cycles.

PHY agreement
-------------

A rising edge of ``ctl_clk`` starts DFI phase 0. Row commands use phases 0 and 1, column
commands phases 2 and 3. While a slice is isolated, ``dfiK_cs_n`` is 1111 and every other DFI
and read issue output is zero.

``cfg_wrlat`` and ``cfg_rdlat`` (TIMING5, defaults 8 and 10, range 2 to 15) are the DFI write
and read-enable latencies in ``ctl_clk`` cycles. The defaults assume a PHY that adds 14 nCK
between ``dfiK_wrdata`` and the DRAM pins and wants ``dfiK_rddata_en`` 8 nCK ahead of the read
data at DDR5-6400 with CL 46 and CWL 44 (*Plan of kunzite-wb*, section DDR5 timing set). Another
PHY is served by programming both fields before LOAD.

``pwr_sr_hold`` has one bit a subchannel, driven from a ``ctl_clk`` register on VDD, so it
stays valid while VDD_SW is off. The agreement is that of *Interface of kunzite-wb*, section
Power sequencer:

* While bit K is set, the PHY drives the DRAM CS_n of subchannel K low and its CA bus to all ones
  (NOP), whatever ``dfiK_`` carries. A DRAM in self-refresh then stays there, and an awake one
  sees only NOPs.
* Bit K rises when slice K reports self-refresh, a few cycles after its SRE. The slice itself
  drives CS_n low with NOP from the cycle after the SRE, and isolation comes later, so the DRAM
  never sees CS_n rise in between.
* Bit K falls two cycles after slice K's ``pwr_state`` turns 1, while the starting slice drives
  CS_n high. The DRAM then sees 15 cycles of CS_n high, which begin the self-refresh exit, one
  NOP, ``cfg_txs`` cycles of nothing, and PREab.
* Every bit is set after ``ctl_rst_n``, because the DRAM may then be in self-refresh.

Power domains and the regulator
-------------------------------

The UPF has two domains over a shared VSS. ``PD_TOP`` holds the top on VDD, which is always on.
``PD_SLICES`` holds ``u_slice0`` to ``u_slice7`` on VDD_SW, which an off-package regulator
switches off in socket deep self-refresh. The cluster contains no power switch. Both rails have
an ON state from 0.63 to 0.77 V (0.70 V nominal) and VDD_SW also has OFF. The power state table
allows ``running`` (both on) and ``slices_off`` (VDD_SW off), and no state has VDD off.

Every slice output passes an AND or OR clamp written in the RTL and supplied by VDD. The UPF
describes them as three isolation strategies a slice, placed in the parent. ``dfi_cs_n`` clamps
to 1, the other DFI and read issue outputs clamp to 0 under ``u_iso_clampK/isolate_q``, and
``req_ready``, ``wr_credit``, ``pwr_state``, ``pwr_idle`` and ``scan_out`` clamp to 0 under
``u_iso_handshakeK/isolate_q``. The slice inputs need no isolation, and no level shifter is
needed because both rails share one voltage. The chip must insert no isolation cell or level
shifter at the cluster, since every cluster pin is driven or read by VDD logic.

The regulator sees two pins on the west edge:

* ``pwr_rail_req`` is a ``ctl_clk`` register output that resets high. It falls in the OFF state,
  after the slices have drained, entered self-refresh, been isolated and had their clocks gated.
  It rises on POWER_UP.
* ``pwr_rail_good`` is asynchronous and passes a two-flop synchroniser. The regulator raises it
  once VDD_SW is within its ON range.

On power-up the sequencer waits for the synchronised ``pwr_rail_good`` before it resets and
starts the slices, and isolation is held whenever that signal is low. A rail that fails while
the slices are powered is clamped from the third ``ctl_clk`` edge after ``pwr_rail_good`` falls,
and requests already inside a slice are lost (*Interface of kunzite-wb*, section Isolation
clamps). The regulator should therefore lower ``pwr_rail_good`` at least three cycles (3.75 ns)
before VDD_SW leaves its ON range.

Clusters may share one VDD_SW rail. The regulator must then see the OR of their ``pwr_rail_req``
and return one ``pwr_rail_good`` to all three. A cluster in OFF keeps its slices isolated, in
reset and with their clocks gated whatever ``pwr_rail_good`` does, so a live rail does it no
harm.

Scan
----

The cluster has 35 chains. Chains never mix clocks, and the flops of the ``ctl_rst_n``
synchroniser stay out of them. The slice chain length comes from the scan flush of *The project's
own checks*, section Results, on the clock-tree database at commit f00cb4e. The top's chains walk
their registers by clock group since commit 56d8a67, and their lengths are those of that commit's
scan stage.

=========================  ===========  ===================
chains                     clock        registers a chain
=========================  ===========  ===================
4K to 4K+3, in slice K     ``ctl_clk``  1,454
32 and 33, in the top      ``ctl_clk``  8,645 and 8,318
34, in the top             ``hclk``     268
=========================  ===========  ===================

The shift constraints assume the following of the tester:

* One 100 MHz scan clock drives both ``ctl_clk`` and ``hclk``, in phase, since the SDC defines a
  single clock on both pins.
* ``scan_en`` and ``test_mode`` are held high. ``test_mode`` forces isolation off so that the
  chains reach the slices, and VDD_SW must be on.
* ``scan_in`` changes no earlier than the scan clock's mean arrival and settles within 2,000 ps
  of it. ``scan_out`` is strobed in the 2,000 ps before the next edge's mean arrival.
* ``ctl_rst_n`` is held high for the whole shift, because the flops of its synchroniser are
  outside the chains. The shift constraints hold it there by case analysis.
* The other functional inputs (``fab*``, ``ahb_*``, ``hresetn``, ``pwr_rail_good``) are held
  while shifting and get the chain ends' 2,000 ps budget.
* No functional output is compared during shift. The outputs keep the chain ends' budget,
  their hold check included.

A full load of the longest chain takes 8,645 shift cycles, 86.5 us at 100 MHz. No SDC times the
capture cycle with ``test_mode`` high, because the modes are ``func``, ``shift`` and
``slices_off`` only. Outside ``shift`` the chip must hold the chain inputs static and ``scan_en``
and ``test_mode`` low.

Sign-off status
---------------

The slice gives SIGNOFF PASS at the RTL of a04e5fc, with 28 checks, setup +11.4 ps at SS and hold
+8.7 ps at FF (*Design defects, the slice's sign-off and the top's rebuild*).

The top's sign-off run on its final database (RTL and flow of 484302c) ended SIGNOFF OPEN with
27 checks passed. Hold in every mode, output hold, routing (no short), the die area, electrical,
clocks, static drop (VDD 1.47%, VDD_SW 1.62%, VSS 1.77%), DRC, equivalence and the gate-level
simulation pass. Each miss stands in the pending list with its figure:

.. list-table::
   :header-rows: 1

   * - pending item
     - figure
   * - ``kunzite_wb:slack:setup/*``
     - -16.4 ps at SS in ``func`` on 9 endpoints (TNS -58.7 ps), fabric port 0's head registers
       reached from slice 1's ``req_ready`` through the crossbar
   * - ``kunzite_wb:lvs:wells``
     - a fault of the sign-off command, which counts no tap inside the slices' layout and reports
       their 2,624 n-wells as untapped; the project's well-tap check finds every n-well of the
       merged GDS tapped
   * - ``flat_timing``
     - -45.3 ps of setup at SS in ``func`` on the configuration bus into slice 7, flat over both
       levels; hold passes (+3.3 ps at FF)
   * - ``clock_insertion``
     - cluster skew 124.7 ps at SS and 104.9 ps at FF against 100 ps (Clock insertion above)

On the same databases the project's four-state reset, SLVT share (21.8%), scan flush (35 chains,
longest 8,572 registers), well-tap check, power cycle on both levels' netlists and IR sum of both
levels (worst VSS 2.41% against 3.0%) pass (*STATUS reset and the top at the mended RTL*).

These figures are estimates:

* Every slice timing figure at SS and FF rests on the single typical view of the
  ``fakeregfile_64x64`` macro, read at every corner, and so does every top figure that passes
  through the slices' timing views.
* Power is an estimate at every level. The plan counts 2.5 mW a macro and about 267 mW a
  cluster (*Plan of kunzite-wb*, section Power and IR drop). The slice's own run reads 60.18 mW
  at TT with the macros at their view's 4.45 mW, and the top counts each slice at 40.65 mW with
  the macros at 2.5 mW, so the top's static drop rests on that figure.
* Every figure of the top marked as global route or placement above.

The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, UPF and an
SDC for each mode and corner) were written by ``make handoff`` from the final databases of this
build and each read back, the SDCs and UPFs in an empty folder. The top's views carry its misses
above, so they serve floorplanning and timing at the chip, not sign-off.
