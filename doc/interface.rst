Interface of kunzite-wb
=======================

kunzite-wb takes line requests from four fabric ports, hashes each address to one of eight
subchannel slices, and each slice drives one DDR5 subchannel over its own DFI 5 interface at
a 1:4 frequency ratio. This note gives what is seen at the ports and registers of both levels
(``kunzite_wb`` and ``wb_slice``). It is the reference for the testbenches and for the Python
reference model.

Every time is counted in ``ctl_clk`` cycles unless it says nCK (the DRAM clock, four per
``ctl_clk`` cycle). "Cycle t" is the ``ctl_clk`` cycle that starts with rising edge t.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - description
   * - ``ctl_clk``
     - both
     - 800 MHz controller clock from the PHY, the DRAM clock divided by four
   * - ``hclk``
     - top
     - 400 MHz AHB clock, asynchronous to ``ctl_clk``
   * - ``ctl_rst_n``
     - top
     - active low, asynchronous assertion, synchronised to ``ctl_clk`` inside
   * - ``hresetn``
     - top
     - active low, asserted and released in step with ``hclk`` (AHB-Lite)
   * - ``rst_n``
     - slice
     - active low, synchronous to ``ctl_clk``, driven by the top's power sequencer

``fabN_cmd_ready`` and ``fabN_wdata_credit`` fall with the asynchronous assertion of
``ctl_rst_n``, so no port takes a transfer or returns a credit at the edge after it. The other
``ctl_clk`` outputs take their reset values at the first ``ctl_clk`` edge with ``ctl_rst_n`` low.

In the ``shift`` mode both clock pins carry the 100 MHz scan clock.

Address map and hash
--------------------

A fabric address is 40 bits. Bits 39 and 38 are ignored, and bits 5 to 0 (the byte in the
64-byte line) are ignored. The remaining 32 bits give the slice, bank, row and column.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - formula
   * - column (7 bits, 128 lines a row)
     - ``addr[12:6]``
     - ``col = addr[12:6]``
   * - slice (3 bits)
     - ``addr[15:13]``
     - ``slice = addr[15:13] ^ addr[23:21]``
   * - bank (5 bits)
     - ``addr[20:16]``
     - ``bank = addr[20:16] ^ addr[25:21]``
   * - row (17 bits)
     - ``addr[37:21]``
     - ``row = addr[37:21]``

The hash is an XOR with row bits, so two lines differ in (slice, bank, row, column) exactly
when their addresses differ in bits 37 to 6. Within a slice a line is identified by bank, row
and column. The bank number is ``{bank_group[2:0], bank_address[1:0]}``.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ctl_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - a transfer is present
   * - ``req_write``
     - in
     - 1
     - the transfer belongs to a write
   * - ``req_beat``
     - in
     - 1
     - for a write, 0 on the first transfer and 1 on the second
   * - ``req_bank``
     - in
     - 5
     - bank
   * - ``req_row``
     - in
     - 17
     - row
   * - ``req_col``
     - in
     - 7
     - column
   * - ``req_tag``
     - in
     - 10
     - fabric tag
   * - ``req_port``
     - in
     - 2
     - fabric port
   * - ``req_data``
     - in
     - 320
     - write data beat (256 data bits then 64 ECC bits, as received)
   * - ``req_ready``
     - out
     - 1
     - high while fewer than 16 reads are stored or allowed
   * - ``wr_credit``
     - out
     - 1
     - one write credit is returned in this cycle
   * - ``cfg_*``
     - in
     - see below
     - working copy of the configuration, static while traffic flows
   * - ``pwr_run``
     - in
     - 1
     - the slice may issue DRAM commands
   * - ``pwr_sr_req``
     - in
     - 1
     - drain both queues and enter self-refresh
   * - ``pwr_state``
     - out
     - 2
     - 0 halted, 1 starting, 2 running, 3 self-refresh
   * - ``pwr_idle``
     - out
     - 1
     - both queues are empty and no write data is outstanding. It rises 1 cycle after the last
       RD and max(1, 13 - ``cfg_wrlat``) cycles after the last write data cycle.
   * - ``dfi_address``
     - out
     - 56
     - CA bus, phase p in bits ``14p+13`` to ``14p``
   * - ``dfi_cs_n``
     - out
     - 4
     - chip select, active low, bit p for phase p
   * - ``dfi_wrdata_en``
     - out
     - 4
     - write data enable, bit p for phase p
   * - ``dfi_wrdata``
     - out
     - 320
     - write data, phase p in bits ``80p+79`` to ``80p``
   * - ``dfi_rddata_en``
     - out
     - 4
     - read data enable, bit p for phase p
   * - ``rtag_valid``
     - out
     - 1
     - a read command is on the DFI in this cycle
   * - ``rtag_tag``
     - out
     - 10
     - fabric tag of that read
   * - ``rtag_port``
     - out
     - 2
     - fabric port of that read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (driven low in the RTL, stitched after synthesis)

