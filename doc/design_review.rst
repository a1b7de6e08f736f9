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

Release 1.2 spares and the metal-fix revision
---------------------------------------------

Spare cells in the floorplan and a third revision made in metal alone
changed the architecture, so the plan's new sections were reviewed before
the work, from the requirements and the plan. Cases P1 to P5 came from that
review; P6 to P10 were found while the stages were written and tried.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each read-back data bit has about 43 sources. Copying the changed
       registers' whole fan-in cones back to register outputs needs a few
       hundred cells, far more than the spares beside the register bank.
     - high
     - The new logic starts at existing nets that the equivalence checker
       proves equal to the signals it needs, and the spare rule is sized
       by a dry run of the change on release 1.1's ECO database.
     - the dry run (plan, Spare cells), the fix's log
   * - P2
     - A new net of about 170 um from the overlay to a spare beside the
       register bank, joined on met3 before its driver, breaks the antenna
       ratio, and the base repairs antennas with diode cells, which a metal
       fix may not add.
     - high
     - Two diodes in every spare group.
     - sign-off ``antenna`` on the metal-fix revision
   * - P3
     - An incremental route moves a line-clock trunk wire while cells,
       places and sinks stay, so the frozen clock-tree item and a clock
       check by cells pass, with 0.063 ns of hold at ff and no cell to
       repair it.
     - high
     - The changed nets are routed with every other net held as a special
       net, and the clock check compares the clock nets' wiring with the
       ECO revision's.
     - ``check-metal-clock``, ``test-metal-clock-check`` (a clock wire
       moved by a track)
   * - P4
     - A B3 limit of 1,024 needs about 10 million cycles, past the
       sign-off bench's 40 s, which gate simulation and mutants repeat.
     - high
     - An RTL simulation of its own in ``make signoff``, outside CI. The
       sign-off's mutant check can't see it, so that mutant stays a
       survivor there with this reason.
     - ``check-b3-limit``, ``test-b3-limit-check``
   * - P5
     - One sticky event bit shared by four groups and set at every held-back
       slot is set again in every frame once any group is exhausted, so the
       host can't tell which burst ended.
     - medium
     - One read-only status bit per group, STATUS[7:4].
     - ``limits``
   * - P6
     - Random words give an address decode one hit in 65,536, so
       simulation alone finds no register whose next state changed and
       pairs nets that differ only in such cases.
     - high
     - The equivalence checker names the changed registers, its
       counterexamples join the words, every pairing is proved, and the
       whole new logic is proved before it is built. A form that the proof
       refutes is not tried again.
     - the fix's log, sign-off ``equiv`` and ``rtl``
   * - P7
     - The patched RTL synthesizes to another read multiplexer, so a walk
       back from the changed registers through the new netlist rebuilds it
       (52 gates, and 97 with the new fields ORed in after the case).
     - high
     - Each changed register keeps its old data input and takes one more
       term, and the patch keeps its new fields on nets of their own.
       The change then needs 17 gates of the new netlist.
     - the fix's log
   * - P8
     - Density fill laid again after the fix changes met4 and met5 fill,
       which the frozen layers item compares.
     - medium
     - No fill is added. Only fill within spacing of the new wiring is
       removed.
     - sign-off ``frozen`` (via4, met5), ``drc``
   * - P9
     - The repair behind the tree resizes the free spare flip-flops (41 of
       43 to sdfrtp_1), which a fix can't undo.
     - medium
     - The spare flip-flops are dont_touch from the repair on. The tree
       builder still sees them free.
     - sign-off ``frozen`` (clock_tree), ``check-metal-spares``
   * - P10
     - Old nets that the fix taps are routed again whole, and some carried
       met4 wiring, so a route held to met3 removes met4 shapes and the
       frozen met4 item fails.
     - medium
     - The fix may use met4, and the frozen layers are via4 and met5.
     - sign-off ``frozen``
