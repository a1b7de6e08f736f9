Run R7: release 1.6, five levels from a clean checkout
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
ad6c94d with an empty build folder, on this machine's 15 cores with an
empty HOME, from 10:33 to 12:40 UTC (128 minutes). It
synthesized the RTL and the metal fix's patched copy, built the base
layout and its views, the ECO revision on it, the metal fix from the
committed ECO script on the ECO revision, and their views, and ran the
sign-off command and our own checks on each, the broken copies of the
testbench included. Beside that chain it built the compact derivative
once, signed its layout off at both grades and ran its own checks, the
sequential RTL check included, from 10:33 to 11:58 UTC. ``make release``
ran on the same build from 13:34 to 14:39 UTC and ended
with exit 0. A first ``make release``, started by the stamp
that ``make signoff`` left at 12:40, passed its first three bars (base 30,
ECO 31, FEC grade 30) and was cut short at about 13:30, when the machine's
disk filled with this session's other builds beside the second wave: the
metal fix's bar reported ``power``, ``ir`` and ``drc`` as errors, and the
derivative's 77.76 MHz bar crashed writing a proof file. We freed the disk and
ran the whole ``make release`` again, uninterrupted, on the same build.

This release changed the testbench, the model, the metal fix's patches to
them and the macros' simulation model, and no RTL, constraint, setting or
layout (runs/bench_t1.rst).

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

Every own check passed but the listed miss, the metal fix's slack test and
its other checks included, so ``make signoff`` ended in its
error on ``check-counter-timing`` of the base and the ECO revision, whose B1
and B2 counters count at the error frame's start (the erratum)::

    Check: FAIL the counter run did not pass (exit 1, log build/checks/base/bench/counters.log)
    Check: FAIL the counter run did not pass (exit 1, log build/checks/eco/bench/counters.log)

The broken copies, with the base's checks and the metal fix's::

    Check: the bench fails all 10 broken copies (b1_count_late b2_count_late b3_count_late bits_count_late ptr_period overlay_period prf_forward line_bypass stop_status stop_late)
    Check: the bench fails all 7 broken copies (metal_b1_count_late metal_b2_count_late metal_b1_limit_late metal_bits_limit_late bit_limit tone_nco phase_sum)

The derivative's checks at both grades and its sequential RTL check, which
now judges its broken copy by the two proofs alone::

    Check: the outline and all 346 pin shapes of build/semeru_jtg/compact/final.def are release 1.4's
    Check: tone_nco equals release 1.4's from reset at every depth, closed by induction (6 s)
    Check: the synthesized tone_nco equals release 1.4's RTL from reset, registers free (the equivalence check, 3 s)
    Check: both proofs fail the mutant, the RTL proof with a counterexample of depth 8 cycles and the equivalence check of its netlist with a witness of 14 frames
    Check: 1024 B3 error frames for a limit of 1024, none after frame 1023    (at 12.86 ns and at 12.00 ns)
    Check: every error counter counts at its marker word                      (at 12.86 ns and at 12.00 ns)

Figures against run R6
----------------------

``--record`` rewrote runs/signoff.csv, and the file came out byte-equal to
run R6's, since every recorded figure is the same to its recorded digits.

Each level's sign-off figures equal run R6's, but for the testbench's and
the power figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R6
     - Run R7
   * - Branches covered, base
     - 97.85% (591 of 604)
     - 98.01% (592 of 604)
   * - Branches covered, metal fix and derivative
     - 97.86%
     - 98.02%
   * - Mutants caught, every level
     - 90% and 90%
     - 90% and 90%
   * - Twelve bench runs, base (``rtl_simulation_s``)
     - 25.95 s
     - 18.65 s
   * - Twelve bench runs, FEC grade
     - 25.97 s
     - 11.81 s
   * - Logic power, base / 77.76 MHz / FEC grade
     - 38.00 / 39.05 / 41.76 mW
     - the same to within 10\ :sup:`-5` mW
   * - Throughput (``bench_line_mbps``)
     - 2,488.34 and 2,666.67 Mb/s
     - the same

The bench's time depends on the load of the machine, which was lighter in
this run than in run R6. The power figures move in their ninth digit, since
the workload's activity is the same and only the macro model changed.

Byte comparison
---------------

Every level's final DEF and synthesized netlist are byte for byte equal to
run R6's (``cmp`` on the two builds, by hand, during the run):

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - ECO
     - Metal fix
     - Compact derivative
   * - synthesized netlist
     - equal
     - (the base's)
     - equal
     - equal
   * - final DEF
     - equal
     - equal
     - equal
     - equal

Release bars
------------

One ``make release``, from 13:34 to 14:39 UTC, three bars side by side and
then two, each on five threads::

    SIGNOFF PASS semeru_jtg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact-fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first wave took 37 minutes and the second 28. Every level passes its
release bar, the record included.

CI
--

``env HOME= bash .ci/run`` on a clean checkout of commit ad6c94d, beside
this run: 8 passed, 0 failed, in 18 minutes on the loaded machine (the
broken copies are a step of their own now). On a clean checkout of
9b9ea91, whose later commits change notes and the pending list only, a
first run stopped in its ``early`` step when the disk filled, and the run
again beside the second ``make release`` passed: 8 passed, 0 failed, in 12
minutes.
