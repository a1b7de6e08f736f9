Design review
=============

The plan was reviewed before design work, in three reviews that read only
the requirements and the plan. Each finding below came with a failing case, was
checked against the SRAM's LEF and model, and changed the plan. A second set
of cases was raised later from the plan alone and is handled in the same
table. The last column names the bench run or flow run that covers the case.
Bench runs are the ``+test=`` names of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read pair at the extreme phase needs 1,025 words, and the
       1,024-word buffer loses 64 UI of the range if it clamps early.
     - medium
     - The newest words are also held in flip-flops, and ``k`` runs from
       -512 to +511.
     - ``clamp``
   * - R2
     - A pointer-event step counted a fixed 512 words after the event
       lands 2,048 UI early at ``k = +64``.
     - medium
     - The step waits until the projected read word reaches the event's
       first word.
     - ``profile`` (k = 0, +200, -200)
   * - R3
     - Host write and playback read of one PRF word in one cycle give an
       undefined word, a full-scale phase glitch.
     - high
     - The PRF wrapper forwards the write data to the playback read, and
       the specification gives the new data as the outcome.
     - ``collision``
   * - R4
     - A reset of one domain lets the other replay, shift or pop stale
       traffic.
     - high
     - Each flip-flop is reset only by its own domain, the other reset
       arrives as a synchronized flush, and ready and valid reopen only
       after both sides are linked.
     - ``resets``
   * - R5
     - A switched-off tone keeps its last sample in the sum, and five stale
       samples jump the read point on enable.
     - medium
     - Valid bits through the tone pipeline, zero while off, restart from
       phase zero.
     - ``tones``
   * - R6
     - Eight equal 33 um channels between the SRAMs are too thin to route.
     - high
     - Template banks back to back in pairs, 12 um gaps without rows, four
       active channels sized from track counts.
     - first global route, per-channel overflow
   * - R7
     - The SRAM supply rings can only be reached from met5, and feeding
       the grid at every crossing hides the drop along a 5 mm strap.
     - high
     - The block draws met5 straps east to west, joined to its met4 straps
       and every SRAM ring, fed at the strip's east and west edges.
     - sign-off grid, macros, power and ir checks
   * - S1
     - After a line reset alone, the host still holds the rest of an
       interrupted packet, and the parser takes a data word as a header.
     - high
     - The control side keeps its packet count through a line reset,
       discards the remaining words and answers ABORTED, and completes a
       started read response to its full length.
     - ``resets`` (400-word load cut after word 100)
   * - S2
     - A FIFO pointer cleared by a reset can cross one cycle ahead of the
       flush and show a stale entry.
     - high
     - Pointer synchronizers have two more stages than the link
       synchronizer, and an unlinked side blocks at once.
     - ``resets`` (assertion swept over a transfer), crossing bound in the
       constraints
   * - S3
     - Reading words ``w`` and ``w + 1`` shifts the wrong way, and the
       correct pair ``w - 1, w`` needs the word being overwritten at
       ``k = +511``.
     - high
     - The pair is ``w - 1, w``, the macros are written one word late, and
       the two newest words come from flip-flops.
     - ``clamp`` (last 32 UI below +16,384 UI)
   * - S4
     - Modulation can make the read address skip the event's tag, so the
       step is missed, or repeat it, so the step doubles.
     - medium
     - The step is applied once, when a signed distance wider than the
       buffer address shows the read word at or past the event's word.
     - ``profile`` (skipped word)
   * - S5
     - An asynchronous reset assertion changes SRAM inputs inside their
       setup window and can damage words not being accessed.
     - high
     - Assertion is synchronized as well as release, and the minimum reset
       length covers those cycles.
     - ``resets`` (words outside the interrupted access keep their values)

Release 1.1 clock gating
------------------------

The clock gates of release 1.1 and the power target changed the plan, so
the changed sections were reviewed in the same way, from the requirements
and the plan alone. The review raised seven cases.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate whose enable follows the run state is a cycle late, so
       edge 1 of a run is lost and word 0 runs on the last run's state.
     - high
     - None needed. The generator gate opens two cycles before
       ``gen_run`` and stays open 16 cycles after a stop. The plan now
       says so.
     - ``tones`` (stop and restart mid-frame, every word against the
       model), ``workload``
   * - G2
     - Leaf clusters sized for 150 ps at the typical corner read more at
       the slow corner.
     - high
     - None needed. The 150 ps limit on clock-pin slew is the
       specification's, at tt_025C_1v80. At the other corners the SDC's
       1.5 ns and Liberty's limits hold, and no SDC line limits clock
       paths alone.
     - sign-off ``clocks`` (129.8 ps at tt in run L1) and ``electrical``
   * - G3
     - A register behind two gates is a gate deeper than a free one, so
       skew or insertion delay grows.
     - medium
     - The plan now says the tree builder balances the difference below
       the tap.
     - sign-off ``clocks`` (skew 0.387 ns, insertion 2.745 ns at ss in
       run L1), ``check-clocks``
   * - G4
     - With ``test_mode`` as the gates' test enable, every gate is open in
       a capture cycle, so a stuck enable is never observed.
     - medium
     - Every gate takes ``scan_en`` as its test enable.
     - ``check-scan-flush`` (shift through every gate), sign-off
       ``structure``
   * - G5
     - A gate that never closes changes no value, so no bench run sees it.
     - medium
     - None in this release, since the testbench is held fixed. The
       power check sees it as logic power, and surviving mutants are
       listed in the verification notes.
     - sign-off ``power`` and ``mutants``
   * - G6
     - The plan still names the release 1.0 freeze, so the ECO's frozen
       items would be compared with a base that has other clock cells.
     - medium
     - The plan names the release 1.1 RTL as the freeze, and both
       revisions are built again from it.
     - ``make signoff`` (both revisions), sign-off ``frozen``
   * - G7
     - A spread from the mean is not the skew, which is the latest
       arrival less the earliest.
     - low
     - The plan names the figure as the sign-off's port skew, which is
       measured from the mean. Skew is checked as the spread.
     - sign-off ``clocks`` (port skew and skew), ``check-clocks``
