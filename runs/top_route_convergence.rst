Convergence of the top's detailed route
=======================================

The top's router left 40,347 violations after its first pass on the global route of 33169a4, and
its earlier route (905eed4) stopped after three passes with 7,932. This record bins the first
pass's violations, finds where the clock tree stage's 12,510 hold buffers went and why, measures
what the fill costs the router, and gives the runs that followed.

First pass, binned
------------------

The global-route database of 299d46f was routed for one pass only (``detailed_route
-droute_end_iter 0``, eight threads, no fill) to write the router's DRC report. The pass took
55 min, peaked at 27.9 GB and left 40,223 violations; the report lists 35,881 markers. Zones are
the fabric ports' band at the north edge (y above 251.7 um, x 205.9 to 605.9 um), the crossbar's
band (y 198.7 to 249.5 um, x 275.9 to 535.9 um), the rest of the spine, the slice row and the
clamp strip.

.. list-table::
   :header-rows: 1

   * - zone
     - markers
     - largest groups
   * - fabric band
     - 13,982
     - M2 recheck 2,878, M3 recheck 2,179, M2 short 1,538, M2 end-of-line keep-out 1,464
   * - crossbar band
     - 12,940
     - M2 end-of-line keep-out 4,879, M2 end-of-line spacing 946, M2 recheck 857
   * - spine foot (below the crossbar)
     - 2,658
     -
   * - rest of the spine
     - 2,239
     -
   * - north edge (y above 292 um)
     - 2,199
     - M3 spacing with the supply straps 245
   * - clamp strip
     - 1,755
     -
   * - channels and over the slices
     - 108
     -

By layer, M2 end-of-line keep-out (7,011), M2 rechecks (4,468), M3 rechecks (3,309) and M2
shorts (2,703) lead. In the crossbar's band the cells fill at most 44% of any 10 um square, so
its faults come from the wires: buses to all eight slices leave the band at its foot, where the
densest 20 um squares lie (x 280 to 360 um, y 200 to 220 um). In the fabric band the densest
10 um squares stood at 76% to 89%, 12% to 16% of it hold buffers.

Hold buffers of the clock tree
------------------------------

Of the 12,510 hold buffers (HB1xp67 to HB4xp67) in the clock-tree database of 299d46f, 12,303
start a chain. Each chain was followed from its driver to its loads:

.. code-block:: text

     2317 chains   2317 buffers  reg:u_fabric_port1 -> reg:u_fabric_port1
     2277 chains   2296 buffers  reg:u_fabric_port3 -> reg:u_fabric_port3
     2235 chains   2235 buffers  reg:u_fabric_port0 -> reg:u_fabric_port0
     1910 chains   1925 buffers  reg:u_fabric_port2 -> reg:u_fabric_port2
      636 chains    661 buffers  reg:u_crossbar -> reg:u_crossbar

None sits on a fabric input: every sampled one drives a scan input (SI) from the previous
register of its chain. The chains were stitched by location, and a FIFO entry's bit sits next to
the same bit of the other entries, so a link ran from one entry's gated clock to another's. Those
subtrees arrived up to 34 ps apart at FF, and the common path stops above the clock gates, so a
link with only the register's clock-to-output delay (28 ps at FF) missed the 10 ps uncertainty
and 5 ps margin:

.. code-block:: text

   u_fabric_port3/g_data_entry[1].entry_data[132] -> g_data_entry[4].entry_data[131]/SI
   launch clock 166.2 ps, capture clock 191.7 ps, reconvergence credit 15.2 ps
   slack without the buffer +3.4 ps, with one HB4xp67 +46.5 ps

Commit 56d8a67 stitches each chain group by group, a group being the registers of one clock gate
within a 40 um tile (268 groups), so that a link's two registers share a leaf. On the same
floorplan the clock tree stage then inserted 70 hold buffers, and global routing 1,221 at its
10 ps margin; the fabric band's densest 10 um squares fell to 76%.

Fill ahead of the router
------------------------

.. list-table::
   :header-rows: 1

   * - first pass, global route of 33169a4 and 299d46f
     - pin access
     - first pass
     - peak memory
     - violations
   * - 382,286 filler and decap cells placed first
     - 6 min
     - 1 h 00 min
     - 31.6 GB
     - 40,347
   * - no fill
     - 1 min
     - 55 min
     - 27.9 GB
     - 40,223

The fill costs the router time and memory and changes its first pass by under 1%, so the route
and its ECO now run without it and the final stage places it.

Route of the regrouped scan chains
----------------------------------

