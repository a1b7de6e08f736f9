Runs C1 to C4: line-clock insertion delay and clock-pin slew
=============================================================

Run F2 left the latest ``line_clk`` arrival at 3.745 ns at ss_100C_1v60 on
extracted wires, with the 5% late derate, against the specification's
3.5 ns. Each run below went from the placed database through routing, and
was measured by our own clock check (``make check-clocks``) on the routed
layout. The breakdowns come from the timer's arrival at each pin of the
latest sink's path, at ss_100C_1v60 on the check's extraction.

Where the time went (run F2's layout)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage on the latest path
     - Arrival (ns)
     - Stage delay (ns)
   * - pin to the first trunk buffer
     - 0.160
     - 0.160
   * - trunk level 1 (clkbuf_16, 1,250 um of wire)
     - 0.698
     - 0.538
   * - trunk level 2 (clkbuf_16, ten loads)
     - 1.174
     - 0.476
   * - three delay pads ahead of the tap
     - 2.158
     - 0.984
   * - generator clock gate (sdlclkp_4)
     - 2.655
     - 0.497
   * - tree root, one level and leaf below the gate
     - 3.741
     - 1.086
   * - register clock pin
     - 3.745
     - 0.004

A third of the path was padding. The taps were balanced to the latest tap's
mean arrival, 3.54 ns, and that tap was a copy of the generator gate driving
a tone gate, each with a tree of its own below it. Every gated register paid
for a gate and a root buffer on top of its tree's levels, and the nested
gates for two of them.

Run C1: gates at the leaves
---------------------------

Each gated register group is split into clusters of at most 16 registers by
halving along the longer side, and each cluster gets its own copy of its
gate beside it, in place of a leaf buffer. A gate behind a gate becomes a
pair of copies per cluster. Each region has one tap, which drives its free
registers and its gate copies, and the tree builder counts the gates' delay
when it balances. The stock tree without our trunk was tried first on the
same placement and read 5.3 to 5.5 ns.

Latest arrival at 3.050 ns on extracted wires, skew 0.445 ns. The taps
were padded to 2.89 ns. Two variants were slower: taps at the centre of
their registers (3.11 ns estimated, since the trunk's last level then drove
long wires) and leaf buffers of our own for the free registers (3.05 ns
estimated). Clusters of 10 in place of 16 read 3.03 ns, since more gates
made the trees deeper.

Run C2: the same tree on the new placement
------------------------------------------

With the SRAM capture flops held beside their macros and the strap pairs
spread (run G1), the tones' region held 845 registers. It needed a tree
level more than any other and set the taps' target at 3.15 ns, so the
latest arrival rose to 3.244 ns.

Run C3: quarter columns in the south band
-----------------------------------------

The south band's regions were halved again, to a quarter of a column each.
The taps' target fell to 2.87 ns.

.. list-table::
   :header-rows: 1

   * - Stage on the latest path (run C3)
     - Arrival (ns)
     - Stage delay (ns)
   * - pin to the first trunk buffer
     - 0.158
     - 0.158
   * - trunk level 1 (down the EPA-PRF channel)
     - 0.640
     - 0.482
   * - trunk level 2 (1,520 um west along the band)
     - 1.391
     - 0.751
   * - tap (TB1's capture region)
     - 1.971
     - 0.580
   * - two tree levels
     - 2.573
     - 0.602
   * - gate copy (synthesized gate, one register)
     - 2.981
     - 0.408

.. list-table::
   :header-rows: 1

   * - line_clk at ss_100C_1v60, extracted
     - Earliest
     - Latest
     - Skew
     - Taps' target
   * - F2 (before)
     - 3.123 ns
     - 3.745 ns
     - 0.294 ns
     - 3.54 ns
   * - C1
     - 2.357 ns
     - 3.050 ns
     - 0.445 ns
     - 2.89 ns
   * - C2
     - 2.570 ns
     - 3.244 ns
     - 0.403 ns
     - 3.15 ns
   * - C3
     - 2.322 ns
     - 2.981 ns
     - 0.414 ns
     - 2.87 ns
   * - C4
     - 2.433 ns
     - 3.072 ns
     - 0.383 ns
     - 2.99 ns

C3 meets the 3.5 ns limit and the 3.2 ns aim. The skew is higher than F2's,
because the gate copies and the tree builder's balance of them leave about
0.4 ns within a tap, but it stays inside the 0.6 ns limit. The trunk's second
level in the south band is now the slowest stage: one buffer drives 1,520 um
from the channel to the west end. Splitting it would be the next step if the
ECO revision needed more room.

Run C4: clock-pin slew at the typical corner
--------------------------------------------

The whole sign-off of the C3 layout (``signoff run``, all groups) failed
one item: the clock-pin slew at tt_025C_1v80 read 326.92 ps at
``u_frame_seq.front_s1[2]``, with 4,524 of 6,807 register clock pins over
the specification's 150 ps. Our own clock check had passed, since it holds
the clock path to the constraints' limit and leaves this one to the
sign-off command. Reading the slew at every register clock pin by its
driver (tt_025C_1v80, the views' SPEF) gave two causes:

- Gate copies (sdlclkp_4) that drove 15 or 16 registers over 115 um on
  average read 200 to 350 ps; copies with 7 to 10 registers within 70 um
  read 100 to 130 ps.
- The tree builder had sized 55 of the 381 copies down to sdlclkp_1 where
  their branch was early (seen by counting the gate sizes before and after
  it on the same placement). One such copy beside TB1's capture strip,
  whose fence kept it 100 um from its one register, read 159 ps, and a
  synthesized gate of TB2 with three registers 195 ps.

Fixes, in one run: clusters of at most 8 registers within 80 um (half
perimeter), 988 copies in place of 381; the copies marked as not to be
touched while the tree builder runs; copies whose registers lie in a
capture fence join that fence. On the routed layout the sign-off command's
``clocks`` check passes with 128.48 ps at the worst clock pin
(``u_profile_player.prf_addr[0]``), and ``slack`` and ``electrical`` pass
(setup +0.587 ns at ss_100C_1v60, hold +0.095 ns at ff_n40C_1v95). The
cost is 0.09 ns of insertion delay: the taps carry more gates, and their
target rose from 2.87 to 2.99 ns.

.. list-table::
   :header-rows: 1

   * - Stage on the latest path (run C4, ``u_tb2.p0_rdata[24]``)
     - Arrival (ns)
     - Stage delay (ns)
   * - pin to the first trunk buffer
     - 0.159
     - 0.159
   * - trunk level 1 (down the PRF-EPB channel)
     - 0.609
     - 0.450
   * - trunk level 2 (east along the band)
     - 1.266
     - 0.657
   * - two delay pads ahead of the tap
     - 1.990
     - 0.724
   * - tap (TB2's capture region)
     - 2.365
     - 0.375
   * - one tree level
     - 2.684
     - 0.319
   * - gate copy (synthesized gate of TB2, its capture strip)
     - 3.071
     - 0.387

The latest path is now a padded one: the pads bring every tap to the
target, and the gate copies and the tree levels below the taps set the
spread. C4 meets the 3.5 ns limit and the 3.2 ns aim, and it is the tree
that the ECO revision freezes.
