Runs T1: the testbench of release 1.6
=====================================

Release 1.6 changed the testbench, the model, the metal fix's patches to
them and the macros' simulation model, and no RTL. The runs below judged
the merged testbench at commit ad6c94d, on the development build's sources,
before run R7 built every level from a clean checkout of the same commit.

What changed
------------

- The testbench's own model of the SRAM macro garbles a port 1 read of the
  word that port 0 writes in the same cycle. The kit's model returned the
  old or the new word by the simulator's order. The sign-off's bench and
  gate simulation and our own checks use it.
- Reads of STATUS and the error counters are dated in the line domain from
  the header's transfer edge (two cycles), and to one cycle by the
  bit-error counter in the same packet. ``counters`` reads each counter in
  its own cycle and the one before, and all four limit bits in the word
  where they rise together. ``limits`` reads each bit in its word.
- A stop is held to a deadline of 24 line cycles from the GEN_CTRL write's
  transfer edge, and STATUS and PRF_POSITION to exactly 0 after it.
- ``tones`` ends with six short starts at amplitudes with bits 22 and 23
  set, each tone alone and all three, on the profile at zero and at its
  extremes, and counts the compared words that the clamp does not hide.
- ``errors`` and ``profile`` write every field at its top bit over a small
  low part, and the values that act as others.

Broken copies
-------------

``make test-bench-faults`` on the merged sources passed all 17: each named
run failed its copy with the expected first fault after passing on the
unbroken sources. Against release 1.5's testbench and model (commit
e5a7034, with the kit's SRAM model), we ran all twelve runs at 12.86 ns on
each copy with the simulator, by hand. That testbench passed 15 of the 17
copies in every run. It failed ``ptr_period`` in ``config``, on a random
read-back of PTR_PERIOD, and ``line_bypass`` in ``config`` and ``clamp``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Copy
     - Change
     - Run, periods
     - First fault in this release
   * - ``b1_count_late``
     - base: B1 counter one cycle late
     - ``counters``, 12.86
     - B1 counter 1 in word 2 of frame 1, expected 2
   * - ``b2_count_late``
     - base: B2 counter one cycle late
     - ``counters``, 12.86
     - B2 counter 2 in word 2 of frame 2, expected 3
   * - ``b3_count_late``
     - base: B3 counter one cycle late
     - ``counters``, 12.86
     - B3 counter 2 in word 7,603 of frame 2, expected 3
   * - ``bits_count_late``
     - base: bit-error counter one cycle late
     - ``counters``, 12.86
     - bit-error counter 9,723 in word 5 or 6 of frame 1
   * - ``metal_b1_count_late``
     - metal fix: B1 counter one cycle late
     - ``counters``, 12.86 and 12.00
     - B1 counter 0 in word 1,087 of frame 0, expected 1
   * - ``metal_b2_count_late``
     - metal fix: B2 counter one cycle late
     - ``counters``, 12.86 and 12.00
     - B2 counter 0 in word 4,327 of frame 0, expected 1
   * - ``metal_b1_limit_late``
     - metal fix: STATUS[4] one word late
     - ``counters``, 12.86 and 12.00
     - STATUS[7:4] 1110 in word 1 or 2 of frame 4
   * - ``metal_bits_limit_late``
     - metal fix: STATUS[7] one cycle late
     - ``counters``, 12.86 and 12.00
     - STATUS[7:4] 0111 in word 1 or 2 of frame 4
   * - ``ptr_period``
     - base: PTR_PERIOD bit 15 lost as stored
     - ``errors``, 12.86
     - register 012 reads 00000004, expected 00008004
   * - ``overlay_period``
     - base: PTR_PERIOD bit 15 lost where the overlay reads it
     - ``errors``, 12.86
     - frame 4 word 3,276, an increment too many
   * - ``bit_limit``
     - metal fix: BIT_LIMIT bit 15 lost
     - ``errors``, 12.86
     - frame 6 word 40, a bit error missing
   * - ``prf_forward``
     - base: ``u_prf`` without ``FORWARD``
     - ``collision``, 12.86 and 12.00
     - words 1,489 and 1,490, the garbled profile entry
   * - ``line_bypass``
     - base: the line buffer's bypass one word short
     - ``clamp``, 12.86 and 12.00
     - word 1,056
   * - ``stop_status``
     - base: STATUS[0] stays 1 after a stop
     - ``collision``, 12.86
     - register 003 reads 00000001 after the stop
   * - ``stop_late``
     - base: outputs zero about 25 cycles after the stop's write
     - ``collision``, 12.86 and 12.00
     - outputs not zero 24 line cycles after the write
   * - ``tone_nco``
     - metal fix: amplitude bit 23 dropped from the high product
     - ``tones``, 12.86 and 12.00
     - word 32, ``marker[9]`` (clamp) missing
   * - ``phase_sum``
     - metal fix: a 26-bit phase sum
     - ``tones``, 12.86 and 12.00
     - word 1,024 of the all-tones step

Mutants and coverage
--------------------

The sign-off's mutant check drew the same mutants before and after the
change, since a draw follows the RTL's text, and caught the same ones.
"Before" is release 1.5's testbench: run R6 for the default seed, and one
``--only mutants --seed 2`` run each on commit e5a7034. "After" is one
``--only design,bench,coverage,mutants`` run each on the merged testbench,
and one ``--only mutants --seed 2`` run each.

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

Every survivor was looked at again with the new runs in mind, and each
keeps the written reason of the verification notes (section Mutants): the
register-packet arm of the bank select, the burst wrap with no adjustment
in the burst, the overlay's gap register and ``profile_player``'s and
``reg_bank``'s flags without their reset, which the warm-up cycles before
every run load, the tone's valid pipeline and B1's frame wait at a stop,
and bit 10 of the B3 limit's non-zero test, which only ``b3_limit`` reaches.
None of them changes a register that the new checks read, and none can
be reached through the ports by a short run.

Coverage went from 591 to 592 of 604 branches on the base and from 594 to
595 of 607 on the metal fix, with lines unchanged at 1,417 of 1,419 and
1,422 of 1,424.

Bench time
----------

In the same runs the twelve runs took 16.5 s of simulation on the base
revision, 16.5 s on the metal fix and 17.2 s at the FEC grade, against
40 s allowed. ``tones`` grew from 68,288 to 90,976 line cycles and
``counters`` from 46,155 to 75,311. The workload's stimulus and length are
unchanged.

What was not run here
---------------------

The gate simulation with the new SRAM model ran on the base's synthesized
and final netlists before the merge, and on the FEC grade's netlists in
one ``--only gatesim`` run. The other levels' gate simulation runs in run
R7.