Every slice output is driven from a register in the slice, and every input but ``scan_*`` is
captured by a register before any logic.

Requests into the slice
~~~~~~~~~~~~~~~~~~~~~~~

A read is one transfer with ``req_valid`` high and ``req_write`` low. The top may drive a read
transfer in cycle t only if ``req_ready`` was high in cycle t-1, and each cycle in which
``req_ready`` is high allows one read. The slice keeps ``req_ready`` low whenever it could not
store every read already allowed, so a read is never dropped.

A write is two transfers in consecutive cycles, both with ``req_valid`` and ``req_write`` high:
``req_beat`` is 0 on the first and 1 on the second, and the address, tag and port are the same
on both. Beat 0 carries DFI cycle 1 of the burst and beat 1 carries DFI cycle 2. A write may be
sent only against a credit. Reads and writes do not interleave inside a write.

The order of requests into the slice is the order of their first transfers. The ordering rules
below refer to this order.

Credits
~~~~~~~

Each pulse on ``wr_credit`` grants one write. After ``rst_n`` is released the slice holds no
credit outstanding and hands out one credit a cycle until the credits outstanding plus the
occupied entries equal the enabled size. The top clears its credit count for the slice in the
cycle that releases ``rst_n``, so both sides start at zero.

When the policy shrinks the queue, a write that arrives against a credit already handed out
still takes any free entry, including one in a disabled group. The slice then hands out no
credit until the credits outstanding plus the occupied entries are below the new size. When the
queue grows, credits are handed out again until the sum reaches the new size. An entry is
occupied from its first transfer until its beat 1 has been read out of the data store.

Configuration
~~~~~~~~~~~~~

The ``cfg_`` inputs carry the working copy of the registers in the top (see the AHB register
table for widths and defaults). Timing fields are in ``ctl_clk`` cycles, measured between the
DFI cycles that carry the two commands.

.. list-table::
   :header-rows: 1

   * - input
     - width
     - meaning
   * - ``cfg_trcd``
     - 6
     - ACT to RD or WR, same bank
   * - ``cfg_trp``
     - 6
     - PRE or PREab to ACT or REFab
   * - ``cfg_tras``
     - 6
     - ACT to PRE, same bank
   * - ``cfg_trc``
     - 6
     - ACT to ACT, same bank
   * - ``cfg_trrd_s``
     - 6
     - ACT to ACT, other bank group
   * - ``cfg_trrd_l``
     - 6
     - ACT to ACT, same bank group
   * - ``cfg_tfaw``
     - 6
     - window that holds at most four ACTs
   * - ``cfg_trtp``
     - 6
     - RD to PRE, same bank
   * - ``cfg_tccd_s``
     - 6
     - RD to RD, other bank group
   * - ``cfg_tccd_l``
     - 6
     - RD to RD, same bank group
   * - ``cfg_tccd_s_wr``
     - 6
     - WR to WR, other bank group
   * - ``cfg_tccd_l_wr``
     - 6
     - WR to WR, same bank group
   * - ``cfg_twr``
     - 6
     - WR to PRE, same bank (write latency, burst and write recovery)
   * - ``cfg_twtr_s``
     - 6
     - WR to RD, other bank group
   * - ``cfg_twtr_l``
     - 6
     - WR to RD, same bank group
   * - ``cfg_trtw``
     - 6
     - RD to WR, any bank
   * - ``cfg_trefi``
     - 12
     - refresh interval
   * - ``cfg_trfc``
     - 10
     - REFab to any command
   * - ``cfg_txs``
     - 10
     - self-refresh exit (NOP) to any command
   * - ``cfg_wrlat``
     - 4
     - WR command to the first cycle of write data, 2 to 15
   * - ``cfg_rdlat``
     - 4
     - RD command to the first cycle of read data enable, 2 to 15
   * - ``cfg_thr_low``
     - 16
     - below this many cycles per ten accesses, 64 entries are enabled
   * - ``cfg_thr_high``
     - 16
     - below this (and not below ``cfg_thr_low``), 32 entries; else 16
   * - ``cfg_size_mode``
     - 2
     - 0 adaptive, 1 fixed at 16 entries, 2 fixed at 32, 3 fixed at 64
   * - ``cfg_wm_margin``
     - 6
     - the watermark is the enabled size less this margin
   * - ``cfg_age_limit``
     - 8
     - age limit of a queued write, in units of 16 cycles
   * - ``cfg_drain_batch``
     - 6
     - writes a watermark or age drain may issue while a read waits, at least 1
   * - ``cfg_read_batch``
     - 6
     - reads served between two drain batches, at least 1

