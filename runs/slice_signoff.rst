First whole sign-off run of the slice
=====================================

The slice was rebuilt from its frozen RTL with two changes to its grid and margins, routed, and
taken through a whole ``signoff run signoff/wb_slice.toml`` (commit 16667bf for the stages, RTL
of 074b98c). The verdict is SIGNOFF FAIL: 24 checks pass, ``slack`` is open, and ``rtl``, ``ir``,
``electrical`` and ``record`` fail.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 1922 s
           fail outputs: 25 of 406 outputs differ from the RTL: pwr_state[0], pwr_state[1], dfi_address[0], ...
           fail registers: 2044 of 5519 registers' next states differ from the RTL: u_bank_table.act_wait[10][0], ...
   FAIL  ir           2 of 4 items passed, 1149 s
           fail pending/drop/VDD: nothing fails under the pending row wb_slice:ir:drop/VDD: remove the row
   FAIL  electrical   7 of 13 items passed, 309 s
           fail slew/func/SS: 1 pins over; worst u_scheduler/col_entry[5]$_DFF_P_/D 0.326 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 315 s
           fail setup/func/SS: -0.019835 ns (at least 0), u_read_queue/head_bank[1]$_DFF_P_/QN to u_scheduler/col_col[0]$_DFF_P_/D; 42 of 12392 endpoints miss, by 0.2772 ns in all
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wb_slice: run once with --record, and commit it

Changes since the first route
-----------------------------

* **Grid.** An estimate on the clock-tree database (OpenROAD's analyze_power_grid with 2.5 mW on
  each macro and an input activity of 0.2) put the worst drop at 0.47% of VDD in the rows of DFI
  output buffers along the south edge, once the macros had straps of their own at 1.08 um. M5
  straps at 2.7 um instead of 5.4 um brought the estimate to 0.22%. Sign-off now reads 0.169%
  (1.18 mV) against the slice's 0.4%, where the first route read 0.71%.
* **Margins.** Global routing repairs setup with 25 ps of margin. A 25 ps hold margin added 4,101
  hold buffers and the incremental global route then stopped on congestion (GRT-0232), so hold
  keeps 15 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first route (a8292c8 stages)
     - this run
   * - setup at SS, func
     - -21.4 ps
     - -19.8 ps (42 endpoints, TNS -277 ps)
   * - hold at FF
     - not read
     - +6.6 ps
   * - static drop, VDD
     - 0.71%
     - 0.169%
   * - insertion at SS, skew
     - 249 to 278 ps, 29.7 ps
     - 226.6 to 262.4 ps, mean 241.4 ps, 35.7 ps
   * - DFI and port registers from the mean
     - not read
     - 14.8 ps
   * - power at TT, workload
     - not read
     - 60.5 mW (macros 44.5 mW)
   * - router violations, DRC
     - 0, not run
     - 0, 0 (36 of 162 windows)
   * - placed cells, utilisation
     - 58%
     - 52,470, 58.3%

The missed setup paths run from the read queue's head bank through a buffer that drives 88 loads
and a 205 ps wire into the bank table's ready multiplexer, and on into the column pick. The
electrical miss is one register input at 326 ps of slew. Both are left to an ECO stage on the
routed database (flow/slice/eco.tcl), which repairs slew and then setup on the extracted design
and routes the changed nets again. Its first try met setup at +10.6 ps with ten resized cells and
one cloned gate, and then the router stopped with a crash (signal 11) in pin access in the same
session, so the router now runs in a stage of its own.

The ``rtl`` check compares the final netlist with the RTL as the command reads it. It could not
pair 298 of the RTL's registers with the netlist's, and the 2,044 registers and 25 outputs
downstream are reported as differing. The cause is in the names: synthesis stores each of the bank
table's 32 x 7-bit timer arrays (``act_wait``, ``col_wait``, ``pre_wait``) as 16 registers of 14
bits, so the netlist has ``act_wait[0][0]`` to ``act_wait[0][13]`` where the RTL has
``act_wait[0][0]`` to ``[6]`` and ``act_wait[1][0]`` to ``[6]``. ``equiv`` proves the final
netlist equal to the synthesised one, and ``gatesim`` passes all 12 bench runs on both netlists
from four starts each. Timers declared per bank inside the generate loop, or synthesis without
that memory merge, would keep the names. Either needs a new synthesis and route of the slice, so
the check stays open for now.

The macros count the power that their Liberty view gives, 4.45 mW each at the workload (1.345 pJ
on each edge of each of their two clocks), which is more than the 2.5 mW that the requirements
set. ``power.macro_mw`` is not set, because the command adds it on top of the Liberty figure.

Whole run after the ECO
-----------------------

