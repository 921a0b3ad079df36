First whole sign-off run of the top
===================================

The top was taken from its routed database (router stopped after three passes, see *Routing of
the top*) through its final stage, GDS and views, and then through a whole ``signoff run
signoff/kunzite_wb.toml -j 12`` in its three modes (``func``, ``shift``, ``slices_off``) at commit
905eed4. The slices enter as their final views and GDS from the slice's run after the ECO.

Checks
------

The run took longer than the others. When this record was last written, two and a half hours
into the run, every check had ended except ``routing``, which checks the routed wires tile by tile
and had finished 11 tiles, so the run has no verdict line yet. The checks below are those that
had ended.

.. code-block:: text

   PASS  design       14 of 14 items passed, 90 s
   FAIL  structure    5 of 6 items passed, 224 s
           fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], fab0_cmd_addr[0], ...
   PASS  bench        14 of 14 items passed, 237 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  crossings    9 of 9 items passed, 426 s
   FAIL  equiv        4 of 6 items passed, 672 s
           fail outputs: 3 of 3294 outputs differ from the synthesised netlist: scan_out[32], scan_out[33], scan_out[34]
           fail registers: 17231 of 17241 registers' next states differ from the synthesised netlist: ...
   PASS  gatesim      20 of 20 items passed, 845 s
   PASS  power        4 of 4 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1606 s
   FAIL  rtl          4 of 6 items passed, 1766 s
           fail outputs: 3 of 3294 outputs differ from the RTL: scan_out[32], scan_out[33], scan_out[34]
           fail registers: 17218 of 17236 registers' next states differ from the RTL: ...
   PASS  grid         9 of 9 items passed, 2329 s
   FAIL  electrical   10 of 19 items passed, 2390 s
           fail slew/func/SS: 178 pins over; worst u_crossbar/g_output[5].u_output/_1567_/Y 0.4027 ns (at most 0.32), ...
           fail slew/func/FF: 6 pins over; worst output4825/A 0.3771 ns (at most 0.32), input1533/A 0.3393 ns (at most 0.32)
   FAIL  slack        41 of 57 items passed, 2405 s
           fail setup/func/SS: -0.051769 ns (at least 0), scan_in[31] to u_slice7/scan_in[3]; 3 of 39049 endpoints miss, by 0.08553 ns in all
           fail hold/func/FF: -0.019574 ns (at least 0), u_crossbar/g_output[0].u_output/row_q[9]$_DFF_P_/QN to
                u_crossbar/g_output[2].u_output/data_q[315]$_DFF_P_/SI; 93 of 38823 endpoints miss, by 0.2733 ns in all
           fail removal/shift/SS: -0.066082 ns (at least 0), ctl_rst_n to u_reset_sync/release_meta$_DFF_PN0_/RESETN
           fail hold/shift/FF: -0.15733 ns (at least 0), u_ahb_regs/timing3_q[8]$_SDFFE_PN1P_/QN to
                u_config_ctl/captured_config[80]$_DFF_P_/D; 295 of 39049 endpoints miss, by 21.83 ns in all
           fail output_hold/shift/TT: -0.062495 ns (at least 0), u_ahb_regs/timing5_q[17]$_SDFFE_PN1P_/QN to ahb_hrdata[27]

   FAIL  lvs          5 of 7 items passed, 3245 s
           fail wells: 2624 n-wells reach no tap (fill every row): 656.451,141.75 um, 756.675,141.75 um, ...
           fail shorts: 348 shorts: dfi7_wrdata[289] to dfi7_wrdata[292], dfi6_wrdata[54] to slice6_dfi_wrdata[49], ...
   FAIL  ir           1 of 3 items passed, 3886 s
           fail drop/VDD_SW: 2.991 % (at most 2), 20.9 mV at u_slice7 (756.675, 96.477)
           fail drop/VSS: 3.2037 % (at most 2), 22.4 mV at u_slice0 (55.107, 96.093)
   FAIL  clocks       18 of 21 items passed, 7817 s
           fail slew/func/TT: 121.15 ps (at most 60), u_crossbar/g_output[3].u_output/row_q[4]$_DFF_P_/CLK; 4 of 17233 pins over
   FAIL  drc          3 of 14 items passed, 8032 s
           fail rule/M4.W.3: 2850 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (316.63, 151.73) ...
           fail rule/M4.S.2: 174 of 'Min. horizontal spacing between M4 : 40nm' at (392.39, 296.46) ...
           fail rule/M4.AUX.3: 168 of 'M4 may not bend' at (388.09, 295.37) ...
           fail rule/M4.S.1: 110 of 'Min. vertical spacing between M4 : 24nm' at (267.18, 295.90) ...
           (and seven more rules with 1 to 54 markers: M5.S.2, M6.S.2, V3.S.1, V3.S.2, V4, V5, V6 spacing)
           note: the deck ran on 492 of the die's 2460 windows; --seed draws others