With ``WQ_DEPTH`` below 64, "64 entries" means ``WQ_DEPTH`` entries.

The fields must keep the relations of every DDR5 speed bin: each _L field at least its _S field,
tWR at least tCCD_L_WR, tCCD_S_WR, tWTR_L and tWTR_S, tRTP at least tCCD_L and tCCD_S, and tRAS
at least tRCD.

DFI commands
~~~~~~~~~~~~

Each ``ctl_clk`` cycle carries four DFI phases, one nCK each. A cycle holds at most one row
command and one column command. A row command (ACT, PRE, PREab, REFab, SRE, NOP) starts on
phase 0, and a column command (RD, WR) starts on phase 2. A command of two nCK uses the next
phase for its second half, with ``dfi_cs_n`` high. A phase that carries nothing has
``dfi_cs_n`` high and ``dfi_address`` zero.

The CA encodings follow the DDR5 command truth table (JESD79-5, "Command Truth Table").
``CA[4:0]`` of the first half selects the command, with H as 1. The chip ID bits are zero,
because the subchannel has one rank and one die.

.. list-table::
   :header-rows: 1

   * - command
     - nCK
     - first half
     - second half
   * - ACT
     - 2
     - ``CA[1:0]=00``, ``CA[5:2]=row[3:0]``, ``CA[7:6]=BA``, ``CA[10:8]=BG``
     - ``CA[12:0]=row[16:4]``, ``CA[13]=0``
   * - WR
     - 2
     - ``CA[4:0]=01101``, ``CA[5]=1`` (BL16), ``CA[7:6]=BA``, ``CA[10:8]=BG``
     - ``CA[8:2]=col``, ``CA[10]=0`` with auto-precharge, 1 without, ``CA[11]=1``, others 0
   * - RD
     - 2
     - ``CA[4:0]=11101``, ``CA[5]=1`` (BL16), ``CA[7:6]=BA``, ``CA[10:8]=BG``
     - ``CA[8:2]=col``, ``CA[10]=1`` (no auto-precharge), ``CA[11]=1``, others 0
   * - PRE
     - 1
     - ``CA[4:0]=11011``, ``CA[7:6]=BA``, ``CA[10:8]=BG``, others 0
     -
   * - PREab
     - 1
     - ``CA[4:0]=01011``, others 0
     -
   * - REFab
     - 1
     - ``CA[4:0]=10011``, ``CA[9]=1``, others 0 (``CA[13:0]=0213h``)
     -
   * - SRE
     - 1
     - ``CA[4:0]=10111``, ``CA[9]=1``, ``CA[10]=0``, others 0 (``CA[13:0]=0217h``)
     -
   * - NOP
     - 1
     - ``CA[13:0]`` all ones
     -

BA is ``bank[1:0]`` and BG is ``bank[4:2]``. The column field holds column bits C10 to C4 of
the DRAM, since a BL16 burst starts at C3..C0 = 0.

