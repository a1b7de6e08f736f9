Run R12: release 1.11, five levels from a clean checkout
========================================================

A clean checkout of commit 16ad03a with an empty build folder and an empty
HOME ran ``make signoff SIGNOFF_FLAGS=--record`` from 01:51 to 03:14 UTC on
2026-12-30, at most three sign-offs at once as in run R11. At a sample at
02:19 UTC, 24 GB of the machine's 48 GB were available; CI ran beside it
from 02:19 to 02:38.

Release 1.11 mends FRAME_COUNT in the metal fix (run M3) and keeps its
profile-read erratum, which the spares can't carry (run D3). The base, ECO
and compact derivative's final DEFs and netlists are byte-equal to run
R11's; only the metal fix's four digests differ (runs/layout_r12.sha256
against runs/layout_r11.sha256). The metal fix's final DEF and netlists
are byte-equal to run M3's build in the working tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict in run R12
   * - base
     - SIGNOFF PASS semeru_jtg-base, 28 passed
   * - eco
     - SIGNOFF PASS semeru_jtg-eco, 29 passed
   * - metal
     - SIGNOFF PASS semeru_jtg-metal, 29 passed
   * - compact
     - SIGNOFF PASS semeru_jtg-compact, 28 passed
   * - compact-fec
     - SIGNOFF PASS semeru_jtg-compact-fec, 28 passed

Each level counts one pass fewer than in run R11 because the sign-off
found no locked limits beside the clean checkout and reported its lock
group not applicable. The lock group, run alone on the working tree at
commit 8639e95 (whose locked files 16ad03a keeps), passed at all five
levels, and CI's sign-off on a clean clone of 16ad03a passed it too.

Figures from the sign-off reports::

    base         setup +1.239 ns, hold +0.107 ns, logic power 37.73 mW, IR 1.06%, clock-pin slew 132.47 ps
    eco          setup +1.239 ns, hold +0.107 ns, logic power 37.73 mW, IR 1.06%, clock-pin slew 132.47 ps
    metal        setup +1.215 ns, hold +0.107 ns, logic power 37.74 mW, IR 1.06%, clock-pin slew 133.23 ps
    compact      setup +1.829 ns, hold +0.076 ns, logic power 38.72 mW, IR 0.52%, clock-pin slew 138.59 ps
    compact-fec  setup +0.969 ns, hold +0.076 ns, logic power 41.41 mW, IR 0.56%, clock-pin slew 138.59 ps

The metal fix's coverage is 99.86% of lines and 98.35% of branches, its
mutant draws 90% and 90%. Its clock-pin slew rose from 132.47 ps to
133.23 ps at ``u_frame_seq.ptr_event_valid`` (limit 150 ps), although its
clock networks and their wiring equal the ECO's: the new signal wiring
couples to a clock net there.

The make's recipe ended with status 1 (``build/signoff_ended``), so make
exited 2. Every own check passed but the listed miss,
``check-counter-timing`` on the base and ECO revisions (the counter
erratum); no other target of the make failed. The bench faults gave 27 of
27 on the base, 14 of 14 on the metal fix and 1 of 1 on the derivative, each at the periods that
its entry names. The metal
fix's own checks: clock networks and their wiring equal to the ECO's, 100
spares used (71 logic, 29 buffers) at their ECO places and masters, 688 of
828 left, 168 nets changed (limit 200), none a clock or supply net or on
via4 or met5; the changed logic's 1,505 endpoints give setup +0.859 ns and
hold +0.740 ns at ss_100C_1v60, setup +8.525 ns and hold +0.161 ns at
ff_n40C_1v95. Its line clock: insertion up to 3.001 ns, skew 0.440 ns at
ss_100C_1v60 (extracted).

The mend on the bench
---------------------

In the working tree, release 1.10's metal-fix RTL (``rtl/`` with the
metal fix's patch of ae20b12) under this release's patched bench failed
``limits`` at 12.86 and 12.00 ns, seed 1, with "frame count from word 0 of
frame 1: FRAME_COUNT 1 in sequencer word 0 of frame 1, dated by EVENTS[0],
expected FRAME_COUNT 2", and passed ``collision`` at both periods. This
release's metal-fix RTL passes both, in run R12's bench group and as the
unbroken run of the broken copy ``metal_frame_count``.

First try
---------

A first clean checkout, of commit 8639e95, ran the same make from 00:11 to
01:33 UTC. All five levels gave SIGNOFF PASS with the same figures and
layouts as above, but our ``check-compact-rtl`` failed: it still listed
``frame_seq`` as changed on purpose in the derivative, whose
``frame_seq.sv`` is now the metal fix's file. Commit 16ad03a drops it from
the list, and this run is the whole make again on that commit.

Release bars
------------

``make release`` on the same build, from 03:16 to 03:59 UTC (the base,
ECO and FEC-grade bars side by side, then the metal fix's and the
77.76 MHz grade's), exited 0::

    SIGNOFF PASS semeru_jtg-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact-fec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Each bar's record check compared the figures with runs/signoff.csv as
renewed by this run's ``--record``. As in the sign-off, the lock group was
not applicable beside the clean checkout.

CI
--

``bash .ci/run`` on a clean clone of commit 16ad03a, with an empty HOME,
from 02:19 to 02:38 UTC beside the sign-off's last level: 15 passed, 0
failed, its lock group included.
