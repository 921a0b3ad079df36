Design review of kunzite-wb
===========================

The plan was reviewed against the requirements before design work began, and again after the
changes that followed. Each finding below is a concrete case that fails under the plan as it
stood, with the fix now in *Plan of kunzite-wb* and *Interface of kunzite-wb* and the run that
covers it. A finding is high when it loses or corrupts data, breaks the DDR5 protocol, hangs
the cluster or misses a target, and medium when it costs performance or margin.

Slice bench runs are named ``slice test=NAME`` and top bench runs ``top test=NAME``. The DDR5
protocol checker runs on every DFI in both benches.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four ports at one beat a cycle bring 102.4 GB/s, while eight draining slices take
       204.8 GB/s. A top run that fills and drains all slices at once shows at most 12.8 GB/s
       a slice.
     - high
     - The drain rate is measured at the slice. At the top the peak is a drain from full
       queues, and a separate run streams all four ports.
     - ``slice test=workload``, ``top test=workload``, ``top test=stream``
   * - R2
     - Writes to one bank group are spaced by tCCD_L_WR (4 to 8 cycles). Page hits to a single
       open row then drain at a quarter of 25.6 GB/s or less, and a window that holds a REFab
       also falls short.
     - high
     - The pick is bank-group aware. The rate is claimed only while page-open writes span
       enough bank groups, the peak workload rotates through all 32 banks, and the drain is
       measured without refresh.
     - ``slice test=two_groups``, protocol checker
   * - R3
     - A forced drain that opened only the row of the oldest write drains page misses at about
       4.3 GB/s, because each needs PRE, ACT and WR over about 23 cycles. A read behind a full
       queue waits about a microsecond.
     - high
     - In each cycle that rank timing allows, the drain opens the oldest write that is not
       page-open and whose bank is idle, blocking writes first. A WR goes with auto-precharge
       when no other queued write matches its row and its bank's tRAS allows it. The plan shows
       the peak schedule legal at DDR5-6400 values.
     - ``slice test=workload``, ``slice test=read_wait``
   * - R4
     - A PRE to bank 6 and a WR to bank 2 issue in one cycle. With one broadcast register the
       PRE is lost, the old row of bank 6 stays page-open, and a later WR goes to a closed row.
       Separately, a write queued after the last command to its open row is never marked
       page-open.
     - high
     - Row and column broadcast channels are compared in each cycle. An entry that becomes
       QUEUED takes page-open from the bank table and from the broadcasts of that cycle.
     - ``slice test=broadcast``, ``model/murphi/wb_pipe.m``
   * - R5
     - A 4-beat write data FIFO against a five-cycle credit loop gives at most 0.8 beat a cycle
       on a port.
     - medium
     - The FIFO holds eight beats.
     - ``top test=stream``
   * - R6
     - With 64 entries enabled, 8 queued and 56 credits at the top, the policy enables 16. After
       eight more writes all free entries are in disabled groups, and the ninth credited write
       has nowhere to go.
     - high
     - A write against an earlier credit takes any free entry. The slice withholds credits
       until credits outstanding plus occupied entries fit the new size.
     - ``slice test=shrink``, ``model/murphi/wb_pipe.m``
   * - R7
     - A slice powered down at policy 16 leaves 16 credits at the top. After the slice reset
       there are 80 credits for 64 entries, or the slice counts credits that do not exist and
       later waits for ever.
     - high
     - The sequencer clears the crossbar credit counter and register stage of the slice in
       the cycle that releases its reset.
     - ``top test=power``
   * - R8
     - ``ctl_rst_n`` ten cycles after an ACT clears the bank table while the DRAM row stays
       open, so the next ACT to that bank is illegal. After a REFab it also breaks tRFC. An
       isolation enable that resets to off passes unknowns while VDD_SW is down.
     - high
     - After ``ctl_rst_n`` the slices issue nothing until START, and their start sequence is
       legal from any DRAM state. Isolation is held while the synchronised ``pwr_rail_good``
       is low, ``pwr_rail_req`` resets to on, and the fabric ports stay not ready until the
       configuration is reloaded.
     - ``top test=ctlreset``
   * - R9
     - A synchroniser on ``hresetn``, which is released in step with ``hclk``, drops an AHB
       transfer in the first cycle after release. ``ctl_rst_n`` alone returns the working copy
       to defaults while the registers still read the programmed values.
     - high
     - The AHB block uses ``hresetn`` directly. After ``ctl_rst_n`` the ``ctl_clk`` side asks
       for a full LOAD, and the fabric ports stay not ready until it is done.
     - ``top test=hreset``, ``top test=ctlreset``, ``top test=ahb``
   * - R10
     - Page-hit reads every two cycles always win the column slot. A forced-drain write that
       became page-open never issues, the queue fills, and a port blocked on a write stalls
       while another port reads.
     - medium
     - During a forced drain, page-open writes take the column slot ahead of reads until the
       drain ends or the blocking write has issued.
     - ``slice test=starvation``, ``model/murphi/wb_pipe.m``
   * - R11
     - At about 2.6 W/mm2 in the slices, the first IR split (0.6% slice and 1.8% top at 1.25
       times the peak) left the top too little for the path from the bumps to the slice pins.
     - high
     - The split is 0.4% slice and 2.0% top at the peak (0.5% and 2.5% at 1.25 times). Bumps
       are modelled as their pads, and M7 to M9 over the slice row carry only VDD_SW and VSS.
     - sign-off check ``ir`` at both levels
   * - R12
     - A DFI output has 1,250 - 30 - 625 = 595 ps. The plan spent 300 + 250 ps, which is 577 ps
       with the 5% derate, and a register 50 ps late against the mean arrival left no slack.
     - high
     - 200 ps in the slice and 150 ps in the strip. DFI and fabric port registers stay within
       30 ps of the mean arrival.
     - ``scripts/flat_timing.tcl``, sign-off check ``clocks``
   * - R13
     - The credit loop seen from the budget side gives 0.67 to 0.8 beat a cycle on a port with
       a 4-beat FIFO.
     - high
     - As R1 and R5.
     - ``top test=stream``
   * - R14
     - A request from port 0 to the arbiter of slice 7 and its grant back cover about 1,300 um,
       1,265 to 1,475 ps with logic against a 1,250 ps cycle.
     - medium
     - Arbiters, multiplexers and output registers sit at the spine centre, with no leg longer
       than about 300 um. The page-hit read is planned at 6 cycles of the 8 allowed.
     - sign-off check ``slack`` at SS, ``top test=latency``, ``slice test=latency``
   * - R15
     - With the slice clock pin in the middle of the north edge, the far registers are 207 um
       away and the slice tree needs 300 to 320 ps. The total then reaches 580 to 600 ps
       against 595 ps.
     - medium
     - The slice clock pin sits at mid-height on the west edge, fed up the channel from a
       trunk along the clamp strip. The split is 260 ps in the top and 290 ps in the slice.
     - slice clock tree at SS, ``scripts/clock_insertion.tcl`` at SS and FF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At power-down the clamps drive DFI CS_n high. A DRAM in self-refresh reads CS_n high as
       an exit, so it leaves self-refresh while its slice is unpowered and nothing refreshes it.
     - high
     - ``pwr_sr_hold``, an always-on output for each subchannel, makes the PHY hold the DRAM
       CS_n low from self-refresh entry until the restarted slice starts.
     - ``top test=power``, ``slice test=self_refresh``
   * - S2
     - A WR with auto-precharge to bank 3 row 9 issues in the cycle that a new write to bank 3
       row 9 becomes QUEUED. The new write takes page-open from the column broadcast and is
       later sent to a closed bank.
     - high
     - The column broadcast carries the auto-precharge flag, which clears page-open for the
       bank and wins over the bank table for an entry becoming QUEUED.
     - ``slice test=broadcast``, ``model/murphi/wb_pipe.m``
   * - S3
     - A read of a line waits behind a page-miss read. A younger write to the same line finds
       its row open and issues first, so the read returns data that arrived after it.
     - high
     - Arriving writes are compared with queued reads, and a write stays ineligible until the
       older reads of its line have issued.
     - ``slice test=ordering``, ``model/murphi/wb_queue.m``
   * - S4
     - Slice reset ends while isolation is still on. The slice hands out its first credits
       into the clamp, which holds ``wr_credit`` low, so the top never sees them and the slice
       has none left to give.
     - high
     - Isolation goes off while ``rst_n`` is low. ``rst_n`` is then released, and the credit
       counter of the slice in the top is cleared in that cycle.
     - ``top test=power``, ``slice test=reset``
   * - S5
     - A steady write stream keeps the occupancy at the watermark, so the forced drain never
       ends, page-open writes keep the column slot, and a read that matches no write waits
       without bound.
     - medium
     - While a read waits, a watermark or age drain issues at most ``cfg_drain_batch`` WRs
       before up to ``cfg_read_batch`` reads are served.
     - ``slice test=starvation``, ``model/murphi/wb_pipe.m``
   * - S6
     - POWER_DOWN arrives after a port has taken a write command and its beat 0. The port stops
       taking beats, beat 1 never arrives, the write never leaves, and DRAIN waits for ever.
     - high
     - The port stops only new commands and keeps taking beats against credits already
       returned. Beats that arrived ahead of their command stay in the FIFO, which is on VDD,
       for the commands after power-up.
     - ``top test=power``

Later review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - One sequencer register drives the enables of all eight slice clock gates. The gate of
       slice 7 is about 600 um away in its channel and is clocked from the slice branch, about
       300 ps ahead of the top's registers, so the enable misses the gating check at SS
       (-79.5 ps at global route). A copy per slice loaded from a different state, or a cycle
       later, would gate one slice's clock out of step with the sequence.
     - high
     - Each gate has its own enable register beside it, loaded with the sequencer's next state
       in the same cycle as the sequencer's own register.
     - ``top test=power`` and ``top test=ctlreset`` on the RTL with the slice clock check
       bound in, which compares each copy with the sequencer's register and each slice clock
       with its copy. Global route and sign-off setup at SS.

Runs that cover no single finding but guard the rest are ``slice test=policy``,
``slice test=random``, ``top test=crossbar`` and ``top test=random``.
