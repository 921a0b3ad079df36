Power grid, register-file GDS and ECO slew repair
=================================================

The sign-off run on the final database of 378e55a and the partial runs on the ECO of 36043bd
(*ECO and final database of the top*) left three classes that no flow change had touched: static
drop on every net, M4.W.3 in the DRC, and slew on data and clock pins. This record gives the cause
of each, the fix, and what was run to judge it before the top was built again from its floorplan.

Static drop
-----------

On the final database of 378e55a the sign-off read VDD 3.20%, VDD_SW 2.02% and VSS 2.17%, against
2.0%. The cell voltages in its VDD report split the drop into three parts:

* the spine, about 3 mV at the top of each channel;
* the channels, 8.7 mV more down the one VDD strap on M9 (1.6 um) and the M7 straps beside it;
* the strip, up to 10 mV more half-way between two channels (22.4 mV at (442.3, 8.6) um).

VDD_SW and VSS were worst at mid-height in the end slices, fed through the slices' M8 and M9 straps
at 1.6 um on a 7.2 um pitch.

Commit 4bfaf8c widens the slices' M8 and M9 straps to 2.0 um, the deck's maximum, on the same
pitch. pdngen keeps only one strap set a layer in a grid (a second add_pdn_stripe on M8 or M9 drew
nothing, with no message), so the extra VDD is drawn by the pdn stage itself: the strip's VDD strap
on M8 grows to 2.0 um, a second one of 1.96 um lies above the VSS strap and joins the strip's 73
VDD stubs on M9, and each channel and end margin takes a further 2.0 um VDD strap on M9, joined to
the channel's M8 stubs. A spacing scan of every M8 and M9 shape on 3_pdn.odb found no pair of
different nets nearer than 1 um.

To judge the grid without a new route, we copied the new grid's special wires into the routed
ECO of 36043bd and ran the sign-off's ir check alone on it (``signoff run --only ir``, 1,522 s):

.. list-table::
   :header-rows: 1

   * - net
     - 378e55a
     - new grid on the ECO of 36043bd
   * - VDD
     - 3.20%
     - 2.70%
   * - VDD_SW
     - 2.02%
     - 1.63%
   * - VSS
     - 2.17%
     - 1.78%

VDD improved only at the feet of the channels (11.7 to 8.1 mV). The worst cell, at (442.3, 8.64) um,
still read 18.9 mV, and every rail of the strip at x = 430 to 450 um read 8.1 to 8.6 mV except the
one at y = 8.64 um. That rail lies on the slices' south edge. The slices cut the top grid there, so
no via stack reaches it under a slice, and the cells of the strip's top row draw VDD along their own
M1 rails from the channels, up to 45 um away. The current along the strip's M8 straps at x = 425 um
was under 10 uA, so widening them had not been the lever.

Commit fc425af cuts the strip's top row back to the channels and end margins, so that no cell sits
under a slice on that rail. A placement blockage there (4397bdf) made global placement diverge in
the crossbar's region (GPL-0304), since the placer counts every blockage in every region. The spine's bottom rail at y = 186.57 um is VSS and shows the same effect at 3.5 mV
against 2.7 mV on the rails beside it, well inside the limit, so it is left as it is.

M4.W.3 in the DRC
-----------------

The 2,502 markers of M4.W.3 on the ECO of 36043bd (and 2,443 on 378e55a) lie in all eight slices,
not in slice 4 alone: 358, 190, 728, 305, 308, 50, 370 and 193 from slice 0 to 7, in the 492 of
2,460 windows that the deck reads. Each marker touches one shape: the 216 by 96 nm M4 pad of a
via from the slice's M5 macro straps to a register file's M4 power pin (VIARULE
M5_M4widePWR0p864). The register files have no layout in the kit, so their cell in the GDS was
empty and each pad stood alone, 96 nm tall, an even multiple of M4's 24 nm minimum width. The
slice's own run passed because none of its 36 sampled windows held a register-file column, and its
DRC takes a black box as its LEF pins, while the cluster's does not look inside the slice's GDS for
them.

