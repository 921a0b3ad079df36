Mutant survivors of the top's testbench
=======================================

The top's function checks (``design``, ``bench``, ``mutants`` and ``coverage``) ran on the RTL
of 00ac472, where the bank table's timers became registers of each bank, with the default draw.
The mutants check passed at its bars but left ten survivors, four of the 30 mutants over all
modules and six of the 20 in control logic. The change to ``wb_bank_table`` moved the draw, so
three survivors are in that module, and a mutant of the ``read_phase`` condition in
``wb_scheduler`` that an earlier run left is no longer drawn. We looked at each survivor and,
where the specification gives a rule that the mutant breaks, added a check to
``tb/top/kunzite_wb_tb.sv``. The RTL and the draw are unchanged.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1613 s
           note: survivor 3 (all): rtl/slice/wb_write_queue.v:304: 'blocker_entry == g' stuck at 1, in the logic of u_slice0.u_write_queue.blocker_onehot
           note: survivor 4 (all): rtl/top/kw_crossbar_output.v:50: u_power_seq.credit_clear_q stuck at 0 in '~clear', in the logic of u_crossbar.g_output[2].u_output.write_eligible
           note: survivor 10 (all): rtl/top/kw_power_seq.v:161: 'timer_q == 5'd7' stuck at 1, in the logic of u_power_seq.timer_q
           note: survivor 24 (all): rtl/top/kunzite_wb.v:428: crossbar_idle stuck at 1 in '&port_idle & crossbar_idle', in the logic of u_power_seq.top_idle
           note: survivor 92 (control): rtl/slice/wb_wq_group.v:81: u_slice7.u_write_queue.g_group[0].u_group.col_cast_valid stuck at 1
           note: survivor 93 (control): rtl/slice/wb_bank_table.v:67: 'load > running' stuck at 0, in the logic of u_slice7.u_bank_table.g_bank[8].pre_next
           note: survivor 95 (control): rtl/slice/wb_bank_table.v:157: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_slice7.u_bank_table.g_bank[3].act_wait
           note: survivor 99 (control): rtl/slice/wb_bank_table.v:111: 'row_kind == ROW_PREAB' stuck at 0 in '(row_kind == ROW_PRE && row_bank == b[4:0]) || row_kind == ROW_PREAB', in the logic of u_slice0.u_bank_table.g_bank[11].pre_here
           note: survivor 104 (control): rtl/slice/wb_scheduler.v:183: bit 1 of a constant inverted in 'if (reset) begin', in the logic of u_slice6.u_scheduler.rrd_s_wait
           note: survivor 106 (control): rtl/slice/wb_power.v:40: 'state == START_PREAB' stuck at 0, in the logic of u_slice6.u_power.starting

New checks
----------

.. list-table::
   :header-rows: 1

   * - mutant
     - what it does
     - new check
     - run that fails
   * - 3
     - entry 30 counts as blocking whenever a read waits on a write
     - the drain opens the row of the write that a read waits on first
     - ``test=drain``
   * - 4
     - crossbar output 2 grants a write to slice 2 in the first cycle of a rail failure
     - no write leaves a port once the clamps hold
     - ``test=power``
   * - 92
     - a write that waits for an older read of its line is freed when that read reaches the head
     - a write behind a read of its line, in an age drain
     - ``test=drain``
   * - 93
     - a RD to bank 8 no longer holds off its PRE for tRTP
     - a late page hit and then a miss in every bank
     - ``test=latency``
   * - 95
     - bank 3's ACT timer starts at 32 after reset
     - REFab and SRE exactly tRP after their PREab, and a restart at the shortest timing
     - ``test=power``
   * - 99
     - a PREab leaves bank 11 open in the bank table
     - self-refresh entry with every bank open
     - ``test=latency`` (hangs)
   * - 106
     - a slice in START_PREAB reports itself running
     - STATUS read in every ``hclk`` cycle while the slices start
     - ``test=power``

The checks follow from *Interface of kunzite-wb*:

* Blocking write first (3). During a forced drain the row slot opens the oldest write that is
  not page-open, writes that a read waits on first. Each slice queues 31 page-miss writes into
  entries 0 to 30, a read drains entry 5, and a write to bank 31 with a read of its line then
  takes entry 5, the youngest. The drain may already have picked its oldest write (bank 0) when
  the read arrives, so at most that one ACT may come before the ACT to bank 31. With the mutant,
  slice 0 opened bank 30 first. This is a new ``test=drain`` run.
* Rail failure under writes (4). Commands and data beats still held in a fabric port wait there
  when the rail fails. All four ports stream writes to slice 2 while it still has credits, and
  the rail falls once on each cycle parity of the stream. The clamps hold from the third edge
  after the fall, and after that only the second beat of a write already granted may leave a
  port. A beat that leaves shows as a credit two cycles later, so a credit more than three
  cycles after that edge fails the run. With the mutant, port 3 returned a credit four cycles
  after it. The two cycles of the credit path are the port's, measured on the design, because
  the specification gives no latency for them.
* Write after a read of its line (92). Each slice takes a write, a read of its line and a second
  write to the line, at an age limit of 1. The read waits on the first write, and while it waits
  out tWTR after that WR the second write is over age, so an age drain offers it the column
  slot. The existing scoreboard rule (a write issues only after the RD of every older read of
  its line) then failed three times on slice 7.
* tRTP before PRE (93). Every bank of every slice gets a row, a page hit long after tRAS and then
  a read to another row, so the PRE is held by tRTP alone. The DDR5 checker failed the mutant
  on tRTP (2 cycles against 7) on bank 8 of slice 7.
* Self-refresh with every bank open (99). The same run then powers down with all 32 banks of every
  slice open. With the mutant, bank 11 of slice 0 never became idle, so SRE was never sent and
  the run hung until the watchdog.
