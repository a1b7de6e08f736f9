Run R5: release 1.4, four revisions from a clean checkout
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
e3daa31 with an empty build folder, on this machine's 15 cores, from 22:50
to 00:52 UTC (122 minutes). It synthesized the RTL and the metal fix's
patched copy, built the base layout and its views, the ECO revision on it,
the metal fix from the committed ECO script on the ECO revision, and their
views, and ran the sign-off command and our own checks on each. Beside that
chain it built the compact derivative from the patched copy, with its
views, sign-off and own checks, from 22:50 to 23:27 UTC. ``make release``
followed on the same build from 00:52 UTC. Its four bars run one after
another and take about 35 minutes each, so from 01:30 UTC the derivative's
bar ran by hand beside it, with the command that ``make release`` gives it
and its own output folder, and ``make release`` was stopped before its
last bar, at 02:50 UTC, when the other three had passed.

Release bars
------------

::

    SIGNOFF PASS semeru_jtg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every revision passes its release bar, the record included.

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
   * - compact
     - SIGNOFF PASS semeru_jtg-compact
     - 29 passed (the record's first row written); not applicable:
       frozen, rebuilt, levels, faults, record

Our own checks passed on every revision but ``check-counter-timing`` on the
base and the ECO revision, the listed miss of the counter erratum, so
``make signoff`` ended in its error::

    Check: FAIL the counter run did not pass (exit 1, log build/checks/base/bench/counters.log)
    make[1]: *** [Makefile:70: signoff-base] Error 1
    make[1]: *** [Makefile:82: signoff-eco] Error 1

Lines of the new and changed checks::

    Check: the feed points in signoff/strip_power.toml lie at the ends of every met5 strap
    Check: the feed points in signoff/compact_power.toml lie at the ends of every met5 strap
    Check: the ECO script's inputs check fails the copy with a spare in use and a net renamed
    Check: the timing views agree with the block within 20 ps, table in build/semeru_jtg/compact/reports/views.rpt
    Check: 6_final ss_100C_1v60 func line_clk, extracted: 6403 sinks, insertion 2.412 to 3.115 ns (+0.115 ns against the 3.00 ns aim), skew 0.449 ns, slew up to 0.361 ns
    Check: every error counter counts at its marker word

Byte comparison
---------------

The final DEFs and netlists of the three released revisions are byte for
byte equal to run R4's clean build of release 1.3 (commit 4e22543):

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - ECO
     - Metal fix
   * - ``6_final.def`` and ``final.def``
     - equal
     - equal
     - equal
   * - synthesized netlist
     - equal
     - (the base's)
     - equal

The metal fix is equal too because the repeatable search finds run R4's
patch (run K1), which the committed script now holds. The compact
derivative's final DEF and netlist are equal to those of run C2, built in
the working tree. runs/signoff.csv kept every figure of the base, ECO and
metal fix, and gained the derivative's rows.

Release 1.3 rebuilt
-------------------

Release 1.3's metal fix came from the varying search, so it was built
again from a second clean checkout of 4e22543 (``make metal-views``, then
``make metal-own-checks``) and held to its own checks and to the sign-off's
``equiv``, ``frozen`` and ``electrical``::

    Check: clock networks and their wiring equal those of the ECO
    Check: 56 spares used, each at its place, orientation and master in the ECO; every other instance as in the ECO
    Check: 732 of 828 spares left unused, by region and type in build/semeru_jtg/metal/checks/spares_left.txt
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  frozen       8 of 8 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 180 s

This build's search fitted on its first attempt, and its base, ECO and
metal-fix final DEFs came out equal to run R4's. An earlier try of the
same search, run R4's first, failed on all four attempts, so this equality
was one draw of the search and is not a property of release 1.3.

Not checked
-----------

The compact derivative's global-route overflow stays at 4 tracks against
its target of 0, and its line-clock insertion delay misses the 3.0 ns aim
by 0.115 ns; both are listed. The base's overflow (40 tracks, aim 27) and
its hold margin (+0.064 ns from ``scan_in[12]``) are as in run R4, and
neither was worked on.
