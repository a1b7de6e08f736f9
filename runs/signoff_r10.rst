Run R10: release 1.9, five levels from a clean checkout
=======================================================

A clean checkout of commit 802bfcb with an empty build folder and an
empty HOME ran ``make signoff SIGNOFF_FLAGS=--record`` from 10:13 UTC.
That commit's make ran the five sign-offs side by side once the layouts
were built (about 10:32 UTC). At 10:41 UTC the machine had 1 GB of its
48 GB free, each sign-off's own process holding about 6 GB beside its
tools. The compact derivative's FEC-grade sign-off was stopped by hand to
free memory, but the out-of-memory killer had already ended the metal
fix's sign-off in its placement check. The other three ran to their ends,
and every own check ran. The make ended at 12:41 UTC with exit status 2. Commit
e883ebd lets at most three sign-offs run at once.

Release 1.9 mends POINTER after a stop on a frame's last word in the
metal fix and the derivative, and the derivative's FRAME_COUNT there too.
The base and ECO layouts are byte-equal to run R9's. The metal fix comes
from a new ECO script (68 spares), and the derivative from a new run.
runs/layout_r10.sha256 holds the digests.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict in run R10
   * - base
     - SIGNOFF PASS semeru_jtg-base, 29 passed
   * - eco
     - SIGNOFF PASS semeru_jtg-eco, 30 passed
   * - compact
     - SIGNOFF PASS semeru_jtg-compact, 29 passed
   * - metal
     - not signed off: the sign-off was killed for memory after lock,
       design, size, structure, equiv, crossings and placement had passed
   * - compact-fec
     - not signed off: stopped by hand during its run

The metal fix's and the FEC grade's layouts in run R10 are byte-equal to
those of a development build from the same sources. On that build,
``signoff run --only slack,electrical`` passed both: metal fix setup
+1.234 ns and hold +0.107 ns; FEC grade setup +0.969 ns and hold
+0.076 ns. The metal fix's own checks passed on both builds (changed logic
+1.317 ns setup at ss and +0.192 ns hold at ff; 123 nets changed; 68
spares used, 720 left; clock networks equal to the ECO's). These runs are
partial. They sign nothing off.

Figures of the three levels that passed::

    base     setup +1.239 ns, hold +0.107 ns, logic power 37.73 mW, IR 1.06%, bench 37.8 s
    eco      setup +1.239 ns, hold +0.107 ns, logic power 37.73 mW, bench 32.5 s
    compact  setup +1.829 ns, hold +0.076 ns, logic power 38.72 mW, IR 0.52%, bench 32.5 s

Every own check passed but the listed miss, ``check-counter-timing`` on
the base and ECO revisions. The bench faults gave 27 of 27 on the base,
12 of 12 on the metal fix and 4 of 4 on the derivative. The base's bench
took 37.8 s of its 40 s under the load of five sign-offs. The
derivative's global-route overflow is 2 tracks (target 0). Its line-clock
insertion delay is at most 3.287 ns (aim 3.0, limit 3.5), with a skew of
0.577 ns (limit 0.6) in our own clock check.
