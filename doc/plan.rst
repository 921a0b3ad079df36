Plan of kunzite-wb
==================

kunzite-wb is the write-buffer and scheduler cluster of a server DDR5 controller. Four fabric
ports bring line requests, a hash spreads them over eight subchannel slices, and each slice
drives one DDR5 subchannel over a DFI 5 interface at 1:4. Writes that would miss the open row
are parked in a 64-entry write queue until some command opens their row, and they then drain as
page hits. The scheme is the page-hit-aware write buffer with throughput-aware resizing of "An
Approach for Adaptive DRAM Temperature and Power Management" (Sections III.B and III.C), which
we move from the DIMM buffer into the controller. The chip carries three clusters, for 24
subchannels.

The ports, registers and visible behaviour are specified in *Interface of kunzite-wb*. This note
gives the reasoning behind them, the DDR5 schedule, the sizes and budgets, the floorplan and the
clocking.

Design in short
---------------

There are two levels. ``wb_slice`` is hardened once and placed eight times (``u_slice0`` to
``u_slice7``). ``kunzite_wb`` holds the fabric ports, the hash, the 4x8 crossbar, the AHB-Lite
registers, the power sequencer, the isolation clamps and the reset synchronisers.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - cells (plan)
     - macros
   * - ``wb_slice``
     - one subchannel of 32 data and 8 ECC bits, one rank of 32 banks in 8 bank groups
     - 30,000
     - 10 ``fakeregfile_64x64``
   * - ``kunzite_wb``
     - fabric ports, hash, crossbar, registers, sequencer, clamps
     - 20,000 own
     - the eight slices

The DRAM is taken as ten x4 devices of 32 Gb, which gives 32 banks, 17 row bits and 128 BL16
bursts in a 1 KB page. A line is 512 data and 128 ECC bits, one BL16 burst. The ECC bits are
computed upstream and the slice treats them as data.

Inside a slice we have these units:

* ``wb_ingress`` registers requests, allocates entries and returns credits.
* ``wb_write_queue`` holds the tags (bank, row, column) in flops, the entry state, an age
  matrix, the page-open bits and the broadcast comparators.
* ``wb_read_queue`` holds 16 reads in order, each with the entry of the youngest older write to
  its line.
* ``wb_scheduler`` and ``wb_bank_table`` keep the open row and timers of each bank, the rank
  timers, and pick one row and one column command a cycle.
* ``wb_data_store`` contains the ten 64x64 macros behind ``wb_sram_64x64``. Macros 0 to 4 hold
  beat 0, macros 5 to 9 hold beat 1, and the row is the entry number.
* ``wb_occupancy`` runs the size policy and ``wb_power`` the start, drain and self-refresh
  sequences.
* ``wb_dfi_out`` encodes commands, delays the entry number to the write data slot and drives
  the DFI registers.

DDR5 timing set
---------------

We plan for DDR5-6400AN (speed bin 46-46-46, nCK = 0.3125 ns) from the JEDEC standard *DDR5
SDRAM* (JESD79-5), section "Speed Bins". CL is 46 and CWL is 44, and a BL16 burst takes 8 nCK.

A ``ctl_clk`` cycle holds four nCK. Row commands always start on phase 0 and column commands on
phase 2, so an ACT in cycle a starts at nCK 4a and a column command in cycle c at nCK 4c+2. Each
register value is the smallest cycle distance that keeps the nCK rule between the two phases,
rounded up. For tRCD the column command must satisfy 4c+2 >= 4a+46, which gives c >= a+11. tWR
counts from the end of the write data, which for a WR in cycle c ends at nCK 4c+2+44+8. The PRE
in cycle p must then satisfy 4p >= 4c+54+96, so the register holds 38.

