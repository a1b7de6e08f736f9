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

Release 1.3 metal fix and counter erratum
-----------------------------------------

The review of release 1.2 read its README, run records, the plan's spare
and metal-fix sections, the interface's Limit reached section, the pending
list and the fix's make file, and ran no flow. Cases Q1 to Q5 came from
it; Q6 to Q11 were found while release 1.3's stage and checks were written
and tried.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The limit-compare groups can't hold the restructured patch: release
       1.2's dry run counted logic gates only, while about 30 of the 79
       spares that its fix used were buffers, one a group.
     - high
     - A dry run of the whole stage through spare choice and buffering
       counts gates and buffers by kind and group. The compare groups hold
       that need twice over, every group has two buffers, and the line
       flags' groups have two buf_8.
     - run D2, run SP2, ``make metal-dry-run-on``
   * - Q2
     - The rule for tapping an old net read the tt Liberty while the check
       fails at ss: an o21ai_0 has 50.4 fF of limit at tt and 26.6 fF at
       ss.
     - high
     - The search reads extracted loads and the usable load at ss, and
       taps a net only where its driver has room for a buffer's pin and
       stub; the stage buffers every driver short of headroom, at any
       drive.
     - run M2, sign-off ``electrical`` at every corner
   * - Q3
     - The counter change is no OR or AND term on the counter registers,
       since their enables and clock gates must see the new event.
     - high
     - Gate pins move from the frame start to the B1 (B2) word's stage-6
       flag, through a copy of the event's NAND, proved with the rest.
       The ``counters`` run fails copies of the RTL with either pin on
       another word's flag, back at the frame start, ORed with the old
       term or 30 cycles late; a shift of 20 cycles or less passes it.
     - ``counters``, ``check-counter-timing-metal``, sign-off ``equiv``,
       the pins-moved report (run M2)
   * - Q4
     - STATUS[4] and [5] rise at word 1 of the LIMIT-th error frame, before
       the counter reaches LIMIT and before the errored bytes leave the
       pins, so a host that stops or reads at once sees a count one short.
     - medium
     - The interface gives the gaps in words and tells the host to wait
       one frame after the bit rises.
     - ``counters`` (reads at word 1, after the B1 and B2 words and one
       frame later)
   * - Q5
     - The spares' outputs have no net, so other nets' met1 covers them,
       and the ECO's reroute of the marker bus crosses a spare group;
       release 1.2's ECO had two outputs shut in.
     - medium
     - Every detailed route of base and ECO holds a via pad of met1 on
       each free output. A check reads pin access on the ECO's final
       database.
     - ``check-spare-access``, ``test-spare-access-check`` (run SP2)
   * - Q6
     - A met1 obstruction over the whole output pin, 0.15 um wider, shut
       in the neighbouring input pins: the router left 1,275 spacing
       faults between tie nets and obstructions.
     - high
     - The obstruction is one via pad on a track crossing inside the pin.
     - base route log (run SP2)
   * - Q7
     - Four limit-compare groups put one group among the active limits in
       the south band's densest rows, and global-route overflow rose to
       43 tracks.
     - medium
     - Three richer groups, as release 1.2 placed them (40 tracks).
     - run SP2
   * - Q8
     - A tapped driver can pass the headroom floor and still find no free
       buffer within the stub that its room allows (a nand4_1 105 um from
       the nearest one). Asking every driver for room to reach the second
       nearest buffer kept 8,500 nets from the search, and the patch grew
       to 64 gates.
     - medium
     - Each gate that taps a small driver takes a spare within the
       driver's reach where one is free. A dry run of the spare choice and
       buffering follows each patch, and a driver that still finds no
       buffer is tapped no more and the patch found again.
     - runs M2 and R4
   * - Q9
     - A pin move's new wire declared after the cell that uses it makes
       the moved netlist unreadable to the equivalence checker.
     - low
     - The wires are declared after the module header.
     - the fix's log
   * - Q10
     - The counter checks read a counter within a window of about 30
       words, so a count up to about 20 cycles late passes, and the
       kept run and error terms beside the flag can't be seen.
     - low
     - Listed as a weakness. The exact words rest on the RTL and on the
       equivalence check of the moved pins.
     - none (listed in the verification plan)
   * - Q11
     - Random words that miss a register's change pair its new data input
       with its own old data net. The pairing's probe is the register's own
       comparison, which the equivalence checker reports once, as the
       register, so the patch's proof passed a patch that leaves the bit
       as it was.
     - high
     - The map refuses a register fed straight from an old net, and the
       patch is found again from other words; the sign-off's ``equiv``
       compares the whole fix as well.
     - run M2

