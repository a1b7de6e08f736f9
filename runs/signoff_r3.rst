Run R3: release 1.2, three revisions from a clean checkout
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
ab012a0 with an empty build folder, on this machine's 15 cores, from 10:57
to 12:40 UTC (103 minutes). It synthesized the RTL, built the base layout
with its spares and its views, the ECO revision on it, the metal fix on the
ECO revision, their views, and ran the sign-off command and our own checks
on each revision.

The metal-fix revision's sign-off failed its design check in that run:
``make signoff`` had built the patched RTL for the layout but not the
patched testbench and model that its design file names, so the bench and
everything behind it could not run. Its view check also read the marker
pins as misplaced, since it expected the base's east edge. Commits
25439f7 and ffc7e85 fixed both, and ``make signoff-metal
SIGNOFF_FLAGS=--record`` ran again in the same tree from 12:44 to 13:13 UTC
on the same layouts. Its own checks then passed but for the spare check's
broken copy, which moved a chained spare flip-flop instead of a used spare
gate; commit 142c25b fixed that test, which then passed. No stage script
changed after ab012a0.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Checks
   * - base
     - SIGNOFF PASS semeru_jtg-base
     - 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   * - eco
     - SIGNOFF PASS semeru_jtg-eco
     - 30 passed (frozen included); not applicable: rebuilt, levels,
       faults, record
   * - metal
     - SIGNOFF OPEN semeru_jtg-metal
     - 29 passed (frozen included); open: electrical (listed in
       ``signoff/pending``); not applicable: rebuilt, levels, faults,
       record

Lines from the reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Lines from the report
   * - slack
     - base and ECO: setup/func/ss_100C_1v60 +1.3522 ns,
       ``u_profile_player.queue_q[41]`` to ``value[23]``;
       hold/func/ff_n40C_1v95 +0.11 ns; output_setup/func/ss_100C_1v60
       +2.8623 ns to ``serdes_data[92]`` at 40% (ECO and metal fix
       +1.5763 ns at 50%); recovery +3.7081 ns, removal +0.23086 ns.
       Metal fix: setup +0.555 ns, hold +0.110 ns
   * - clocks
     - slew/func/tt_025C_1v80 130.61 ps (at most 150), 0 of 6,847 pins
       over; port_skew line_clk 0.16248 ns (at most 0.5), ctrl_clk
       0.049706 ns
   * - electrical
     - base and ECO: 0 pins over. Metal fix, open:
       ``slew/func/ss_100C_1v60 17 pins over; worst
       spare_overlay_07_nor2_1/Y 2.009 ns (at most 1.496)``;
       ``capacitance/func/ss_100C_1v60 6 pins over; worst
       spare_overlay_07_nor2_1/Y 117.8 fF (at most 86.07)``; the same in
       shift mode; tt and ff pass
   * - frozen (metal fix)
     - base_layers, clock_tree, ports, pins, pin_order, outline,
       layer/via4, layer/met5: 0 changes each; cells added, removed,
       resized, moved: 0; nets rerouted 125
   * - frozen (ECO)
     - cells moved 16, nets rerouted 33, nothing added, removed or resized
   * - goals and power
     - logic power 37.77 mW (base and ECO), 37.78 mW (metal fix), at most
       43; power 110.07 mW on test=workload at tt_025C_1v80;
       bench_line_mbps 2,488.3
   * - ir
     - drop/VPWR 1.0577% (19.0 mV), at most 3%
   * - function
     - mutants 27 of 30 caught (90%) and control 18 of 20 (90%) on each
       revision; coverage 99.86% of lines and 97.85% of branches (metal
       fix 97.86%); gate simulation 22 of 22
   * - drc, lvs, routing, antenna
     - clean on each revision

Our own checks (make log): base clock insertion 2.326 to 3.061 ns at ss
with skew 0.489 ns; 16 scan chains shift in their lengths over 4,629
cycles, the 40 spare flops included; every output known after reset;
``Check: 1024 B3 error frames for a limit of 1024, none after frame
1023``; ECO: clock networks equal to the base's, 16 of 36,106 instances
touched, 7 SRAMs at their base places; metal fix: ``clock networks and
their wiring equal those of the ECO`` (2,147 nets, 51,097 wire shapes), 79
spares used at their places with every other instance as in the ECO, 601
of 720 left, 124 nets changed with none a clock or supply net or on met5
or via4, new paths' worst setup +0.157 ns at ss and hold +0.204 ns at ff.
Each check was also seen to fail its broken copy.

Not run in R3: ``check-counter-timing``, which fails on every revision
and is a listed miss.

Release bars
------------

``make release`` ran on the same build at 142c25b from 13:16 to 14:29 UTC
(73 minutes)::

    SIGNOFF PASS semeru_jtg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL semeru_jtg-metal (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

The metal fix fails its release bar on the open electrical item alone.
