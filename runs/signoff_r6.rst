Run R6: release 1.5, five levels from a clean checkout
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
e28f0c7 with an empty build folder, on this machine's 15 cores with an
empty HOME, from 05:11 to 07:23 UTC (132 minutes). It synthesized the RTL
and the metal fix's patched copy, built the base layout and its views, the
ECO revision on it, the metal fix from the committed ECO script on the ECO
revision, and their views, and ran the sign-off command and our own checks
on each. Beside that chain it built the compact derivative once, from its
own copy of the sources at the FEC grade, with its views of both grades,
signed that one layout off as ``semeru_jtg-compact-fec`` and as
``semeru_jtg-compact`` and ran its own checks, from 05:11 to 06:32 UTC (81
minutes). ``make release`` ran on the same build from 07:20 UTC, to 08:39
UTC (79 minutes), and ended with exit 0. It started while the metal fix's
last sign-off check and its own checks were still running: every layout and
view was built by then, and each bar reads the record at its start, which
the metal fix's run rewrote only at its end, before the second wave of bars
began.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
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
   * - compact-fec
     - SIGNOFF PASS semeru_jtg-compact-fec
     - 29 passed (the record's first row written); not applicable:
       frozen, rebuilt, levels, faults, record
   * - compact
     - SIGNOFF PASS semeru_jtg-compact
     - 29 passed (the record's rows renewed for release 1.5's layout); not
       applicable: frozen, rebuilt, levels, faults, record

Our own checks passed on every level but two, so ``make signoff`` ended in
its error::

    Check: FAIL the counter run did not pass (exit 1, log build/checks/base/bench/counters.log)
    Check: FAIL the counter run did not pass (exit 1, log build/checks/eco/bench/counters.log)
    build/semeru_jtg/metal/checks/tests/constraints/func.sdc: no line 'set line_period'
    make[4]: *** [flow/metal_checks.mk:167: test-metal-slack-check] Error 1

The first two are ``check-counter-timing`` on the base and the ECO
revision, the listed miss of the counter erratum. The third is a fault of
ours: this release made the shared functional constraints set the line
period only where a grade's SDC has not (``if {![info exists
line_period]}``), and the generator of the metal fix's broken constraints
looked for the line unindented, so ``test-metal-slack-check`` stopped
before it ran and the metal fix's later own checks were skipped. The
generator now finds the indented line (commit 53602ee), and with
that one file copied into the run's checkout ``make metal-checks`` and
``make check-counter-timing-metal`` ran again on the run's build from
07:29 UTC, and passed::

    Check: ss_100C_1v60: setup and hold slack of the changed logic not negative
    Check: ff_n40C_1v95: setup and hold slack of the changed logic not negative
    Check: the slack check fails the constraints with short clock periods
    Check: every error counter counts at its marker word

Lines of the derivative's new and changed checks::

    Check: the outline and all 346 pin shapes of build/semeru_jtg/compact/final.def are release 1.4's
    Check: the fixed-pin check fails a copy with test_mode moved by 3.4 um
    Check: the timing views agree with the block within 20 ps, table in build/semeru_jtg/compact/reports/views.rpt
    Check: the timing views agree with the block within 20 ps, table in build/semeru_jtg/compact/reports/views_fec.rpt
    Check: 6_final ss_100C_1v60 func line_clk, extracted: 6403 sinks, insertion 2.434 to 3.137 ns (+0.137 ns against the 3.00 ns aim), skew 0.446 ns, slew up to 0.532 ns
    Check: 1024 B3 error frames for a limit of 1024, none after frame 1023    (at 12.86 ns and at 12.00 ns)
    Check: every error counter counts at its marker word                      (at 12.86 ns and at 12.00 ns)

The derivative's sequential RTL check landed while this run was going
(commits 166f9ef to 6608275), after its checkout, so the run's
``make compact-checks`` did not include it. It ran on its own in the
working tree of commit 6608275, whose derivative sources are those of this
run (the derivative's own patch is empty in both)::

    Check: tone_nco equals release 1.4's from reset at every depth, closed by induction (8 s)
    Check: the synthesized tone_nco equals release 1.4's RTL from reset, registers free (the equivalence check, 2 s)
    Check: both proofs fail the mutant, the RTL proof with a counterexample of depth 8 cycles and the equivalence check of its netlist with a witness of 14 frames
    Check: the testbench's tones run at 12.86 ns passes the mutant, as expected
    Check: the testbench's tones run at 12.0 ns passes the mutant, as expected
    Check: the testbench's workload run at 12.86 ns passes the mutant, as expected
    Check: the testbench's workload run at 12.0 ns passes the mutant, as expected

The two grades on the one layout, from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - 77.76 MHz (12.86 ns)
     - FEC grade (12.00 ns)
   * - Setup at ss, worst
     - +1.860 ns, ``serdes_data[0]``
     - +1.000 ns, ``serdes_data[0]``
   * - Setup at ss, between registers
     - +2.071 ns, tone 1's amplitude product
     - +1.211 ns, the same path
   * - Hold at ff
     - +0.116 ns
     - +0.116 ns
   * - Recovery, removal
     - +3.249 ns, +0.435 ns
     - +2.389 ns, +0.435 ns
   * - Logic power (tt, sustained workload)
     - 39.05 mW of 111.37 mW
     - 41.76 mW of 119.74 mW
   * - IR drop, worst rail
     - 0.516% (9.3 mV), SRAMs at 6 mW
     - 0.556% (10.0 mV), SRAMs at 6.5 mW
   * - Throughput (``bench_line_mbps``)
     - 2,488.34 Mb/s
     - 2,666.67 Mb/s

The worst setup path of each grade is in runs/compact_r6_paths.txt. At
both it is the SerDes output ``serdes_data[0]``, whose flop's clock
arrives at 2.79 ns, 0.90 ns of it in the delay pads that balance its
north tap against the latest taps. ``make compact-headroom`` on this run's
layout and the sign-off's extracted wires gave::

    Headroom: line_clk at 12.00 ns, worst setup slack +0.999 ns at ss_100C_1v60
    Headroom: line_clk at 11.20 ns, worst setup slack +0.199 ns at ss_100C_1v60
    Headroom: line_clk at 11.00 ns, worst setup slack -0.001 ns at ss_100C_1v60
    Headroom: line_clk at 10.90 ns, worst setup slack -0.101 ns at ss_100C_1v60

so the FEC grade's setup would reach zero at about 11.0 ns (90.9 MHz).

Release bars
------------

One ``make release``, three bars side by side and then two, each on five
threads::

    SIGNOFF PASS semeru_jtg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact-fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first wave took 44 minutes and the second 35. Every level passes its
release bar, the record included.

Byte comparison
---------------

The final DEFs and netlists of the three released revisions are byte for
byte equal to run R5's clean build of release 1.4 (commit e3daa31):

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - ECO
     - Metal fix
   * - synthesized netlist
     - equal
     - (the base's)
     - equal
   * - final DEF
     - equal
     - equal
     - equal

The derivative's final DEF is byte-equal to the one built in the working
tree at eight threads (run F2's kept layout) and to try J's at four
threads, and its pin table equals release 1.4's. A clean checkout of
release 1.4's commit e3daa31 built its derivative again during this
release, and its final DEF and netlist were byte-equal to run R5's.

Not run here: the CI steps (``bash .ci/run`` ran on a clean checkout of
commit 6608275, 7 passed, 0 failed).