Release 1.4 compact derivative
------------------------------

The review of release 1.3 read its README, runs D2, SP2, M2 and R4, the
pending list, the sign-off configurations, the plan's Floorplan section and
the pictures, and ran no flow. Cases K1 to K5 came from it, K1 from run
R4's failed first try; K6 to K9 were found while the derivative was laid
out and its checks were run.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The patch search's proofs ran on eight threads with a 900 s wall
       budget, so the counterexamples, and the patch built from them,
       changed from run to run. A clean build failed all four attempts
       where a build in the working tree had fitted.
     - high
     - The proofs run on one thread with a step budget, and a wall budget
       only stops a hung run, which fails the search. Counterexamples are
       sorted. The chosen patch is committed as an ECO script, which the
       build applies after checking its spares and nets, and the search
       runs only on request.
     - run K1 (two searches, the same script and byte-equal final DEFs),
       ``test-metal-patch-check``
   * - K2
     - The IR feed points sit in the shared settings at the strip's
       coordinates (x 1.0 and 5,038.3 um, y 25.44 to 975.44 um). On the
       derivative's die ten points lie far east of it, the five upper strap
       pairs over the north row have none, and an included file can't
       override them.
     - medium
     - The feed points leave the shared settings for a file per outline,
       written from the final layout's met5 straps by the power-sources
       stage script: the strip's for the base, ECO and metal fix, and the
       derivative's own (60 points on 15 strap pairs). ``check-power-sources``
       holds each file to its layout and fails a copy with one point moved.
     - the derivative's ``ir`` (run C2), ``check-power-sources``
   * - K3
     - The derivative would include only ``semeru_jtg.limits.toml``, whose
       die goal of 5,150,000 um\ :sup:`2` is the strip's, so a 4.6 mm\ :sup:`2`
       die would pass.
     - medium
     - The derivative's configuration includes the locked
       ``semeru_jtg-compact.limits.toml`` as well, with the die at most
       4,500,000 um\ :sup:`2`.
     - the derivative's ``goals`` (run C2)
   * - K4
     - Release 1.3's rule doubles the limit-compare groups for a change
       that the derivative already contains, and its windows follow the
       strip's one macro row.
     - medium
     - The derivative's limit-compare groups take the standard mix; every
       group is centred on its registers in the derivative's own placement
       and held to the band between macro rows where they sit.
     - the derivative's spare report (run C2)
   * - K5
     - The derivative's design file names the metal fix's patched sources,
       and a second synthesis of them could overwrite the netlist that the
       metal stage reads.
     - medium
     - The derivative's synthesis depends on the patched copy and writes
       under ``build/semeru_jtg/compact``; its chain in ``make signoff``
       starts once the patched sources are made.
     - run R5
   * - K6
     - The views check took the block's least insertion delay over the
       registers alone, while the timing view counts the SRAMs' clock pins.
       On the derivative PRF's ``clk0`` came 25 ps ahead of every register,
       and the check failed a view that was right.
     - low
     - The block's figure counts the SRAMs' clock pins as the view does.
     - ``check-views`` (run C2)
   * - K7
     - The routed clock balance had two paths that no base layout had taken:
       a dummy load that the tree builder leaves has no output net, and
       ``insert_buffer`` on a routed database returns the timer's instance,
       so the leaf pads stopped the stage.
     - low
     - Dummy loads are skipped, and the pad is looked up in the database by
       name.
     - run C2 (seven leaf copies padded)
   * - K8
     - The B3 limit test looked for the unpatched testbench's fault message.
       The patched testbench also reads STATUS[7:4] and catches a limit of
       1,025 first on the limit bit, so the test reported a pass as a miss.
     - low
     - On the patched sources the test looks for the limit bit's fault.
     - ``test-b3-limit-check`` (run C2)
   * - K9
     - At a placement density of 0.4 the logic under PRF's port-0 corner
       overflowed global routing by 10 tracks; at 0.35 the read-back path
       from the response FIFO stretched to -1.2 ns on its first routes.
     - medium
     - Density 0.35 and setup repair on the first global routes: 4 tracks
       of overflow, +0.66 ns at global route. Three other tries are in run
       C1, and the figure is listed as open.
     - run C1

