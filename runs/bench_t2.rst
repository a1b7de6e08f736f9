Runs T2: the testbench of release 1.7
=====================================

Release 1.7 changed the testbench, the model's self-check, the interface
specification, the plan's section Pointer sequences and the broken copies,
and no RTL, constraint, setting or layout. The runs below judged the
merged testbench at commit 2593118 on the development build's sources,
before run R8 built every level from a clean checkout.

What changed
------------

- STATUS[7:4] is dated to one line cycle by EVENTS[0] in the same packet,
  which the phase's first clamp raises in a chosen cycle, and the error
  counters by the clamped-words counter, which counts every word while the
  phase is held in its clamp (interface specification, section Phase
  clamp). Two clamped runs at the end of ``limits`` read the four limit
  bits in the word before they rise and in their word, and each counter in
  the cycle before its word and in its word.
- A stop's outputs must be zero by the bound that the interface
  specification now derives stage by stage, 10 line cycles from the
  GEN_CTRL write's transfer edge, which the bench checks at the sixth line
  edge after the hand-over. Outside ``workload`` the host holds its
  read-back ready high through a stop and reads STATUS at the first
  moment the port allows.
- ``errors`` writes PTR_PERIOD 2 and 1 where adjustments move, holds mode 4
  with PTR_EXTRA 0 over two slots, and sends an NDF to 400 in mode 0.
- ``pointer`` sets the alternate option in mode 4 with N = 3 and in mode 5
  on a burst, runs mode 6 in both polarities and ends with an NDF to 0 in
  mode 7, in its 75 frames. Mode 2 left it and runs in ``workload`` and
  ``profile``.
- ``config`` writes memory word 0x0205 and registers 0x0110 and 0x8010, and
  lets a packet time out behind a commit with the command FIFO full.
  ``resets`` starts the generator without a commit after its line reset.
- ``make check-capture-enable`` proves the SRAM wrapper with port 0's
  capture enable tied to 1 equal to the wrapper in the line domain, on the
  base and metal-fix RTL, and shows where it differs.

Broken copies
-------------

``make test-bench-faults`` on the merged sources passed all 37 copies: each
named run failed its copy with the expected first fault after passing on
the unbroken sources (THREADS=2, 2 minutes 47 seconds before the last
branch, and again at 2593118). The 17 copies of release 1.6 fail with
their first faults of run T1, but ``stop_status``, ``stop_late`` and
``overlay_period_1``, whose first faults moved with the new checks.

Release 1.6's testbench and model (commit ad6c94d, the same as 7aae525's)
were run by hand with the simulator at 12.86 ns on each new copy, and
passed 17 of the 20. It passed ``metal_b1_limit_early``, the two copies
of PTR_PERIOD and the three of PTR_EXTRA and the NDF in ``errors`` in all
twelve runs, the two stop copies in ``collision`` and ``tones`` at both
periods, the five pointer copies in ``pointer``, and the four
configuration copies in ``config`` or ``resets`` (seed 1). It failed the
three counter copies in ``counters`` only on an aimed read's bench error,
since the bit-error counter that dated the reads moved with the counters
it dated.

.. list-table::
   :header-rows: 1
   :widths: 22 34 16 28

   * - Copy
     - Change
     - Run, periods
     - First fault in this release
   * - ``metal_b1_limit_early``
     - metal fix: STATUS[4] one cycle early
     - ``limits``, 12.86 and 12.00
     - STATUS[7:4] 0001 in word 0 of frame 2, dated by EVENTS[0]
   * - ``bits_count_early``
     - base: bit-error counter one cycle early
     - ``limits``, 12.86
     - bit-error counter 29,164 in word 3 of frame 4, dated by the
       clamped-words counter
   * - ``metal_bits_count_early``
     - metal fix: the same
     - ``limits``, 12.86 and 12.00
     - bit-error counter 30,250 in word 1,089 of frame 4
   * - ``metal_counts_early``
     - metal fix: B1, B2, B3 and bit-error counters one cycle early
     - ``limits``, 12.86 and 12.00
     - B1 counter 5 in word 1,086 of frame 4
   * - ``stop_drain``
     - base: outputs zero one line edge past the bound
     - ``collision``, 12.86 and 12.00
     - outputs not zero 6 line edges after the hand-over
   * - ``stop_status_late``
     - base: the run flag, and STATUS[0], one cycle late
     - ``collision``, 12.86 and 12.00
     - the same
   * - ``overlay_period_1``
     - base: PTR_PERIOD 1 taken as written
     - ``errors``, 12.86
     - frame 25 word 3,276, an increment one frame after slot 0
   * - ``overlay_period_2``
     - base: PTR_PERIOD 2 taken as written
     - ``errors``, 12.86
     - frame 8 word 3,264, a decrement two frames after slot 0
   * - ``extra_zero``
     - base: PTR_EXTRA 0 counted as 65,536 past slot 0
     - ``errors``, 12.86
     - frame 19 word 3,276, an increment at slot 1
   * - ``ndf_mode0``
     - base: NDF dropped in mode 0
     - ``errors``, 12.86
     - frame 20 word 3,240, the NDF marker missing
   * - ``ndf_row_early``
     - base: NDF target one row early for values 87 to 521
     - ``errors``, 12.86
     - frame 20 word 7,652, J1 a row early
   * - ``ndf_row8``
     - base: NDF target armed at the end of row 8
     - ``pointer``, 12.86
     - frame 74 word 3,788, J1 of the NDF to 0
   * - ``ndf_mode7``
     - base: NDF dropped in mode 7
     - ``pointer``, 12.86
     - frame 74 word 3,240, the NDF marker missing
   * - ``alternate_modes``
     - base: alternate option in modes 2 and 3 alone
     - ``pointer``, 12.86
     - frame 29 word 3,264, mode 4's slot 1
   * - ``alternate_burst``
     - base: alternate option left out of mode 5
     - ``pointer``, 12.86
     - frame 38 word 3,264, mode 5's slot 1
   * - ``pair_direction``
     - base: mode 6's second adjustment always a decrement
     - ``pointer``, 12.86
     - frame 66 word 3,264
   * - ``timeout_hold``
     - base: the parser leaves on expiry without its closing header
     - ``config``, 12.86 and 12.00
     - no status 1,000 line cycles after the commit applied,
       ``cfg_in_ready`` 0
   * - ``range_high``
     - base: range check without ``address[15:9]``
     - ``config``, 12.86 and 12.00
     - memory write at 0x0205 answered OK, expected BAD_RANGE
   * - ``register_decode``
     - base: shadow write decode on 8 address bits
     - ``config``, 12.86 and 12.00
     - PTR_VALUE changed by a write to 0x0110
   * - ``active_reset``
     - base: the four active sets without a reset
     - ``resets``, 12.86 and 12.00
     - word 0 after the start without a commit, ``marker`` 2401 where the
       model has 0001

