# kunzite-wb

kunzite-wb is the write-buffer and scheduler cluster of a DDR5 controller, in ASAP7 at 800 MHz.
Four fabric ports bring line requests, an address hash spreads them over eight subchannel slices,
and each slice drives one DDR5-6400 subchannel over its own DFI 5 interface at 1:4. Writes that
would miss the open row wait in a write queue until a command opens their row, so they drain as
page hits, and the queue size follows the memory throughput. The cluster has two levels:
`wb_slice`, hardened once and placed eight times with ten 64x64 register-file macros each, and
the top `kunzite_wb`.

<img src="runs/kunzite_wb_routed.png" alt="routed kunzite_wb" width="480">

The routed cluster: fabric ports and crossbar in the spine at the top, the eight slices (grey,
as their abstracts) in one row, and the clamp strips along the south edge (final stage of commit
0ac5730, run "top, band clock tree, spine row and outline" of runs/runs.rst). runs/kunzite_wb_placed.png
shows an earlier run placed (905eed4).

**Status: not signed off.** Both levels are at full size. The RTL changed at a04e5fc to mend
eight defects (see RTL freeze below), so both layouts were built again from synthesis. The slice is
signed off at that RTL: its whole sign-off run gives SIGNOFF PASS with 28 checks, setup +11.4 ps
at SS and hold +8.7 ps (runs/design_defects.rst), as every earlier rebuild of it did
(runs/slice_signoff.rst, runs/top_close.rst). The top at that RTL has no sign-off run yet: this
build routed it with 0 violations (setup -40.7 ps at SS and hold -15.8 ps before the ECO, against
+0.7 ps at its clock tree and -76.0 ps at global route on slice 0's req_ready into fabric port 0),
and ran the ECO's clock and shift rounds. Its functional round repaired setup to -17.5 ps and
stopped in its route of the changed nets on a DRT-1231 pin that its handler could not find (mended
since, not run again), so the top has no final database, views or sign-off run at this RTL. The top's figures below and in signoff/pending are therefore still those
of 0ac5730, the last top with a whole sign-off run.

On 0ac5730 the outline is held at its fixed 811.78 um width, the spine's bottom row is cut back to
the channels, and a clock tree of its own along the band above the slices serves the sequencer,
the isolation handshakes and the registers that the tree builder left late. Its final database
misses setup by 28.8 ps at SS (TNS -138.9 ps) on fabric port 0's registers that slice 0's
req_ready reaches through the crossbar, whose clock leaf is 63 ps before the mean, and holds at FF
by +2.8 ps. Its sign-off run (`make signoff-top SIGNOFF_FLAGS=--record`, 90 minutes with `-j 12`)
ended SIGNOFF FAIL with 23 checks passed; its only misses are setup -28.8 ps at SS in func, shift
hold -18.6 ps and output hold -26.0 ps at FF, and the command's well count, which stays open as its
own fault (runs/top_band_tree.rst). Routing, die area, electrical, clocks (port-register skew
within 62.5 ps), static drop, DRC and gds/wires pass, and the run's figures are in runs/signoff.csv.
Each miss stands in signoff/pending with its figure and cause.

The ECO starts with a clock round on the routed wires, which delays every leaf whose registers
arrive over 25 ps before the top's mean, by no more than the setup slack of the paths that they
launch, and its shift round works with wider hold margins (runs/top_clock_round.rst). Since
6ad6367 each round takes its parasitics from a session of its own, because extraction rewrites the
routed wires in place and the router then takes them for broken, and the functional round routes
only the changed nets beside the kept wires instead of every net again (runs/design_defects.rst).

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| slice drain rate, peak workload | at least 25.6 GB/s | 25.60 GB/s | slice sign-off at a04e5fc, runs/design_defects.rst |
| top drain rate, drain from full queues | at least 25.6 GB/s | 25.60 GB/s, slowest slice | top bench `test=workload`, 9308593 |
| fabric port rate | one beat a cycle outside refresh | 1.000 beats a cycle on every port, each feeding two slices on the default registers | top bench `test=stream`, 9308593 |
| page-hit read, fabric port to DFI command | at most 8 cycles | 7 cycles | top bench `test=latency`, 44c151d |
| slice cells | 30,000 planned, 60,000 locked | 46,381 synthesised at `WQ_DEPTH` 32 | slice sign-off at a04e5fc |
| top cells, own logic | 20,000 planned, 40,000 locked | 53,809 synthesised, 65,669 placed | "top, placement timing", 36686d8 |
| `WQ_DEPTH` | 32 to 64 | 32 | first synthesis, cf26c53 |
| slice utilisation | 53% at the outline | 58.3% routed | slice sign-off, 2nd whole run, 80da280 |
| top utilisation | set by the slice row | 59% placed, slices counted | "top, route", 4cf4b41 |
| top outline | about 690 x 290 um planned | 811.78 x 296.73 um | "top, first placement", 1a72bb0 |
| slice placed WNS at SS | -62 ps or better | -0.3 ps placed, +0.7 ps after the clock tree | slice detailed placement and clock tree, 16667bf |
| top placed WNS at SS | -62 ps or better | -3.3 ps, TNS -3.3 ps; +1.5 ps at global route, hold +10.0 ps at FF | "top, second global route", 33169a4 and 299d46f |
| top routed setup at SS, hold at FF | 0 ps | setup -28.8 ps at SS in func on 15 endpoints, TNS -138.9 ps (open); func hold passes at every corner, +2.8 ps at FF by the flow; shift hold -18.6 ps and shift output hold -26.0 ps at FF (open) | sign-off run on the final database of 0ac5730 (SIGNOFF FAIL, 23 passed), runs/signoff.csv, signoff/pending |
| slice routed setup at SS, hold at FF | 0 ps | +11.4 ps and +8.7 ps at sign-off | slice sign-off at a04e5fc |
| SLVT share | at most 35% a level | slice 17.4% (a015957, again at 84c3d02), top 21.1% (16,518 of 78,415 cells) on the final database of 0ac5730 | scripts/slvt_share.tcl, runs/top_band_tree.rst |
| slice static IR drop | 0.4% at the peak (share of 2.4%) | 0.134% (0.94 mV) on VDD, 0.159% on VSS | slice sign-off at a04e5fc |
| slice power at the peak workload | estimate only | 60.5 mW at TT, with the macros at their Liberty's figures | slice sign-off at a04e5fc |
| ctl_clk insertion and skew in the slice | 290 ps planned | 205.5 to 239.4 ps at SS, skew 33.9 ps | slice route stage report, a04e5fc |
| ctl_clk insertion and skew of the cluster | 595 ps, 100 ps | 437.6 to 567.3 ps, skew 129.7 ps at SS (open), 63,565 registers; FF not run | scripts/clock_insertion.tcl on the sign-off's netlists and parasitics of the final database of 378e55a, runs/top_eco.rst |
| DFI and fabric port registers from the mean arrival | within 30 ps | slice 17.7 ps at SS and 15.7 ps at FF; top -39.4 ps at SS and -41.4 ps at FF (open against 30 ps); the sign-off's clocks check (5% of the period, 62.5 ps) passes | slice final stage; top final stage and sign-off run, 0ac5730 |
| flat timing, both levels, func | 0 ps | setup -43.6 ps at SS (configuration bus into slice 7), hold +2.2 ps at FF (open); shift hold -6.6 ps at FF, judged before the clock gates' SE was held at 0 | scripts/cluster_timing.py on the final database of 378e55a, runs/top_eco.rst |
| top static IR drop | 2.0% at the peak | VDD 1.28%, VDD_SW 1.62%, VSS 1.77%, slices at 40.65 mW | sign-off run on the final database of 01fb4c5, runs/top_grid_and_gds.rst |
| slice coverage | 90% lines and branches | 100% and 100% | slice bench, 5e6cdd3 |
| slice mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20, four survivors that change no output the specification allows | slice bench, 5e6cdd3 (runs/design_defects.rst gives the reasons) |
| top coverage | 90% lines and branches | 99.28% and 98.44% | top bench, 9308593 |
| top mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20, two survivors that no test from the specification reaches | top bench, 9308593 (runs/design_defects.rst) |

The top is larger than its estimate because its four write data FIFOs and eight crossbar
outputs, fixed by the specification, hold about 13,000 flops; runs/first_synthesis.rst gives
the counts by unit. In the slice's own run the macros' power is what their Liberty view states,
4.45 mW each at the workload, which is more than the 2.5 mW that the requirements set
(runs/slice_signoff.rst). The top counts each slice at its own run's power with the macros at
2.5 mW each, 40.65 mW (`power.macro_mw` in the top's configuration); the sign-off run on
378e55a read it at 40.9 mW, from an older slice run's 60.44 mW.

## RTL freeze

The RTL is frozen at commit e7acba4: the slice's RTL is that of 074b98c, and the top's last
changes moved the handshake clamps north of each slice and gave the fabric ports head registers,
both for placed timing. The outlines are fixed with it: 89.48 x 177.93 um for the slice and
811.78 x 296.73 um for the cluster. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded in runs/. Coverage (at least 90% of lines and branches at each
level) runs in CI.

One such change is in, at 00ac472, for the report of the slice's `rtl` check: the bank table's
timers became registers of each bank, and the write queue's entry index became as wide as the
depth needs. Neither changes what the slice does. A second, at e01981d, gives the read queue's
blocking entry a reset and clears it while the head is empty, because in a netlist simulation from
unknown it reached the write queue's row pick; the pick reads it only while the head waits on a
write, so no output changes.

A third, at a04e5fc, mends eight defects that a review of the RTL against the specification and
the DDR5 command truth table found: the SRE and REFab encodings, auto-precharge against tRAS and
tRTP, a timing field below 2 after an auto-precharge, the configuration handshake after ctl_rst_n
with hclk stopped, the fabric ready and credit at the assertion of ctl_rst_n, the watermark margin's
default, and the STATUS crossing; the hand-off SDCs are mended in the flow. Each has a test that
fails on 95ed825 (runs/design_defects.rst). The layout of both levels is rebuilt from it.

## Open items

- The top's shift hold on 0ac5730: -18.6 ps at FF on two configuration capture registers and
  -26.0 ps on scan_out[34], both from AHB registers on the hclk tree. The ECO's shift round, with
  15 ps of hold uncertainty between the two trees, held them on 01fb4c5. It now works with 45 ps
  of extra uncertainty between the trees and 35 ps of minimum output delay on the chain ends and
  AHB outputs, not yet judged.
- The top's setup at SS: -28.8 ps on the final database of 0ac5730 (-37.2 ps routed before the
  ECO, +14.8 ps at global route). The ECO's timing repair stopped on the worst path's drivers
  (RSZ-0075). The capturing leaf came 63 ps before the mean once routed, and the ECO's new clock
  round delays such leaves on the routed parasitics; it has not yet run on a whole ECO.
- The top's clocks: on the final database of 0ac5730 the cluster's skew at SS is 105.5 ps by the
  flow's report (74.0 ps at global route) against 100 ps, its latest late arrival 540.7 ps against
  595 ps, and the port registers are within 39.4 ps of the mean, over the plan's 30 ps.
  scripts/clock_insertion.tcl has not been run on it.
- The IR sum of both levels (`make scripts-ir`) needs the top's report of a finished sign-off run
  of the released database.
- The sign-off command's well count at the cluster misses the taps inside the slices' layout and
  reports all 2,624 of their n-wells untapped; `make scripts-wells` reads the merged GDS instead and
  finds every n-well overlapping a tap cell. The item stays open as a fault of the command.
- The sign-off's DRC passes on 01fb4c5 in its 492 sampled windows, with the register files drawn as
  their LEF pins in the GDS (db621f5), and no wire of the database is missing from the GDS.
- `make signoff` from a clean checkout has not been timed whole. On the machine of the rebuild at
  a04e5fc (runs/design_defects.rst): the slice to GDS and views in 90 minutes on eight threads
  (detailed route 53.6), its sign-off run in 18.6 minutes with `-j 6`; the top placed on the
  slice's clock-tree views beside the slice's route in 13 minutes, its clock tree in 14, global
  route in 60 on six threads and detailed route in 112 on twelve, the ECO's clock and shift rounds
  in 9. The ECO no longer routes the whole top again, but its route of the changed nets has not
  yet ended on the top. The top's final stage, GDS and views took about 10 minutes and its sign-off
  run 90 minutes with `-j 12` on an earlier machine (0ac5730).
- The power cycle starts the slices' registers unknown and passes on both levels' final
  netlists (the top's of 01fb4c5); the cluster's scan flush passes on them too (35 chains, longest
  8,486 registers). These were run by hand, not by a whole `make signoff`.
- Both levels are larger than estimated (46,381 and 53,809 cells against 30,000 and 20,000),
  within the locked bars; runs/first_synthesis.rst says why.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for the Murphi
models (`make model`, outside CI).

## Use

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the slice clock check (`make scripts-slice-clock`), the
STATUS crossing bench (`make scripts-status-crossing`),
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through
global placement with the floorplan check, the early sign-off checks of the slice on its placed
database, and the top's synthesis with its early checks. CI builds no slice views, so the top's
early checks there do not judge paths into the slices. scripts/ci.sh runs the steps as five chains
side by side, with their threads pinned. In a fresh clone with HOME unset at commit 898b747 all
nine steps passed in 879 s, against 1,177 s one after another at 9db001f; the top's function run
(mutants included) was the longest chain, so it has taken seven cores since. CI passed in 695 s on
commit 1599d94, in a fresh clone with HOME unset. .ci/run installs pytest for the model tests.
Other targets:

| target | does |
|---|---|
| `make slice-detail` | slice synthesis, floorplan, power grid, scan, placement |
| `make slice-views` | the slice's LEF and one Liberty view a corner |
| `make top-detail-place` | the same for the top, on the slice's views |
| `make slice-final slice-gds` | the slice's clock tree, routing, threshold ECO, final database and GDS |
| `make slice-early-views` | the slice's views from its clock tree, for placing the top while the slice routes |
| `make top-gds top-views` | the top's clock tree, routing, ECO on the routed wires, final database with fill, GDS and views |
| `make signoff` | both levels from RTL to GDS, the sign-off command at each, and `make scripts` |
| `make signoff-slice`, `make signoff-top` | one level's whole sign-off run, kept in build/signoff_logs with its verdict |
| `make flow-faults` | shows each flow check stopping on a bad input |
| `make model`, `make model-faults` | the Murphi models, and their seeded faults |
| `make scripts` | the project's own checks: four-state reset, SLVT share, scan flush, flat timing, power cycle on both levels' netlists, IR sum of both levels, well taps in the merged GDS, and the STATUS crossing with a synchroniser model |
| `make handoff` | each level's release views from its final database: GDS, LEF, Liberty at three corners, netlists, SPEF, UPF, and an SDC for each mode and corner with the budgets inside and the mean clock arrival as numbers; each is read back, the SDCs and the UPF in an empty folder without the checkout or the sign-off command |

`build/` holds every result; it may be a link to a cache folder. A stage is rebuilt when the
content of one of its sources changes, not its date: each source has a checksum stamp under
build/stamps, and the stages depend on the stamps. A build folder kept from an earlier checkout
therefore serves a new checkout of the same files, and `make signoff` stopped part way carries on
from the last stage and the last sign-off run that ended (`make -n` lists every stage, since it
cannot know that a stamp would stay as it is). runs/signoff.csv is written by
`signoff run signoff/wb_slice.toml --record` and holds the recorded figures that the sign-off's
`record` check compares.

## Documents

- doc/plan.rst: the specification with its floorplan, clocking and budgets.
- doc/interface.rst: ports, registers and behaviour of both levels.
- doc/design_review.rst: the review's findings and the cases of a second review, with their tests.
- doc/integration.rst: notes for chip integration.
- runs/runs.rst: the runs and their records.