Release 1.5 FEC-rate speed grade
--------------------------------

The review of release 1.4 read its README, runs C1, C2 and R5, the
pending list, the constraints, the derivative's settings in the flow and
its pictures, and ran no flow. Cases G1 to G3 came from the plan's review
of the grade, L6 and L7 from the review's findings; L1 to L5 were found
while the derivative was laid out again at 12.00 ns and its checks were
run at both grades.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Both grades would use the metal fix's design file, whose
       ``line_clk`` is 12.86 ns and whose RTL is the metal fix's. At the
       FEC grade the bench would print 2,488.34 Mb/s against the locked
       2,666.0, the power check would find the workload 7.2% off the SDC's
       clock, and a changed derivative would be compared with the metal
       fix's RTL.
     - high
     - A design file for each grade on the derivative's own sources
       (``eco/compact/design.json`` at 12.86 ns, ``design_fec.json`` at
       12.00 ns).
     - the FEC grade's ``design``, ``bench``, ``power``, ``equiv`` and
       ``goals`` (run R6)
   * - G2
     - Port budgets in percent shrink with the period: 50% of 12.00 ns
       accepts 6.00 ns where the SerDes needs 6.43 ns outside, and the
       marker bus would lose 0.3 ns the same way.
     - medium
     - The grade's constraints give the SerDes outputs 6.43 ns and the
       marker bus 4.5 ns, as the locked limits do.
     - the FEC grade's ``sdc`` and ``slack`` (run R6)
   * - G3
     - Moved registers would be shown only by simulation, and no tone in
       the locked testbench uses amplitude bits 22 and 23, so a retiming
       error there passes the bench at both rates and passes ``equiv``,
       which compares the netlist with the new RTL only.
     - high
     - Each changed unit is proven equal to its release 1.4 RTL by a
       sequential proof from reset, closed by induction. The grade closed
       without an RTL change (run F1), so the derivative's own patch is
       empty; the proof still runs on ``tone_nco`` and on any unit that a
       patch changes, and it fails a copy with amplitude bit 23 dropped
       from the high product, which the locked testbench passes.
     - ``check-compact-rtl``, ``test-compact-rtl-check``
   * - L1
     - The west pins were spread along the middle band between the rows,
       so a taller middle band (try D of run F2) moved all 36 of them,
       which the next chip's top has placed.
     - high
     - The west pins take release 1.4's span (518.5 to 929.96 um) from the
       derivative's settings, whatever the rows do.
     - ``check-fixed-pins`` (failed try D, passes the kept layout)
   * - L2
     - The routed electrical repair put a buffer in the south band under
       the 12 um TB1-TB2 gap, on the straight line to its load. The gap
       carries no route, and the new wire ran 2 mm round TB1 (1.721 ns on
       a 1.5 ns limit).
     - medium
     - The repair runs in rounds on extracted wires until none shows a
       violation.
     - runs F1 and F2, the FEC grade's ``electrical``
   * - L3
     - A round that counted slew against the full limit left pins at
       1.50 ns, and the metal fill added up to 0.04 ns after it (1.659 and
       1.512 ns at sign-off in try D).
     - low
     - A round counts slew against 90% of the limit.
     - run F2, the FEC grade's ``electrical``
   * - L4
     - The views check compared the timing views with the block under the
       77.76 MHz grade's views SDC only, and its SDC comparison named that
       grade's files.
     - low
     - The FEC grade's SDC views have names of their own
       (``semeru_jtg.fec.*.sdc``), and the Liberty check runs again under
       them.
     - ``check-views-liberty`` at both grades (``make compact-checks``)
   * - L5
     - The B3 limit run and the counter check ran the bench at 12.86 ns
       only, so their figures in time said nothing of the FEC grade.
     - low
     - On the derivative both run at 12.86 and 12.00 ns.
     - ``make compact-checks``
   * - L6
     - The round hot spots of release 1.4's congestion map, beside the
       reset and test pins, had no recorded cause.
     - low
     - They are the tones' quarter-wave tables, about 650 gates each with
       wires mostly among themselves, and no cells are stacked at the
       pins. Padding them removed the spots but raised the overflow from
       11 to 21 tracks, so they stay.
     - run F2 (tries B, C and F)
   * - L7
     - ``make release`` ran the bars one after another, about 35 minutes
       each, so with a fifth level the set would not finish in a session,
       and release 1.4's last bar was run by hand beside it.
     - medium
     - ``make release`` runs the five bars in one run, three side by side
       and then two, each on five threads, and prints every verdict.
     - run R6