The pointer copies on the base fail on the metal fix's sources as well,
with the same first faults at 12.86 and 12.00 ns, in runs by hand; they are
registered on the base only, since the metal fix's patch does not touch the
pointer logic.

Capture enable
--------------

``make check-capture-enable`` took 2 minutes 14 seconds on the merged
sources. At the wrapper's pins the copy differs after 2 cycles, since it
takes the macro's undefined output after a cycle without a read. In the
line domain between the two FIFOs, with the commands as the configuration
port sends them, it is equal on the base RTL (55 s) and the metal-fix RTL
(46 s), closed by induction. With the commands left free it differs after
7 cycles, since a header right after a read's grant moves the register
bank to another bank. ``make test-capture-enable-check`` fails a copy with
the enable tied to 0 after 6 cycles. The proof assumes the configuration
port's one-packet rule on the register bank's state, and that rule is
argued from the port's states, not proved across the FIFOs.

Mutants and coverage
--------------------

The sign-off's mutant check draws its mutants from the RTL's text, which
did not change, so it drew the same ones as in run T1 and caught the same.
"Before" is run T1's figures on release 1.6's testbench. "After" is one
``--only design,bench,coverage,mutants`` run and one ``--only mutants
--seed 2`` run on each of the base and metal-fix configurations, at
2593118, three threads each.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - Before (all, control)
     - After (all, control)
   * - Base, default seed
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Base, seed 2
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Metal fix, default seed
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Metal fix, seed 2
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The survivors are run T1's, and each keeps its written reason in the
verification notes (section Mutants): the register-packet arm of the bank
select, the burst wrap with no adjustment in the burst, the overlay's gap
register, ``profile_player``'s read flags and ``reg_bank``'s restart flags
without their reset, which are cleared before they are used, the tone's
valid pipeline and B1's frame wait at a stop, and bit 10 of the B3 limit's
non-zero test, which only ``b3_limit`` reaches. The new start without a commit after a line reset in ``resets``
shows neither kind of flag: the read flags are cleared in the warm-up
cycles before that start too, and the restart flags act only on a commit
that applies while running.

Coverage went from 592 to 594 of 604 branches on the base and from 595 to
597 of 607 on the metal fix. One of the new branches is the parser's
time-out with the hold register busy. Lines stay at 1,417 of 1,419 and
1,422 of 1,424.

Bench time
----------

The twelve runs grew from 1,821,525 to 2,063,875 line cycles on the base
at 12.86 ns: ``errors`` from 236,069 to 376,930 (PTR_PERIOD 1 and 2,
PTR_EXTRA 0 and the NDF in mode 0), ``limits`` from 184,303 to 262,779
(the clamped runs), ``config`` from 84,347 to 98,797 and ``resets`` by
about 4,250 each. ``pointer`` and ``workload`` keep their lengths, and
``workload``'s stimulus and FIGURE lines are unchanged (2,488.34 Mb/s,
2,666.67 Mb/s at the FEC grade). The sign-off's bench check gave
``rtl_simulation_s`` 12.31 s on the base, 12.66 s on the metal fix and
12.27 s at the FEC grade, against 40 s allowed and run R7's 18.65 s and
11.81 s.

What was not run here
---------------------

The gate simulation with the new testbench runs in run R8, not here. The
model's self-check (three new cases: an NDF within its own frame, the
address rules and the line reset's active set) was run by hand with the
simulator; no make target runs it.
