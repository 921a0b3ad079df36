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
as their abstracts) in one row, and the clamp strips along the south edge (final database of
484302c, run "top, STATUS reset" of runs/runs.rst).
runs/kunzite_wb_placed.png shows an earlier run placed (905eed4).

**Status: not signed off.** Both levels are at full size. The slice's RTL is that of a04e5fc,
which mends eight defects (see RTL freeze below), and the top's RTL is that of 484302c, which
also gives the STATUS word's hclk copy its reset. The slice is signed off: its whole sign-off run
gives SIGNOFF PASS with 28 checks, setup +11.4 ps at SS and hold +8.7 ps (runs/design_defects.rst).
The top's final database is the routed database of the flow at 0943789 on the RTL of a04e5fc,
given the STATUS reset by `make top-status-reset` (eco/status_reset.tcl), and then the ECO rounds,
threshold swaps and final stage of 484302c (runs/status_reset.rst). Its whole sign-off run
(`signoff run signoff/kunzite_wb.toml -j 11 --record`, 101 minutes) ends SIGNOFF OPEN with
27 checks passed and two open, slack and lvs. Hold in every mode, output hold, routing, die
area, electrical, clocks, static drop (VDD 1.47%, VDD_SW 1.62%, VSS 1.77%), DRC, equivalence
with the new synthesis, the crossings and the gate-level simulation pass, and the run's figures
are in runs/signoff.csv.

The top's misses, each in signoff/pending with its figure and cause:

- Setup -16.4 ps at SS in func on 9 endpoints (TNS -58.7 ps). It is the same path family as
  before, slice 1's req_ready through the crossbar into fabric port 0's head registers, whose
  clock leaf arrives 40 ps before the top's mean. Three different attempts have missed it.
- The sign-off command's well count at the cluster, which misses the taps inside the slices'
  layout and stays open as a fault of the command. The project's well-tap check passes.
- Flat timing over both levels (`make scripts-timing`): setup -45.3 ps at SS in func on the
  configuration bus into slice 7 (`u_config_ctl/working_q[98]` to `u_slice7/u_ingress/cfg[90]`),
  1.1 ps worse than on 0943789 after this build's whole route. The top's own run times
  each slice by its view and does not see the path. Hold, shift and slices_off pass.
- The cluster's clock insertion (scripts/clock_insertion.tcl): skew 124.7 ps at SS (460.1 to
  584.8 ps) and 104.9 ps at FF (303.9 to 408.8 ps) over 63,907 registers, against 100 ps. The
  slices' registers arrive about 31 ps before the top's mean at SS.

The project's own checks on the final databases of both levels pass otherwise: the four-state
reset at both levels, the SLVT share (21.8% at the top), the well taps in the merged GDS, the
scan flush (35 chains, longest 8,572 registers), the power cycle on both levels' netlists, the IR
sum of both levels (worst VSS 2.41% against 3.0%), the STATUS crossing and the slice clock check.
`make handoff` wrote every view of both levels from their final databases and read each back.