.. list-table::
   :header-rows: 1

   * - parameter
     - DDR5-6400AN
     - nCK
     - condition
     - cycles
   * - tRCD
     - 14.375 ns
     - 46
     - 4c+2 >= 4a+46
     - 11
   * - tRP
     - 14.375 ns
     - 46
     - 4a >= 4p+46
     - 12
   * - tRAS
     - 32 ns
     - 103
     - 4p >= 4a+103
     - 26
   * - tRC
     - tRAS + tRP
     - 149
     - 4a' >= 4a+149
     - 38
   * - tRRD_S
     - 8 nCK
     - 8
     - 4a' >= 4a+8
     - 2
   * - tRRD_L
     - max(8 nCK, 5 ns)
     - 16
     - 4a' >= 4a+16
     - 4
   * - tFAW
     - 1 KB page
     - 32
     - 4a' >= 4a+32
     - 8
   * - tRTP
     - max(12 nCK, 7.5 ns)
     - 24
     - 4p >= 4c+2+24
     - 7
   * - tCCD_S
     - 8 nCK
     - 8
     - 4c'+2 >= 4c+2+8
     - 2
   * - tCCD_L
     - max(8 nCK, 5 ns)
     - 16
     - 4c'+2 >= 4c+2+16
     - 4
   * - tCCD_S_WR
     - 8 nCK
     - 8
     - 4c'+2 >= 4c+2+8
     - 2
   * - tCCD_L_WR
     - 32 nCK
     - 32
     - 4c'+2 >= 4c+2+32
     - 8
   * - tWR
     - 30 ns after the data
     - 96
     - 4p >= 4c+2+44+8+96
     - 38
   * - tWTR_S
     - 2.5 ns after the data
     - 8
     - 4r+2 >= 4c+2+52+8
     - 15
   * - tWTR_L
     - 10 ns after the data
     - 32
     - 4r+2 >= 4c+2+52+32
     - 21
   * - tRTW
     - CL - CWL + BL/2 + 2
     - 12
     - 4w+2 >= 4r+2+12
     - 3
   * - tREFI
     - 3.9 us
     -
     - 3,900 ns / 1.25 ns
     - 3120
   * - tRFC
     - 410 ns (tRFC1, 32 Gb)
     -
     - 410 ns / 1.25 ns
     - 328
   * - tXS
     - tRFC + 10 ns
     -
     - 420 ns / 1.25 ns
     - 336

The two nCK added to tRTW cover the read postamble and the write preamble. ``cfg_wrlat`` (8) and
``cfg_rdlat`` (10) are not DRAM parameters. They are the DFI write and read-enable latencies and
depend on the PHY. A WR in cycle c puts its first data nCK on the DRAM at 4c+2+44 = 4(c+11)+2,
so with ``cfg_wrlat`` at 8 the PHY adds 14 nCK between the DFI and the DRAM pins. A RD in cycle
c returns data from nCK 4(c+12), so with ``cfg_rdlat`` at 10 the PHY gets its read enable 8 nCK
ahead of the data. Both are agreed with the PHY in *Integration notes of kunzite-wb*.

Addresses and commands
----------------------

The hash XORs the slice and bank fields with row bits (``addr[23:21]`` and ``addr[25:21]``). A
stride that steps the low row bits (2 MB to 32 MB) then changes the bank, and up to 8 MB also
the slice, instead of landing in one bank. Because the row bits are kept as they are, the map is
invertible and no two lines alias. The map covers address bits 37 to 6, which is the 256 GB
that the eight subchannels hold. Bits 39 and 38 of the fabric address are not read, and neither
is the byte offset in bits 5 to 0, since every request is a whole line. The column is the lowest
field so that a sequential stream stays in one open row for 128 lines.

Fixing the phases makes every timing register an exact count of cycles and lets a row command
and a column command share a cycle. Both DDR5 command forms we use take at most two nCK, so a
row command uses phases 0 and 1 and a column command phases 2 and 3. The encodings follow the
command truth table of the standard and are listed in the interface specification.

Write data
~~~~~~~~~~

Each WR carries its entry number down a delay line of ``cfg_wrlat`` stages in ``wb_dfi_out``.
The macros are read one cycle before the data is due, because the macro read is registered, and
the data then passes the DFI output register. That is the reason for the lower limit of 2 on
``cfg_wrlat``. The entry stays ISSUED until its beat 1 has been read out, then goes FREE. The
two beats leave in consecutive cycles with ``dfi_wrdata_en`` at 1111, so one WR every two cycles
fills the data bus.

Entry life cycle
~~~~~~~~~~~~~~~~

An entry goes through four states:

* FREE. It can be allocated.
* FILLING. Beat 0 has been written to macros 0 to 4 and the tags are set.
* QUEUED. Beat 1 is in macros 5 to 9. Only QUEUED entries match broadcasts and can be picked.
* ISSUED. The WR has gone out and the data has not yet been read out of the macros.

