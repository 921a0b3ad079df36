ECO and final database of the top
=================================

This record covers the top's routed database of 84c3d02 (*Top closure on the rebuilt flow*) taken
through the ECO stage of 898b747, the threshold swaps of 378e55a, the final stage, the GDS, the
views and a whole sign-off run. The slice is its final database of 84c3d02, unchanged.

ECO with a second whole route
-----------------------------

Drawing only the changed nets over the wires read back in a new session failed on the router's
read-back markers (*Top closure on the rebuilt flow*). The ECO stage of 898b747 therefore repairs
in two sessions and routes the design once more:

* The shift round extracts the routed wires, repairs hold in the shift mode, and leaves the nets
  that it changed without wires. It found 22 endpoints under hold at FF, the worst -29.5 ps, put
  in 23 hold buffers and left 46 nets to route. It took 2.8 minutes and 5.8 GB.
* The functional round reads the same parasitics (the shift round's new nets have none). Before
  repair: setup +0.8 ps at SS, hold -14.9 ps at FF. It repaired 43 slew and 3 fanout misses (6
  cells resized, 52 buffers in 46 nets), 11 setup endpoints (3 cells resized) and 209 hold
  endpoints with its 5 ps margin (91 buffers), so 293 nets changed their pins. It then took up the
  wires of all 80,466 signal nets and routed the design from its guides: those of global routing
  for the nets that kept their pins, and the incremental global route's for the rest.

The route on twelve threads converged as the first whole route had, in 74.7 minutes with the
router's peak at 35.9 GB (the stage: 83.4 minutes, 36.8 GB):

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
     - 34,675
     - 5,944
     - 3,326
     - 129
     - 6
     - 1
     - 1
     - 0
   * - minutes
     - 25.2
     - 27.7
     - 12.5
     - 6.7
     - 1.8
     - 0.4
     - 0.0
     - 0.2

On its new wires the ECO read setup -10.8 ps at SS and hold +2.2 ps at FF (scan enable and test
mode free). The final stage, with the sign-off's case analysis, read setup -21.9 ps at SS on 11
endpoints (TNS -80.7 ps): slice 1's ``req_ready`` through the crossbar into fabric port 1's
``head_slice_q``, the path that global routing had left at +5.5 ps. A whole second route moves
every wire, so the ECO's repair, made on the first route's wires, does not carry over in full.

The ECO's sessions also read back their own SPEF with 1,000 warnings STA-1652 (the limit): the
clock tree stage names some buffers as another buffer's net (``south_tree16168`` is both), and
the SPEF's nodes of such a net were taken for pins of the buffer, so those clock nets lost their
wires. The final stage renames those buffers before it extracts, and reads no such warning. The
ECO's repairs were therefore made with 87 clock nets short of their wires; flow/top/eco.tcl does
not rename them yet.

Threshold swaps
---------------

The stage of 378e55a renames the 87 buffers, extracts the ECO's routed wires again and lets timing
repair swap thresholds only (``repair_timing -setup -sequence vt_swap -setup_margin 10``), as the
slice's ECO does. The driver of each pin over the slew limit takes its SLVT twin. The swaps are
chosen in one session and applied to the routed database in a fresh one, since timing repair
there takes the wires off the nets of each swapped cell.

.. code-block:: text

   before: setup -21.9 ps at SS (11 endpoints), hold +2.2 ps at FF
   6 cells swapped for setup, 4 slew drivers swapped to SLVT, 10 cells in all
   after:  setup +11.1 ps at SS, hold +2.2 ps at FF

Nine pins stay over the 320 ps slew limit at SS, since their drivers have no faster threshold of
the same outline. The worst is ``wire15137/A`` at 518.6 ps: the functional round's slew repair put
``wire21952`` (BUFx2) at (148.1, 186.6) um to drive ``wire15137`` (BUFx16f) at (151.3, 8.1) um, 178
um south in the clamp strip, which feeds the clamps of slices 0 and 1. The other eight are within
10.4 ps of the limit, in crossbar outputs 3 to 7 and one input of slice 7. None can be mended
without a route.

Final stage
-----------

``make top-final`` on the swapped database (3.0 minutes, 4.5 GB), then the GDS (24 s) and the
three timing views, one session a corner (65 to 84 s each). The stage report, on the final
extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS
     - +11.1 ps
     - +292.3 ps
   * - hold WNS
     - +16.2 ps
     - +2.2 ps
   * - top registers
     - 409.1 to 530.6 ps
     - 271.3 to 373.4 ps
   * - skew of the cluster
     - 121.5 ps
     - 102.2 ps
   * - latest late arrival
     - 557.1 ps
     - 392.1 ps
   * - port registers from the top mean
     - -35.9 ps
     - -39.2 ps

The cluster's latest arrival is now within 595 ps; its skew and the port registers are still
over 100 ps and 30 ps. runs/kunzite_wb_routed.png is this final database (commit 378e55a).

Sign-off run, stopped
---------------------

``make signoff-top`` (``signoff run signoff/kunzite_wb.toml -j 12``) ran on this final database
from 02:15 and was stopped at 03:57, when 26 checks had ended: the ``routing`` check was then
reading the routed wires back tile by tile and finding about 12,000 markers a tile (10,000 Min
Area and 2,140 Corner Spacing in one), which the lost patches below explain, and the memory was
needed for the ECO's next run. ``frozen``, ``routing``, ``antenna``, ``rebuilt``, ``levels``,
``goals``, ``faults`` and ``record`` had not ended, so the run has no verdict.

.. code-block:: text

   PASS  lock, size, structure, bench, design, placement, coverage, gatesim, grid, macros,
         mutants, power, crossings, parasitics, corners, exceptions, constrained, sdc
   FAIL  equiv        6 of 7: only its pending row, which nothing under it fails any more
   FAIL  rtl          6 of 7: the same
   OPEN  electrical   10 of 19: slew, 8 pins over 320 ps at SS (5 at TT and FF)
   FAIL  slack        47 of 53 items passed, 1009 s
           setup and removal: only their pending rows, which nothing under them fails
           hold/shift/SS: -189.8 ps, u_ahb_regs/queue_q[15] to u_config_ctl/captured_config[183]/D,
                          195 of 39065 endpoints (TT 199, FF 200)
           output_hold/shift/FF: -12.0 ps on 10 of 3294 ports (ahb_hrdata)
   FAIL  drc          2 of 10 items passed, 2643 s, on 492 of 2460 windows
           gds/wires: 16 wires of the database missing from the GDS, all on M2
           V1.M2.EN.2 62,256; M3.S.6 4,535; M4.W.3 2,443; M2.S.6 603; V1.S.3 43; M4.S.2 16; M2.S.2 1
   OPEN  ir           VDD 3.20% at the clamp strip under slice 4, VDD_SW 2.02%, VSS 2.17%, against 2%
   OPEN  clocks       18 of 21: clock slew 83.3 ps at TT on 4 pins against 60 ps
   FAIL  lvs          5 of 8: gds/wires (the same 16), wells (2,624), and the shorts row, which
                      nothing fails any more

Setup and hold in the functional and slices-off modes pass at every corner, as do the removal
checks, the LVS shorts (348 at 905eed4) and every item of ``clocks`` but the slew, port registers
included. Electrical slew fell from 178 pins to 8. signoff/pending now carries this run's figures,
and its rows for ``equiv``, ``rtl``, setup, removal and the shorts are gone.

Shift hold into the configuration registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 195 shift hold misses run from the AHB registers on ``hclk`` to the configuration capture
registers behind ``u_config_ctl/u_capture_clock_gate``, both clocked by the one scan clock in
shift. The flow's shift-hold stage and the ECO's shift round never saw them: with the scan enable
held at 1, each clock gate's SE is 1, and OpenSTA then passes no clock edge through the gate, so
the registers behind the 50 gates are untimed in the flow, while the sign-off times them. On the
final database, in a session with the shift constraints, ``report_checks`` through
``captured_config[183]/D`` found no path; with each gate's SE held at 0 by case analysis it read
-189.8 ps, the sign-off's figure. Commit 66a66ed holds SE at 0 in both shift repairs. The clock
tree stage's shift repair, run on the clock tree database of 84c3d02 with it, found 1,106
endpoints under hold (267 before) and put in 1,216 buffers (275 before), to +9.9 ps on
placement estimates. That build has not been routed.

DRC: the router's patches
~~~~~~~~~~~~~~~~~~~~~~~~~

The first route's database holds 151,721 rect patches of the router (counted by decoding every
signal net's wire); the ECO's database holds none. The ECO's functional round extracted the routed
wires before it wrote its database, and extraction drops the patches, as the final stage's notes
already said. The V1.M2.EN.2 markers (enclosure of V1 by M2) are of the kind that such patches
mend; whether the M2 and M3 corner spacing markers, first reported around (386 to 394, 228 to 234)
um in the crossbar, go with them too has not been checked. Commit 36043bd writes the routed
database before extraction. The 16 M2 wires missing
from the GDS match the GDS writer's warnings on M2 paths with short end segments
(``Joining path ... because of short-edged begin or end segments``) at the same points; they were
not traced further.

Static IR drop on VDD
~~~~~~~~~~~~~~~~~~~~~

With the slices at 40.9 mW, VDD_SW and VSS fell from 2.99% and 3.20% (905eed4) to 2.02% and
2.17%. VDD now binds, at 22.4 mV (3.20%) in the clamp strip. The VDD voltages of the sign-off,
binned by 20 um of height and 100 um of width, show the cause: the drop grows steadily from the
spine (under 4 mV at 200 um and above) down the channels to the top of the strip (11.4 mV at 20
um under slice 4), and then steps to 22.4 mV inside the strip. VDD reaches the strip only through
the M9 strap in each channel and the one M8 pair along the strip; over the slices M8 and M9 carry
only VDD_SW and VSS, so the bumps above the slices feed no VDD. A VDD strap in the slices' M9
pattern, and a second M8 pair in the strip, would each shorten that path; neither has been built.

Own checks and hand-off on the final database
---------------------------------------------

Run by hand on the final database of 378e55a with the slice's final database of 84c3d02:

.. code-block:: text

   power cycle: PASS, 840 cycles, 59 writes and 28 reads checked, slice registers unknown at
   power-up, slice outputs unknown for 203 cycles with every functional output known, queues
   empty at isolation, every DRAM held in self-refresh until its slice started, all four ports
   taking commands from cycle 555
   power cycle: FAIL, dfi0_wrdata_en is unknown past the clamps while slice 0 is unpowered (50 errors)   (bad input)
   power cycle: FAIL, slice 0 holds 4 queued writes when isolation is applied (8 errors)                (bad input)
   scan flush: PASS, 35 chains, longest 8533 registers, 96 bits each                                     (cluster)
   slvt share: PASS, kunzite_wb final.odb, 16187 of 76967 cells SLVT, 21.0% against at most 35%
   well taps: PASS, build/top/final.gds, every n-well of wb_slice, kunzite_wb overlaps a tap cell
   well taps: FAIL, wb_slice: 168 n-wells without a tap                                                  (bad input)

The power cycle and the cluster's scan flush thus pass on both levels' final netlists, and
``make scripts-fault-power`` still fails on both of its bad inputs. The well-tap check reads 328
n-wells and 2,031 tap cells in the slice cell and 5,805 n-wells and 36,058 tap cells in the whole
cluster.

``make handoff-top`` wrote every view of ``kunzite_wb`` from this final database and read each
back:

.. code-block:: text

   kunzite_wb.v: PASS, 4880 ports, 76975 instances
   kunzite_wb.spef: PASS, every driver with a load is annotated, 1028 drivers without a load
   kunzite_wb.lef: PASS, 811.782 x 296.730 um, 4880 signal pins, supply pins VDD VDD_SW VSS
   kunzite_wb_SS.lib: PASS, 6394 timing arc sets over every port
   kunzite_wb_TT.lib: PASS, 6394 timing arc sets over every port
   kunzite_wb_FF.lib: PASS, 6394 timing arc sets over every port
   openroad read-back: PASS
   kunzite_wb.gds: PASS, kunzite_wb 811.782 x 296.730 um, 285 cells

These views are of a database that the sign-off has not passed; they are not a release.

Flat timing and the cluster's clock
-----------------------------------

``make scripts-timing`` ran on one thread on the sign-off's netlists and parasitics of this final
database and of the slice. It was stopped before the insertion check at FF, since the ECO's next
route needed its memory:

.. code-block:: text

   flat timing: FAIL, func SS, setup -43.6 ps, hold 16.2 ps, 8 slices
   flat timing: PASS, func FF, setup 271.3 ps, hold 2.2 ps, 8 slices
   flat timing: PASS, shift SS, setup 6877.9 ps, hold 16.2 ps, 8 slices
   flat timing: FAIL, shift FF, setup 7335.3 ps, hold -6.6 ps, 8 slices
   flat timing: PASS, slices_off SS, setup 14.5 ps, hold 16.2 ps, 8 slices
   flat timing: PASS, slices_off FF, setup 333.4 ps, hold 2.2 ps, 8 slices
   clock insertion: FAIL, SS, 63565 registers, insertion 437.6 to 567.3 ps (at most 595), skew 129.7 ps (at most 100)

The functional setup miss runs from the configuration registers (``u_config_ctl/working_q``)
through six BUFx16f repeaters across the spine and the slice's own input hold buffers into slice
7's ``u_ingress/cfg`` registers (-43.6 ps; -31.0 and -29.8 ps on the next two). The sign-off, which
times the slices by their Liberty views, passes the same path. The shift hold miss at FF is AHB
read data at ``ahb_hrdata[0]``.

The flat shift mode read +16.2 ps of hold at SS where the sign-off read -189.8 ps: the check held
the clock gates' SE at 1 as the flow did, so it too left the configuration registers untimed. From
99dd37c it holds SE at 0 in every mode; it has not been run since.

ECO of 36043bd on the same routed database
------------------------------------------

The ECO stage with the three fixes (clock buffers renamed before extraction, the clock gates' SE
held at 0 in the shift round, the routed database written before extraction) ran on the same
routed database of 84c3d02, in a scratch build folder and by its stage command, since the changed
shift-hold stage would otherwise have rebuilt the top from its clock tree. Then the swap and final
stages of the same commit ran on its result.

* Shift round: 427 endpoints under hold, the worst -194.5 ps into the configuration registers;
  357 hold buffers brought it to +5.0 ps on the routed wires; 1,061 nets to route (3.6 minutes,
  5.9 GB).
* Functional round, on parasitics in which no clock net lost its wires: setup +0.8 ps at SS and
  hold -0.4 ps at FF before repair. 40 slew and 3 fanout misses (6 cells resized, 47 buffers in 43
  nets), 13 setup endpoints (5 cells resized, 4 of them by threshold) and one hold endpoint (one
  buffer): 107 nets changed, where the ECO of 898b747, whose timing lacked 87 clock nets' wires,
  repaired 209 hold endpoints.
* Whole route of 80,069 nets on twelve threads: 35,501 / 6,000 / 3,538 / 115 / 1 / 1 / 0
  violations in 24.9 / 27.9 / 13.1 / 7.4 / 1.7 / 0.0 / 0.3 minutes, 75.5 minutes in all, 35.9 GB
  at its peak; the stage took 84.4 minutes and 36.7 GB.
* The routed database holds 153,017 of the router's rect patches (none at 898b747, 151,721 in the
  first route's).
* Routed timing, scan enable free: setup -6.2 ps at SS, hold +2.6 ps at FF. The swap stage read
  the same -6.2 ps with the sign-off's case analysis, swapped 8 cells (3 of them slew drivers) and
  read +11.4 ps. The same ``wire15137/A`` stays over the slew limit (506.1 ps): the functional
  round's slew repair places its BUFx2 in the spine again, so the fault is in that repair's choice,
  not in the route.

Its final database (final stage in the scratch folder): setup +11.4 ps at SS, hold +16.5 ps at SS
and +2.6 ps at FF, cluster registers 409.2 to 530.9 ps at SS (skew 121.7 ps, latest 557.5 ps), port
registers -35.7 ps at SS and -39.0 ps at FF. ``signoff run --only slack,drc -j 12`` on it, with a
copy of the configuration outside the repository that names the scratch folder's database and GDS:

.. code-block:: text

   OPEN  slack        49 of 51 items passed, 573 s
           hold/shift/FF: -14.9 ps, u_ahb_regs/timing0_q[14] to u_config_ctl/captured_config[14]/D,
                          3 of 39065 endpoints
           output_hold/shift/FF: -8.1 ps to ahb_hrdata[18], 7 of 3294 ports

Every functional and slices-off item passes, and the 195 shift hold misses into the configuration
registers are down to 3 at FF. The shift round repairs on the first route's wires, and the whole
second route then moves the last picoseconds.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2431 s, on 492 of 2460 windows
           rule/M4.W.3: 2502 of 'M4 vertical width may not be an even integer multiple of its
                        minimum width' from (414.70, 94.37) um
           (its pending row for gds/wires asks to be removed: no wire is missing from this GDS)

With the router's patches kept, the V1.M2.EN.2, M2 and M3 corner spacing, V1.S.3, M4.S.2 and M2.S.2
markers and the 16 missing M2 wires are gone. The M4.W.3 markers over slice 4 remain (2,443 at
378e55a, 2,850 over slice 3 at 905eed4); they have not been traced.
