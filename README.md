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
as their abstracts) in one row, and the clamp strips along the south edge (run "top, first
detailed route" of runs/runs.rst, final stage of commit 905eed4). runs/kunzite_wb_placed.png shows
the same run placed.

**Status: not signed off.** Both levels are at full size. The slice is signed off: rebuilt from
synthesis at a015957 with its flip-flops keeping their RTL names, a tie cell for each constant
load and its fanout bounded, its whole sign-off run gives SIGNOFF PASS with all 28 checks
(runs/slice_signoff.rst, fifth whole run), and rebuilds from synthesis on new machines at a9d8807
and 84c3d02 gave the same figures and SIGNOFF PASS with all 29 checks (runs/top_next_build.rst,
runs/top_close.rst). The top's flow of 84c3d02 reaches global route with no overflow, setup
+5.5 ps at SS, hold +10.0 ps at FF and 91.3 ps of cluster skew on estimates, and its detailed
route ends with no violation after seven passes in 81.3 minutes (run "top, rail synchroniser
with the sequencer" of runs/runs.rst). On its extracted wires setup holds (+0.8 ps at SS) and
hold misses by 29.5 ps at FF on 24 endpoints. The top has no final database of this flow: its ECO
stage on the routed database stops because the router, reading the routed wires back in a new
session, counts about 334,000 violations (runs/top_close.rst). The top's last sign-off run
(commit 905eed4, a route stopped after three passes) failed structure, equiv, rtl, electrical,
slack, clocks, lvs, ir and drc (runs/top_signoff.rst); each miss stands in signoff/pending with
the figure of that run, since no later run of the top has been judged by the sign-off command.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| slice drain rate, peak workload | at least 25.6 GB/s | 25.60 GB/s | slice sign-off, 5th whole run, a015957 |
| top drain rate, drain from full queues | at least 25.6 GB/s | 25.60 GB/s, slowest slice | top bench `test=workload`, 44c151d |
| fabric port rate | one beat a cycle | 1.000 beats a cycle, writes alone | top bench `test=stream`, 44c151d |
| page-hit read, fabric port to DFI command | at most 8 cycles | 7 cycles | top bench `test=latency`, 44c151d |
| slice cells | 30,000 planned, 60,000 locked | 45,017 synthesised at `WQ_DEPTH` 32 | slice sign-off, 5th whole run, a015957 |
| top cells, own logic | 20,000 planned, 40,000 locked | 53,809 synthesised, 65,669 placed | "top, placement timing", 36686d8 |
| `WQ_DEPTH` | 32 to 64 | 32 | first synthesis, cf26c53 |
| slice utilisation | 53% at the outline | 58.3% routed | slice sign-off, 2nd whole run, 80da280 |
| top utilisation | set by the slice row | 59% placed, slices counted | "top, route", 4cf4b41 |
| top outline | about 690 x 290 um planned | 811.78 x 296.73 um | "top, first placement", 1a72bb0 |
| slice placed WNS at SS | -62 ps or better | -0.3 ps placed, +0.7 ps after the clock tree | slice detailed placement and clock tree, 16667bf |
| top placed WNS at SS | -62 ps or better | -3.3 ps, TNS -3.3 ps; +1.5 ps at global route, hold +10.0 ps at FF | "top, second global route", 33169a4 and 299d46f |
| top routed setup at SS, hold at FF | 0 ps | +0.8 ps and -29.5 ps (24 endpoints), flow figures on the extracted wires before the ECO | run "top, rail synchroniser with the sequencer", 84c3d02 route stage |
| slice routed setup at SS, hold at FF | 0 ps | +10.1 ps and +8.3 ps at sign-off | slice sign-off, 5th whole run, a015957 |
| SLVT share | at most 35% a level | slice 17.4% (a015957, again at 84c3d02), top 21.0% routed before the ECO (84c3d02) | scripts/slvt_share.tcl, runs/top_close.rst |
| slice static IR drop | 0.4% at the peak (share of 2.4%) | 0.133% (0.93 mV) on VDD, 0.159% on VSS | slice sign-off, 5th whole run, a015957 |
| slice power at the peak workload | estimate only | 60.2 mW at TT, with the macros at their Liberty's 4.45 mW | slice sign-off, 5th whole run, a015957 |
| ctl_clk insertion and skew in the slice | 290 ps planned | 202.2 to 236.1 ps at SS, skew 33.8 ps | slice route stage report, a015957 |
| ctl_clk insertion and skew of the cluster | 595 ps, 100 ps | 449.1 to 556.4 ps, skew 107.3 ps at SS (open); 303.6 to 394.0 ps, skew 90.4 ps at FF; 63,573 registers | scripts/clock_insertion.tcl on the top's first whole sign-off run, runs/own_checks.rst |
| DFI and fabric port registers from the mean arrival | within 30 ps | slice 14.8 ps; top up to +46.0 ps at SS, routed (open) | slice final stage; "top, first detailed route" |
| flat timing, both levels, func | 0 ps | setup -80.2 ps at SS, hold -19.6 ps at FF (open) | scripts/cluster_timing.py, runs/own_checks.rst |
| top static IR drop | 2.0% at the peak | VDD within 2%, VDD_SW 2.99%, VSS 3.20% (open) | top's first whole sign-off run, 905eed4, runs/top_signoff.rst |
| slice coverage | 90% lines and branches | 100% and 100% | slice bench of runs/slice_mutants.rst, RTL of 00ac472 |
| slice mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20, four survivors that change no output the specification allows | slice bench with the check of runs/slice_mutants.rst, RTL of 00ac472 |
| top coverage | 90% lines and branches | 98.96% and 97.95% | top bench, 44c151d |
| top mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20, three survivors that no test from the specification reaches | top bench with the checks of runs/mutants.rst, RTL of 00ac472 |

The top is larger than its estimate because its four write data FIFOs and eight crossbar
outputs, fixed by the specification, hold about 13,000 flops; runs/first_synthesis.rst gives
the counts by unit. In the slice's own run the macros' power is what their Liberty view states,
4.45 mW each at the workload, which is more than the 2.5 mW that the requirements set
(runs/slice_signoff.rst). The top counts each slice at its own run's power with the macros at
2.5 mW each, 40.9 mW (`power.macro_mw` in the top's configuration); no top run has read it yet.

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

## Open items

- The top's ECO on the routed database. The stage compared nets by pins alone, so resized cells
  kept their old wires, and the first ECO ended on signal 11 with 753 nets broken; it now compares
  masters too, and only the changed nets keep guides. Its incremental route still counts about
  334,000 violations on the wires read back. A fresh `drt::check_drc` finds 119 markers in one
  60 x 60 um window of a database that the router ended clean, 114 of them notches within one net
  (runs/top_close.rst). Until that is traced or the repair runs in the route's own session, the
  top has no final database, hand-off views or sign-off run of its current flow.
- The top's routed hold misses at FF (-29.5 ps) sit in the sequencer's status registers, whose
  clock arrives about 74 ps after the top's mean on the extracted wires though not on estimates.
- The top's clocks: on estimates at global route the cluster's skew is 91.3 ps and its latest
  arrival 600.9 ps at SS, and the port registers stand up to +40.7 ps from the mean, after the
  `pwr_rail_good` synchroniser was moved to the sequencer (runs/top_close.rst). On the extracted
  routed wires the skew is 139.6 ps at SS and the port registers reach -62.6 ps, so the targets of
  100 ps, 595 ps and 30 ps stay open. Four earlier tries on the port registers failed
  (runs/top_route.rst, runs/top_next_build.rst); the leaf balancing of the fourth is taken out.
- The top's flow now places each slice's chain ends on the south edge beside the slice, the
  self-refresh hold registers in the clamp strip, and pads the fabric ports' cells; these were
  judged at the global route only (run "top, chain pins in the channels" of runs/runs.rst).
- The top's static IR drop (VDD_SW 2.99%, VSS 3.20% at 905eed4) has not been run again with the
  slices at 40.9 mW. The IR sum of both levels at 1.25 times the peak (`make scripts-ir`) fails
  until the top's report exists.
- `make signoff` from a clean checkout has not been timed whole. Its stages on this machine: the
  slice to GDS and views in about 75 minutes on eight threads and its sign-off run in 13 with
  `-j 4`; the top placed on the slice's clock-tree views beside the slice's route, then its clock
  tree (7 minutes) and global route (40 minutes on eight threads) and its detailed route (81
  minutes on twelve). The top's last sign-off run took over two hours with `-j 12`.
- The power cycle starts the slices' registers unknown. It passes on the synthesized netlists
  and on the top's routed netlist of 84c3d02 with the slice's final netlist (840 cycles), but has
  not run on the top's final netlist, which does not exist yet.
- Both levels are larger than estimated (45,017 and 53,809 cells against 30,000 and 20,000),
  within the locked bars; runs/first_synthesis.rst says why.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for the Murphi
models (`make model`, outside CI).

## Use

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the slice clock check (`make scripts-slice-clock`),
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through global placement with the floorplan check, the early
sign-off checks of the slice on its placed database, and the top's synthesis with its early
checks. CI builds no slice views, so the top's early checks there do not judge paths into the
slices. In a fresh clone with HOME unset at commit 9db001f its steps took 1,177 s in all, most
of it in the top's mutants (475 s) and the slice's placement (318 s); every step passed but the
model tests, for which that machine lacked pytest until it was installed (12 passed then), as
.ci/run installs it. Other targets:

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
| `make scripts` | the project's own checks: four-state reset, SLVT share, scan flush, flat timing, power cycle on both levels' netlists, IR sum of both levels |
| `make handoff` | each level's release views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, UPF) from its final database, each read back |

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