An entry is not reallocated while ISSUED, so the delay line cannot read a row that a new write
is overwriting.

Broadcast channels
~~~~~~~~~~~~~~~~~~

A row command and a column command can issue in the same cycle, so there are two broadcast
channels and each QUEUED entry compares both in each cycle:

* The row channel carries each ACT (bank and row), each PRE (bank), and PREab and REFab (all
  banks). ACT sets page-open in the entries of its bank and row, and PRE, PREab and REFab clear it.
* The column channel carries the bank, row and auto-precharge flag of each RD and WR. With the
  flag set it clears page-open in all entries of that bank, because the row closes behind the
  command.

An entry that becomes QUEUED takes page-open from the bank table and from the broadcasts of the
same cycle, with a PRE or an auto-precharge in that cycle winning over the bank table. In the
cycle after a broadcast the scheduler already picks among the new matches, so a drain follows
its opening command back to back. The broadcast, compare and pick path is the critical path of
the slice. Each of the three entry groups has a registered copy of both channels behind the
group clock gate, which splits the fanout of 64 comparators and holds the comparator inputs of a
gated group.

Scheduling and ordering
-----------------------

In normal traffic reads pass straight through. The head read takes the column slot and may send
PRE and ACT for its row. A page-open write takes the column slot in any cycle that the head read
cannot use it. A write goes with auto-precharge when no other QUEUED write matches its bank and
row in that cycle and the bank's tRAS has run out by the precharge, tWR after the WR. This is
what lets the peak workload below run without explicit PREs.

The ordering rules are met by three mechanisms:

* Read after write. A read is compared with all QUEUED and FILLING writes as it enters the read
  queue and records the youngest older write to its line. It stays ineligible until that entry
  has issued its WR, and it starts a read-wait drain if it reaches the head first. Older writes
  to the same line issue before the recorded one because the pick is oldest first among writes
  of one row.
* Write after read. An arriving write is compared with the 16 read queue entries. It is marked
  ineligible while any older read of its line has not issued its RD, and the RD broadcast clears
  the mark. Without this a younger write could take the column slot first and the read would
  return data that arrived after it.
* Write order per line. Two writes to one line share a row, so they are page-open together and
  the age matrix picks the older first.

A read that hits a queued write waits for the write and then reads the DRAM. There is no
forwarding from the write queue, because read data returns outside this block.

Forced drain
~~~~~~~~~~~~

Outside a drain, writes only ride on rows that other traffic opened. A forced drain starts on
the watermark, on a read that waits on a write, on an entry older than the age limit, and while
self-refresh is requested. During a drain the row slot opens, in each cycle that rank timing
allows, the oldest write that is not page-open and whose bank is idle, writes that a read waits
on first. Many rows are therefore in flight at once, and page-open writes take the column slot
ahead of reads.

A steady write stream can keep a watermark or age drain active for a long time. To keep reads
moving, a waiting read limits the drain to batches. After ``cfg_drain_batch`` WRs (8) the column
slot serves up to ``cfg_read_batch`` reads (4) with the row commands they need, and the next
drain batch follows. A read-wait drain is not batched, since the read needs the writes being
drained.

The defaults follow from the turnarounds. Eight WRs take 16 cycles, and each change of direction
costs tWTR_L (21 cycles) or tRTW (3). A cycle of eight WRs and four RDs then takes about 44
cycles and keeps the data bus about half used while both streams press. The age limit of 64
(1,024 cycles, 1.28 us) is about a third of tREFI. A write held longer gains little, because a
refresh closes all rows and the write then needs an ACT anyway.

The benches check the following bounds with the default registers, counted outside a refresh.
Each refresh that falls due in the interval adds at most 378 cycles (tWR 38 to close the last
bank, tRP 12 and tRFC 328). A row turn in one bank, from an ACT through its WR with
auto-precharge to the next ACT, takes tRCD 11, tWR 38 and tRP 12 with any scheduler, and 64
cycles here with the pick.

.. list-table::
   :header-rows: 1

   * - case
     - bound
     - made of
   * - head read that waits on no write, under a drain
     - 640 cycles from reaching the head to its RD
     - a row turn of its bank for each of the 8 WRs of the batch, since each may open another row
       of that bank, and one more to open its own row (9 at 64 cycles, 576), tWTR_L 21 in place
       of tRCD where a WR to its bank group delays the RD, plus the pick pipeline
   * - over-age write to an idle bank or to an open row
     - 5,400 cycles after it passes the age limit
     - 63 older writes, at 64 cycles each where they go to other rows of its bank (4,032) and at
       8 cycles otherwise, 7 read batches of 4 reads at up to 40 cycles each (tRC 38 where a read
       turns a row of its bank, 1,120), and 64 cycles to open its row

