Run R8: release 1.7, five levels from a clean checkout
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
2593118 with an empty build folder, on this machine's 15 cores with an
empty HOME, from 16:30 to 17:49 UTC (79 minutes). It synthesized the RTL
and the metal fix's patched copy, built the base layout and its views, the
ECO revision on it, the metal fix from the committed ECO script on the ECO
revision, and their views, and ran the sign-off command and our own checks
on each, the 37 broken copies of the testbench and the capture-enable
proofs included. Beside that chain it built the compact derivative once,
signed its layout off at both grades and ran its own checks, from 16:30 to
17:16 UTC. ``make release`` followed on the same build from 17:49 UTC, in
the same script, once ``make signoff`` had left its stamp.

This release changed the testbench, the model's self-check, the interface
specification, the plan's section Pointer sequences, the broken copies and
our own checks, and no RTL, constraint, setting or layout (runs/bench_t2.rst).
The run took 49 minutes less than run R7, on a machine that carried less
other work.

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

Every own check passed but the listed miss, so ``make signoff`` ended in
its error on ``check-counter-timing`` of the base and the ECO revision,
whose B1 and B2 counters count at the error frame's start (the erratum).
The make's only errors were these two and the targets that carry them::

    make[2]: *** [flow/bench.mk:55: check-counter-timing] Error 1
    make[1]: *** [Makefile:79: signoff-base] Error 1
    make[2]: *** [flow/bench.mk:55: check-counter-timing] Error 1
    make[1]: *** [Makefile:93: signoff-eco] Error 1

The broken copies, with the base's checks and the metal fix's, and the
capture-enable proofs with the base's::

    Check: the bench fails all 27 broken copies (timeout_hold range_high register_decode active_reset ...)
    Check: the copy equals the wrapper at the line domain's cut, commands as the configuration port sends them, base RTL, at every depth, closed by induction
    Check: the copy equals the wrapper at the line domain's cut, commands as the configuration port sends them, metal-fix RTL, at every depth, closed by induction
    Check: the bench fails all 10 broken copies (metal_b1_count_late metal_b2_count_late metal_b1_limit_late ...)

The derivative's checks at both grades and its sequential RTL check::

    Check: the outline and all 346 pin shapes of build/semeru_jtg/compact/final.def are release 1.4's
    Check: tone_nco equals release 1.4's from reset at every depth, closed by induction (5 s)
    Check: the synthesized tone_nco equals release 1.4's RTL from reset, registers free (the equivalence check, 2 s)
    Check: both proofs fail the mutant, the RTL proof with a counterexample of depth 8 cycles and the equivalence check of its netlist with a witness of 14 frames
    Check: 1024 B3 error frames for a limit of 1024, none after frame 1023    (at 12.86 ns and at 12.00 ns)
    Check: every error counter counts at its marker word                      (at 12.86 ns and at 12.00 ns)

The sign-off's gate simulation ran the new testbench on every level's
synthesized and final netlists and passed. It runs the flattened netlist in
Verilator with the kit's cell models and an empty unit delay
(``-DUNIT_DELAY=``), so the flops switch at the clock edge.

Figures against run R7
----------------------

``--record`` rewrote runs/signoff.csv, and the file came out byte-equal to
run R7's. Each level's figures equal run R7's but for the testbench's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R7
     - Run R8
   * - Branches covered, base and ECO
     - 98.01% (592 of 604)
     - 98.34% (594 of 604)
   * - Branches covered, metal fix and derivative
     - 98.02% (595 of 607)
     - 98.35% (597 of 607)
   * - Lines covered
     - 1,417 of 1,419 and 1,422 of 1,424
     - the same
   * - Mutants caught, every level
     - 90% and 90%
     - 90% and 90%
   * - Twelve bench runs (``rtl_simulation_s``), base / ECO / metal fix
     - 18.65 s on the base
     - 14.45 / 12.83 / 11.51 s
   * - The same, derivative at the FEC grade / at 77.76 MHz
     - 11.81 s at the FEC grade
     - 12.68 / 14.70 s
   * - Logic power, base / 77.76 MHz / FEC grade
     - 38.00 / 39.06 / 41.76 mW
     - the same
   * - Throughput (``bench_line_mbps``)
     - 2,488.34 and 2,666.67 Mb/s
     - the same

The twelve runs are 13% longer in line cycles than release 1.6's (runs
T2). Their seconds move with the load of the machine, and every figure is
under the 40 s allowed.

Byte comparison
---------------

``scripts/layout_digest.sh`` on this run's build gives the digests of
runs/layout_r7.sha256 for all 15 files: every level's final DEF and
``6_final.def``, the hand-off netlists of all four layouts and the
synthesized netlists of the base, the metal fix and the derivative::

    bash scripts/layout_digest.sh build | diff <(grep -v '^#' runs/layout_r7.sha256) -

The comparison printed nothing and ended with exit 0. Run by hand on a
copy of the build in which the metal fix's final DEF had one byte more, it
printed that file's two digests and ended with exit 1.

Release bars
------------

One ``make release``, from 17:49 to 18:40 UTC (51 minutes), three bars
side by side and then two, each on five threads, ended with exit 0::

    SIGNOFF PASS semeru_jtg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact-fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS semeru_jtg-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first wave took 25 minutes and the second 26. Every level passes its
release bar, the record included.

CI
--

``env -u HOME bash .ci/run`` on a clean checkout of commit 2593118, from
16:19 UTC beside the mutant draws of runs T2 and then this run: 10 passed,
0 failed, in 909 seconds. The capture-enable proof and its failing copy
are steps of their own now. On a clean checkout of 0da3282, whose commits
after 2593118 change documents and records only, beside the release bars:
10 passed, 0 failed, in 702 seconds. Again on a clean checkout of 0850b0f,
with the README and the records of this run, on an otherwise idle machine:
10 passed, 0 failed, in 795 seconds.
