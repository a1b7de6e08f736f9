Run R9: release 1.8, five levels from a clean checkout
======================================================

A clean checkout of commit 5922528 with an empty build folder and an
empty HOME ran ``make signoff SIGNOFF_FLAGS=--record`` on this machine's
15 cores from 03:48 UTC. It synthesized the RTL and the metal fix's patched
copy, built the base layout, the ECO revision on it and the metal fix from
the committed ECO script, with their views, and beside them the compact
derivative's layout and views. It ran the base's sign-off and our own
checks, and the derivative's sign-off at both grades and its own checks.

The base's sign-off ran from 04:09 to 05:03 UTC, its layout rule check
the whole of that time,
so the make's chain of the ECO and metal-fix sign-offs, one after the
other, would have run until about 07:10 UTC. At 05:09 UTC, with the
base's own checks still running, the make's recipe shell was stopped, and
its two remaining targets were started side by side on the same build:
``make signoff-eco SIGNOFF_FLAGS='--record -j 6'`` and ``make
signoff-metal SIGNOFF_FLAGS='--record -j 6'``. The base's checks and the
derivative's chain ran on to their ends. The ECO revision's sign-off
ran from 05:10 to 06:06 UTC and its checks to 06:08; the metal fix's
sign-off to 06:06 and its checks to 06:13. The base's checks ended at
05:19 and the derivative's chain at 05:35. No ``make release`` was run:
the release bars would have taken about an hour more.

This release changed the RTL of the metal fix and the derivative, the
constraints (the SRAM pins' margins), the sign-off configurations of the
three levels with the ECO revision's interface, CI, the floorplan check,
the metal fix's splice and its ECO script, so every level was laid out
again.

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
     - 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   * - compact
     - SIGNOFF PASS semeru_jtg-compact
     - 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed but the listed miss: ``check-counter-timing`` of
the base and the ECO revision, whose B1 and B2 counters count at the error
frame's start (the erratum). The makes' only errors were these and the
targets that carry them, and the recipe shell that was stopped::

    make[2]: *** [flow/bench.mk:57: check-counter-timing] Error 1
    make[1]: *** [Makefile:81: signoff-base] Error 1
    make: *** [Makefile:63: signoff] Killed
    make[1]: *** [flow/bench.mk:57: check-counter-timing] Error 1
    make: *** [Makefile:96: signoff-eco] Error 1

The metal fix's target and the derivative's chain ended without an error.
The broken copies and the new checks::

    Check: the bench fails all 27 broken copies (timeout_hold range_high register_decode active_reset ...)
    Check: the bench fails all 11 broken copies (metal_b1_count_late metal_b2_count_late metal_b1_limit_late ...)
    Check: the bench fails all 2 broken copies (compact_frame_count compact_profile_lead)
    Check: the margin generator fails the broken flop
    Check: the early sign-off fails the SerDes budget at 40%
    Check: the floorplan check fails both broken copies
    Check: 68 spares used, each at its place, orientation and master in the ECO; every other instance as in the ECO
    Check: 123 nets changed (limit 200), none a clock or supply net or on met5 or via4
    Check: ss_100C_1v60: worst setup slack 0.311 ns at u_reg_bank.rsp_data_q[5]$_DFFE_PP0P_/D
    Check: ff_n40C_1v95: worst hold slack 0.192 ns at u_frame_seq.ptr_event_word[2]$_DFF_PP0_/D
    Check: 16 of 36452 instances touched (0.04%, limit 3%): 0 added, 0 removed, 0 resized, 16 moved
    Check: profile_player differs from release 1.4's on purpose and is not proved
    Check: tone_nco equals release 1.4's from reset at every depth, closed by induction (7 s)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Metal fix
     - Compact, 77.76 MHz / FEC grade
   * - Setup WNS at ss_100C_1v60
     - +1.239 ns (run R8: +0.947)
     - +0.696 ns at ``rsp_data_q[5]``, through the fix's spares (run R8: +0.946)
     - +1.787 / +0.927 ns (run R8: +1.860 / +1.000)
   * - Hold at ff_n40C_1v95
     - +0.107 ns at an SRAM ``din0`` pin (run R8: +0.064 at ``scan_in[12]``)
     - +0.107 ns, the base's path
     - +0.067 ns at an SRAM ``din0`` pin (run R8: +0.116)
   * - Global-route overflow
     - 17 tracks (run R8: 40)
     - routes changed nets only
     - 4 tracks (run R8: 2)
   * - Line-clock insertion, latest at ss, and skew
     - 3.001 and 0.450 ns
     - the ECO's tree
     - 3.107 and 0.404 ns
   * - Logic power on the workload
     - 37.73 mW (run R8: 38.00)
     - 37.74 mW (run R8: 38.01)
     - 38.94 / 41.64 mW (run R8: 39.06 / 41.76)
   * - Twelve bench runs (``rtl_simulation_s``)
     - 34.4 s
     - 25.4 s
     - 25.9 / 35.8 s

The bench runs' seconds rose with the machine's load: the derivative's
chain, the base's sign-off and CI ran side by side, and every figure is
under the 40 s allowed. The worst hold path of the base and the derivative
now ends at an SRAM data pin, whose 0.55 ns hold uncertainty carries the
0.50 ns margin (integration notes, section SRAM input timing).

Layout digests
--------------

runs/layout_r9.sha256 holds the digests of this run's final DEFs and
netlists, written by ``scripts/layout_digest.sh``; release 1.7's
(runs/layout_r7.sha256) no longer apply, since every level was laid out
again.

CI
--

``env -u HOME bash .ci/run`` on a clean checkout of commit 5922528, from
04:42 UTC beside this run: 15 passed, 0 failed, in 1,175 seconds. An
earlier clean checkout of the same sources less the metal fix's new script
took 963 seconds, also beside other work.
Again on a clean checkout of 025934a, whose commits after 5922528 change
documents and records only, on an otherwise idle machine, from 06:14 UTC:
15 passed, 0 failed, in 869 seconds.