A bank can be held open by a steady stream of page hits to another row. During a drain, when
the oldest write that is not page-open finds its bank open on another row, the row slot sends PRE
to that bank once its timing allows. The write then opens its own row like any other, so the
bounds above cover it too.

Peak workload
~~~~~~~~~~~~~

The peak workload is a stream of writes rotating through all 32 banks in bank group order (banks
0, 4, 8 up to 28, then 1, 5 and so on), each to a new row, at one WR every two cycles. Each
write needs an ACT, and its WR goes with auto-precharge because nothing else in the queue
matches its row. The schedule puts an ACT in each even cycle and the WR of that bank 11 cycles
later, so the WRs fall in the odd cycles.

.. list-table::
   :header-rows: 1

   * - rule
     - required (cycles)
     - in the schedule
     - margin
   * - tRCD, ACT to WR
     - 11
     - 11
     - 0
   * - tRAS, ACT to the auto-precharge (WR + tWR)
     - 26
     - 11 + 38 = 49
     - 23
   * - tRP, auto-precharge to the next ACT of the bank
     - 12
     - 64 - 49 = 15
     - 3
   * - tRC, ACT to ACT in one bank
     - 38
     - 64
     - 26
   * - tRRD_S, consecutive ACTs (other bank group)
     - 2
     - 2
     - 0
   * - tRRD_L, ACTs in one bank group
     - 4
     - 16
     - 12
   * - tFAW, first to fifth ACT
     - 8
     - 8
     - 0
   * - tCCD_S_WR, consecutive WRs (other bank group)
     - 2
     - 2
     - 0
   * - tCCD_L_WR, WRs in one bank group
     - 8
     - 16
     - 8

Each bank is busy for 61 cycles out of the 64-cycle rotation (11 to the WR, 38 to the
auto-precharge, 12 to be ready again), so 31 banks are in flight at any time. The schedule has
no slack in the row slot (tRRD_S and tFAW) or the column slot (tCCD_S_WR), and each ACT and WR
must issue in its first legal cycle. The rotation also meets tCCD_L_WR at 16 cycles (64 nCK),
with no margin.

The drain rate is 64 bytes every two cycles at 800 MHz, 25.6 GB/s, and is measured over a window
with no refresh. With refresh, one REFab window of about 378 cycles in each 3,120 costs about
12%.

Occupancy policy and clock gating
---------------------------------

We follow the throughput-aware resizing of the paper (Section III.C). The slice counts cycles
between each tenth RD or WR and enables 64, 32 or 16 entries against two thresholds. The
defaults are the 500 and 1,000 cycles of the paper (Section V.B). At our clock, 500 cycles for
ten lines is about 1.0 GB/s and 1,000 cycles about 0.5 GB/s a slice, so any workload that
matters for bandwidth runs with 64 entries. The fourth setting of the paper, which turns the
buffer off above 4,000 cycles, is not provided, and 16 entries is the floor.

Entries sit in groups of 16 (entries 0 to 15), 16 (16 to 31) and ``WQ_DEPTH``-32 (32 and up).
Group 0 is always enabled. Groups 1 and 2 each have a ``kw_clock_gate``. A disabled group takes
no new write except one that arrives against a credit handed out before the shrink, and it keeps
draining and matching reads. Its clock is gated only once it is disabled and empty.

Credits
~~~~~~~

The slice keeps the credits outstanding plus the occupied entries at or below the enabled size.

* Shrink. With 64 entries enabled, 8 occupied and 56 credits held by the top, a shrink to 16
  leaves more writes in flight than group 0 can hold. Each such write takes any free entry,
  disabled groups included. The slice hands out no credit until the sum falls below 16.
* Grow. Credits are handed out again, one a cycle, until the sum reaches the new size.
* Slice reset. Both sides start from zero. The sequencer clears the credit counter of the crossbar
  for the slice in the cycle that releases its ``rst_n``, and the slice then hands out credits
  from zero.

Resets, power and modes
-----------------------