* REFab and SRE after their PREab (95). A PREab is sent once every open bank allows it, and REFab
  and SRE once every bank is idle, so both must come exactly tRP (at least 2) after the PREab
  before them. This holds in every run. To reach the bank table just after reset, ``test=power``
  ends with two power-ups at tRP, tRFC, tREFI and tXS of 2 (tXS 3 on the second), which start a
  slice in about 20 cycles and ask for a refresh at once. With the mutant, slice 7's REFab came
  6 and 5 cycles after its PREab.
* Slice state in STATUS (106). A starting slice reports 1 until it runs, then 2. The bench now
  reads STATUS in every ``hclk`` cycle, with pipelined reads, each time it waits for the slices
  to run, and fails when a slice's state goes from 2 back to 1. The mutant shows 2 for a single
  ``ctl_clk`` cycle, which a synchroniser samples only on one of the two phases of ``hclk``, so
  the two restarts above differ in tXS by one. The restart at tXS 3 caught it.
* Reads and writes under a watermark drain (the ``read_phase`` mutant of the earlier draw). While
  a read waits under a watermark drain, at most ``cfg_drain_batch`` WR commands issue before the
  reads are served, and once the queue is at its watermark page-open writes take the column slot
  after each batch of ``cfg_read_batch`` reads. ``test=drain`` streams reads and page-open writes
  into two slices at a time and fails a run of more than 8 WRs while a read has waited 20 cycles,
  or more than twice ``cfg_read_batch`` RDs while at least the watermark of writes is queued.
  The bench cannot see the slice's occupancy, so it counts a write as queued 12 cycles after its
  command and both beats entered the port. Runs near a refresh are not judged. On the design the
  longest RD run at the watermark is 4. This mutant is not in the draw, so we built two copies
  of ``wb_scheduler.v`` outside the repository: with ``if (!read_phase)`` inverted the run fails
  with 9 WR commands in a row while a read waits, and with ``!read_phase`` inverted in
  ``write_first`` it fails with 9 RD commands in a row and 36 writes queued.

Three first versions failed on the design and were replaced. A check that held self-refresh entry
to at least 22 cycles after the last write beat took its figure from the eight idle cycles that
the sequencer's RTL waits, which the specification does not give, so it was dropped. The
drain-order test first asked for two ACTs after the blocking write and repeated itself on rows
that its first round had left open. The first check of RD runs counted the reads issued before the
queue reached its watermark and counted a write as queued from its command alone, while its
beats could still be in the port.

Still surviving
---------------

* 10, ``timer_q == 5'd7`` stuck at 1 in DRAIN, and 24, ``crossbar_idle`` stuck at 1. The
  sequencer asks for self-refresh once the top has been idle for eight cycles. The ports' idle
  flag already covers the pin register, the FIFO and the head, and the crossbar holds a request
  for at most two cycles after its port is idle, so each mutant only brings the request forward
  (by seven and by two cycles) while the top holds nothing. The specification leaves that time
  free, and no run can tell the two apart without a figure taken from the RTL.
* 104, ``rrd_s_wait`` reset to 2 instead of 0. The timer runs down in two cycles, and a slice
  sends no ACT until its start sequence (16 cycles with CS_n high, a NOP, tXS, PREab and tRP)
  has run, so no input sequence shows the change.

Results
-------

Before is the check of 00ac472 with its own testbench, after is the same RTL and draw with the
new checks. The run took 1,613 s before and 1,278 s after, since fewer survivors run in full.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules (bar 26 of 30)
     - 26 of 30
     - 28 of 30 (survivors 10 and 24)
   * - mutants caught, control (bar 14 of 20)
     - 14 of 20
     - 19 of 20 (survivor 104)
   * - coverage, lines (bar 90%)
     - 98.96%
     - 98.96%
   * - coverage, branches (bar 90%)
     - 97.95%
     - 97.95%
   * - bench runs, simulation time of all runs (budget 40 s)
     - 10 runs, 5.8 s
     - 11 runs, 6.8 s

.. code-block:: text

   PASS  bench        15 of 15 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  mutants      2 of 2 items passed, 1278 s
           note: survivor 10 (all): rtl/top/kw_power_seq.v:161: 'timer_q == 5'd7' stuck at 1, in the logic of u_power_seq.timer_q
           note: survivor 24 (all): rtl/top/kunzite_wb.v:428: crossbar_idle stuck at 1 in '&port_idle & crossbar_idle', in the logic of u_power_seq.top_idle
           note: survivor 104 (control): rtl/slice/wb_scheduler.v:183: bit 1 of a constant inverted in 'if (reset) begin', in the logic of u_slice6.u_scheduler.rrd_s_wait

The new checks reach no line or branch that the old runs missed, so coverage is unchanged.

We ran these commands from the repository's root. The first ran on 00ac472 before and after
the new checks, the second on the testbench of 00ac472 for its coverage, and the third after a
last edit that changed only a comment of the testbench:

.. code-block:: text

   signoff run signoff/kunzite_wb.toml --only design,bench,mutants,coverage -j 3 --out build/signoff/mut_top
   signoff run signoff/kunzite_wb.toml --only design,bench,coverage -j 3 --out build/signoff/cov_before
   signoff run signoff/kunzite_wb.toml --only design,bench -j 3 --out build/signoff/bench_final

We repeated single mutants with the bench built against the run's ``mutants/mutated.v``, as
``mutants/runs/NUMBER.log.cmd`` does, with ``+test=NAME +signoff_mutant=NUMBER``. Not run: the
slice's configuration, whose bench is unchanged, and ``gatesim``, since this checkout has no
netlists built. The new runs have not been seen on a netlist yet.
