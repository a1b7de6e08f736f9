Run R4: release 1.3, three revisions from a clean checkout
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
4e22543 with an empty build folder, on this machine's 15 cores, from 18:15
to 20:20 UTC (124 minutes). It synthesized the RTL, built the base layout
with its spares and its views, the ECO revision on it, the metal fix on
the ECO revision, their views, and ran the sign-off command and our own
checks on each revision. ``make release`` ran on the same build from 19:00
UTC, beside the last two revisions' sign-off, until 20:41 UTC (100 minutes, shared with the sign-off until 20:20).

A first try at commit 4fea9a8 failed in the
metal fix's patch search, at 18:12 UTC after 40 minutes. Its four attempts
each left tapped drivers of the limit compares with no spare buffer within
their stub's reach, or no patch at all::

    Patch: attempt 1: no buffer in reach behind _22785_ _14444_
    Patch: attempt 2: no buffer in reach behind _22781_ _22784_
    Patch: attempt 3: no buffer in reach behind _12260_ _00771_
    Patch: FAIL pairings still fail after 30 rounds

The search is not repeatable run to run (the equivalence checker's
counterexamples vary with its threads), and a build in the working tree
had fitted on its fourth attempt. The cause was the spare choice, which
placed the gates that tap these xnor2_1 and nand4_1 cells 90 to 100 um
away, where their 40 to 47 fF of limit could not take the wire. Commit
4e22543 made each such gate take a spare within its driver's reach, and
the first patch then fitted, in this tree and in R4.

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
     - SIGNOFF PASS semeru_jtg-metal
     - 30 passed (frozen and electrical included); not applicable:
       rebuilt, levels, faults, record

Our own checks passed on every revision but ``check-counter-timing`` on
the base and the ECO revision, the listed miss of the counter erratum::

    Check: FAIL the counter run did not pass (exit 1, log build/checks/base/bench/counters.log)
    make[1]: *** [Makefile:54: signoff-base] Error 1
    make[1]: *** [Makefile:65: signoff-eco] Error 1

and on the metal fix::

    Check: every error counter counts at its marker word

Lines from the reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Lines from the report
   * - slack
     - setup/func/ss_100C_1v60 +0.94652 ns (base and ECO), +0.94621 ns
       (metal fix), ``g_tone[2].u_tone_nco.accumulator_q[0]`` to
       ``accumulator_q[47]``; hold/func/ff_n40C_1v95 +0.064213 ns from
       ``scan_in[12]`` (metal fix +0.064862); output_setup to
       ``serdes_data[92]`` +2.7981 ns at 40% (ECO and metal fix +1.5121 ns
       at 50%); recovery +2.1717 ns, removal +0.21596 ns
   * - electrical
     - every revision, every corner and mode: 0 pins over; worst
       ``u_prf.u_macro/addr0[0]`` 1.101 ns (at most 1.5) at ss,
       ``u_tb1.u_macro/dout0[11]`` 24.12 fF (at most 27.56)
   * - clocks
     - slew/func/tt_025C_1v80 132.79 ps (at most 150), 0 of 6,847 pins
       over; port_skew line_clk 0.13826 ns (metal fix 0.14097, at most
       0.5)
   * - goals
     - logic_power_mw 38.002 (at most 43), metal fix 38.013;
       die_area_um2 5.1264e+06 (at most 5.15e+06)
   * - ir
     - VPWR 1.0591% (at most 3), 19.1 mV at ``u_prf.u_macro``
   * - frozen (metal fix)
     - base_layers, clock_tree, ports, pins, pin_order, outline, via4 and
       met5: 0 changes each
   * - coverage and mutants
     - lines 99.859%, branches 97.848% (metal fix 99.860%, 97.858%);
       mutants 27 of 30 and 18 of 20 caught

Own checks, from the run's log::

    Check: 6_final ss_100C_1v60 func line_clk, extracted: 6403 sinks, insertion 2.339 to 3.047 ns (+0.047 ns against the 3.00 ns aim), skew 0.462 ns, slew up to 0.598 ns
    Check: 708 free spare gates, 1926 signal pins, 510433 met1 shapes near them
    Check: every signal pin of the free spare gates has an access point clear of other nets' met1
    Check: 16 of 36350 instances touched (0.04%, limit 3%): 0 added, 0 removed, 0 resized, 16 moved
    Check: 56 spares used, each at its place, orientation and master in the ECO; every other instance as in the ECO
    Check: 100 nets changed (limit 200), none a clock or supply net or on met5 or via4
    Check: ss_100C_1v60: worst setup slack 0.940 ns at u_phase_sum.distance_q[10]$_DFFE_PP0P_/D
    Check: ff_n40C_1v95: worst hold slack 0.222 ns at u_reg_bank.error_active_q[157]$_DFFE_PP0P_/D

Against run R3:

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (release 1.2)
     - R4 (release 1.3)
   * - Base setup, hold
     - +1.352, +0.110 ns
     - +0.947, +0.064 ns
   * - Metal fix setup; electrical
     - +0.555 ns; 17 slew and 6 capacitance pins over at ss
     - +0.946 ns; 0 pins over
   * - Line-clock insertion, skew (own check)
     - 3.061, 0.489 ns
     - 3.047, 0.462 ns
   * - Logic power (base)
     - 37.77 mW
     - 38.00 mW
   * - Global-route overflow
     - 40 tracks
     - 40 tracks
   * - Spares; used by the metal fix
     - 720; 79
     - 828; 56 (44 logic, 12 buffers)

Release bars
------------

::

    SIGNOFF PASS semeru_jtg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-metal: 31 passed; not applicable: rebuilt, levels, faults

Every revision passes its release bar, the record included, where run
R3's metal fix failed on its open electrical item.

Not checked
-----------

The setup WNS of the base fell from +1.352 to +0.947 ns with the new
placement, on tone-NCO paths that no change touches, and hold at ff from
+0.110 to +0.064 ns, on a scan input; both stay positive, and neither
was worked on. The global-route aim of 27 tracks stays open.