Each reset can occur alone. ``ctl_rst_n`` and ``hresetn`` come from the chip and the slice
``rst_n`` only from the sequencer, so in the cluster a slice reset happens only at power-up or
after ``ctl_rst_n``. The slice bench also applies ``rst_n`` alone in mid-traffic.

.. list-table::
   :header-rows: 1

   * - reset
     - cleared
     - kept
     - after release
   * - ``ctl_rst_n``
     - all ``ctl_clk`` registers of the top, the working copy, and through the sequencer all
       slices. ``fabN_cmd_ready`` and ``fabN_wdata_credit`` fall with the asynchronous assertion,
       and the other ``ctl_clk`` outputs take their reset values at the first ``ctl_clk`` edge with
       ``ctl_rst_n`` low.
     - the AHB registers
     - rail requested on, slices reset and halted with ``pwr_sr_hold`` set, an automatic LOAD
       once ``hclk`` runs and ``hresetn`` is released, fabric ready after the LOAD, commands only
       after START
   * - ``hresetn``
     - the AHB registers and any handshake in progress
     - the working copy, the slices and all traffic
     - an AHB transfer in the first cycle is served
   * - slice ``rst_n``
     - queues, bank table, credits, policy
     - the DRAM state, which the slice does not know
     - halted until ``pwr_run``, credits from zero on both sides

After ``ctl_rst_n`` the DRAM may have rows open, a refresh in progress, or be in self-refresh.
The start sequence of the slice (16 cycles with CS_n high, a NOP, tXS, PREab, tRP) is legal from
all three, so the slice needs no memory of the DRAM state and no top logic has to survive the
reset. ``hresetn`` is released in step with ``hclk`` as AHB-Lite requires, so the AHB block uses
it directly and no synchroniser delays the first transfer.

Power sequence
~~~~~~~~~~~~~~

Power-down goes DRAIN, ISOLATE, OFF. The sequencer stops taking new fabric commands but keeps
taking data beats against credits already returned, because a port may be partway through a
write. Accepted writes leave for their slices, and beats that arrived ahead of their command
stay in the fabric FIFO, which is on VDD. Each slice then drains both queues, issues PREab and
SRE, and reports self-refresh. Isolation goes on, the slice clocks are gated, and
``pwr_rail_req`` falls.

Power-up goes RAIL_WAIT, SLICE_RESET, HALTED and on to RUNNING. Slice clocks run while ``rst_n``
is low for 16 cycles. Isolation is then removed with ``rst_n`` still low, and in a later cycle
``rst_n`` is released together with the clearing of the credit counters. A slice released while
isolation is on would hand its first credits into the clamps, which hold ``wr_credit`` low, and
those credits would be lost.

A DDR5 device has no CKE pin and stays in self-refresh only while CS_n is low. The slice
therefore drives CS_n low with NOP on the CA bus from the cycle after its SRE until it starts
again. The clamps hold DFI CS_n high, which the DRAM would read as an exit, so ``pwr_sr_hold``
asks the PHY to hold the DRAM CS_n low and CA at NOP from self-refresh entry until the slice
starts again. The bit rises a few cycles after the SRE, while the slice still drives CS_n low,
and isolation follows later. It is set after ``ctl_rst_n`` too, since the DRAM may be in
self-refresh then, and NOP is harmless to a DRAM that is awake.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - isolation
     - timed
   * - ``func``
     - ``ctl_clk`` 800 MHz, ``hclk`` 400 MHz
     - off once powered up
     - all paths
   * - ``shift``
     - both pins at the 100 MHz scan clock
     - forced off by ``test_mode``
     - scan paths with ``scan_en`` high
   * - ``slices_off``
     - ``ctl_clk`` and ``hclk``, slice clocks stopped
     - on, by case analysis
     - the top only

There are 35 chains, four in each slice on ``ctl_clk``, two more on ``ctl_clk`` in the top and
one on ``hclk``. Chains do not mix clocks. Each clock gate takes ``scan_en`` on its test enable.
The flops of ``kw_reset_sync`` have an asynchronous reset and stay out of the chains.

Sizes and margins
-----------------

Write queue entries
~~~~~~~~~~~~~~~~~~~

At the peak workload a write is occupied for about 19 cycles from its ACT (11 to the WR and 8 to
the read-out of beat 1), so about 10 entries are in the drain pipeline at one write every two
cycles.

