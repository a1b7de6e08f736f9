Verification
============

We verify Semeru-JTG at three levels. A bit-exact reference model and a
self-checking top-level testbench cover the function from the specification.
The sign-off command repeats the testbench on the netlists and checks
coverage, mutants, equivalence, crossings, timing, layout and the decks. A
few short scripts of our own cover what the sign-off command does not
measure.

Reference model
---------------

The model (package ``semeru_model_pkg``) was written from the plan and the
interface specification alone, without the RTL. It builds the line words,
the phase, the markers and the SerDes words of every output word, and keeps
the registers as the host sees them. The testbench calls it once per output
word and compares ``serdes_data``, ``serdes_interp`` and ``marker`` bit for
bit in every cycle. Its own self-check (``semeru_model_check``) covers the
framing bytes, the scrambler's first bits, the PRBS start, parity, pointer
moves, tone samples in every quadrant, profile entries and the commit rules.

Testbench
---------

The testbench (``semeru_tb``) was written from the specification,
separately from the RTL. It drives the configuration stream as a
host would, and its receive analyzer rebuilds the line bits from every
oversampled word and checks whole frames independently of the model. Each
run has a watchdog and ends in BENCH PASS.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - Four template banks, three tones and a profile over several frames;
       A1/A2, descrambling, B1/B2/B3, pointer, POH and PRBS-31 from the
       analyzer; the line rate (``FIGURE line_mbps``) and the activity for
       power
   * - ``config``
     - Every packet kind and malformed packet, the time-out, every register,
       RW1C, loads of all five memories read back, host writes meeting the
       sequencer's template reads, commits that hold back later writes
   * - ``pointer``
     - Every pointer mode at 4-frame spacing across the four-frame sequence,
       NDF into rows 0 to 2 of the next frame, PTR_VALUE writes above 782
   * - ``errors``
     - B1, B2, B3 and bit errors at programmed intervals and limits, counted
       by the analyzer and in the counters, with a restart mid-schedule
   * - ``tones``
     - All three tones against the model, frequency and amplitude changes, a
       tone switched off at a large sample and on again (R5)
   * - ``profile``
     - Step and ramp entries, loop, done, FIRST above LAST, pointer steps at
       k = 0, +200 and -200 (R2) and a read point that skips the event's
       word (S4)
   * - ``clamp``
     - Both clamp limits and beyond, the last 32 UI below +16,384 UI (R1,
       S3), read points next to the newest buffer words
   * - ``collision``
     - Host writes of a PRF word that a one-entry loop reads every cycle
       (R3)
   * - ``resets``, two seeds
     - Each reset alone in mid-load and mid-read-back, both together, at the
       minimum length, a header in the first cycle after each reset, a
       400-word load cut by a line reset (S1), memory words outside the
       interrupted access (S5), and the assertion swept over 16 cycles
       around a FIFO transfer (S2). The second seed starts from a random
       state

Release 1.1 kept the testbench and the model as they were. Its clock gates
stop the clocks of registers that keep their own load conditions, so a gate
that opens more often than it should changes no value, and no bench run can
see it (design review case G5). The sign-off's power figure on the workload
is what shows such a gate.

The ten runs take about 11 s of simulation together. The RTL holds an
assertion in ``edge_placer`` that checks the 12-cycle depth of the phase path
on every run.

Mutants
-------

The mutant draw over all modules catches 27 of 30 (85% needed) and the draw
over control logic 18 of 20 (70% needed), on release 1.0's RTL and again on
release 1.1's (run R2), with the same survivors. With seed 2, on release
1.0's RTL, the figures are 28 of 30 and 18 of 20. We looked at each survivor. All but one can't be reached
at the ports, for the reasons below. Bit 10 of the B3 limit's non-zero test
can be reached by a limit of exactly 1,024 error frames, which no bench run
sets, so it is reachable and untested in this release. The test is added
when the testbench is next opened.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test shows it
   * - The register-packet arm of the bank select in ``reg_bank``
     - That arm is taken only for register packets, whose memory flag is 0,
       and the select is reloaded at every header
   * - The burst wrap for PTR_BURST on = 0, off = 1 in ``overlay``
     - With no period carrying an adjustment, the wrap point changes nothing,
       and any PTR_BURST write restarts the count
   * - ``overlay``'s gap register without its reset
     - The gated clock opens two cycles before every run, and the stopped
       branch loads the register in those cycles
   * - A tone's valid pipeline not cleared at a stop
     - The enable falls with the run, so the valid bits drain in 4 cycles
       while the clock runs 16 more, and the output stage is gated by the
       run signal
   * - B1's frame wait not cleared at a stop
     - Every start reloads it when the interval is not zero, and it is unused
       when the interval is zero
   * - Bit 10 of the B3 limit's non-zero test (seed 2)
     - Reachable and untested: a limit of exactly 1,024 error frames shows
       it, and no bench run uses that limit
   * - ``profile_player``'s read flags without their reset (seed 2)
     - Both are cleared in the two warm-up cycles before every run
   * - ``reg_bank``'s restart flags without their reset (seed 2)
     - They are zero one cycle after reset and only used with a commit that
       applies while running

Coverage
--------

The ten runs reach 99.9% of the RTL's lines and 97.8% of its branches, with
no exclusions, as measured by the sign-off command's coverage check (run
R2; release 1.0 reached 99.0% of the branches). Seven of the 13 branches
not reached came with release 1.1. They are the arms in which a register
behind one of its clock gates keeps its value, in ``bip_bank``,
``cdc_fifo``, ``overlay``, ``profile_player`` and ``reg_bank``. Such a
gate passes an edge only when its group loads, so the arm can't be taken
while the registers capture their data inputs. It stays in the RTL because
the plan keeps each register's load condition behind its gate.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Make target
     - What it checks
     - Its broken-input test
   * - ``check-scan-flush``
     - Shifts a pattern and nine coded loads through all 16 chains of the
       netlist in shift mode and reads every flop at its listed position
     - two flops swapped, one scan input cut
   * - ``check-reset-x``
     - Four-state simulation from X of the RTL and of the netlist: no
       control output (``cfg_in_ready``, ``cfg_out_valid``, ``marker``) and
       no SerDes output is unknown after the minimum reset
     - one marker flop without its reset
   * - ``check-clocks``
     - Insertion delay (3.5 ns or less, aim 3.0) and skew (0.6 ns or less)
       of ``line_clk`` over every sink at every corner and mode, and
       ``ctrl_clk``'s figures
     - the slowest delay pad of the tree removed
   * - ``check-floorplan``
     - Starting utilization, keep-outs, pin sides, macro orientation,
       routing layers and scan chains of the placed design
     - a macro unflipped and a pin moved; a chain broken

There is one level, so flat timing across a hierarchy does not apply.
