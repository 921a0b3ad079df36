Mutant survivors of the slice's testbench
=========================================

The slice's function checks (``design``, ``bench``, ``mutants`` and ``coverage``) ran on the
RTL of 00ac472 with the default draw. The mutants check passed at its bars with five
survivors, four of the 30 mutants over all modules and one of the 20 in control logic. We
looked at each one. For survivor 14 the specification gives a rule that the mutant breaks, and
a new check in ``tb/slice/wb_slice_tb.sv`` now catches it. The other four change no slice output
under any input sequence that the specification allows, for the reasons given below. The RTL
and the draw are unchanged.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 306 s
           note: survivor 5 (all): rtl/slice/wb_scheduler.v:440: u_bank_table.head_active stuck at 1 in 'head_needs_row && head_active', in the logic of u_scheduler.head_block_valid
           note: survivor 13 (all): rtl/lib/kw_clock_gate.v:9: u_write_queue.g_group[0].u_clock_gate.test_enable inverted at pin SE of u_write_queue.g_group[1].u_clock_gate.u_icg
           note: survivor 14 (all): rtl/slice/wb_bank_table.v:67: u_bank_table.g_bank[14].pre_count[2] stuck at 1 in '(load > running) ? load : running', in the logic of u_bank_table.g_bank[14].pre_next (Yosys's $mux, pin A, bit 2 of 7)
           note: survivor 19 (all): rtl/slice/wb_bank_table.v:157: bit 4 of a constant inverted in 'if (reset) begin', in the logic of u_bank_table.g_bank[23].pre_wait (Yosys's $mux, pin B, bit 4 of 7)
           note: survivor 97 (control): rtl/slice/wb_scheduler.v:183: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_scheduler.rrd_l_wait

New check
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - what it does
     - new check
     - run that fails
   * - 14
     - a RD to bank 14 that comes while the bank's remaining tRAS count is longer than tRTP
       and has bit 2 clear sets that bit, so the bank allows PRE up to 4 cycles late for each
       such RD
     - the start's PREab comes in the first cycle that tXS and every bank allow, also after a
       halt with a row open
     - ``test=reset``

The rule is in *Interface of kunzite-wb*. When ``pwr_run`` rises the slice sends 16 cycles with
``dfi_cs_n`` high, one NOP, ``cfg_txs`` cycles of no command and then PREab, and under the
scheduling rules it keeps the DDR5 timing. After ``pwr_run`` has fallen in the running state the
bank timing of the rows still open can outlast the tXS cycles, and the PREab then goes in the
first cycle that every bank allows. The bench now keeps, for each bank, the first cycle that
tRAS after its ACT, tRTP after its RD and tWR after its WR allow a PRE, and forgets them on
``rst_n``. Every start's PREab must come exactly at the later of NOP + ``cfg_txs`` + 1 and the
latest of those cycles. The DDR5 checker already fails a PREab that breaks the timing, so what
is new is that the PREab must not be late either.

``test=reset`` gains a sequence for this. With ``cfg_tras`` at 63 and ``cfg_txs`` at 2, each of
the 32 banks in turn gets an ACT and three page hits, 4 cycles apart, after which ``pwr_run``
falls and rises again. Every RD comes while tRAS is still running, so the PREab must come
exactly 63 cycles after the ACT. The run fails if any of the 32 restarts was not held by tRAS,
so that the sequence cannot silently stop testing this. With the mutant each of the four RDs to
bank 14 added 4 cycles:

.. code-block:: text

   %Error: wb_slice_tb.sv:314: Assertion failed in wb_slice_tb.report_error: cycle 8438: start PREab 32 cycles after its NOP, expected 16 from tXS and bank 14

The check runs on every start of every run. The other runs have 1 to 36 starts each, all set by
tXS, and pass. ``test=reset`` prints ``start PREab: 38 checked, 32 of them held by the bank timing``.

Still surviving
---------------

* 5, ``head_active`` stuck at 1 in ``head_block_valid``. The term only differs when the head
  read's bank is closed while the bank table's ``used`` bit is still set from the row before
  (after PRE, PREab or a WR with auto-precharge). The signal then holds back column requests of
  writes to that bank. But a closed bank has no page-open write in that cycle, because the
  page-open bits and the bank table's open bit follow the same row broadcast on the same edge,
  and a WR with auto-precharge is only sent when no other write to its row is pending. So the
  column requests that the mutant masks are already zero.
* 13, the test enable of group 1's clock gate inverted. With ``scan_en`` low the gate of
  entries 16 to 31 never closes. In the design it closes only while the group is disabled,
  empty and not taking a write. In that state every output of its entries is qualified by the
  entry state (FREE), and the clock runs again from the edge that allocates an entry. On that
  edge the entry's tags, page-open, order, read-wait and age bits are loaded, and the broadcast
  copies and bank readiness bits take the same values with or without the gap, so only the
  clock activity differs. With ``scan_en`` high the mutant lets the gate close where the design
  would not, which again changes nothing in the RTL. The scan chains that could show it are
  stitched only in the netlist.
* 19, bank 23's ``pre_wait`` reset to 16 instead of 0, and 97, ``rrd_l_wait`` reset to 1
  instead of 0. After ``rst_n`` the slice is halted and must go through its start sequence
  before it sends PREab or ACT. The first PREab follows the 16 idle cycles, the NOP and the tXS
  cycles, at least 19 cycles after reset ends, and the first ACT follows tRP after that. By then
  the 16 has run down (3 cycles earlier) and the 1 ran down in the first cycle, so no input
  sequence shows either change.

For these four we also compared the command listings (``+trace``) of all twelve runs with each
mutant on against the same build with none on. All 48 listings are identical to the unmutated
ones, and ``test=random`` with seeds 2 to 7 passes with 5 and with 13 on. This supports the
reasoning above but does not prove it, and the check's own proof left all four undecided.

Results
-------

Before is the check of 00ac472 with the testbench of 928fb8f (unchanged for the slice since
00ac472), after is the same RTL and draw with the new check.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules (bar 26 of 30)
     - 26 of 30
     - 27 of 30 (survivors 5, 13 and 19)
   * - mutants caught, control (bar 14 of 20)
     - 19 of 20
     - 19 of 20 (survivor 97)
   * - coverage, lines (bar 90%)
     - 100% (651 of 651)
     - 100% (651 of 651)
   * - coverage, branches (bar 90%)
     - 99.67% (298 of 299)
     - 100% (299 of 299)
   * - bench runs, simulation time of all runs (budget 40 s)
     - 12 runs, 1.77 s
     - 12 runs, 1.83 s

The branch that is now covered is the wait in ``wb_power`` for the start's PREab, which no
earlier run had held.

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 54 s
   PASS  bench        15 of 15 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 299 s
           note: survivor 5 (all): rtl/slice/wb_scheduler.v:440: u_bank_table.head_active stuck at 1 in 'head_needs_row && head_active', in the logic of u_scheduler.head_block_valid
           note: survivor 13 (all): rtl/lib/kw_clock_gate.v:9: u_write_queue.g_group[0].u_clock_gate.test_enable inverted at pin SE of u_write_queue.g_group[1].u_clock_gate.u_icg
           note: survivor 19 (all): rtl/slice/wb_bank_table.v:157: bit 4 of a constant inverted in 'if (reset) begin', in the logic of u_bank_table.g_bank[23].pre_wait (Yosys's $mux, pin B, bit 4 of 7)
           note: survivor 97 (control): rtl/slice/wb_scheduler.v:183: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_scheduler.rrd_l_wait

We ran this command from the repository's root, once before and once after the new check:

.. code-block:: text

   signoff run signoff/wb_slice.toml --only design,bench,mutants,coverage -j 3 --out build/signoff/mut_slice

Between the two we repeated single mutants with the bench built against the run's
``mutants/mutated.v``, as ``mutants/runs/NUMBER.log.cmd`` does, with ``+test=NAME
+signoff_mutant=NUMBER``.

Limits of the check
-------------------

* The requirement that all 32 restarts are held by tRAS rests on the design. The specification
  gives no time from ``pwr_run`` falling to the halt, and the sequence holds only while the
  halt and restart take less than tRAS. On the design the PREab for tXS alone would have come
  13 cycles before the one that tRAS sets.
* No run uses a ``cfg_txs`` below 2. There the rule that a timing field below 2 acts as 2 and
  the wording of the start sequence give different cycles, so the check is untried there.
* Not run: ``gatesim``, since this checkout has no netlists, and the top's configuration,
  because ``tb/common/`` is unchanged.
