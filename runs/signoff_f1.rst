Run F1: first whole sign-off of the base revision
=================================================

The whole sign-off command ran on the layout that ``make layout views``
rebuilt from the RTL with the scan and shift-mode port budgets in the
constraints (the layout of run P2, rebuilt after that constraint change).
It took 25 minutes on the machine's 15 cores and ended in SIGNOFF PASS,
with 29 checks passed and frozen, rebuilt, levels, faults and record not
applicable (record wrote runs/signoff.csv). Our own clock check then failed
on the line clock's insertion delay.

.. list-table::
   :header-rows: 1

   * - Check
     - Lines from the report
   * - slack
     - setup/func/ss_100C_1v60 +0.650 ns, u_reg_bank.pointer_active_q[27] to
       u_overlay.burst_total[16]; hold/func/ff_n40C_1v95 +0.134 ns;
       output_setup/func/ss_100C_1v60 +1.800 ns to serdes_data[92];
       recovery +1.521 ns
   * - clocks
     - port_skew line_clk 0.183 ns (at most 0.5), mean arrival 3.37 ns at
       ss_100C_1v60; clock-pin slew 107.2 ps at tt_025C_1v80 (at most 150)
   * - ir
     - drop/VPWR 1.105% (19.9 mV) at u_prf.u_macro, drop/VGND 0.961%
       (17.3 mV), at most 3%
   * - power
     - 119.7 mW on test=workload at tt_025C_1v80, 72.3 mW of it in the
       macros; 100% of 135,078 pins annotated
   * - routing, antenna
     - 0 violations, 0 opens, 0 shorts, 0 nets above met4; 0 antenna nets
   * - drc, lvs
     - 236 KLayout rules, no marker; 0 opens, 0 shorts, 0 port faults
   * - rtl, equiv
     - 232 of 21,018 compare points (the tones' interpolation registers)
       rest on 20,000 random cycles, the rest are proved
   * - mutants, coverage
     - 27 of 30 and 18 of 20 caught; 99.9% of lines and 99.0% of branches

The power and IR figures rest on the SRAMs' typical-only model and the 6 mW
that the specification gives each macro, so they are estimates.

Clock insertion delay (own check)
---------------------------------

.. list-table::
   :header-rows: 1

   * - line_clk at ss_100C_1v60
     - Earliest
     - Latest
     - Skew
   * - 4_3_shift, estimated wires
     - 3.013 ns
     - 3.530 ns
     - 0.200 ns
   * - 6_final, extracted wires
     - 3.123 ns
     - 3.745 ns
     - 0.294 ns

The figures include the 5% late derate of the constraints, as the timer
applies it; without it the latest arrival is about 3.57 ns, still over the
3.5 ns limit and well above the 3.0 ns aim. Skew (0.294 ns against 0.6) and
the tt and ff corners (2.06 and 1.38 ns) pass, and so does ctrl_clk
(1.35 ns, 0.028 ns of skew). The latest sinks are the north band's buffer
flops (u_edge_placer.even_flops_q) at the ends of the trunk. The south band
needs four tree levels below a two-level trunk at the slow corner, and the
extracted trunk wires added about 0.2 ns to the estimate. This was the first
attempt. The next one shortens the trunk's longest branches and lets the
tree builder use larger leaf clusters, judged at the clock stage with
estimated wires before routing again.

Global routing of this layout left 26 tracks of overflow (21 in the south
band, 5 at the PRF-EPB channel's mouth), all on the met4 strap pairs' via
stacks, and detailed routing ended with no violation.

Run F2: make signoff
--------------------

``make signoff`` then ran on the same layout, with nothing to rebuild, in
24 minutes: the sign-off command gave SIGNOFF PASS with 30 checks passed,
record included (the figures lie within 2% of runs/signoff.csv). Of our own
checks, the scan flush and the four-state reset passed and failed their
broken copies, and the clock check failed on the same 3.745 ns as above, so
the target exits with an error, as it must while that miss is open.
