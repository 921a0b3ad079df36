Integration notes of kunzite-wb
===============================

kunzite-wb is handed over as one hard macro, ``kunzite_wb``, which contains eight copies of the
hardened slice ``wb_slice``. The chip places three of them for 24 DDR5 subchannels. The ports
and their behaviour are specified in *Interface of kunzite-wb*, and the budgets are derived in
*Plan of kunzite-wb*. Every figure below is planned until the sign-off run of the routed
design gives it.

Views
-----

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - status
   * - GDS
     - ``kunzite_wb``, ``wb_slice``
     - planned
   * - LEF abstract
     - ``kunzite_wb``, ``wb_slice``
     - planned
   * - Liberty timing model, one file per corner (SS and FF)
     - ``kunzite_wb``, ``wb_slice``
     - planned
   * - Verilog netlist
     - ``kunzite_wb`` with the slices, ``wb_slice``
     - planned
   * - SPEF, one file per corner
     - ``kunzite_wb``, ``wb_slice``
     - planned
   * - SDC for ``func``, ``shift`` and ``slices_off``
     - ``kunzite_wb``
     - planned
   * - UPF with the rails VDD and VDD_SW over a shared VSS
     - ``kunzite_wb``
     - planned

The Liberty models are written from an SDC without a driving cell on the clock port, one
corner per session, so that the clock-to-output figures are those of the corner named. Timing
figures that rest on the typical-only ``fakeregfile_64x64`` model are estimates.

Rails and regulator
-------------------

VDD is always on and feeds the spine, the clamp strip and the channels. VDD_SW feeds the slices
and is switched by an off-package regulator in socket deep self-refresh. VSS is shared. The
isolation clamps are ordinary AND and OR gates on VDD inside the macro, so the chip UPF must
not add isolation cells on the slice outputs.

The handshake with the regulator uses two pins at the north-west corner:

* ``pwr_rail_req`` is a registered ``ctl_clk`` output and is high out of reset. It falls only
  after the slices are in self-refresh, isolated and their clocks gated.
* ``pwr_rail_good`` is asynchronous and passes a two-flop synchroniser. The regulator must
  raise it only once VDD_SW is within its range, and lower it no later than the rail leaves
  that range.

Isolation is held whenever the synchronised ``pwr_rail_good`` is low. A rail that drops without
a request is therefore clamped only two to three ``ctl_clk`` cycles after ``pwr_rail_good``
falls, and the regulator should not do this. When the three clusters share one VDD_SW rail, the
chip must OR their three ``pwr_rail_req`` and return the same ``pwr_rail_good`` to all three.
A cluster that is powered down while another runs then keeps its slices isolated on a live
rail, which is legal.

Bumps sit on a 50 um grid, VDD_SW and VSS over the slices and VDD and VSS over the spine. The
cluster must be placed with its bumps on the chip bump grid. The static IR limit of the cluster
(0.4% in the slice and 2.0% in the top at the peak workload) counts from the bumps, so the drop
in the package and the bumps is the chip's.

PHY agreement
-------------

The PHY supplies ``ctl_clk`` at the DRAM clock divided by four, and its rising edge starts DFI
phase 0. Row commands use phases 0 and 1 and column commands phases 2 and 3.

``cfg_wrlat`` and ``cfg_rdlat`` are the DFI write and read-enable latencies in ``ctl_clk``
cycles and live in TIMING5. Their defaults assume a PHY that, at DDR5-6400 with CL 46 and CWL
44, adds 14 nCK between ``dfiK_wrdata`` and the DRAM pins and wants ``dfiK_rddata_en`` 8 nCK
ahead of the read data at the DRAM. A PHY with other latencies is served by programming both
fields (2 to 15) before LOAD.

``pwr_sr_hold`` has one bit for each subchannel and is driven from VDD, so it stays valid while
VDD_SW is off. The planned agreement is:

* While bit K is set, the PHY drives the DRAM CS_n of subchannel K low and its CA bus to all
  ones (NOP), whatever ``dfiK_`` carries. A DRAM in self-refresh ignores the CA bus, and a DRAM
  that was not in self-refresh (after ``ctl_rst_n``) sees only NOPs.
* The bit rises at least one cycle after the SRE leaves on ``dfiK_address``, while the slice
  drives idle phases with CS_n high. The PHY must therefore also hold CS_n low from the nCK
  after an SRE that it passes to subchannel K until the bit has been set and cleared again.
* The bit falls when slice K starts (``pwr_state`` 1). The slice then drives 16 cycles of CS_n
  high, which is the self-refresh exit, a NOP, and tXS before its first command.

The bit is also set after ``ctl_rst_n``, because the DRAM may then be in self-refresh.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - insertion from the pin
   * - ``ctl_clk``
     - middle of the south edge
     - 800 MHz, 100 MHz in scan shift
     - at most 595 ps, planned 550 ps (260 ps top, 290 ps slice), skew within 100 ps
   * - ``hclk``
     - north-west corner
     - 400 MHz, asynchronous to ``ctl_clk``, 100 MHz in scan shift
     - not balanced with ``ctl_clk``

The chip must balance the PHY and the neighbouring clusters to the same ``ctl_clk`` insertion
so that the port budgets below hold between blocks. Registers on the DFI and fabric ports stay
within 30 ps of the mean arrival. The only crossings are the configuration and control
handshake between ``hclk`` and ``ctl_clk``, the status synchronisers, ``ctl_rst_n`` and
``pwr_rail_good``.

Scan
----

The cluster has 35 chains on ``scan_in[34:0]`` and ``scan_out[34:0]`` at the west edge, with
``scan_en`` and ``test_mode``. Chains 4K to 4K+3 run in slice K, chains 32 and 33 in the top on
``ctl_clk`` and chain 34 on ``hclk``. Both clock pins carry the scan clock in shift. VDD_SW must
be on during scan, and ``test_mode`` high forces the isolation off so that the chains reach the
slices. The flops of the ``ctl_rst_n`` synchroniser are outside the chains. Chain lengths are
given by the scan stage of the flow.

Placement
---------

The cluster is about 690 by 290 um, with its south edge (DFI, ``pwr_sr_hold`` and
``ctl_clk``) toward the PHY and its north edge (fabric ports) toward the fabric. We plan the
three clusters side by side at R0 along the PHY edge, 2,070 um in all before any spacing. A mirrored copy
would reverse the pin order and need its own abstract, so it is not planned. The DFI pins of
slice K sit under slice K, so the channel to subchannel K runs straight south. Routing inside
the cluster uses M1 to M7, and M8 and M9 carry power only. The chip must not route signals over
the cluster on M8 or M9.

Fabric neighbour
----------------

The block that adjoins the north edge sees the fabric ports ``fab0_`` to ``fab3_`` on
``ctl_clk``. Both sides register at the pins, and each side owns 500 ps of the 1,250 ps cycle,
counted from the mean clock arrival at our registers.

.. list-table::
   :header-rows: 1

   * - direction
     - the neighbour must
   * - into the cluster (``fabN_cmd_*``, ``fabN_wdata*``)
     - present stable data at our pin no later than 500 ps after the mean arrival, and not
       before it (hold is checked with 0 ps outside)
   * - out of the cluster (``fabN_cmd_ready``, ``fabN_wdata_credit``)
     - capture within 500 ps of our pin, setup included

Any offset between the mean arrival of the neighbour and ours comes out of these 500 ps, and an
early neighbour clock must be covered by its own minimum delay to keep our hold check. The
neighbour also keeps the port protocol of the interface specification: it counts write data
credits from zero after reset and sends a beat only against a credit.