The ECO starts with a clock round on the routed wires, which delays every leaf whose registers
arrive over 25 ps before the top's mean, by no more than the setup slack of the paths that they
launch, and its shift round works with wider hold margins (runs/top_clock_round.rst). Each round
takes its parasitics from a session of its own, because extraction rewrites the routed wires in
place and the router then takes them for broken. The functional round then repairs hold to 10 ps
and routes every signal net again on the incremental global route's guides; a route of the
changed nets alone beside the kept wires did not converge on the top (runs/design_defects.rst).

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| slice drain rate, peak workload | at least 25.6 GB/s | 25.60 GB/s | slice sign-off at a04e5fc, runs/design_defects.rst |
| top drain rate, drain from full queues | at least 25.6 GB/s | 25.60 GB/s, slowest slice | top bench `test=workload`, 9308593 |
| fabric port rate | one beat a cycle outside refresh | 1.000 beats a cycle on every port, each feeding two slices on the default registers | top bench `test=stream`, 9308593 |
| page-hit read, fabric port to DFI command | at most 8 cycles | 7 cycles | top bench `test=latency`, 44c151d |
| slice cells | 30,000 planned, 60,000 locked | 46,381 synthesised at `WQ_DEPTH` 32 | slice sign-off at a04e5fc |
| top cells, own logic | 20,000 planned, 40,000 locked | 53,809 synthesised, 65,669 placed; 57,320 by the sign-off's count at 484302c | "top, placement timing", 36686d8; sign-off run, 484302c |
| `WQ_DEPTH` | 32 to 64 | 32 | first synthesis, cf26c53 |
| slice utilisation | 53% at the outline | 58.3% routed | slice sign-off, 2nd whole run, 80da280 |
| top utilisation | set by the slice row | 59% placed, slices counted | "top, route", 4cf4b41 |
| top outline | about 690 x 290 um planned | 811.78 x 296.73 um | "top, first placement", 1a72bb0 |
| slice placed WNS at SS | -62 ps or better | -0.3 ps placed, +0.7 ps after the clock tree | slice detailed placement and clock tree, 16667bf |
| top placed WNS at SS | -62 ps or better | -3.3 ps, TNS -3.3 ps; +1.5 ps at global route, hold +10.0 ps at FF | "top, second global route", 33169a4 and 299d46f |
| top routed setup at SS, hold at FF | 0 ps | setup -16.4 ps at SS in func on 9 endpoints, TNS -58.7 ps (open); hold +3.3 ps at FF in every mode; output hold +35.1 ps at FF | sign-off run on the final database of 484302c (SIGNOFF OPEN, 27 passed), runs/signoff.csv, signoff/pending |
| slice routed setup at SS, hold at FF | 0 ps | +11.4 ps and +8.7 ps at sign-off | slice sign-off at a04e5fc |
| SLVT share | at most 35% a level | slice 17.4% (a015957, again at 84c3d02), top 21.8% (17,242 of 79,091 cells) on the final database of 484302c | scripts/slvt_share.tcl, runs/status_reset.rst |
| slice static IR drop | 0.4% at the peak (share of 2.4%) | 0.134% (0.94 mV) on VDD, 0.159% on VSS | slice sign-off at a04e5fc |
| slice power at the peak workload | estimate only | 60.5 mW at TT, with the macros at their Liberty's figures | slice sign-off at a04e5fc |
| ctl_clk insertion and skew in the slice | 290 ps planned | 205.5 to 239.4 ps at SS, skew 33.9 ps | slice route stage report, a04e5fc |
| ctl_clk insertion and skew of the cluster | 595 ps, 100 ps | 460.1 to 584.8 ps, skew 124.7 ps at SS; 303.9 to 408.8 ps, skew 104.9 ps at FF (open on skew), 63,907 registers | scripts/clock_insertion.tcl on the sign-off's netlists and parasitics of the final database of 484302c, runs/status_reset.rst |
| DFI and fabric port registers from the mean arrival | within 30 ps | slice 17.7 ps at SS and 15.7 ps at FF; top -24.4 ps at SS and -31.2 ps at FF (open at FF against 30 ps); the sign-off's clocks check (5% of the period, 62.5 ps) passes | slice route stage, a04e5fc; top final stage and sign-off run, 484302c |
| flat timing, both levels | 0 ps | func: setup -45.3 ps at SS (configuration bus into slice 7, open), hold +3.3 ps at FF; shift and slices_off pass | scripts/cluster_timing.py on the final database of 484302c, runs/status_reset.rst |
| top static IR drop | 2.0% at the peak | VDD 1.47%, VDD_SW 1.62%, VSS 1.77%; with the slice's share at 1.25 times the peak, 1.84%, 2.20% and 2.41% against 3.0% | sign-off run on the final database of 484302c, scripts/ir_sum.py |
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
fails on 95ed825 (runs/design_defects.rst). Both levels were rebuilt from it to a final
database, GDS, views and a whole sign-off run: the slice to SIGNOFF PASS, the top to SIGNOFF OPEN.

A fourth, at 484302c, gives the STATUS word's hclk copy and its returned toggle a reset on
hresetn. Before it, STATUS read a word that the sequencer never held after power-up, unknown in
four-state simulation, until the first word after ctl_rst_n had crossed. The four-state reset
bench and the STATUS crossing bench fail on 48f89de for it (runs/status_reset.rst). The slice's
RTL did not change, so it keeps its sign-off, and the top was laid out again at that RTL.

## Open items

- The misses listed under Status. Another ECO round cannot close them as the flow stands. The
  setup family is held by slice 1's `req_ready` and a capture leaf that the clock round may not
  delay, and three attempts have missed it. The flat setup path is outside the top's own timing,
  and the cluster's skew needs the slices' clock pins delayed, which the clock round does not do.
  Hold and output hold, the misses that an ECO round could close, pass on this database.
- The top's clocks on that database: the cluster's skew at SS is 125.6 ps by the flow's report
  (the top's registers alone 106.2 ps), its latest late arrival 572.6 ps against 595 ps, and the
  port registers are within 24.4 ps of the mean at SS and 31.2 ps at FF, against the plan's 30 ps.
- The top's final database was not built from synthesis at its RTL. It is the routed database of
  the RTL of a04e5fc (flow of 0943789, the file `build/top/9_route_a04e5fc.odb`) with the STATUS
  reset laid in by `make top-status-reset`, then `make -o build/top/9_route.odb top-eco top-swap
  top-final top-gds top-views` at 484302c, with `-o` on the slice's final database, GDS and views
  as well, so that their stamps start no rebuild. `make` from a clean checkout runs the whole flow from
  the mended RTL instead, which has not been run; eco/status_reset.tcl is then not needed.
- The sign-off command's well count at the cluster misses the taps inside the slices' layout and
  reports all 2,624 of their n-wells untapped; `make scripts-wells` reads the merged GDS instead and
  finds every n-well overlapping a tap cell. The item stays open as a fault of the command, and
  failed again in the sign-off run of this build.
- `make signoff` from a clean checkout has not been timed whole. On the machine of the rebuild at
  a04e5fc (runs/design_defects.rst): the slice to GDS and views in 90 minutes on eight threads
  (detailed route 53.6), its sign-off run in 18.6 minutes with `-j 6`; the top placed on the
  slice's clock-tree views beside the slice's route in 13 minutes, its clock tree in 14, global
  route in 60 on six threads and detailed route in 112 on twelve; the ECO's clock and shift
  rounds in 7, its functional round with the whole route in 132; threshold swaps, final stage, GDS
  and views in 12; the top's sign-off run 86 minutes with `-j 12`. At 484302c the ECO's functional
  round took 109 minutes and the top's sign-off run 101 minutes with `-j 11`.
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
(mutants included) was the longest chain, so it has taken seven cores since. CI passed in 676 s on
commit d0992f5, in a fresh clone with HOME unset. .ci/run installs pytest for the model tests.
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