Commit db621f5 draws the register files' cell as the LEF's 245 pin shapes on M4
(flow/common/pin_gds.py) and merges it into the slice's GDS, which the top takes whole. With the
pins drawn, each pad joins an 8.17 um pin and no narrow island is left. The slice's GDS was streamed
again and its whole sign-off run gave SIGNOFF PASS (29 passed) at db621f5. The cluster's DRC has not
yet been run on a GDS with the drawn pins.

The same trace found that the slice's LEF obstructs 0 to 88.938 um of its 89.478 um width. Five top
wires and eight vias on M3 and M4 lie in that 0.54 um strip inside slice 4. The slice's layout has
no metal there, and the LVS shorts item passed on 378e55a, so this was left as it is.

Slew on data and clock pins
---------------------------

The ECO's functional round times on the routed SPEF with no parasitics estimate, so a net that
repair_design creates has no wire load (EST-0027). A BUFx2 then looks strong enough for any
length: net22472 ran 265 um routed from such a buffer at the top of slice 1 to a BUFx16f in the
strip, and gave wire15137/A 518 ps at SS. Resizing that buffer alone reached only 422 ps. Two other
nets, one from the port register port_q[0] and one from wire8888 in crossbar output 5, were left at
exactly 320 ps in the repair's own timing and read 323 to 331 ps once routed again.

The four clock pins at 83.3 ps of slew at TT hang on two leaves of 137 um in the band beside the
slices (clknet_leaf_151 and _170 of ctl_clk_regs, BUFx12f, 44 fF). Their wire dominates: with both
leaf buffers at BUFx24 the worst pin still read 79.0 ps.

Commit 4397bdf changes the ECO's functional round:

* repair_design works to 288 ps (a 10% margin) instead of 304 ps;
* a repair buffer whose output reaches over 100 um takes a BUFx12f and a second one halfway to its
  loads, moved into the nearer channel where that point lies over a slice;
* register clock pins over 60 ps at SS get a BUFx12f beside them, one for each group within 20 um.

Run on the routed ECO of 36043bd up to the end of its repairs, the round stretched two repair buffers
(146.7 and 156.7 um) and added four clock buffers on the two leaves, and 214 nets changed their
pins. With placement parasitics the worst data pin fell from 292 to 126 ps and the worst clock pin
from 52.4 to 8.7 ps at TT, but placement estimates read well below routed wires (292 against 506 ps
on the data leg), so these figures only show the direction. The split registers' clock arrives 15 to
20 ps later.

Shift hold across the two clock trees
-------------------------------------

On the ECO of 36043bd the shift round repaired hold with a 5 ps margin, and the sign-off still read
-14.9 ps at FF into three configuration capture registers and -8.1 ps on seven AHB read data
outputs. Both lie between the hclk and ctl_clk trees, which share one scan clock in shift, and the
functional round that follows changes the ctl_clk tree and routes every net again. A 20 ps margin
on every endpoint (006fe5a) found 15,251 endpoints on the new route, most of them chain links
within one tree, and was stopped before it repaired. From 01fb4c5 the shift round gives the hclk pin
a clock of its own for its repair alone, with 15 ps more hold uncertainty between the two clocks
and the 5 ps margin elsewhere: it found 111 endpoints (worst -29.5 ps with the added uncertainty,
-14.5 ps without) and put in 13 hold buffers.

Build of fc425af
----------------

The top was built again from its floorplan with all of the above (commits 4bfaf8c to 01fb4c5;
the slice is its final database of 84c3d02 with the GDS of db621f5).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree, SS
     - cluster registers 449.8 to 569.9 ps, skew 120.1 ps; 3,570 hold buffers
   * - shift hold stage
     - 1,201 endpoints, 1,437 hold buffers
   * - global route
     - overflow 0 on every layer; setup +14.1 ps at SS, hold +9.7 ps at FF; 33.3 minutes
   * - detailed route, twelve threads
     - 0 violations after 8 passes; router 66.7 minutes, peak 30.6 GB; stage 69.8 minutes