The watermark margin is the room for the writes that arrive after the watermark is reached and
before the drain frees its first entry, so that the credits never run dry. The drain's first WR
comes about 16 cycles after the watermark, and beat 1 of that write is read out about 10 cycles
later, which frees its entry after about 26 cycles. The credit loop between ``wr_credit`` and the
slice input register adds about four. In those 30 cycles one port can bring one write every two
cycles, so the margin is 15 entries (``cfg_wm_margin`` default). The rest of the queue holds
page-miss writes waiting for a page hit.

* With 64 entries about 39 writes can wait. The macros have 64 rows, so going from 32 to 64
  entries costs tags and comparators but no macro area.
* With 32 entries about 7 can wait. The drain rate holds and the page-hit rate falls, which the
  paper's results in Section V.C also show.
* With 16 entries the margin leaves a watermark of one entry, so the queue drains whatever it
  holds and behaves as a FIFO. We therefore accept ``WQ_DEPTH`` of 32 to 64 and use 16 only as a
  policy setting at low throughput.

Read queue
~~~~~~~~~~

Reads are served at most one every two cycles (tCCD_S). A page-miss read at the head holds the
queue for tRP plus tRCD, 23 cycles, in which about 12 more reads can arrive at that rate.
``req_ready`` is judged one cycle ahead, which adds two. Sixteen entries cover this.

Fabric write data FIFO
~~~~~~~~~~~~~~~~~~~~~~

A credit leaves the port at edge n, the fabric sends a beat at n+1, the input register takes it
at n+2 or n+3, the FIFO at n+4, and it can be popped at n+5. One beat a cycle therefore needs
about six credits in flight, and we use eight so that one more register on either side still
keeps the rate. Four ports at one beat a cycle outside refresh give 102.4 GB/s, half of the
204.8 GB/s that eight draining slices can take. The peak at the top is therefore a drain from
full queues. Filling eight queues of 64 writes through four ports takes 256 cycles, and the
drain of the full queues is the power window of the top.

Page-hit read latency
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - level
   * - 1
     - fabric port input register
     - top
   * - 2
     - crossbar output register
     - top
   * - 3
     - slice input register
     - slice
   * - 4
     - read queue
     - slice
   * - 5
     - pick
     - slice
   * - 6
     - DFI output register
     - slice

Six cycles are planned against the limit of 8, so two stages are left for timing in the top.

DFI output budget
~~~~~~~~~~~~~~~~~

A DFI output has 1,250 - 30 - 625 = 595 ps from the mean clock arrival to the cluster pin. We
give 200 ps to the slice (register, clock to output and route to the slice pin) and 150 ps to
the strip (wire, clamp and output buffer). With the 5% derate this is 368 ps, and a register
30 ps late against the mean brings it to 398 ps, which leaves about 197 ps. The slice SDC therefore
sets an output delay of 1,250 - 30 - 200 = 1,020 ps on ``dfi_*`` and ``rtag_*``.

The other boundaries have room to spare:

.. list-table::
   :header-rows: 1

   * - boundary
     - outside
     - inside
   * - fabric ports, input and output
     - 500 ps
     - 720 ps, registered at the pins
   * - AHB-Lite
     - 900 ps
     - 2,500 - 30 - 900 = 1,570 ps
   * - slice ``req_``, ``cfg_`` and ``pwr_`` inputs
     - 750 ps (crossbar register at the spine centre, up to about 350 um)
     - 470 ps
   * - slice ``req_ready``, ``wr_credit``, ``pwr_state``, ``pwr_idle``
     - 750 ps
     - 470 ps

Clock insertion
~~~~~~~~~~~~~~~

``ctl_clk`` enters at the middle of the south edge. A trunk runs east and west along the clamp
strip and up each channel on M7 to the slice clock pins, at mid-height on the west edge of each
slice between its second and third macros. The longest leg is about 430 um (345 um along the
strip, 85 um up the channel). The top registers take a branch up the centre channel and are
delayed to match.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - top, pin to slice clock pin
     - 260 ps
   * - slice, clock pin to register
     - 290 ps
   * - total
     - 550 ps of 595 ps
   * - skew over all ``ctl_clk`` registers of the cluster
     - 100 ps
   * - DFI and fabric port registers against the mean arrival
     - within 30 ps

