# kunzite-wb

kunzite-wb is the write-buffer and scheduler cluster of a DDR5 controller, in ASAP7 at 800 MHz.
Four fabric ports bring line requests, an address hash spreads them over eight subchannel slices,
and each slice drives one DDR5-6400 subchannel over its own DFI 5 interface at 1:4. Writes that
would miss the open row wait in a write queue until a command opens their row, so they drain as
page hits, and the queue size follows the memory throughput. The cluster has two levels:
`wb_slice`, hardened once and placed eight times with ten 64x64 register-file macros each, and
the top `kunzite_wb`.

<img src="runs/kunzite_wb_placed_small.png" alt="placed kunzite_wb" width="480">

The placed cluster: fabric ports and crossbar in the spine at the top, the eight slices (grey,
as their abstracts) in one row, and the clamp strips along the south edge (run "top, placement
timing" of runs/runs.rst, commit 36686d8).

**Status: not signed off.** Both levels are at full size and placed, and both meet timing at SS
after placement. The slice meets its timing through its clock tree and global route and routes
with no violation. No level has been through a whole sign-off run yet, and the open items stand
in signoff/pending.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| slice drain rate, peak workload | at least 25.6 GB/s | 25.60 GB/s | slice bench `test=workload`, 074b98c |
| top drain rate, drain from full queues | at least 25.6 GB/s | 25.60 GB/s, slowest slice | top bench `test=workload`, 074b98c |
| fabric port rate | one beat a cycle | 1.000 beats a cycle, writes alone | top bench `test=stream`, 074b98c |
| page-hit read, fabric port to DFI command | at most 8 cycles | 7 cycles | top bench `test=latency`, 074b98c |
| slice cells | 30,000 planned, 60,000 locked (x1.5) | 47,691 at `WQ_DEPTH` 32 | first synthesis, cf26c53 |
| top cells, own logic | 20,000 planned, 40,000 locked (x1.5) | 53,785 | top synthesis, 1a72bb0 |
| `WQ_DEPTH` | 32 to 64 | 32 | first synthesis, cf26c53 |
| slice utilisation | 53% at the outline | 55% placed | "slice, WQ_DEPTH 32", e0e2d73 |
| top outline | about 690 x 290 um planned | 811.78 x 296.73 um | "top, first placement", 1a72bb0 |
| slice placed WNS at SS | -62 ps or better | 0 ps | "slice, WQ_DEPTH 32", e0e2d73 |
| top placed WNS at SS | -62 ps or better | +1.7 ps, TNS 0 | "top, placement timing", 36686d8 |
| SLVT share | at most 35% a level | slice 16.7%, top 19.8% placed | the placement runs above |
| slice coverage | 90% lines and branches | 99.8% and 99.3% | slice bench, 2904c79 |
| slice mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | slice bench, 2904c79 |
| top coverage | 90% lines and branches | 98.2% and 97.7% | top bench on the RTL of 1a72bb0 |
| top mutants | 26 of 30, 14 of 20 | 20 of 30, 14 of 20 (open) | top bench on the RTL of 1a72bb0 |
| ctl_clk insertion, skew | 595 ps, 100 ps from the cluster pin | slice alone 249 to 278 ps, skew 29.7 ps (plan 290 ps in the slice); cluster not yet measured | "slice, first route", e0e2d73 |
| static IR drop | 3% at 1.25 x peak | not yet measured | |

The top is larger than its estimate because its four write data FIFOs and eight crossbar
outputs, fixed by the specification, hold about 13,000 flops; runs/first_synthesis.rst gives
the counts by unit.

## RTL freeze

The RTL is frozen at commit e7acba4: the slice's RTL is that of 074b98c, and the top's last
changes moved the handshake clamps north of each slice and gave the fabric ports head registers,
both for placed timing. The outlines are fixed with it: 89.48 x 177.93 um for the slice and
811.78 x 296.73 um for the cluster. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded in runs/. Coverage (at least 90% of lines and branches at each
level) runs in CI.

## Open items

- The top bench catches 20 of 30 drawn mutants (26 needed).
- The slice has been routed once, on the RTL before the age-limit fix: setup at SS -21.4 ps after
  extraction, static drop 0.71% against its 0.4% share (runs/slice_first_route.rst). No level has
  a whole sign-off run, cluster IR figures or flat timing yet.
- Both levels are larger than estimated (47,691 and 53,785 cells against 30,000 and 20,000),
  within the locked bars; runs/first_synthesis.rst says why.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for the Murphi
models (`make model`, outside CI).

## Use

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage` at
both levels, the slice flow through global placement with the floorplan check, the early
sign-off checks of the slice on its placed database, and the top's synthesis with its early
checks. CI builds no slice views, so the top's early checks there do not judge paths into the
slices. A run took about 45 minutes here, most of it in the top's mutants and the slice's
placement. Other targets:

| target | does |
|---|---|
| `make slice-detail` | slice synthesis, floorplan, power grid, scan, placement |
| `make slice-views` | the slice's LEF and one Liberty view a corner |
| `make top-detail-place` | the same for the top, on the slice's views |
| `make slice-final slice-gds` | the slice's clock tree, routing, final database and GDS |
| `make flow-faults` | shows each flow check stopping on a bad input |
| `make model`, `make model-faults` | the Murphi models, and their seeded faults |
| `make scripts` | the project's own checks: four-state reset, SLVT share, scan flush, flat timing |

`build/` holds every result; it may be a link to a cache folder.

## Documents

- doc/plan.rst: the specification with its floorplan, clocking and budgets.
- doc/interface.rst: ports, registers and behaviour of both levels.
- doc/design_review.rst: the review's findings and the cases of a second review, with their tests.
- doc/integration.rst: notes for chip integration.
- runs/runs.rst: the runs and their records.