Write data and read enable
~~~~~~~~~~~~~~~~~~~~~~~~~~

A WR in DFI cycle c is followed by ``dfi_wrdata_en`` = 1111 in cycles ``c+cfg_wrlat`` and
``c+cfg_wrlat+1``. ``dfi_wrdata`` carries beat 0 of the line in the first of these cycles and
beat 1 in the second, bit for bit as it arrived on ``req_data``. In every other cycle
``dfi_wrdata_en`` is 0000 and ``dfi_wrdata`` is zero. A RD in cycle c is followed by
``dfi_rddata_en`` = 1111 in cycles ``c+cfg_rdlat`` and ``c+cfg_rdlat+1``. ``rtag_valid``,
``rtag_tag`` and ``rtag_port`` are set in cycle c itself, and are zero in other cycles.
The PHY is programmed so that these latencies match the DRAM's CWL and CL.

Scheduling rules
~~~~~~~~~~~~~~~~

The slice must keep the DDR5 timing set by the ``cfg_`` fields, and the following rules.
Where a rule leaves a choice, the order is free.

* Write order per line. Two writes to one line issue their WR commands in arrival order.
* A read after a write to its line. A read issues its RD only after the WR of every older
  write to its line.
* A write after a read of its line. A write issues its WR only after the RD of every older
  read of its line, so a read never returns data that arrived after it.
* No lost write. Every write accepted issues exactly one WR, with its own data.
* Reads issue their RD commands in arrival order.
* Auto-precharge. A WR goes with auto-precharge when no other queued write to the same bank and
  row is present in that cycle, and both the bank's tRAS from its ACT and the tRTP of its last RD
  end no later than tWR after the WR. Otherwise the row stays open until a PRE. The auto-precharge counts as a PRE to the bank
  tWR after the WR. A write that arrives in the cycle of a WR with auto-precharge to its row is
  not taken as page-open.
* Forced drain. A drain starts when the occupied entries reach the watermark (enabled size less
  ``cfg_wm_margin``), when the read at the head of the read queue waits on a write, when a queued
  write has aged past its limit, or while self-refresh is requested. The age is counted in steps
  of ``4 x cfg_age_limit`` cycles, and a write is over age after five steps, so between 16 and 20
  times ``cfg_age_limit`` cycles after it was queued.
  A watermark drain ends when the occupancy falls to half the enabled size, an age drain when no
  write is over age, and a read-wait drain when the blocking writes have issued. With the
  watermark at or below half the size, the drain runs while the occupancy is at or above the
  watermark.
* Reads under a drain. While a read waits and the drain is a watermark or age drain, at most
  ``cfg_drain_batch`` WR commands issue before up to ``cfg_read_batch`` reads are served, with
  their own row commands. Reads therefore make progress under a steady write stream.
* Refresh. A REFab is due every ``cfg_trefi`` cycles from the start of the running state, and a
  second one that falls due while the first is pending merges with it. While a refresh is pending
  the slice sends no ACT and no column command. It issues PREab once every open bank allows it,
  REFab once every bank is idle (tRP after its precharge and tRC after its ACT), and no command
  for ``cfg_trfc``. No refresh falls due while the slice is halted or starting.
* Ordinary traffic. Outside a drain, the head read takes the column slot, and a page-open write
  takes it when the head read cannot. A page-open write is never sent to a closed row.
* Rows for a drain. During a forced drain the row slot opens rows only for writes that wait for
  no older read. When the oldest such write that is not page-open finds its bank open on another
  row, and no page-open write of that bank can issue in that cycle, the row slot sends PRE to that
  bank as soon as its timing allows. This PRE may close the row that the head read needs. The
  drain never closes the row that its own candidate needs. During the write batch of a drain,
  the head read gives up the column slot and its row command when its bank is the one that the
  drain is opening, and takes them again in its read batch. No write therefore waits on a row
  that page hits keep open, and the drain and the head read never take turns opening and closing
  one bank.

* Slots. A PRE never shares a cycle with a column command, and never follows a column command to
  its bank in the next cycle. A timing field below 2 acts as 2.