The sign-off's clock check allows registers on port paths 5% of the period from the mean arrival
on ASAP7, which is 62.5 ps. The plan's 30 ps is tighter and binds, because the DFI output budget
closes only with it. The fabric port registers aim a little before the mean, so that an input with
no minimum delay outside needs no hold buffer.

With the pin on the west edge, the farthest register of a slice is about 159 um away (74 um
across and 85 um along), against 207 um from the middle of the north edge. Clock wires are
estimated with the RC of M5 to M7. ``hclk`` enters at the north-west corner and clocks only the
AHB block.

Each slice clock gate sits in the channel next to its slice's clock pin, with its own enable
register beside it. The sequencer keeps the master copy of the enable and sends its next state
to the eight copies, which load it in the same cycle, so the power sequence keeps its steps.
With a single register in the sequencer, the enable crossed up to 600 um of spine and channel
into a gating check against the slice branch's clock, which arrives about 300 ps before the
top's registers, and missed setup at SS by 79.5 ps at global route. The copies run on the
strip's register tree, so the gating check now covers only the wire from the register to the
gate.

Floorplan
---------

The cluster is about 690 by 290 um. From south to north:

* A clamp strip about 8 um tall with the DFI pins, the DFI and read issue clamps and the clock
  trunk. The clamps on a slice's handshake, status and scan outputs sit at its north edge instead,
  next to the crossbar that reads them. Each of the two clamp groups of a slice has its own
  isolation register, which follows the sequencer's request one cycle later.
* A row of eight slices at R0, each 74 um wide, with 10 um channels and 10 um end margins
  (8 x 74 + 7 x 10 + 2 x 10 = 682 um).
* A spine about 110 um tall with the fabric ports, the crossbar, the registers and the
  sequencer.

The spine height is set by the crossbar buses, which run east and west on M4 and M6. At the
centre line about 1,700 wires cross (four slices of 364 request bits each, 196 configuration
bits and the returns). M4 and M6 give about 36 tracks a micron together, and at half of them for
the buses that needs about 95 um. The fabric pins, about 1,500, sit in the middle of the north
edge over about 300 um (four M5 tracks a pin), port 0 to the west and port 3 to the east, with
their input registers below them and the crossbar at the spine centre. Below each slice the
south edge carries its 401 DFI and read issue pins and its ``pwr_sr_hold`` bit, about 0.18 um
apart. ``hclk``, ``ahb_*``, ``pwr_rail_req`` and ``pwr_rail_good`` sit at the north-west corner,
and ``scan_en``, ``test_mode`` and the ends of the top's three chains on the west edge. Each slice's
four chain ends sit on the south edge in the channel west of the slice, below the slice's own scan
pins, because from the west edge the chains of the far slices ran 700 to 900 um and missed setup
in the functional mode.

A slice is about 74 by 170 um. The ten macros (8.36 by 28 um) stand in two columns of five on
the west and east edges with their pins facing the core, the west column at MY with beat 0 and
the east column at R0. The north band holds the request and write data registers, the centre the
tags, comparators, age matrix, read queue, bank table and scheduler, and the south band the
write data multiplexer and the DFI registers. Slices route on M1 to M6 and the top on M1 to M7,
with M8 and M9 for power.

The outline is set from the first synthesis at 53% utilisation, counting cells and macros over
the core at each level and the slices at their outline in the top. The planned slice needs
0.53 x 12,580 um2 = 6,670 um2, of which 2,340 um2 are macros, which leaves about 0.14 um2 a cell. The
measured figures below come from the first synthesis and fix the outline.

The first synthesis at ``WQ_DEPTH`` 64 counted 68,538 cells, and at 32 it counts 47,691. The
bank table (about 19,000 cells, its 32 sets of timers) and the tag and compare logic of the
entries make up most of it. We set ``WQ_DEPTH`` to 32, the value in the accepted range nearest
the planned 30,000 cells, and keep the outline that this count gives. The slice is therefore
89.5 by 177.9 um rather than 74 by 170. The cluster width then follows from the slice row
(8 x 89.48 um of slices, seven 10.75 um channels and two 10.37 um end margins, on the routing
grid), 811.78 um, and its height from the 8.64 um clamp strip, the slice and the 110.16 um spine,
296.73 um. The top's own cells fill about 11% of the area outside the slices.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area (um2)
     - macro area (um2)
     - core at 53% (um2)
     - outline (um)
   * - ``wb_slice`` (``WQ_DEPTH`` 32)
     - 47,691
     - 5,939
     - 2,341
     - 15,620 (88.4 x 176.8)
     - 89.48 x 177.93
   * - ``kunzite_wb``
     - 53,785 own
     - 8,717
     - 127,363 (eight slices at their outline)
     - set by the slice row, not by utilisation
     - 811.78 x 296.73