Causes
------

* **structure, equiv, rtl.** The top's configuration had no ``[[allow]]`` for its unread inputs
  and no ``[[inserted]]`` for the scan that is stitched after placement, so the chain outputs of
  the top's own three chains and every register behind a swapped scan flop were compared as if
  the RTL had them. Both entries are now in the configuration, with their reasons: the hash
  reads address bits 37 to 6, and ``htrans[0]`` is not read. The 13 registers of the final
  netlist that ``rtl`` found no partner for (``u_config_ctl.state_q[2]`` and 12 of the fabric
  ports' synthesis names) have not been looked at yet.
* **electrical.** 178 pins over the 320 ps slew limit at SS, the worst in crossbar output 5
  (403 ps), and at TT and FF two port buffers (``output4825``, ``input1533``). The flow's own
  electrical repair ran at global route and was not repeated on the routed wires.
* **slack.** Setup at SS misses on the three paths of the routed timing (-51.8 ps here against
  -39.2 ps in the flow). Hold in ``func`` misses by up to 19.6 ps at FF on 93 endpoints, mostly
  the crossbar's scan inputs. In ``shift`` one scan clock drives both ``hclk`` and ``ctl_clk``,
  so the paths from the AHB registers (``hclk`` tree, 162 ps) to the configuration capture
  registers (``ctl_clk`` tree behind the capture clock gate, 488 ps) miss hold by up to 182 ps.
  In the functional mode these paths are a qualified crossing between unrelated clocks, so the
  flow never repaired their hold. The reset synchroniser's removal check misses in ``shift`` by
  66 ps.

* **clocks.** Four clock pins of crossbar output 3 see 121 ps of clock slew at TT against 60 ps.
  The other 18 clock items pass.
* **lvs.** The 348 shorts are the router's unrepaired violations, which the route left after
  its third pass. The 2,624 n-wells with no tap lie inside the slices (x = 656.5 and 756.7 um are the
  centres of slices 6 and 7), whose own run passed the same item. Why the top's run counts them
  has not been traced.
* **drc.** The deck ran on a fifth of the die's windows. Most M4 spacing, bend and V4 markers
  lie along the north edge (y = 292 to 297 um), where the fabric ports' pins are, and 2,850 M4
  width markers near (312 to 317, 151.7) um, over slice 3. Neither group has been traced to its
  wires or matched with the router's own 7,932 violations yet.
* **ir.** VDD, fed from its bumps, stays within 2%. VDD_SW drops 2.99% and VSS 3.20% against 2%,
  worst at mid-height in the end slices (slices 7 and 0). Why these two rails drop more than VDD
  has not been read yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, func
     - -51.8 ps, 3 endpoints
   * - hold WNS at FF, func
     - -19.6 ps, 93 endpoints
   * - hold WNS in shift
     - -182.3 ps at SS, 203 endpoints
   * - slew over 320 ps
     - 178 pins at SS
   * - static IR drop (limit 2%)
     - VDD within 2%, VDD_SW 2.99% (20.9 mV), VSS 3.20% (22.4 mV)
   * - router shorts seen by the trace
     - 348
