Run R2: release 1.1, both revisions signed off from a clean checkout
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
f9c7e0e with an empty build folder, on this machine's 15 cores, from 05:26
to 06:15 UTC. It synthesized the RTL, built the base layout and its views,
built the ECO revision on that layout with its views, and ran the sign-off
command and our own checks on each revision. The make ended with exit 0,
and runs/signoff.csv is the record that it wrote for both revisions.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Checks
   * - base
     - SIGNOFF PASS semeru_jtg-base
     - 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       (record wrote the figures)
   * - eco
     - SIGNOFF PASS semeru_jtg-eco
     - 30 passed (frozen included); not applicable: rebuilt, levels,
       faults, record (record wrote the figures)

Lines from the reports (base; the ECO's are the same unless given):

.. list-table::
   :header-rows: 1

   * - Check
     - Lines from the report
   * - goals
     - logic_power_mw 37.499 (at most 43), bench_line_mbps 2,488.3 (at
       least 2,488), macro_area_um2 1.9918e6 (at least 1.99e6),
       die_area_um2 5.1264e6 (at most 5.15e6)
   * - power
     - 109.8 mW on test=workload, mode func, tt_025C_1v80; 100% of 142,016
       pins annotated
   * - slack
     - setup/func/ss_100C_1v60 +1.334 ns, ``u_edge_placer.word_q[0]`` to
       ``epb_p1_addr[8]``; hold/func/ff_n40C_1v95 +0.063178 ns,
       ``u_tb2.p0_rdata[15]`` to ``u_tb2.p0_rdata[22]/SCD``;
       hold/func/ss_100C_1v60 +0.3975 ns; output_setup/func/ss_100C_1v60
       +2.8048 ns to ``serdes_data[92]`` at 40% (ECO +1.5188 ns at 50%);
       output_hold/func/ff_n40C_1v95 +0.43665 ns to ``scan_out[6]``;
       recovery/func/ss_100C_1v60 +3.4935 ns; removal/func/ff_n40C_1v95
       +0.20981 ns; setup/shift/ss_100C_1v60 +22.001 ns
   * - clocks
     - slew/func/tt_025C_1v80 130.28 ps (at most 150),
       ``u_overlay.extra_decrement``, 0 of 6,807 pins over;
       port_skew/func/ss_100C_1v60/line_clk 0.154 ns (at most 0.5), mean
       arrival 2.602 ns; ctrl_clk 0.054 ns (at most 0.6)
   * - electrical
     - 0 pins over at any corner; worst slew 1.258 ns at
       ``u_prf.u_macro/addr0[0]`` (held to the SDC's 1.5 ns)
   * - ir
     - drop/VPWR 1.0558% (19 mV) at ``u_prf.u_macro``, drop/VGND
       0.88433% (15.9 mV), at most 3%
   * - crossings
     - 0 unlisted; qualified/``u_cmd_fifo.g_memory[*].word_q`` 16,680
       crossings
   * - routing, antenna
     - 0 violations, 0 opens of 36,294 nets, 0 shorts, 0 nets above met4;
       0 antenna nets
   * - drc, lvs
     - 236 KLayout rules, no marker; 0 opens, 0 shorts, 0 port faults
   * - frozen (ECO)
     - ports, clock_tree, logic and outline: 0 changes each against the
       base's final DEF
   * - equiv, rtl
     - 6,807 of 6,807 registers proved equal to the synthesized netlist;
       6,574 of 6,807 proved equal to the RTL, the rest on 64 random runs
       of 20,000 cycles with 0 differences
   * - mutants, coverage
     - 27 of 30 and 18 of 20 caught, the same survivors as release 1.0;
       99.9% of lines and 97.8% of branches

The power and IR figures rest on the SRAMs' typical-only model and the
6 mW that the specification gives each macro, so they are estimates.

Release bars
------------

Right after the make, ``make release`` ran ``signoff run --release`` on
each revision in the same checkout and build, with the record just
written (06:16 to 07:02 UTC):

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
   * - base
     - SIGNOFF PASS semeru_jtg-base: 30 passed (record included);
       not applicable: frozen, rebuilt, levels, faults
   * - eco
     - SIGNOFF PASS semeru_jtg-eco: 31 passed (frozen and record
       included); not applicable: rebuilt, levels, faults

Own checks in the same run
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - clock trees (``check-clocks``), line_clk at ss_100C_1v60,
       extracted
     - 2.320 to 3.036 ns, skew 0.472 ns (limit 3.5 ns and 0.6 ns, aim
       3.2 ns)
     - the same
   * - the same, estimated after the tree (4_3_shift)
     - 2.197 to 3.018 ns, skew 0.591 ns
     - -
   * - scan flush
     - 16 chains shift in their lengths over 4,599 cycles
     - the same
   * - four-state reset
     - every control and SerDes output known after reset
     - the same
   * - hand-off views (``check-views``)
     - 258 LEF pins match the DEF; every Liberty port figure within
       20 ps of the block at each corner (worst 6.9 ps)
     - the same, markers on the south edge
   * - floorplan and utilization
     - 45.6% at the start, core 5,030.10 x 1,006.40 um; targets met
     - the same, markers on the south edge's east 400 um
   * - ECO against the base (``eco-checks``)
     - -
     - clock networks equal; 16 of 35,352 instances touched (0.05%,
       limit 3%); 7 SRAMs at their base place and orientation

Each own check also ran on its broken copies in the same run and failed
them, as it must. The estimated skew after the tree (0.591 ns) is the
figure before routing and the leaf pads; the routed layout reads 0.472 ns.

The sign-off's timing tables (``timing/func/CORNER/sta.tsv``) give the
input paths, which its report folds into setup and hold: worst input setup
+4.993 ns at ss_100C_1v60 (``cfg_in_valid``) and worst input hold
+0.202 ns at ff_n40C_1v95 (``scan_in[12]``). Release 1.0 read +5.255 ns
and +0.195 ns with our own timer.

Release 1.0 against release 1.1
-------------------------------

==============================  ===========  ===========
Figure (base)                   Release 1.0  Release 1.1
==============================  ===========  ===========
power_mw                        123.032      109.797
logic_power_mw                  50.737       37.499
clock_power_mw                  20.212       18.191
sequential_power_mw             23.114       11.587
combinational_power_mw          7.411        7.721
setup slack, ss (ns)            +0.587       +1.334
hold slack, ff (ns)             +0.095       +0.063
SerDes outputs, 40% (ns)        +2.632       +2.805
input setup, ss (ns)            +5.255       +4.993
line_clk insertion, ss (ns)     3.072        3.036
line_clk skew, ss (ns)          0.383        0.472
clock-pin slew, tt (ps)         128.5        130.3
cell area (um2)                 416,482      430,244
global-route overflow           13           27
==============================  ===========  ===========

Setup and hold slack in ns at every corner and mode (base, sign-off's
figures; the ECO's are equal):

=========================  ===========  ===========
Check                      Release 1.0  Release 1.1
=========================  ===========  ===========
setup, func, ss_100C_1v60  +0.587       +1.334
setup, func, tt_025C_1v80  +4.052       +4.442
setup, func, ff_n40C_1v95  +4.639       +4.894
setup, shift, ss_100C_1v60 +21.264      +22.001
setup, shift, tt_025C_1v80 +22.622      +23.012
setup, shift, ff_n40C_1v95 +23.209      +23.464
hold, func, ss_100C_1v60   +0.381       +0.397
hold, func, tt_025C_1v80   +0.176       +0.134
hold, func, ff_n40C_1v95   +0.095       +0.063
hold, shift, ss_100C_1v60  +0.509       +0.397
hold, shift, tt_025C_1v80  +0.190       +0.134
hold, shift, ff_n40C_1v95  +0.095       +0.063
=========================  ===========  ===========

The pins, the SerDes pins' spread along the north edge and the scan chains
(15 chains of 423 or 424 flops on ``line_clk``, one of 455 on ``ctrl_clk``)
are those of release 1.0 (the pin places of the two base DEFs are equal);
the floorplan check and the scan flush passed on
both revisions.

Registers and clock gates by unit in release 1.1 (run L0 has release
1.0's):

   ================  =========  ===========  ==========  ===========  ========
   Unit              Registers  Internal mW  Full clock  Clock share  Gates mW
   ================  =========  ===========  ==========  ===========  ========
   u_edge_placer     609        2.435        609         0.925        0.000
   u_frame_seq       2033       2.096        497         0.255        0.901
   u_overlay         540        1.073        316         0.542        0.075
   g_tone[1]         278        1.054        278         0.925        0.624
   g_tone[0]         278        1.008        278         0.925        0.604
   u_reg_bank        1188       0.593        160         0.135        0.448
   u_profile_player  299        0.453        131         0.406        0.044
   u_phase_sum       124        0.429        124         0.925        0.000
   u_marker_out      102        0.347        102         0.925        0.000
   u_cfg_port        129        0.235        97          0.494        0.000
   u_cmd_fifo        324        0.186        60          0.155        0.156
   u_rsp_fifo        324        0.181        60          0.152        0.160
   u_epb             33         0.115        33          0.912        0.000
   u_epa             33         0.115        33          0.912        0.000
   u_prf             99         0.109        35          0.354        0.000
   u_line_reset      2          0.006        2           1.000        0.000
   u_tb1             33         0.005        1           0.041        0.000
   u_tb0             33         0.005        1           0.041        0.000
   u_tb2             33         0.004        1           0.037        0.000
   u_ctrl_reset      2          0.004        2           0.643        0.000
   u_tb3             33         0.004        1           0.036        0.000
   g_tone[2]         278        0.000        0           0.000        0.112
   ================  =========  ===========  ==========  ===========  ========

Release 1.0 still builds from its commit: ``make layout views eco-views``
on a clean checkout of 13a1f4a gave final DEFs, netlists and LEF of both
revisions byte for byte equal to run R1's, and a base GDS that KLayout's
layout compare finds identical (its header dates differ).