The database of the regrouped chains (fabric regions 120 um wide, slice branch delayed on the
route's parasitics, run ``top, regrouped chains`` in runs/runs.rst) went into a full route on
eight threads while the slice was rebuilt beside it. Its first pass left 43,102 violations against
40,223. With 12,000 fewer hold buffers and the fabric band 13 points less dense, the first pass
did not fall, so neither was what sets its count. The order-of-magnitude fall that a full route
waits for was not reached, and the route was let run on to learn how the later passes converge.

The second pass had reached 10% with 42,398 violations after 5 minutes when the route was stopped,
because the slice's route beside it needed the memory (the two together left 3 GB free). At that
rate a pass takes about 50 minutes on eight threads, and the count fell by under 2% in the first
tenth of the pass, so the route would not have ended in two hours on twelve threads.

Global route of the next flow
-----------------------------

Four further changes were judged at global route on the regrouped chains (run ``top, chain pins in
the channels``):

* Each slice's four chain ends sit on the south edge in the channel west of the slice, below the
  slice's own scan pins. From the west edge the chains of slices 6 and 7 had run 700 to 900 um.
* The self-refresh hold register of each slice and the inverter behind it join the slice's strip
  region. Left with the sequencer in the spine, ``sr_hold_q[7]`` drove its pin under slice 7 over
  about 400 um and missed setup by 174.7 ps after the clock tree.
* The fabric ports' cells keep two sites free on each side in every legalisation, in place of
  wider regions, which had moved port 0 40 um west and cost the credit return from slice 7 to port
  0 25.3 ps of setup.
* The global route stage delays the slice branch on the route's parasitics: the top's registers
  stood 17.5 to 33.8 ps after the slices' at SS before it and within 5 ps after it.

A fifth change, a leaf buffer of its own for a register that no leaf serves within half its
distance, was tried and taken out again: the new buffer hangs on the net that feeds the leaf, and
its wire to the register delayed that net's other leaves. Crossbar output registers under such a
net arrived 130 ps late (665 ps at SS), and the cluster's skew rose to 166 ps.

Padding on the fabric ports' cells was tried with these changes and taken out as well: with the
stray buffers gone (run ``top, chain pins, no stray buffers``) the port registers stood up to
+56.3 ps from the mean, the fabric inputs took about 2,900 hold buffers at the clock tree, and
nothing showed that the first pass needs the lower density.

.. list-table::
   :header-rows: 1

   * - global route at SS (hold at FF)
     - regrouped chains
     - chain pins, stray buffers, padding
     - chain pins, padding
   * - setup WNS, TNS
     - -25.3 ps, -222.2 ps
     - -154.5 ps, -154.5 ps
     - -242.7 ps, -316.0 ps
   * - hold WNS at FF
     - +10.0 ps
     - +2.5 ps
     - +8.8 ps
   * - top registers, skew
     - 511.0 to 680.8 ps, 169.8 ps
     - 499.7 to 665.7 ps, 166.0 ps
     - 499.7 to 617.1 ps, 117.4 ps
   * - port register farthest from the mean
     - -39.2 ps
     - +71.6 ps
     - +56.3 ps
   * - hold buffers, clock tree and global route
     - 70 and 1,221
     - 3,611 and 443
     - 3,611 and 421

The worst setup path at global route now runs from the sequencer's ``clock_enable_q`` in the spine
to the enable of slice 7's clock gate in its channel: about 600 um of wire, and a gating check
against the slice branch's clock, which arrives about 300 ps before the top's registers by the
clock plan. It was -12.2 ps at 4c595b5. A register for each slice's clock gate enable beside its
gate would take the wire out of the cycle; it is an RTL change and is not made. The second is a
status bit from the sequencer to its synchroniser in the AHB block (-73.4 ps against the 1,250 ps
bound). In the regrouped run the worst was the credit return from slice 7 to port 0 (-25.3 ps),
which the narrower regions bring back.

What was not run
----------------

No route of the committed flow was run to its end, so the ECO stage has run only on a database of
the router's first pass (on it the functional round repaired 74 slew, 24 setup and 69 hold
endpoints and marked 231 nets to route again, in 7.5 minutes and 6 GB, with the detailed route
left out). The committed flow as a whole (chain pins, strip registers, slice branch delay,
100 um fabric regions without padding) has not been run past the clock tree; its parts were each
run in one of the builds above.

Global route of the committed flow
----------------------------------

The flow of commit 29f40a8 (chain pins in the channels, strip registers, slice branch delay,
100 um fabric regions without padding or stray buffers) was run from its floorplan to global
route on the signed-off slice of a015957 (six threads, 35 minutes for the global route stage):

.. code-block:: text

   global_route SS: setup WNS -79.5 ps, TNS -79.5 ps, hold WNS 25.2 ps
   global_route SS: cluster registers 484.4 to 597.1 ps, skew 112.7 ps, latest late arrival 626.9 ps, top mean -5.9 ps from the slices' mean
   global_route SS: 1492 port registers, farthest from the top mean +51.7 ps (u_fabric_port3/in_wdata[268]$_DFF_P_)
   global_route FF: setup WNS 184.8 ps, TNS 0.0 ps, hold WNS 8.4 ps

The one setup miss is the sequencer's clock enable to slice 7's clock gate, as above. Global
routing has no overflow. The clock tree stage put in 3,328 hold buffers, most on the fabric inputs:
the port registers' clocks come up to 52 ps after the mean that the input budgets count from, where
in the regrouped run they came 39 ps before it, so the port registers' place in the tree now sets
the fabric inputs' hold buffers too. Its shift hold stage ran with the shift constraints of
29f40a8, whose functional outputs had the looser hold requirement that 135cb4d takes back, so the
next build repeats it from that stage.

Pass rate on twelve threads
---------------------------

To measure what a pass costs on the thread count that the route stage uses, the global-route
database of the committed flow was routed for two passes only (``-droute_end_iter 1``, twelve
threads, nothing else running):

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - first
     - 21.8 min
     - 41,454
   * - second
     - 25.7 min
     - 8,608

Peak memory was 30.2 GB. The second pass cut the count by 79%. Its DRC report puts 4,408 of the
8,608 in the crossbar's band, 1,949 in the fabric band and 969 at the spine's foot; by kind, M2
end-of-line keep-out (2,370), M4 end-of-line keep-out (1,065) and M3 spacing (903) lead. On eight
threads beside other runs a pass had taken about 50 minutes. If the later passes fall at a similar
rate, and take less time as the count falls, a whole route on twelve threads would take about two
hours; that was not run, since it would not have ended inside this session. The crossbar's band,
whose cells fill under half of it, keeps half of what is left after two passes, which points again
at the buses' wiring there.