The routed slice after the threshold ECO (stages of 80da280) was run whole again with the pending
list as it now stands (``signoff run signoff/wb_slice.toml -j 2``, commit f00cb4e, 89 minutes
beside the top's detailed route). The verdict is SIGNOFF OPEN: 27 checks pass, and ``rtl`` and
``electrical`` stay open on their pending rows. The run of 80da280 itself had read FAIL, because
two rows that nothing failed under were still on the list (``slack`` and ``record``); they were
removed afterwards.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1834 s
           fail slew/func/SS: 1 pins over; worst u_scheduler/col_entry[5]$_DFF_P_/D 0.326 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1838 s
   PASS  ir           2 of 2 items passed, 3366 s
   PASS  drc          3 of 3 items passed, 4874 s
   OPEN  rtl          3 of 6 items passed, 5361 s
           fail outputs: 25 of 406 outputs differ from the RTL: pwr_state[0], pwr_state[1], dfi_address[0], ...
           fail registers: 2043 of 5094 registers' next states differ from the RTL: u_bank_table.act_wait[10][0], ...
           fail macros: 10 of 1440 macro inputs differ from the RTL: u_data_store.u_sram9.u_macro/waddr_in[5], ...
   SIGNOFF OPEN wb_slice (not signed off): 27 passed; open: rtl, electrical

The ``macros`` item of ``rtl`` is new in this run. Its ten inputs are the macros' write-address
bit 5. At a ``WQ_DEPTH`` of 32 the write queue's ``next_index[5]`` always loads 0 and has no
reset, so synthesis ties the inputs low where the RTL keeps the register, and the check finds no
partner for it. The pending row now gives this reason too. Figures of the run: setup +13.6 ps at
SS, hold +6.6 ps at FF, 60.46 mW at TT.

Third whole run, after the register names
-----------------------------------------

Two changes went into the slice for the ``rtl`` check and the last slew miss, and the slice was
built again from synthesis in a new build folder (commit 00ac472, all stages by make, eight
threads, 1 h 15 min to views):

* The bank table's ``act_wait``, ``col_wait`` and ``pre_wait`` are now registers of each bank,
  declared inside the bank loop, so that synthesis no longer merges the arrays into registers of
  14 bits. The write queue's entry index is as wide as the depth needs (5 bits at a ``WQ_DEPTH``
  of 32), with zeros above it on the data store's addresses, so no register holds a constant
  bit. This is an RTL change after the freeze, for the report of the ``rtl`` check.
* The global route's electrical repair keeps a 10% slew margin for the routed wires.