* Allocation. A new write takes the lowest free entry of an enabled group, else any free entry.

The read at the head of the queue may send PRE and ACT for its own row. A page-hit read spends
at most four cycles in the slice, from its transfer on ``req_`` to its RD on the DFI, when no
older request blocks it and the bank timing allows.

Occupancy policy
~~~~~~~~~~~~~~~~

With ``cfg_size_mode`` = 0, the slice counts cycles (saturating at 65,535) and closes a window
at every tenth RD or WR command. The first window starts when ``rst_n`` is released. A window
shorter than ``cfg_thr_low`` cycles enables 64 entries, one shorter than ``cfg_thr_high``
enables 32, and a longer one 16. Entries sit in groups of 16, 16 and ``WQ_DEPTH``-32. A
disabled group takes no new write, except one against a credit handed out before the shrink,
but keeps draining and matching. A group's clock is gated once it is disabled and empty. After
``rst_n`` the size is that of ``cfg_size_mode``, or 64 in adaptive mode.

Power and self-refresh
~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` the slice is halted (``pwr_state`` 0). It issues no command and drives every
phase idle. When ``pwr_run`` rises it starts (``pwr_state`` 1): 16 cycles with ``dfi_cs_n``
high, one NOP on phase 0, ``cfg_txs`` cycles of no command, then PREab, then ``cfg_trp`` cycles,
and it is running (``pwr_state`` 2). The same start is legal whether the DRAM was in
self-refresh, idle, or had rows open or a refresh in progress, so the slice needs no memory of
the DRAM's state. Requests may arrive while the slice is halted, starting or in self-refresh,
and wait.

When ``pwr_sr_req`` is high and the slice is running, it drains both queues, issues PREab when
the bank timing allows, then SRE after ``cfg_trp``, and enters self-refresh (``pwr_state`` 3).
From the cycle after the SRE, every phase has ``dfi_cs_n`` low and a NOP on ``dfi_address``,
because a DDR5 device leaves self-refresh when CS_n rises. The slice issues nothing else until
``pwr_sr_req`` falls and ``pwr_run`` is high, and then starts as above, which begins the exit.
If ``pwr_sr_req`` falls during the drain, the slice keeps running. Once the drain has emptied
both queues, the entry goes on to its PREab and SRE and completes, whatever ``pwr_sr_req`` and
``pwr_run`` do.

``pwr_run`` low in the running state stops new commands after those already picked, and the
slice is halted (``pwr_state`` 0). The same holds while the slice is starting or draining for
self-refresh.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``fabN_cmd_valid``
     - in
     - 1
     - ``ctl_clk``
     - command present (N = 0 to 3)
   * - ``fabN_cmd_ready``
     - out
     - 1
     - ``ctl_clk``
     - the port takes a command in this cycle
   * - ``fabN_cmd_write``
     - in
     - 1
     - ``ctl_clk``
     - 1 for a write, 0 for a read
   * - ``fabN_cmd_addr``
     - in
     - 40
     - ``ctl_clk``
     - line address
   * - ``fabN_cmd_tag``
     - in
     - 10
     - ``ctl_clk``
     - tag, returned in the read issue record
   * - ``fabN_wdata_valid``
     - in
     - 1
     - ``ctl_clk``
     - a write data beat is present
   * - ``fabN_wdata``
     - in
     - 320
     - ``ctl_clk``
     - write data beat
   * - ``fabN_wdata_credit``
     - out
     - 1
     - ``ctl_clk``
     - one write data credit returned
   * - ``dfiK_address``, ``dfiK_cs_n``, ``dfiK_wrdata_en``, ``dfiK_wrdata``, ``dfiK_rddata_en``
     - out
     - as the slice
     - ``ctl_clk``
     - DFI of slice K (K = 0 to 7), through the isolation clamps
   * - ``rtagK_valid``, ``rtagK_tag``, ``rtagK_port``
     - out
     - 1, 10, 2
     - ``ctl_clk``
     - read issue record of slice K, through the isolation clamps
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``pwr_rail_req``
     - out
     - 1
     - ``ctl_clk``
     - request for VDD_SW to be on
   * - ``pwr_rail_good``
     - in
     - 1
     - async
     - VDD_SW is up
   * - ``pwr_sr_hold``
     - out
     - 8
     - ``ctl_clk``
     - bit K asks the PHY to hold DRAM CS_n of subchannel K low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - scan shift enable, test mode (forces isolation off)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35
     - 
     - scan chains: 4K to 4K+3 in slice K, 32 and 33 on ``ctl_clk`` in the top, 34 on ``hclk``

Fabric command channel
~~~~~~~~~~~~~~~~~~~~~~

A command transfers in a cycle with ``fabN_cmd_valid`` and ``fabN_cmd_ready`` both high. The
port registers every input at the pin, so ``fabN_cmd_ready`` comes from a register, gated only
by the reset, and the command FIFO keeps room for the commands in flight. ``fabN_cmd_ready`` is
low from the assertion of ``ctl_rst_n`` until the configuration has been loaded after it, while
the slices are not running, and from a power-down request until the slices run again.

Each port serves its commands in order and moves one transfer a cycle towards the crossbar: a
read, or one beat of a write. A port that streams writes alone therefore carries one beat a
cycle outside refresh, and a read between writes takes one cycle of that port's write data. A
read command goes to its slice's read queue in the order it arrived at its port. Between ports
the order is free, except that two requests to one line from one port keep their order.
Requests to one line from different ports have no defined order between them.

Fabric write data channel
~~~~~~~~~~~~~~~~~~~~~~~~~

Each write command is followed or preceded by its two data beats on ``fabN_wdata``, beat 0
first, in the order of the write commands on that port. A beat may be sent only against a
credit. After ``ctl_rst_n`` is released and the configuration is loaded, the port returns eight
credits, one a cycle, for its eight-beat FIFO, and then one credit each time a beat leaves the
FIFO. The fabric counts credits from zero after reset. A write goes to its slice only when its
command and both beats are present and the slice has a credit for it.

During a power-down the port takes no new command but keeps taking data beats and returning
credits. Beats for commands not yet sent stay in the FIFO, which is on VDD, for the commands that
follow power-up.

Read issue records
~~~~~~~~~~~~~~~~~~

For every read, the slice that owns its line sets ``rtagK_valid`` for one cycle with the read's
tag and port, in the cycle that its RD command is on ``dfiK_``. The read data returns outside
this block. From the fabric command transfer of a page-hit read to its RD on the DFI there are
at most 8 cycles when nothing blocks it.

Isolation clamps
----------------

Every slice output passes one AND or OR gate in the top. While isolation is on, ``dfiK_cs_n``
is 1111, every other DFI output and every read issue record is zero, and the top sees
``req_ready``, ``wr_credit`` and ``pwr_idle`` low and ``pwr_state`` 0. Isolation is on
whenever the synchronised ``pwr_rail_good`` is low, and whenever the sequencer holds it,
except that ``test_mode`` high forces it off so that scan reaches the slices.

The rail can also fail while the slices are powered (sequencer states SLICE_RESET to DRAIN).
The clamps then hold from the third ``ctl_clk`` edge after ``pwr_rail_good`` falls. The
sequencer stops the slices, holds them in reset with their clocks gated and returns to
RAIL_WAIT with ``pwr_rail_req`` still high, and the fabric ports are not ready. Requests that
the crossbar granted before that edge have reached the slice and are lost with it (a write
whole, once its beat 0 is granted). Requests still in the crossbar wait with those in the ports:
every command and data beat not yet granted waits in its fabric port. When the rail is good
again the slices go through SLICE_RESET to HALTED and stay halted until START, because the state
of the DRAM is not known.

AHB-Lite registers
------------------

The AHB-Lite subordinate answers with zero wait states except where noted. Only 32-bit transfers
(``ahb_hsize`` = 010) are supported; any other size gets a two-cycle ERROR response and writes
nothing. An address with no register reads zero and ignores writes. ``hresetn`` returns every
register to its reset value and leaves the ``ctl_clk`` working copy alone.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - reset
     - access
     - description
   * - 0x000
     - ID
     - [31:0]
     - 0x4B570100
     - RO
     - block identifier
   * - 0x004
     - CONTROL
     - [0] LOAD, [1] START, [2] POWER_DOWN, [3] POWER_UP
     - 0
     - W1
     - each bit written as 1 sends that command to the ``ctl_clk`` side; reads 0
   * - 0x008
     - STATUS
     - [0] busy, [1] loaded, [4:2] sequencer state, [5] rail good, [6] isolated, [7] fabric ready, [23:8] slice K state in bits 2K+9 to 2K+8
     - 0x40
     - RO
     - [23:2] taken from the ``ctl_clk`` side as one word (see below)
   * - 0x010
     - TIMING0
     - [5:0] tRCD, [13:8] tRP, [21:16] tRAS, [29:24] tRC
     - 11, 12, 26, 38
     - RW
     -
   * - 0x014
     - TIMING1
     - [5:0] tRRD_S, [13:8] tRRD_L, [21:16] tFAW, [29:24] tRTP
     - 2, 4, 8, 7
     - RW
     -
   * - 0x018
     - TIMING2
     - [5:0] tCCD_S, [13:8] tCCD_L, [21:16] tCCD_S_WR, [29:24] tCCD_L_WR
     - 2, 4, 2, 8
     - RW
     -
   * - 0x01C
     - TIMING3
     - [5:0] tWR, [13:8] tWTR_S, [21:16] tWTR_L, [29:24] tRTW
     - 38, 15, 21, 3
     - RW
     -
   * - 0x020
     - TIMING4
     - [11:0] tREFI, [25:16] tRFC
     - 3120, 328
     - RW
     -
   * - 0x024
     - TIMING5
     - [9:0] tXS, [19:16] WRLAT, [27:24] RDLAT
     - 336, 8, 10
     - RW
     -
   * - 0x030
     - POLICY
     - [15:0] thr_low, [31:16] thr_high
     - 500, 1000
     - RW
     - occupancy thresholds in cycles per ten accesses
   * - 0x034
     - QUEUE
     - [1:0] size_mode, [13:8] wm_margin, [23:16] age_limit
     - 0, 15, 64
     - RW
     -
   * - 0x038
     - DRAIN
     - [5:0] drain_batch, [13:8] read_batch
     - 8, 4
     - RW
     -

Bits that a register does not name read zero. The timing defaults are the DDR5-6400AN set in
``ctl_clk`` cycles (see the plan for their derivation).

Commands and the working copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers live on ``hclk``. The ``ctl_clk`` side holds the working copy that
drives every ``cfg_`` input, and takes a new copy only on LOAD. A CONTROL write starts a
four-phase handshake to the ``ctl_clk`` side; STATUS.busy is set until it completes. A write to
CONTROL or to a configuration register while busy is held with wait states until busy clears.
LOAD copies every configuration register into the working copy. START starts halted slices.
POWER_DOWN and POWER_UP start the power sequences below. Bits written together act in the
order LOAD, START, POWER_DOWN, POWER_UP. START, POWER_DOWN and POWER_UP reach the sequencer in
one cycle and are judged against its state in that cycle, so at most one of them acts.
STATUS.loaded is set when a LOAD completes, cleared by any write to a configuration register,
and reads 0 while the ``ctl_clk`` side asks for a LOAD after ``ctl_rst_n``.

After ``ctl_rst_n`` the working copy returns to the reset values and the ``ctl_clk`` side asks
for a LOAD by itself. The AHB side sends that LOAD once ``hclk`` runs and ``hresetn`` is
released, so ``hclk`` need not run before ``ctl_rst_n`` is released. The fabric ports stay not
ready until that LOAD is done. After ``ctl_rst_n`` the ``ctl_clk`` side takes a request only
once it has seen it low. A request that is already high, such as a command under way when the
reset came, is acknowledged without effect.

After ``hresetn`` alone the registers return to their reset values and a handshake in progress
is abandoned on both sides. A LOAD that ``hresetn`` interrupts leaves the old or the new copy,
never a mix, and the working copy otherwise keeps the values it had. An access in the first
cycle after ``hresetn`` is released is served normally.

STATUS[23:2] is taken on ``ctl_clk`` as one word and passed to ``hclk`` on a handshake, so a
read returns the sequencer state, the flags and the slice states as the sequencer held them
together in one ``ctl_clk`` cycle. A new word is taken once the last has been taken over, a
round trip of two to three cycles of each clock, so a read lags the state by up to two round
trips.

The reset value 0x40 is the word that the sequencer holds in reset with the rail not good:
RAIL_WAIT with isolation on, fabric not ready and every slice state 0. STATUS reads it while
``hresetn`` is low and after its release until the first word crosses, with rail good at 0
whatever the rail does. The ``ctl_clk`` side takes that word 15 ``ctl_clk`` cycles after
``ctl_rst_n`` is released, or during ``hresetn`` if that reset ends later, so after ``hresetn``
alone it crosses within eight ``hclk`` cycles of the release. After
``ctl_rst_n`` alone, reads return the last word taken before the reset until a word taken 15
``ctl_clk`` cycles after the release has crossed, because the word is held while the ``ctl_clk``
logic is in reset.

Power sequencer
---------------

The sequencer runs on ``ctl_clk`` and is always on. Its state is in STATUS.

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - RAIL_WAIT
     - ``pwr_rail_req`` high, waiting for the synchronised ``pwr_rail_good``; isolation on
   * - 1
     - SLICE_RESET
     - slice clocks running, slice ``rst_n`` low for 16 cycles, then isolation off while ``rst_n`` stays low
   * - 2
     - HALTED
     - slices out of reset and halted; the top's credit counts were cleared as ``rst_n`` was released
   * - 3
     - RUNNING
     - slices started; fabric ports ready once the configuration is loaded
   * - 4
     - DRAIN
     - no new fabric command; waits until the top holds no command and no accepted write, then asks every slice for self-refresh
   * - 5
     - ISOLATE
     - every slice in self-refresh and idle; isolation on, then slice clocks gated
   * - 6
     - OFF
     - ``pwr_rail_req`` low

After ``ctl_rst_n`` the sequencer enters RAIL_WAIT with ``pwr_rail_req`` high, so the slices
are reset whatever their state was, and then waits in HALTED for START. POWER_DOWN from RUNNING
goes through DRAIN, ISOLATE and OFF. POWER_UP from OFF goes through RAIL_WAIT, SLICE_RESET and
HALTED and starts the slices without a separate START. A command that does not fit the state is
ignored. Slice reset is never released while isolation is on.

Each slice's clock gate has its own enable register beside it. The eight copies and the
sequencer's own enable register load the same next state in the same cycle, so the slice clocks
start and stop in the cycles that the states above give, and all eight copies always equal the
sequencer's register.

``pwr_sr_hold`` bit K is set when slice K enters self-refresh (``pwr_state`` 3) and at
``ctl_rst_n``. While it is set, the PHY holds the DRAM's CS_n low and its CA bus at NOP (all
ones), so that the DRAM stays in self-refresh while the clamps drive ``dfiK_cs_n`` high and
while the slice is unpowered. The bit rises a few cycles after the SRE, while the slice itself
still drives CS_n low, and isolation comes later, so the DRAM never sees CS_n rise in between.
Bit K falls two cycles after slice K's ``pwr_state`` turns 1, so the DRAM sees 15 cycles of
CS_n high before the NOP of the start.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and an older write to one line, same slice
     - the read's RD follows the write's WR
   * - a write and an older read of one line
     - the write's WR follows the read's RD
   * - two writes to one line
     - WR commands in arrival order, both issued
   * - requests to one line from two ports in one cycle
     - order free, each as above once the crossbar has ordered them
   * - a write queued in the cycle its row is broadcast by ACT
     - the write is page-open
   * - a write queued in the cycle of a WR with auto-precharge to its row
     - the write is not page-open, and its row is opened again
   * - a row and a column command issued in one cycle
     - both are seen by every queued entry
   * - a shrink with credits outstanding
     - every credited write is taken, and credits resume once the sum fits
   * - a request during a power-down drain
     - commands accepted before POWER_DOWN complete; later ones wait for power-up
   * - reads arriving during a forced drain
     - served in batches of ``cfg_read_batch`` between drain batches