Power and IR drop
-----------------

The peak workload is all slices draining page-miss writes at full rate. The estimate counts
2.5 mW a macro.

.. list-table::
   :header-rows: 1

   * - part
     - rail
     - estimate
   * - 80 macros
     - VDD_SW
     - 200 mW
   * - slice logic, about 7.7 mW a slice
     - VDD_SW
     - 62 mW
   * - top logic, scaled from the slice by cell count
     - VDD
     - about 5 mW
   * - cluster
     -
     - about 267 mW

A slice draws about 33 mW over 0.0126 mm2, which is 2.6 W/mm2, mostly in its macros. These
figures are estimates until the power check runs on the routed design with the workload's
activity.

The specification allows 3% static drop on each of VDD and VDD_SW at 1.25 times the peak. Static
drop is linear in current, so that is 2.4% at the peak itself, which is what the bench
simulates. The path from the bumps down M9 and M8 to the slice M6 pins is long compared with the
short grid inside a slice, so the top takes most of it.

.. list-table::
   :header-rows: 1

   * - level
     - at the peak
     - at 1.25 times the peak
   * - slice
     - 0.4%
     - 0.5%
   * - top
     - 2.0%
     - 2.5%
   * - sum
     - 2.4%
     - 3.0%

Bumps sit on a 50 um grid, VDD_SW and VSS over the slices and VDD and VSS over the spine. Each
bump is modelled as its pad, with a source on each strap of its net under the pad. M7 to M9 over
the slice row carry only VDD_SW and VSS, densely. VDD reaches the clamp strip down M9 straps in
the channels and along an M8 strap in the strip.

Model checking
--------------

The ordering rules are the main job of the write queue, so two Murphi models check them at the
smallest size at which requests collide. ``model/murphi/wb_queue.m`` models requests, broadcasts
and commands as messages with two banks, two rows and a three-entry queue.
``model/murphi/wb_pipe.m`` models the match and pick pipeline cycle by cycle with the entry
states, page-open bits, age order, bank table and both broadcast registers. Both check write
order per line, reads after older writes, writes after older reads of their line, no lost write,
an empty queue before SRE, and no deadlock. ``make model`` runs them outside CI.

The models found three ways in which the plan as first written could stall. Each is now a rule of
*Interface of kunzite-wb* (rows for a drain) and a case in the slice bench:

* A write that holds a bank open, a read waiting on a write to another row of that bank, and
  that write blocked one another for good. A drain may therefore precharge a bank open to
  another row when none of its page-open writes can issue in that cycle.
* A steady read stream to another row kept a bank open and an aged write starved. The head read
  now gives up the column slot in the write batch of a drain when its bank is the one the drain
  opens.
* The drain and the head read took turns opening and closing one bank. A drain now opens rows
  only for writes that wait for no older read, and never closes the row its own candidate needs.

Writing the models also settled these points:

* A write that becomes QUEUED sees every command issued before it, from the bank table and any
  broadcast still in flight. It can see one ACT twice, so an ACT to its own open row is harmless.
* The column broadcast carries the bank, row, column, a write flag and the auto-precharge flag.
  Without the flag it sets page-open on a bank and row match. With it, it clears page-open in
  every entry of that bank. The auto-precharge decision counts QUEUED entries only.
* A write counts the older reads of its line when beat 0 arrives, and each RD on the column
  broadcast counts one off, also for a write that is still FILLING.
* A read waits on the youngest older write of its line by entry number, and every read queue
  slot watches that entry. This relies on an entry staying ISSUED for at least one cycle before
  it is reused.
* A credited write takes the lowest free entry of an enabled group, else any free entry.
* The watermark is the enabled size less the margin, at least one entry.

The models leave out DDR5 timing, refresh, write data, the per-entry age counter, self-refresh
exit and the occupancy policy (shrink and grow are free inputs). *Murphi models of the write queue* lists
the sizes, state counts, run times and seeded faults.