The whole run (``make signoff-slice``, ``signoff run signoff/wb_slice.toml -j 4``, 33 minutes)
read FAIL only because the pending row of ``electrical`` had nothing left under it; the row is
removed. ``rtl`` stays open:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 494 s
           fail pending/slew/*: nothing fails under the pending row wb_slice:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 495 s
   PASS  ir           2 of 2 items passed, 1090 s
   PASS  gatesim      24 of 24 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 1340 s
   PASS  mutants      2 of 2 items passed, 1480 s
   OPEN  rtl          4 of 6 items passed, 1937 s
           fail outputs: 23 of 406 outputs differ from the RTL: dfi_address[0], dfi_address[11], ...
           fail registers: 334 of 5645 registers' next states differ from the RTL: u_scheduler.col_bank[1], ...
   SIGNOFF FAIL wb_slice (not signed off): 27 passed; failed: electrical; open: rtl

.. list-table::
   :header-rows: 1

   * - figure
     - run after the ECO (80da280)
     - this run (00ac472)
   * - setup at SS, hold at FF
     - +13.6 ps, +6.6 ps
     - +10.0 ps, +6.4 ps
   * - pins over 320 ps of slew
     - 1 (326 ps)
     - 0
   * - ``rtl``: outputs, register next states not proved
     - 25, 2,043 of 5,094
     - 23, 334 of 5,645
   * - power at TT, workload
     - 60.46 mW
     - 60.44 mW
   * - route time (eight threads)
     - 82 min
     - 56 min

The timers and the macros' address bit now pair. What is left has not been traced: 166 registers
of the RTL find no partner (the DFI phase enables ``dfi_rddata_en[1]`` and ``[2]``, which
synthesis merges, and some command address bits among them), and 36 registers of the netlist
find none either, among them the write queue's ``next_onehot`` and two entry states. The
scheduler's column registers, which these feed, are left unproved. ``equiv`` proves the final
netlist equal to the synthesised one, and ``gatesim`` passes every bench run on both.

The mutants check passed with five survivors, which still want better tests: the scheduler's
``head_active`` stuck at 1 in ``head_block_valid``, an inverted test enable of a write queue
clock gate, a bank's ``pre_count`` bit stuck at 1, and a reset constant bit inverted in a bank's
``pre_wait`` and in the scheduler's ``rrd_l_wait``.

With the electrical row removed and the slice bench's new PREab check in (commit cab0745), the
whole run was repeated on the same layout (``make signoff-slice``, ``-j 4``, 33 minutes). The
verdict is SIGNOFF OPEN: 28 checks pass, ``gatesim`` among them with the new check on both
netlists, and ``rtl`` stays open with the same 23 outputs and 334 register next states.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1235 s
   PASS  mutants      2 of 2 items passed, 1531 s
   OPEN  rtl          4 of 6 items passed, 1950 s
   SIGNOFF OPEN wb_slice (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Fourth whole run: register names kept through synthesis
-------------------------------------------------------

The ``rtl`` check's unpaired registers had two causes in synthesis, both in Yosys's memory passes:
``memory_share`` packed the scheduler's bank group timers (``rd_group_wait``, ``wr_group_wait``,
``rrd_l_wait``, eight words of six bits) into 24-bit words, so that a netlist bit such as
``rd_group_wait[1][5]`` was really word 4, bit 5, and ``memory_dff`` folded ``faw_pointer`` into a
read port of ``faw_wait``, whose mapping then made two unnamed copies of it. The other unpaired
registers, the write queue's ``next_onehot`` and entry states among them, followed from these; the
entry without a partner moved from run to run. Commit e01981d maps every memory to one register a
word before synthesis (``memory -nordff -nowiden`` in the synthesis hook of the slice), so that each
flip-flop keeps its RTL name. The same commit gives the read queue's blocking entry
(``head_write_entry``) a reset and clears it while the head is empty: its slots have no reset, and
in a netlist simulation from unknown the unknown reached the write queue's row pick. It also
raises the route's hold margin from 15 to 20 ps, because hold inside a slice reads 4 to 6 ps worse
in the cluster's flat timing than in the slice alone.

The whole run on the rebuilt slice (``-j 4``, 26 minutes) passes ``rtl`` and fails two checks:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1485 s
   FAIL  electrical   7 of 13 items passed, 598 s
           fail slew/func/SS: 25 pins over; worst u_read_queue/_8687_/A1 0.5567 ns (at most 0.32)
   FAIL  record       13 of 15 items passed, 0 s
           fail cell_area_um2: 6541.5, recorded as 6714.2 (within 134)
           fail synth_cells: 45017, recorded as 48050 (within 961)
   SIGNOFF FAIL wb_slice (not signed off): 27 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - third whole run (00ac472)
     - fourth whole run (e01981d)
   * - ``rtl``: outputs, register next states not proved
     - 23, 334 of 5,645
     - 0, 0 of 5,785 (16 rest on random runs)
   * - synthesised cells, cell area
     - 48,050, 6,714 um2
     - 45,017, 6,542 um2
   * - setup at SS, hold at FF (sign-off)
     - +10.0 ps, +6.4 ps
     - +10.3 ps, +12.6 ps
   * - pins over 320 ps of slew
     - 0
     - 25
   * - route time
     - 56 min, eight threads
     - 47 min, eight threads

The 16 registers that rest on random runs are bit 5 of the read queue's write entry numbers, which
is always written 0 at a depth of 32 but starts unknown. The slew misses are all on one net: a
single tie cell in the write queue drives that constant bit to 33 loads across the core
(``arrival_write_entry[5]``). The record check fails because synthesis now maps the bank table
smaller; the figures are recorded again with the next whole run.

Fifth whole run: tie cells, fanout and slew swaps
-------------------------------------------------

Commit a015957 takes the two electrical causes out. The floorplan gives each constant load a tie
cell of its own, placed with it (640 TIEHI and 24 TIELO cells, most at the macros' write masks).
Global routing bounds fanout at 24, as the top does: with the memories mapped to registers a
BUFx24 had driven the read queue's 108 entry selects, at 344 ps once routed. That repair left
BUFx2 buffers driving 24 selects each, 13 pins at up to 337 ps in the route's own report, so the
routed-wire ECO now gives the driver of each pin over the slew limit its SLVT cell of the same
outline (one driver in the ECO's extraction). The whole run (``-j 6``, 12 minutes, with
``--record``) passes every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 633 s
   PASS  rtl          7 of 7 items passed, 700 s
   SIGNOFF PASS wb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - fourth whole run (e01981d)
     - fifth whole run (a015957)
   * - pins over 320 ps of slew
     - 25
     - 0
   * - setup at SS, hold at FF
     - +10.3 ps, +12.6 ps
     - +10.1 ps, +8.3 ps
   * - cell area, wire length
     - 6,542 um2, 380,130 um
     - 6,627 um2, 390,119 um
   * - power at TT, workload
     - 60.24 mW
     - 60.18 mW
   * - route time
     - 47 min, eight threads
     - 37 min, eight threads

The figures are recorded in runs/signoff.csv. The mutants check keeps its four survivors of the
third run, which runs/slice_mutants.rst explains. The hold margin of 8.3 ps covers the 4 to 6 ps that
hold inside a slice loses in the cluster's flat timing; flat timing itself waits for a routed top.