Release 1.6 testbench
---------------------

The review of release 1.5 read the interface specification, the
verification notes, the testbench, the model and the pending list, and
judged where the twelve runs would pass a wrong design. It ran no flow.
Cases H1 to H5 came from that review, H6 and H7 are the two weaknesses
that releases 1.4 and 1.5 listed, and J1 to J6 were found while the
testbench was changed, and each stays as a listed weakness where its
last column says so. Every broken copy named below is made by
``tests/break_NAME.py`` on a fresh copy of the sources and run by
``make test-bench-faults``, which passes only when the named run fails it
with the expected fault after the same run passed on the unbroken sources.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A same-cycle collision on a macro returned the old or the new word,
       whichever the kit's model ran first, never X, and ``collision``
       took any word after the write as the switch. ``u_prf`` without
       ``FORWARD`` passed every run.
     - high
     - The testbench's own macro model (``tb/sram_macro.v``) returns a
       word unlike both the old and the new data when port 1 reads the
       word that port 0 writes in the same cycle, on all seven macros, in
       the bench, the gate simulation and our own checks.
     - ``collision`` (``prf_forward``), ``clamp`` (``line_bypass``), both
       grades
   * - H2
     - No run used a field's top bit or the small values that act as
       others. A copy that drops bit 15 of PTR_PERIOD passed.
     - high
     - ``errors`` and ``profile`` write every pointer, error and profile
       field at its top bit over a small low part, read the shadow
       registers back, and write PTR_PERIOD 0 to 3, PTR_EXTRA 0, BIT_ERR
       1 and 31, PRF_HOLD_UNIT 0, intervals 0 and LIMIT 0.
     - ``errors`` (``ptr_period``, ``overlay_period``, ``bit_limit``)
   * - H3
     - After a stop, the accepted values were every value that the model
       held while stopping, so STATUS[0] stuck at 1 passed.
     - high
     - STATUS and PRF_POSITION must read exactly 0 after the drain. The
       window stays for the counters, FRAME_COUNT, POINTER and EVENTS,
       whose last values depend on the word where the stop lands.
     - ``collision`` (``stop_status``)
   * - H4
     - STATUS[7:4] was judged only by reads wholly before or after its
       word, with two words of margin, so STATUS[4] rising at word 2 to 10
       passed ``limits``.
     - medium
     - Every read is dated from its header's transfer edge to two line
       cycles, and to one where the bit-error counter counts every word.
       In ``counters`` all four limit bits rise in one word and are read
       there together.
     - ``counters`` (``metal_b1_limit_late``, ``metal_bits_limit_late``),
       both grades
   * - H5
     - The stop deadline counted from the response's arrival at the host,
       which added the read-back crossing and the host's random ready, so
       outputs reaching zero 25 cycles after the stop's write passed.
     - medium
     - The deadline is 24 line cycles from the ``ctrl_clk`` edge that
       transfers the write's data word, derived in the interface
       specification (section Start and stop). Release 1.7 derives it
       again, 10 line cycles (case M2).
     - ``collision`` (``stop_late``), both grades
   * - H6
     - No tone used amplitude bits 22 and 23, so a copy without bit 23 in
       the high product passed at both grades.
     - high
     - ``tones`` ends with six short starts at amplitudes that set bits 22
       and 23, the profile at zero and then at its extremes, and fails
       when fewer than 200 valid words escape the clamp in a step, or when
       the sum does not pass 2\ :sup:`25` either way.
     - ``tones`` (``tone_nco``, ``phase_sum``), both grades
   * - H7
     - The counter checks placed a count within about 30 words, so a count
       up to about 20 cycles late passed.
     - high
     - Counters are read in their own cycle and the one before, dated by
       the bit-error counter in the same packet.
     - ``counters`` (``b1_count_late``, ``b2_count_late``,
       ``b3_count_late``, ``bits_count_late`` on the base,
       ``metal_b1_count_late``, ``metal_b2_count_late`` on the metal fix)
   * - J1
     - A read places a lone STATUS[7:4] bit only within the two cycles
       that the command FIFO's synchronizer allows, so a bit one cycle
       early passes.
     - low
     - Listed (signoff/pending, ``testbench_counter_resolution``). A bit
       one cycle late fails only because the simulator's synchronizer
       takes the first edge.
     - closed in release 1.7 (case M1)
   * - J2
     - The stop may take the specification's 16 cycles to drain where the
       RTL takes 2, so a stop up to 14 cycles slower than the RTL's
       passes, and a STATUS[0] that clears late but before the first read
       (49 to 53 line cycles after the write) passes.
     - low
     - Listed in the verification notes (section Open items).
     - closed in release 1.7 (case M2), but for a STATUS[0] alone that
       clears up to about 20 cycles late (case N1, open)
   * - J3
     - PTR_PERIOD 1 and 2 are written only where no adjustment moves, so
       a copy that took them literally would pass.
     - low
     - Listed in the verification notes.
     - closed in release 1.7 (case M3)
   * - J4
     - The sequential RTL check of release 1.5 expected the testbench to
       pass its broken copy of ``tone_nco``, which ``tones`` now fails.
     - low
     - ``test-compact-rtl-check`` judges the copy by its two proofs alone,
       and the broken copy ``tone_nco`` holds the bench to failing it.
     - ``test-compact-rtl-check``, ``tone_nco``
   * - J5
     - Run R6's ``make release`` started while the metal fix's last checks
       were still running.
     - medium
     - ``make signoff`` leaves a stamp when it ends, and ``make release``
       refuses a build without it.
     - run R7
   * - J6
     - The SRAM wrapper's port 0 capture enable stuck at 1 passes with
       either macro model, because the consumer takes the data in the
       cycle right after the capture. The review's second failing case of
       H1, the line buffer's bypass one word short, failed ``config`` and
       ``clamp`` already with the kit's model.
     - low
     - Listed in the verification notes.
     - closed in release 1.7 (case M4)

