Run R11: release 1.10, five levels from a clean checkout
========================================================

A clean checkout of commit ae20b12 with an empty build folder and an
empty HOME ran ``make signoff SIGNOFF_FLAGS=--record`` from 16:03 to
19:07 UTC on 2026-12-28. Its make runs at most three sign-offs at once:
the base and then the metal fix in one chain, the ECO revision beside
them, and the compact derivative's FEC grade and then its 77.76 MHz grade
in a third. At five samples, 30 minutes apart from 16:28 UTC, at least
16 GB of the machine's 48 GB were available.

Release 1.10 holds the same sources and layouts as release 1.9. Every
level's final DEF and netlists are byte-equal to run R10's
(runs/layout_r11.sha256 and runs/layout_r10.sha256 list the same
digests). It differs from release 1.9 in the make's limit on concurrent
sign-offs and in the text of one pending row.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict in run R11
   * - base
     - SIGNOFF PASS semeru_jtg-base, 29 passed
   * - eco
     - SIGNOFF PASS semeru_jtg-eco, 30 passed
   * - metal
     - SIGNOFF PASS semeru_jtg-metal, 30 passed
   * - compact
     - SIGNOFF PASS semeru_jtg-compact, 29 passed
   * - compact-fec
     - SIGNOFF PASS semeru_jtg-compact-fec, 29 passed

Figures from the sign-off reports::

    base         setup +1.239 ns, hold +0.107 ns, logic power 37.73 mW, IR 1.06%, bench 31.7 s
    eco          setup +1.239 ns, hold +0.107 ns, logic power 37.73 mW, IR 1.06%, bench 34.2 s
    metal        setup +1.234 ns, hold +0.107 ns, logic power 37.74 mW, IR 1.06%, bench 24.0 s
    compact      setup +1.829 ns, hold +0.076 ns, logic power 38.72 mW, IR 0.52%, bench 33.2 s
    compact-fec  setup +0.969 ns, hold +0.076 ns, logic power 41.41 mW, IR 0.56%, bench 32.6 s

The make ended with status 2. Every own check passed but the listed miss,
``check-counter-timing`` on the base and ECO revisions (the counter
erratum); no other target of the make failed. The bench faults gave 27 of
27 on the base, 12 of 12 on the metal fix at 12.86 and 12.00 ns, and 4 of
4 on the derivative at both periods. The metal fix's own checks: 68
spares used (55 logic, 13 buffers), 720 left, 123 nets changed (limit
200; the sign-off counts 124 nets routed again), changed logic +1.317 ns
setup at ss_100C_1v60 and +0.192 ns hold at ff_n40C_1v95, clock networks
and their wiring equal to the ECO's. The derivative's own clock check
gives line-clock insertion up to 3.287 ns (aim 3.0, limit 3.5) and skew
0.577 ns (limit 0.6) at ss_100C_1v60; its global-route overflow is 2
tracks (target 0).

Release bars
------------

``make release`` on the same build, from 19:15 to 20:49 UTC (the base,
ECO and FEC-grade bars side by side, then the metal fix's and the
77.76 MHz grade's), exited 0::

    SIGNOFF PASS semeru_jtg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact-fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each bar's record check compared the figures with runs/signoff.csv as
renewed by this run's ``--record``.

CI
--

``bash .ci/run`` on a clean clone of commit dc82e7d (ae20b12 with
records and the releases table renewed), with an empty HOME, from 20:57
to 21:10 UTC on an otherwise idle machine: 15 passed, 0 failed.