The detailed route's passes:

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
     - 34,347
     - 5,655
     - 3,464
     - 81
     - 13
     - 10
     - 10
     - 0
   * - minutes
     - 22.0
     - 25.0
     - 11.9
     - 5.9
     - 0.5
     - 0.1
     - 0.1
     - 1.1

ECO, final database and sign-off run
------------------------------------

The ECO of 01fb4c5 on that route: the shift round as above; the functional round read setup +0.3 ps
at SS and hold +2.4 ps at FF on the extracted wires, found no repair leg over 100 um, split three
clock leaves with six BUFx12f, changed 219 nets, took up the wires of all 81,221 signal nets and
routed them again: 34,678, 5,773, 3,347, 70, 17, 17 and 0 violations, router 68.6 minutes, peak
37.8 GB (stage 76.0 minutes). After it: setup +9.6 ps, hold +4.0 ps. The threshold swaps changed
three cells. The final stage read setup +11.2 ps at SS and hold +20.8 ps at SS and +4.0 ps at FF.
runs/kunzite_wb_routed.png is this final database (commit 01fb4c5).

``make signoff-top`` (``-j 12``) on it, from 10:57; at the time of writing 30 checks had ended and
``routing``, ``levels``, ``goals``, ``faults`` and ``record`` had not:

.. list-table::
   :header-rows: 1

   * - item
     - 378e55a (and the ECO of 36043bd)
     - 01fb4c5
   * - shift hold, FF
     - -189.8 ps, 195 endpoints (-14.9 ps, 3)
     - passes
   * - output hold in shift, FF
     - -12.0 ps, 10 ports (-8.1 ps, 7)
     - passes
   * - static drop VDD, VDD_SW, VSS
     - 3.20%, 2.02%, 2.17%
     - 1.28%, 1.62%, 1.77%
   * - DRC
     - M4.W.3, 2,502 markers (ECO of 36043bd)
     - passes, 492 of 2,460 windows
   * - LVS gds/wires
     - 16 M2 wires missing
     - passes
   * - clock slew at TT
     - 83.3 ps, 4 pins
     - passes
   * - data slew at SS
     - 8 pins, worst 518.6 ps
     - 4 pins, worst 345.6 ps
   * - ctl_clk port register skew, func SS
     - passes
     - 158.4 ps against 62.5 ps, 163 of 1,497
   * - LVS wells
     - 2,624 n-wells inside the slices
     - the same, tried again with signoff 1.6d

Every slack item, equiv, rtl, gatesim, power, grid, macros, corners, crossings, sdc, constrained
and exceptions pass.

The new miss is the port registers' clock. The cluster's latest registers are in the band between
the spine and the slices: u_iso_handshake7's isolate register arrives at 619.0 ps at SS against a
mean of 460.7 ps, at the end of clknet_leaf_142 (six loads over 180 um, behind clknet_4_13 with
eleven loads over 186 um), and the power sequencer's slice_state registers and crossbar output 7's
beat register arrive at 594 to 599 ps. The clock tree stage had them at 569.9 ps, with placement
estimates; global routing already read 663.8 ps. Fabric port 3's input registers follow at 543 ps.
The cluster's skew by the flow's report is 215.0 ps at SS and its latest late arrival 650.0 ps,
against 121.5 and 557.1 ps at 378e55a. The clock tree stage clusters these scattered band registers
into a few long leaves; its settings were not changed in this build, and the next build needs
sink groups for the band.

The run ended with SIGNOFF FAIL (21 passed). Beyond the items above (whose ir, drc, slack and lvs
failures are only pending rows that nothing fails under, since removed), it failed on ``routing``
(8 shorts of VSS to the obstruction of each slice on M2 at y = 186.565 um, the spine's bottom VSS
rail on the slices' north edge), ``goals`` (die area 240,880 um2 at its bar, a rounding of the same
figure) and ``record`` (runs/signoff.csv has no row for kunzite_wb yet). ``levels`` passed. Own
checks on this final database: SLVT 20.8% (16,221 of 77,861), scan flush PASS on 35 chains
(longest 8,486), power cycle PASS with the slices' registers unknown at power-up, well taps PASS.
