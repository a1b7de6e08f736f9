Runs F3 and R1: whole sign-off of both revisions
================================================

Run F3
------

The first whole sign-off of the C3 layout (``signoff run`` with every
group, ``--out build/signoff_full``) ended in SIGNOFF FAIL on two checks:

- ``clocks``: slew/func/tt_025C_1v80 326.92 ps (at most 150) at
  ``u_frame_seq.front_s1[2]$_DFF_PP0_/CLK``; 4,524 of 6,807 pins over.
  Fixed in run C4 (``runs/clock_c1.rst``).
- ``record``: excepted_endpoints 16,660, recorded as 16,662, since the
  record was from run F2's layout. Renewed in run R1.

Run R1: ``make signoff`` from a clean checkout
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
13a1f4a with an empty build folder, on this machine's 15 cores, from
01:32 to 02:24 UTC. It synthesized the RTL, built the base layout and its
views, built the ECO revision on that layout with its views, and ran the
sign-off command and our own checks on each revision. The make ended with
exit 0, and runs/signoff.csv is the record that it wrote for both
revisions. The base's floorplan and utilization check (``check-floorplan``
and its broken-copy test), which the make target did not yet include, was
run on the same build right after it and passed; the target now runs it.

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
   * - slack
     - setup/func/ss_100C_1v60 +0.58694 ns,
       ``g_tone[0].u_tone_nco.slope_q[1]`` to ``interpolation_q[6]``
       (ECO +0.58692); hold/func/ff_n40C_1v95 +0.094714 ns,
       ``u_tb2.p0_rdata[22]`` to ``u_tb2.p0_rdata[24]/SCD`` (ECO
       +0.094805); hold/func/ss_100C_1v60 +0.50872 ns;
       output_setup/func/ss_100C_1v60 +2.6324 ns to ``serdes_data[104]``
       at 40% (ECO +1.3465 ns at 50%); output_hold/func/ff_n40C_1v95
       +0.42387 ns to ``scan_out[12]``; recovery/func/ss_100C_1v60
       +2.4858 ns; removal/func/ff_n40C_1v95 +0.10566 ns;
       setup/shift/ss_100C_1v60 +21.264 ns
   * - clocks
     - slew/func/tt_025C_1v80 128.48 ps (at most 150),
       ``u_profile_player.prf_addr[0]``, 0 of 6,807 pins over;
       port_skew/func/ss_100C_1v60/line_clk 0.152 ns (at most 0.5),
       mean arrival 2.688 ns
   * - electrical
     - 0 pins over at any corner; worst slew 1.285 ns at
       ``u_prf.u_macro/addr0[6]`` (held to the SDC's 1.5 ns)
   * - ir
     - drop/VPWR 1.1188% (20.1 mV) at ``u_prf.u_macro``, drop/VGND
       1.0058% (18.1 mV), at most 3%
   * - power
     - 123 mW on test=workload, mode func, tt_025C_1v80; 100% of 138,268
       pins annotated
   * - routing, antenna
     - 0 violations, 0 opens of 35,190 nets, 0 shorts, 0 nets above
       met4; 0 antenna nets
   * - drc, lvs
     - 236 KLayout rules, no marker; 0 opens, 0 shorts, 0 port faults
   * - frozen (ECO)
     - ports, clock_tree, logic and outline: 0 changes each against the
       base's final DEF
   * - equiv, rtl
     - 6,807 of 6,807 registers proved equal to the synthesized netlist;
       6,575 of 6,807 (ECO 6,593) proved equal to the RTL, the rest on 64
       random runs of 20,000 cycles with 0 differences
   * - goals
     - bench_line_mbps 2,488.3 (at least 2,488), macro_area_um2 1.9918e6
       (at least 1.99e6), die_area_um2 5.1264e6 (at most 5.15e6)

The power and IR figures rest on the SRAMs' typical-only model and the
6 mW that the specification gives each macro, so they are estimates.

Release bars
------------

Right after the make, ``make release`` ran ``signoff run --release`` on
each revision in the same checkout and build, with the record just
written (02:25 to 03:08 UTC):

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
   * - base
     - SIGNOFF PASS semeru_jtg-base: 30 passed (record included, 16 of 16
       figures within 2%); not applicable: frozen, rebuilt, levels, faults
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
     - 2.433 to 3.072 ns, skew 0.383 ns (limit 3.5 ns and 0.6 ns)
     - 2.433 to 3.072 ns, skew 0.383 ns
   * - scan flush
     - 16 chains shift in their lengths over 4,599 cycles
     - the same
   * - four-state reset
     - every control and SerDes output known after reset
     - the same
   * - hand-off views (``check-views``)
     - 258 LEF pins match the DEF; every Liberty port figure within
       20 ps of the block at each corner (worst 7.3 ps)
     - the same, markers on the south edge
   * - ECO against the base (``eco-checks``)
     - -
     - clock networks equal; 16 of 34,201 instances touched (0.05%,
       limit 3%); floorplan targets met
   * - floorplan and utilization (run after the make)
     - 45.6% at the start, core 5,030.10 x 1,006.40 um; targets met
     - -

Each own check also ran on its broken copies in the same run and failed
them, as it must.

Timing margins of the base, besides the report lines above, read with our
timer on the views' SPEF in functional mode: worst input path setup
+5.255 ns at ss_100C_1v60 (``cfg_in_valid``), hold +0.195 ns at
ff_n40C_1v95 (``scan_in[2]``).