Release 1.7 testbench
---------------------

Cases I1 to I5 came from the plan review's probe of release 1.6's
testbench (read only, no simulation), which looked for faults that every
run passed. M1 to M4 take up the weaknesses J1, J2, J3 and J6 that
release 1.6 listed, and N1 to N16 were found while release 1.7's checks
were written. Every broken copy named below is made by
``tests/break_NAME.py`` and run by ``make test-bench-faults``, as in
release 1.6. The testbench of release 1.6 passed the new copies of I1 to
I5, M2 and M3 in the runs named. Of M1's copies it passed
``metal_b1_limit_early`` in all twelve runs and failed the other three
only in ``counters``, on an aimed read that landed late or on the
counters that they misdated. No RTL changed, and no new check found a
fault of the released RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The bench sent one NDF that acted, to pointer value 700 (the second,
       to 800, is void), so an NDF armed a row late, which misplaces J1
       only for values 0 to 521, passed, as did an NDF dropped in modes 0
       and 7.
     - high
     - ``pointer`` ends with an NDF to 0 in mode 7, whose J1 falls at row
       3, column 0 of the NDF frame, and the NDF to 700 moves to mode 6.
       The expected schedule and the analyzer's counts (7 increments, 8
       decrements, 2 NDFs) follow. The plan gives J1's place for every
       value (section Pointer sequences). The NDF in mode 0 went to
       ``errors`` (case N7).
     - ``pointer`` (``ndf_row8``, ``ndf_mode7``), ``errors``
       (``ndf_mode0``)
   * - I2
     - The alternate option was used only in modes 2 and 3 and in mode 4
       with N = 2, where every adjusting slot is even. Mode 5 never set it
       and mode 6 ran increment-first only, so an alternate term qualified
       by the wrong modes, or mode 6's second adjustment fixed in
       direction, passed.
     - high
     - Mode 4 at N = 3 and mode 5 with a burst of 2 and 1 under the
       option, and mode 6 decrement-first, with the expected table
       recomputed and no frames added.
     - ``pointer`` (``alternate_modes``, ``alternate_burst``,
       ``pair_direction``)
   * - I3
     - Every time-out happened with the generator stopped and the hold
       register free, so a parser that leaves for its wait state on expiry
       without the closing header, which hangs the port with
       ``cfg_in_ready`` low, passed.
     - medium
     - ``config`` times out a write packet behind a commit that waits for
       its frame start, with the command FIFO full and the hold register
       busy, and expects TIMEOUT within 1,000 line cycles of the apply and
       the words taken read back. The interface specification gives the
       case (section Responses).
     - ``config`` (``timeout_hold``), both grades
   * - I4
     - Every start followed a commit of the whole shadow set, and the one
       line reset in mid-traffic was never followed by a start, so an
       active register set without a reset passed.
     - medium
     - ``resets`` runs a pointer schedule, B1 errors, a tone and a profile
       loop before that line reset, starts without a commit after it and
       compares 4,000 words with the model's reset values.
     - ``resets`` (``active_reset``), both grades
   * - I5
     - No memory packet went past word 511 except at the three range
       cases, and every register write above 0x00FF landed, under an 8-bit
       decode, on ID or an unmapped address, so a range check without the
       high address bits or an 8-bit shadow decode passed.
     - low
     - ``config`` writes memory word 0x0205 (BAD_RANGE, word 5 unchanged),
       reads it (BAD_RANGE, zero data) and writes registers 0x0110 and
       0x8010 with PTR_VALUE read back unchanged.
     - ``config`` (``range_high``, ``register_decode``), both grades
   * - M1
     - J1 of release 1.6: a lone STATUS[7:4] bit one cycle early passed.
       The bit-error counter that dates the other reads was placed only by
       itself, and all four counters one cycle early together passed every
       verdict.
     - medium
     - EVENTS[0], raised by the phase's first clamp in a chosen cycle,
       dates STATUS reads, and the clamped-words counter, with the phase
       held in its clamp, dates the counter reads, in two clamped runs at
       the end of ``limits``. The interface specification gives the
       clamp's timing and what the ports can't show (section Phase clamp).
     - ``limits`` (``metal_b1_limit_early``, ``metal_bits_count_early``,
       ``metal_counts_early``, both grades, ``bits_count_early`` on the
       base), closed
   * - M2
     - J2 of release 1.6: the stop's deadline allowed 16 cycles of drain
       where the output registers clear one edge after ``gen_run``, so a
       stop up to 14 cycles slower than the RTL passed, as did a STATUS[0]
       that cleared before the first read.
     - low
     - The interface specification derives the bound stage by stage from
       the hand-over (10 line cycles, section Start and stop). The outputs
       must be zero at the sixth line edge after the hand-over's line edge
       (the seventh within 1 ns of it), and the first read after a stop,
       sent at once with ready held high, samples STATUS 25 to 27 cycles
       after that edge.
     - ``collision`` (``stop_drain``, ``stop_status_late``, ``stop_late``,
       ``stop_status``), both grades, closed but for N1
   * - M3
     - J3 of release 1.6: PTR_PERIOD 1 and 2 were written only where no
       adjustment moves.
     - low
     - ``errors`` writes PTR_PERIOD 2 in a mode 5 burst of two slots and
       PTR_PERIOD 1 in mode 2, each with its next slot four frames on, and
       holds the bench's schedule of the restarted run to a written list.
     - ``errors`` (``overlay_period_1``, ``overlay_period_2``), closed
   * - M4
     - J6 of release 1.6: the SRAM wrapper's port 0 capture enable stuck
       at 1 passes with either macro model.
     - low
     - Not visible at the top's ports, since every reader takes the data
       in the cycle after the capture. A proof holds the copy with the
       enable at 1 equal to the wrapper in the line domain, under the
       configuration port's one-packet rule, on the base and metal-fix
       RTL. Counterexamples show it different at the wrapper's pins and
       with free commands.
     - ``check-capture-enable``, ``test-capture-enable-check`` (the
       enable at 0), closed
   * - N1
     - STATUS[0] reads 0 from the fifth line cycle after the hand-over's
       line edge, but the port takes a header only after the stop's status
       word, so the first read comes about 20 cycles later. A STATUS[0]
       alone that clears up to about 20 cycles late, with ``gen_run`` on
       time, passed all twelve runs in a scratch copy.
     - low
     - Listed (signoff/pending, ``testbench_weaknesses``). No read can be
       placed in that cycle from the host's side.
     - ``collision``, open
   * - N2
     - The bench allows the seventh line edge at a stop whose edge falls
       within 1 ns of the hand-over, for the kit's unit delay in a netlist
       simulation. The margin is the bench's choice. The sign-off's gate
       simulation runs with zero unit delay (run R8), so only our own
       netlist runs need it.
     - low
     - Listed in the verification notes.
     - ``collision``, ``tones``, open
   * - N3
     - Every dated register is placed only against the others and against
       the pins. The clamped-words counter and EVENTS[0] are placed only
       against each other and the bit-error counter, and a shift of every
       register by the same cycle looks like the synchronizer's late edge.
     - low
     - Listed. The interface specification states that the ports can't
       show such a shift (section Phase clamp).
     - ``limits``, open
   * - N4
     - A limit bit's clear at a commit is not read by cycle, since the
       register bank takes no command while a commit is pending. The
       clears at a stop and the counters' clear at a start keep the
       window of the model's values.
     - low
     - Listed (signoff/pending, ``testbench_counter_resolution``).
     - ``limits``, open
   * - N5
     - ``counters`` alone can't tell a bit-error counter one cycle early
       from B1, B2 and B3 one cycle late, and names the wrong counter.
       EVENTS is not dated in a run that clears it while running.
     - low
     - ``limits`` names the bit-error counter (``bits_count_early``).
       Listed in the verification notes.
     - ``counters``, ``clamp``, listed
   * - N6
     - PTR_EXTRA 0 in mode 4 was seen only at its slot 0, which the
       overlay decides from PTR_EXTRA[15:1] for 0 and 1 alike, so a copy
       that takes 0 as 65,536 from slot 1 on passed every run.
     - medium
     - The restarted run of ``errors`` keeps that schedule for slots 0
       and 1 (frames 15 and 19), both without an adjustment, before the
       next commit.
     - ``errors`` (``extra_zero``), closed
   * - N7
     - No NDF was sent in mode 0, which shares one term with mode 7 in the
       RTL, and the only value below 522 was 0, so an NDF dropped in mode 0
       alone, or a target compare off for values 87 to 521, passed.
     - medium
     - ``errors`` sends an NDF to 400 in mode 0 in frame 20, with J1 at
       row 7, column 52 of that frame. Values other than 0, 400 and 700
       are not sent, so a compare wrong for one other row alone still
       passes (listed).
     - ``errors`` (``ndf_mode0``, ``ndf_row_early``), closed but for
       other rows
   * - N8
     - Mode 2 left ``pointer`` and runs only in ``workload`` and
       ``profile``. PTR_PERIOD 1, 2 and 3 each act in one mode only, so a
       fault in modes 3 or 4 alone passes.
     - low
     - Listed in the verification notes.
     - ``workload``, ``profile``, ``errors``, open
   * - N9
     - The time-out of I3 rests on the FIFO's 8 entries, the one hold
       register and a packet of exactly 10 words, which the bench does not
       see. With a deeper FIFO it becomes an ordinary time-out without a
       failure, and if the second run of ``config`` started about 2,800
       words later the case would end as a bench error (34.4 us of margin
       at 12.00 ns).
     - low
     - Listed in the verification notes. The busy hold register shows in
       branch coverage.
     - ``config``, open
   * - N10
     - ``register_decode`` breaks the shadow write decode only. No address
       above 0x00FF holds the GEN_CTRL, COMMIT and RW1C write decodes.
     - low
     - Listed in the verification notes.
     - ``config``, open
   * - N11
     - The start after the line reset runs on a tone at amplitude 0 and on
       profile phase bits 5:0 at 0. A kept tone amplitude or frequency, or
       kept B2, B3 or bit-error schedules, are not tried on their own.
     - low
     - Listed in the verification notes.
     - ``resets``, open
   * - N12
     - In Verilator, ``edge_placer``'s ``a_phase_depth`` carries an attempt
       across a line reset and fails the next start's first word where the
       phase bits 5:0 before the reset were not zero. A tone at 0x100000
       failed ``resets`` seed 2 that way in the sign-off's bench, with the
       outputs right.
     - low
     - ``resets`` keeps the phase bits 5:0 at 0 before its line reset. The
       RTL and its assertion are unchanged.
     - ``resets``, listed
   * - N13
     - The model's self-check covers an NDF to 0 only, and no make target
       or CI step runs it.
     - low
     - Listed in the verification notes.
     - open
   * - N14
     - The capture-enable proof of M4 assumes the configuration port's
       one-packet rule on the register bank's own state, argued from the
       port's states and not proved across the FIFOs. It starts the
       wrapper's unreset flops at zero and covers the RTL only. With free
       commands the register bank takes a header while a host read is in
       flight, and even the unbroken wrapper then answers from the wrong
       bank.
     - low
     - Listed in the verification notes. The configuration port never
       sends such a header, so the released RTL is right at its ports.
     - ``check-capture-enable``, open
   * - N15
     - The interface specification does not give the cycle in which the
       pointer counters count. The RTL counts at the action frame's start
       and the model at the marker word, so a read between them fails,
       and no check dates these counters. An NDF first placed in frame 14
       of ``errors`` failed on such a read.
     - low
     - Listed. ``errors`` places its NDF in frame 20, where no read falls
       in that gap.
     - ``errors``, open
   * - N16
     - The pointer and period copies are registered on the base at
       12.86 ns only. The pointer and NDF copies failed the same way on
       the metal fix's sources at 12.00 ns by hand, and the two PTR_PERIOD
       copies were not run there.
     - low
     - Listed in the verification notes.
     - ``pointer``, ``errors``, open
