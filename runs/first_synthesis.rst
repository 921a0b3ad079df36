First synthesis of the slice and the choice of WQ_DEPTH
=======================================================

The slice RTL was synthesised whole with the flow's settings (ASAP7, WC corner, LVT, RVT and SLVT,
hierarchical, no ABC adder map) at the planned depth of 64 and at the low end of the accepted
range, 32. Both runs used the RTL of commit cf26c53; the 64-entry run overrode the parameter in a
scratch build only. Counts are Yosys cells from ``synth_stat.txt``, macros counted once each.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 64
     - cells at 32
   * - ``wb_bank_table``
     - 18,674
     - 19,176
   * - ``wb_wq_group`` (16, 16, ``WQ_DEPTH``-32)
     - 6,051 + 6,069 + 12,108
     - 6,074 + 6,084
   * - ``wb_age_matrix``
     - 9,377
     - 2,367
   * - ``wb_write_queue`` own logic and ``wb_prefix_or``
     - 3,032 + 165
     - 1,690 + 81
   * - ``wb_read_queue``
     - 5,279
     - 5,279
   * - ``wb_scheduler``
     - 3,039
     - 2,987
   * - ``wb_dfi_out``
     - 2,106
     - 2,111
   * - ``wb_ingress``
     - 1,265
     - 1,312
   * - ``wb_occupancy``, ``wb_power``
     - 314 + 147
     - 351 + 147
   * - clock gates, macros, ties
     - 3 + 10 + 30
     - 2 + 10 + 30
   * - ``wb_slice``
     - 67,659
     - 47,691

The plan estimated 30,000 cells a slice. The bank table alone is about 19,000 cells, because
each of the 32 banks keeps its own set of timers with their compares, and the tags and
comparators of the entries come to about 380 cells an entry. We set ``WQ_DEPTH`` to 32, the
value in the range 32 to 64 nearest to 30,000 cells, and the slice is instantiated with no
override. The slice bench drains at one WR every two cycles at this depth too.

.. list-table::
   :header-rows: 1

   * - level
     - cells (estimate)
     - cells (first synthesis)
   * - ``wb_slice``
     - 30,000
     - 47,691
   * - ``kunzite_wb`` own logic
     - 20,000
     - 40,422 (Yosys with ABC, before buffering)
   * - cluster
     - 260,000
     - about 422,000 (8 x 47,691 + 40,422)

The top is twice its estimate for a plain reason: the four 8-beat write data FIFOs of 320 bits
are 10,240 flops, and the eight crossbar outputs with their 320-bit four-way multiplexers and
registers add about 13,800 cells. Both are fixed by the specification. The locked cell bars
(60,000 for the slice and 40,000 for the top, each with the tool's factor of 1.5) hold both
counts. Neither level was padded or cut to meet the estimate.

The outline of the slice follows from the 32-entry count at 53% utilisation: cells of 5,939 um2
and macros of 2,341 um2 need a core of 88.4 by 176.8 um, so the die is 89.48 by 177.93 um.
