Runs
====

Each row is one run of the flow that decided something. Slack is at the SS corner with the
sign-off constraints, in ps; hold before a clock tree is with ideal clocks. Utilisation counts
cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, utilisation
   * - slice, WQ_DEPTH 64
     - ``wb_slice``
     - RTL before cf26c53
     - detailed placement
     - -4.5
     - -33.4
     - +9.1
     - 0 (trial global route)
     - not run
     - 68,538, 57.6%
   * - slice, WQ_DEPTH 32
     - ``wb_slice``
     - e0e2d73
     - detailed placement
     - 0.0
     - 0.0
     - +9.2
     - not run
     - not run
     - 46,797, 55%
   * - top, first placement
     - ``kunzite_wb``
     - 1a72bb0
     - detailed placement, before timing repair
     - -568
     - -449,000
     - not read
     - not run
     - not run
     - 61,882, 57.9%
   * - slice, first route
     - ``wb_slice``
     - e0e2d73 (stages of a8292c8)
     - detailed routing, before fill
     - +0.2 at global route
     - 0.0
     - +14.7 at FF
     - 0
     - 0 (router)
     - 58% routed
   * - top, placement timing
     - ``kunzite_wb``
     - 36686d8 (slice views of its clock tree)
     - detailed placement, after timing repair
     - +1.7
     - 0.0
     - not read
     - not run
     - not run
     - 65,669, 59%
   * - slice, first whole sign-off
     - ``wb_slice``
     - 16667bf (RTL of 074b98c)
     - GDS and sign-off, SIGNOFF FAIL
     - -19.8
     - -277
     - +6.6 at FF
     - 0
     - 0 router, 0 DRC
     - 52,470, 58.3%
   * - slice, threshold ECO
     - ``wb_slice``
     - 80da280
     - GDS, second whole sign-off
     - +13.6 (flow)
     - 0.0
     - +5.8 at FF (flow)
     - 0
     - 0 router
     - 52,470, 58.3%
   * - top, clock tree
     - ``kunzite_wb``
     - stages of this record on 36686d8
     - clock tree; global route stopped
     - -1.2
     - -0.002
     - +4.7 at FF
     - 338,841 (not converged)
     - not run
     - 59%
   * - top, route
     - ``kunzite_wb``
     - 4cf4b41 placement, 6c9843d clock tree, f56598a global route
     - global route (detailed route not finished at this record)
     - -88.0 at global route
     - -230.3
     - -17.4 at FF
     - 0
     - not yet
     - 83,521 with 14,589 hold buffers, 59%
   * - slice, whole run after the ECO
     - ``wb_slice``
     - stages of 80da280, run at f00cb4e
     - SIGNOFF OPEN (27 passed; rtl, electrical open)
     - +13.6
     - 0.0
     - +6.6 at FF
     - 0
     - 0 router, 0 DRC
     - 52,470, 58.3%
   * - top, first detailed route
     - ``kunzite_wb``
     - 4cf4b41 placement, 6c9843d clock tree, 4c595b5 global route, aa4852b route, 905eed4 final
     - routed after three router passes, GDS, first whole sign-off (nine checks fail)
     - -39.2 (flow, extracted), -51.8 at sign-off
     - -60.5
     - -19.6 at FF
     - 0
     - 7,932 router
     - 83,636, 59%
   * - top, second global route
     - ``kunzite_wb``
     - 33169a4 on the slice of 00ac472, 299d46f global route
     - global route; a detailed route of the 33169a4 database stopped in its second pass (40,347 violations after the first)
     - +1.5 at global route
     - 0.0
     - +10.0 at FF (-25.6 at 33169a4)
     - 0
     - not run
     - 142,854 um2 of cells, 59%
   * - slice, register names
     - ``wb_slice``
     - 00ac472 (RTL change after the freeze)
     - GDS, third whole sign-off, SIGNOFF OPEN at cab0745 (28 passed; rtl open)
     - +10.0
     - 0.0
     - +6.4 at FF
     - 0
     - 0 router, 0 DRC
     - 47,663 synthesised
   * - top, first pass binned
     - ``kunzite_wb``
     - 299d46f global route, no fill
     - one pass of the detailed route, for its DRC report (55 min, 8 threads, 27.9 GB)
     - +1.5 at global route
     - 0.0
     - +10.0 at FF
     - 0
     - 40,223 router
     - 142,854 um2 of cells, 59%
   * - top, regrouped chains
     - ``kunzite_wb``
     - 56d8a67 with fabric regions 120 um wide and the slice branch delay at global route, not committed
     - detailed route stopped in its second pass
     - -25.3 at global route
     - -222.2
     - +10.0 at FF
     - 0
     - 43,102 router after the first pass
     - 141,707 um2 of cells, 59% after the clock tree
   * - slice, register names kept
     - ``wb_slice``
     - e01981d
     - GDS, fourth whole sign-off, SIGNOFF FAIL (27 passed; electrical, record)
     - +10.3
     - 0.0
     - +12.6 at FF
     - 0
     - 0 router, 0 DRC
     - 45,017 synthesised
   * - top, chain pins in the channels
     - ``kunzite_wb``
     - 56d8a67 with 29f40a8's chain pins and strip registers, padding and stray buffers, not committed
     - global route
     - -154.5 at global route
     - -154.5
     - +2.5 at FF
     - 0
     - not run
     - 73,860 cells
   * - top, chain pins, no stray buffers
     - ``kunzite_wb``
     - as above, stray buffers taken out
     - global route
     - -242.7 at global route
     - -316.0
     - +8.8 at FF
     - 0
     - not run
     - 73,715 cells
   * - slice, tie cells and fanout
     - ``wb_slice``
     - a015957
     - GDS, fifth whole sign-off, SIGNOFF PASS (28 passed)
     - +10.1
     - 0.0
     - +8.3 at FF
     - 0
     - 0 router, 0 DRC
     - 45,017 synthesised, 6,627 um2 of cells
   * - top, flow of 29f40a8
     - ``kunzite_wb``
     - 29f40a8 on the slice of a015957
     - global route
     - -79.5 at global route
     - -79.5
     - +8.4 at FF
     - 0
     - not run
     - not read
   * - slice, rebuilt on a new machine
     - ``wb_slice``
     - a9d8807 (slice files of a015957)
     - GDS, whole sign-off, SIGNOFF PASS (29 passed)
     - +10.1
     - 0.0
     - +8.3 at FF
     - 0
     - 0 router, 0 DRC
     - 45,017 synthesised, 6,627 um2 of cells
   * - top, enable copies and AO221 barred
     - ``kunzite_wb``
     - a9d8807, slice views of its clock tree
     - global route
     - -47.2
     - -769.3
     - +9.6 at FF
     - 0
     - not run
     - not read
   * - top, rail synchroniser with the sequencer
     - ``kunzite_wb``
     - 84c3d02, final slice views
     - global route
     - +5.5
     - 0.0
     - +10.0 at FF
     - 0
     - not run
     - not read
   * - top, ECO with a second whole route
     - ``kunzite_wb``
     - routed database of 84c3d02, ECO of 898b747, swaps of 378e55a
     - final database; sign-off run stopped after 26 checks
     - +11.1
     - 0.0
     - +2.2 at FF (func); -189.8 in shift at sign-off
     - 0
     - 0 router; sign-off DRC failed (patches dropped)
     - 76,967, 21.0% SLVT
   * - slice, register files drawn as their pins
     - ``wb_slice``
     - final database of 84c3d02, GDS of db621f5
     - GDS; whole sign-off run, SIGNOFF PASS
     - +10.1
     - 0.0
     - +8.3
     - 0
     - 0
     - unchanged
   * - top, grid, strip row and ECO slew repair
     - ``kunzite_wb``
     - 01fb4c5 (floorplan of fc425af)
     - final database; sign-off run, 30 checks ended
     - +11.2
     - 0.0
     - +4.0 at FF; shift passes at sign-off
     - 0
     - 0 router; sign-off DRC passes
     - port register skew 158.4 ps (open)
   * - top, band clock tree, spine row and outline
     - ``kunzite_wb``
     - 0ac5730
     - final database
     - -28.8
     - -138.9
     - +2.8 at FF
     - 0
     - 0 router, after 8 passes and the ECO's 7
     - cluster skew 105.5 ps, port registers -39.4 ps (74.0 and -37.7 at global route)
   * - top, rebuild with the ECO's clock round
     - ``kunzite_wb``
     - 7b97592 (clock tree and global route on the slice's early views)
     - ECO clock and shift rounds
     - -61.4 routed, -55.9 after the clock round
     - -62.3
     - -6.8 routed; +5.3 at SS, -3.1 at FF after the clock round
     - 0
     - 0 router, after 9 passes
     - top register skew 128.4 ps routed, 109.5 ps after the clock round; latest late arrival 566.4 ps
   * - slice, design defects mended
     - ``wb_slice``
     - a04e5fc
     - sign-off run, SIGNOFF PASS (28 checks)
     - +11.4 at sign-off
     - 0.0
     - +8.7 at FF
     - 0
     - 0 router, after the route's passes
     - 46,381 synthesised
   * - top, design defects mended
     - ``kunzite_wb``
     - a04e5fc (stages of 6ad6367; clock tree and global route on the slice's early views)
     - ECO clock and shift rounds; the functional round stopped in its route (DRT-1231)
     - -76.0 at global route, -40.7 routed
     - -1,452.1 at global route, -291.8 routed
     - +23.2 at global route, -15.8 routed
     - 0
     - 0 router, after 8 passes
     - top register skew 129.9 ps routed, 109.2 ps after the clock round; latest late arrival 571.4 ps
   * - top, ECO on the slice's final views
     - ``kunzite_wb``
     - a04e5fc (routed stages of 6ad6367; ECO, swaps and final of 0943789)
     - sign-off run, SIGNOFF OPEN (27 checks passed; slack and lvs open)
     - -25.8 routed, -19.7 at sign-off
     - -88.4 at sign-off
     - -1.8 at FF; shift output hold -14.6
     - 0
     - 0 router, after the ECO's whole route of 8 passes
     - cluster skew 126.5 ps, port registers -27.0 ps at SS and -32.3 ps at FF
   * - top, STATUS reset
     - ``kunzite_wb``
     - 484302c (routed stages of 6ad6367 on the RTL of a04e5fc, STATUS reset by eco/status_reset.tcl; ECO, swaps and final of 484302c)
     - sign-off run, SIGNOFF OPEN (27 checks passed; slack and lvs open)
     - +2.1 after the functional repair, -16.4 at sign-off
     - -58.7 at sign-off
     - +3.3 at FF in every mode; output hold +35.1
     - 0
     - 0 router, after the ECO's whole route of 7 passes
     - cluster skew 125.6 ps, port registers -24.4 ps at SS and -31.2 ps at FF

The RTL is frozen at commit e7acba4 (the slice's RTL is that of 074b98c). Every run after it
is of that RTL, except the slice's at 00ac472 and later, whose timers and entry index changed for
the ``rtl`` check (*First whole sign-off run of the slice*, third whole run), and at e01981d and
later, whose read queue resets its blocking entry (fourth whole run). The top's RTL changed at
febc9b6, where each slice clock gate got its own enable register (*Top rebuild with the closure
fixes*). Both levels' RTL changed at a04e5fc, which mends the defects of *Design defects, the
slice's sign-off and the top's rebuild*. The top's RTL changed again at 484302c, where the STATUS
word's hclk copy and returned toggle got their reset (*STATUS reset and the top at the mended
RTL*).

Records
-------

* *First synthesis of the slice and the choice of WQ_DEPTH*: the cell counts by unit at 64 and
  32 entries, and why the slice is 89.48 by 177.93 um.
* *First placement of the top*: the worst paths of the top and what the next run changes.
* *First clock tree and routing of the slice*: insertion, skew and the router's convergence.
* *Placed timing of the top*: the four causes of the top's placed misses and the fixes that met
  timing.
* *First whole sign-off run of the slice*: the grid and margin changes, the checks that failed and
  the threshold ECO.
* *Clock tree and first global route of the top*: the cluster's insertion and skew on estimates,
  and where global routing overflowed.
* *Routing of the top*: why global routing overflowed, the crossbar spread that cleared it, the
  clock-tree figures, the tries at the port registers' clocks, the global route with the slew
  limit, the detailed route stopped after three passes, and the routed timing.
* *First whole sign-off run of the slice*: also the whole run after the ECO, SIGNOFF OPEN, and the
  third whole run after the register-name change.
* *First whole sign-off run of the top*: the checks that failed and what is known of each cause.
* *Convergence of the top's detailed route*: the first pass's violations by zone and layer, where
  the clock tree's hold buffers went and why, what the fill costs the router, and the routes that
  followed.
* *Mutant survivors of the top's testbench*: the new checks for seven survivors, and why three
  still survive.
* *Mutant survivors of the slice's testbench*: the start's PREab check, and why four survivors
  change no output.
* *Top rebuild with the closure fixes*: the slice rebuilt to SIGNOFF PASS, the enable copies'
  placement, and the top's clock tree and global route with the fixes.
* *Top closure on the rebuilt flow*: the slice rebuilt to SIGNOFF PASS once more, the cause of
  the top's ECO crash, the late clock leaf that set the cluster's skew, and the top's global route.
* *ECO and final database of the top*: the ECO that routes the design again from its guides,
  the threshold swaps, the top's first final database of a clean route, and its sign-off run
  stopped after 26 checks, with the causes of its shift hold, DRC and VDD drop misses.
* *Power grid, register-file GDS and ECO slew repair*: where the top's static drop lay, why
  the cluster's DRC found M4.W.3 in every slice, the ECO's blind spot for new nets, and the
  partial runs that judged the fixes before the next build.
* *Band clock tree, spine row and outline*: the causes of the port-register skew, the spine
  rail's shorts, the die area and the slew pins on 01fb4c5, and the band tree that serves the
  sequencer, the isolation handshakes and the tree builder's late registers.
* *The project's own checks*: reset, power cycle, scan flush at both levels, SLVT share, flat
  timing, and each check failing on its bad input.
* *Rebuild on a slower machine and the ECO's clock round*: stage times on a machine about twice
  as slow, the slice rebuilt again to SIGNOFF PASS, the top's global route on the slice's early
  views, and the ECO's round that delays early clock leaves.
* *Design defects, the slice's sign-off and the top's rebuild*: the eight defects and the tests
  that fail on 95ed825, the slice's SIGNOFF PASS at the mended RTL, the top's route, its ECO on
  the slice's final views with the whole second route, and the top's sign-off run and own checks
  on that final database.
* *STATUS reset and the top at the mended RTL*: the cause of the unknown STATUS reads after
  power-up, the tests that fail on 48f89de, the mend laid into the routed top, the ECO rounds
  with the shift round's margin of the right sign and hold repaired to 10 ps, and the top's
  sign-off run and own checks on that final database.
