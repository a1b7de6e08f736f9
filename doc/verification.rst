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
moves, FRAME_COUNT from word 0 of frame 1, an NDF to 0 in mode 7 with J1 in
the NDF frame itself, tone samples in every quadrant, profile entries, the
commit rules, and the address rules
(register writes at 128 and above ignored, memory words above 511 refused,
the active set cleared by a line reset). No make target runs the
self-check, so it is run by hand after a change to the model.

The metal-fix revision's model is the base model with a patch of its own,
applied by ``make metal-sources``. It reads INFO[7:4] as 1 and sets each
STATUS[7:4] bit while its group is limited and has made LIMIT errors since
its last restart, as the interface specification's section Limit reached
gives it. The patched self-check adds the specification's B1 example with a
bit-error limit, a commit, a stop and a start. The model steps once per word,
so it clears a bit in the step of the word where a commit applies and sets
it again there for LIMIT 1. The bench, which dates reads to the line cycle,
takes the bit as cleared in that word and as the model's from the next. The
model also counts each B1 and B2 error frame at its start, as the base and
ECO revisions do, for the bench's reads of those revisions.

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
     - Every packet kind and malformed packet, the time-out, also with the
       command FIFO full and the hold register busy behind a waiting
       commit, every register, RW1C, a memory packet at 0x0205 and
       register writes at 0x0110 and 0x8010, loads of all five memories
       read back, host writes meeting the sequencer's template reads,
       commits that hold back later writes
   * - ``pointer``
     - Modes 1 and 3 to 7 at 4-frame spacing across the four-frame
       sequence (mode 2 runs in ``workload`` and ``profile``), the alternate
       option on odd adjusting slots of modes 3, 4 (N = 3) and 5 (a burst
       of 2 and 1), mode 6 in both polarities, an NDF to 700 into rows 0 to
       2 of the next frame and one to 0 in mode 7 into row 3 of its own
       frame, a void NDF, PTR_VALUE writes above 782
   * - ``errors``
     - B1, B2, B3 and bit errors at programmed intervals and limits, counted
       by the analyzer and in the counters, with a restart mid-schedule;
       every pointer and error field at its top bit, the values that act as
       others (PTR_PERIOD 1 and 2 on adjustments that move, mode 4 with
       PTR_EXTRA 0 over two slots), an NDF to 400 in mode 0, and the shadow
       registers read back after each write
   * - ``limits``
     - STATUS[7:4] over two runs: each group's bit set by its own limit and
       cleared by a commit that wrote the group, by a stop and by a start;
       the B1 example of the interface specification (interval 8, LIMIT 3,
       set from word 1 of frame 16); B2 unlimited and with interval 0;
       LIMIT 1 reached again in the commit's own frame; a commit of the
       pointer group alone; the error counters. Each change is read 100
       words before its word and in its word. The base and ECO revisions
       must read 0 throughout. Two clamped runs at the end date STATUS[7:4]
       to one cycle by EVENTS[0] and read the four bits in the word before
       they rise and in their word. The first also reads each error counter
       in the cycle before its word and in its word, dated by the
       clamped-words counter. A third reads FRAME_COUNT and POINTER in word
       0 of frame 1, dated by EVENTS[0]
   * - ``counters``
     - With one bit error in every word up to frame 4, the B1, B2 and B3
       counters read in the cycle from which they count and in the one
       before, each read dated by the bit-error counter; STATUS[7:4] read in
       word 1 of frame 4, where all four rise; the counters around the B1
       and B2 words of that frame and one frame on; ``marker[5]``, ``marker[6]`` and the first
       errored B1 and B2 bytes at their output words; a commit that
       restarts both groups; stops before the B1 word and between the B1
       and B2 words. The base and ECO revisions are held to their erratum
       (counting at word 2), the metal fix to the specification
   * - ``tones``
     - All three tones against the model, frequency and amplitude changes, a
       tone switched off at a large sample and on again (R5); amplitudes
       with bits 22 and 23 set, each tone alone and all three at full
       amplitude, also on the profile's largest and smallest entries
   * - ``profile``
     - Step and ramp entries, loop, done, FIRST above LAST, pointer steps at
       k = 0, +200 and -200 (R2) and a read point that skips the event's
       word (S4); PRF_FIRST and PRF_LAST with bit 8 set, PRF_HOLD_UNIT at
       0x8002 and 0
   * - ``clamp``
     - Both clamp limits and beyond, the last 32 UI below +16,384 UI (R1,
       S3), read points next to the newest buffer words
   * - ``collision``
     - Host writes of a PRF word that a one-entry loop reads every cycle
       (R3), and the stop's deadline and STATUS after it (the stop's broken
       copies). With ``+derivative``, which only the compact derivative's
       design files give, three more starts with PRF entries rewritten 40
       to 1,500 words before they play, and one-word entries back to back
       beside longer ones and a ramp. Last, two stops placed on the last
       word of a frame, after which FRAME_COUNT and POINTER must hold the
       last started frame's values
   * - ``resets``, two seeds
     - Each reset alone in mid-load and mid-read-back, both together, at the
       minimum length, a start without a commit after the line reset in
       mid-traffic (4,000 words against the reset values), a header in the
       first cycle after each reset, a 400-word load cut by a line reset
       (S1), memory words outside the interrupted access (S5), five
       packets refused with BAD_TARGET or BAD_RANGE and cut by a line
       reset, and the assertion swept over 16 cycles around a FIFO
       transfer (S2). The second seed starts from a random state

Every check added since release 1.6 is held to its purpose by a broken
copy. A script (``tests/break_NAME.py``) edits a fresh copy of the RTL,
testbench and model, and a named run must fail it with an expected first
FAULT line after the same run passed on the unbroken sources. ``make
test-bench-faults`` runs all 42 copies, 27 on the base's sources, 14 on
the metal fix's and one on the compact derivative's, in ``make signoff``
and in CI. The sections below list each with its run and its first
fault. The run records give the result of each sign-off's lists.

Reads in the line domain
~~~~~~~~~~~~~~~~~~~~~~~~

A register read crosses both FIFOs, but the line cycle in which the register
bank samples each register follows from the header's transfer edge, as the
interface specification gives it (section Read timing). The bench notes the
first ``line_clk`` edge at or after the second ``ctrl_clk`` edge after each
header, and so knows the two cycles in which the packet's first register can
have been sampled. The model keeps its counters and STATUS[7:4] after every
word, and the bench shifts them to the cycles of the specification: 7 cycles
after the marker word for B1, B2 and B3 in the metal fix (word 2 of the frame
in the erratum), 2 cycles after the word for bit errors, 1 for a limit bit,
and a limit bit cleared in a commit's own word. The clamped-words counter
and EVENTS[0] are kept in the same way, 6 and 7 cycles after the clamped
output word (interface specification, section Phase clamp). EVENTS counts
as dated only while no host write has cleared it during the run, because
the model takes such a write when it is submitted. FRAME_COUNT reads j + 1
from the cycle in which word 0 of frame j enters the frame sequencer in
the metal fix and the compact derivative, and from the cycle after it in
the base and ECO revisions, which the interface specification lists as an
erratum. POINTER takes its new value in the cycle of word 0 of the frame
after an action, in every revision. Every read of up to 9 registers that
includes STATUS, FRAME_COUNT, POINTER, an error counter or the
clamped-words counter and that the generator answers while running is
judged this way, in every run. All of its dated registers must match in
one of the two cycles.

The two cycles are one apart, so a read alone places a change only within
two cycles. When the packet holds a register that changes in every word,
only one of the two cycles can match, and the read is dated to one cycle.
Three registers can do this. The clamped-words counter counts every word
while the phase stays in its clamp, EVENTS[0] rises in a chosen cycle when
the run's first clamp is placed there, and the bit-error counter counts
every word at BIT_ERR 32. The bench trusts them in that order, so the
register that dates a read is never the one under test where another is in
the packet, and the FAULT line names it. ``counters`` runs with one bit
error per word for that reason.
To read a register in a chosen cycle, the bench waits for a ``ctrl_clk`` edge
from which the header lands within three cycles of it and starts the packet
up to three registers lower (``aimed_read``). The simulator's synchronizer
takes the first edge unless a ``ctrl_clk`` edge and a ``line_clk`` edge fall
in the same picosecond, so an aimed read samples its cycle. An aimed and
dated read that samples the next cycle is counted, and the run fails at its
end as a bench error. The error is held back so that a dating register's
own fault shows first where another register places the read. Every dated
read of our runs at 12.86 and 12.00 ns found its first register sampled in
the first of the two cycles, as the specification's timing has it. With a
scratch copy whose command FIFO synchronizer has one stage more, so that
every command lands a line cycle late, ``limits`` and ``counters`` failed
only on that bench error at both periods, and no dated verdict rejected
the late landing.

Each change of an error counter in ``counters`` is read in its own cycle and
in the cycle before, one frame apart. A counter one cycle late reads the old
value in its cycle, and one cycle early the new value in the cycle before.
All four limit bits rise together in word 1 of frame 4 (B1, B2 and B3 at
interval 1 with LIMIT 5, and the 38,881st bit error in word 0), so the read
in that word catches any one of them one cycle late. A lone limit bit in
``limits`` is read in its word and 100 words before, and both cycles of
such a read expect the same value.

Only the two clamped runs at the end of ``limits`` place a bit's rise to
one cycle. There the phase stays at zero up to a chosen output word and in
its clamp from then on, so EVENTS[0] first reads 1 in a known cycle and the
clamped-words counter counts every word. STATUS and EVENTS are read in one
packet, and EVENTS[0] rises one cycle after the packet's EVENTS sample, so
EVENTS reads 0 only if STATUS was sampled in the aimed cycle. B1, B2 and B3
at interval 1 with LIMIT 3 and the bit-error limit of 19,441 raise all four
bits in word 1 of frame 2. The first run reads them in word 0 and the
second in word 1, so a bit one cycle early or late fails whichever edge
the synchronizer takes. After a commit that restarts every group
unlimited, the first run also reads the B1, B2 and B3 counters in the
cycle before their words of frame 4 and in their words of frame 5 (word 2
in the erratum), with the bit-error and clamped-words counters in the
packet. The clamped-words counter dates those reads, so a bit-error counter
one cycle off is named as such, and all four counters one cycle early
together fail. In ``counters`` the bit-error counter still dates the reads,
and a shift of its own fails the B1 and B2 reads there.

Other reads keep the earlier check. Each register is compared with the values
that the model held while the read was under way, and a dated counter skips
that comparison.

The broken copies below are made by a script each on a fresh copy of the
sources (``make test-bench-fault-NAME``). The eight that move a count or a
bit one cycle late fail the ``counters`` run, and the four that move one a
cycle early fail ``limits``, with the first FAULT shown, at 12.86 ns and,
for the metal fix's copies, at 12.00 ns too. B3 and bit errors count alike
in every revision, so their counters are moved in the base alone. The four
early copies came with release 1.7. Release 1.6's testbench passed
``metal_b1_limit_early`` in all twelve runs, and failed the other three
only in ``counters``, on an aimed read that landed late or on counters that
the shifted bit-error counter misdated.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Copy
     - Change
     - First FAULT
   * - ``b1_count_late``
     - Base: the B1 counter's event through one more flop
     - B1 counter 1 in sequencer word 2 of frame 1, dated by the bit-error
       counter, expected B1 counter 2
   * - ``b2_count_late``
     - Base: the same for B2
     - B2 counter 2 in sequencer word 2 of frame 2, dated by the bit-error
       counter, expected B2 counter 3
   * - ``metal_b1_count_late``
     - Metal fix: the B1 counter's event through one more flop
     - B1 counter 0 in sequencer word 1087 of frame 0, dated by the
       bit-error counter, expected B1 counter 1
   * - ``metal_b2_count_late``
     - Metal fix: the same for B2
     - B2 counter 0 in sequencer word 4327 of frame 0, dated by the
       bit-error counter, expected B2 counter 1
   * - ``b3_count_late``
     - Base: the same for B3
     - B3 counter 2 in sequencer word 7603 of frame 2, dated by the
       bit-error counter, expected B3 counter 3
   * - ``bits_count_late``
     - Base: the same for bit errors
     - bit-error counter 9723 sampled in sequencer word 5 or 6 of frame 1,
       expected bit-error counter 9724 or bit-error counter 9725
   * - ``metal_b1_limit_late``
     - Metal fix: STATUS[4] read through one more flop
     - STATUS[7:4] 1110 sampled in sequencer word 1 or 2 of frame 4,
       expected STATUS[7:4] 1111
   * - ``metal_bits_limit_late``
     - Metal fix: the same for STATUS[7]
     - STATUS[7:4] 0111 sampled in sequencer word 1 or 2 of frame 4,
       expected STATUS[7:4] 1111
   * - ``metal_b1_limit_early``
     - Metal fix: STATUS[4] rises one cycle early
     - ``limits``: STATUS[7:4] 0001 in sequencer word 0 of frame 2, dated
       by EVENTS[0], expected STATUS[7:4] 0000
   * - ``bits_count_early``
     - Base: the bit-error counter one cycle early
     - ``limits``: bit-error counter 29164 in sequencer word 3 of frame 4,
       dated by the clamped-words counter, expected bit-error counter 29163
   * - ``metal_bits_count_early``
     - Metal fix: the same
     - ``limits``: bit-error counter 30250 in sequencer word 1089 of frame
       4, dated by the clamped-words counter, expected bit-error counter
       30249
   * - ``metal_counts_early``
     - Metal fix: the B1, B2, B3 and bit-error counters all one cycle
       early
     - ``limits``: B1 counter 5 in sequencer word 1086 of frame 4, dated by
       the clamped-words counter, expected B1 counter 4

The ``limits`` run fails ``metal_b1_limit_late`` as well, on the third B1
error frame (STATUS[7:4] 1110 in word 1 or 2 of frame 16), in our own
Verilator runs at both periods.

A stop is held to the interface specification's section Start and stop,
which derives its bound stage by stage from the hand-over, one ``ctrl_clk``
cycle after the edge that transferred the GEN_CTRL write's data word. The
bench notes the first ``line_clk`` edge at or after the hand-over, and the
outputs must be zero from the sixth line edge after it. The specification
allows the seventh where the synchronizer misses its first edge. The
simulator's synchronizer takes the first edge, so the bench allows the
seventh only where that line edge comes within 1 ns of the hand-over
(``HANDOVER_MARGIN_NS``). The margin covers the kit's unit delay in a
netlist simulation, where the flops switch 1 ns after the clock, and it is
the bench's choice, not a figure of the specification. In our own runs of
the merged testbench by hand (seed 1), every one of the bench list's
25 stops had its outputs zero from the sixth edge, at both periods, and
the margin held 4 of them to the seventh edge at 12.86 ns and none at
12.00 ns.

After the drain, STATUS and PRF_POSITION must read the model's one value,
which is 0 in STATUS[3:0]. The counters, FRAME_COUNT, POINTER and EVENTS
may read any value that the model held while stopping, and the model runs
on 16 words past the deadline (``STOP_MODEL_WORDS``) because the register
bank takes some counts from sequencer words 12 cycles or more ahead of the
pins. Outside ``workload`` the host holds its read-back ready high from the
stop until the first read after it, and queues a read of STATUS behind the
stop, which the port takes as soon as the stop's status word is out. That
read samples STATUS 25 to 26 line cycles after the hand-over's line edge at
12.86 ns and 26 to 27 at 12.00 ns, the earliest that the port allows.
``workload`` keeps its host traffic and its random ready.

Four broken copies of the base hold the stop checks, each in ``collision``.
Release 1.5's testbench passed the first two, and release 1.6's passed the
last two in ``collision`` and ``tones`` at both periods.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Copy
     - Change
     - Periods
     - First FAULT
   * - ``stop_status``
     - STATUS[0] taken from FRAME_COUNT not being 0, so it stays 1 after a
       stop
     - 12.86 ns
     - first read after the stop, register 003 reads 00000001, expected
       00000000
   * - ``stop_late``
     - the run bit cleared 17 line cycles late
     - 12.86 and 12.00 ns
     - outputs not zero 6 line_clk edges after the stop's hand-over
   * - ``stop_drain``
     - ``gen_run`` held high two cycles after ``gen_run_q`` falls, one
       edge past the bound even with the late landing
     - 12.86 and 12.00 ns
     - the same
   * - ``stop_status_late``
     - ``gen_run_q``, and with it STATUS[0], cleared one cycle late
     - 12.86 and 12.00 ns
     - the same

With ``+keep_going`` in ``tones``, which has eight stops, ``stop_drain``
failed every stop at both periods and ``stop_status_late`` every stop
outside the 1 ns margin. A STATUS[0] alone that clears late, with
``gen_run`` on time, is not seen (section Open items).

Release 1.1 kept the testbench and the model as they were. Its clock gates
stop the clocks of registers that keep their own load conditions, so a gate
that opens more often than it should changes no value, and no bench run can
see it (design review case G5). The sign-off's power figure on the workload
is what shows such a gate.

Release 1.2 opened them for the metal-fix revision. The three revisions share
one testbench, and its package constant ``METAL_REVISION`` names the
revision under test. It is 0 for the base and ECO revisions, and the
metal-fix revision's testbench patch sets it to 1. Every run's power-on then
expects INFO[7:4] to read 1, and ``limits`` expects the STATUS[7:4] values
of the specification instead of zeros. The same constant dates FRAME_COUNT
to the frame's word 0, not the word after it, and makes ``resets`` expect
ABORTED for the refused packets that it cuts. The metal-fix revision's
design file lists the same runs on the patched copy of the RTL, testbench
and model. The ``workload`` run is unchanged, since power is compared across
releases on it.

The RTL holds an assertion in ``edge_placer`` that checks the 12-cycle
depth of the phase path on every run.

The twelve runs must take under 40 s of simulation together, at 12.86 ns
on the base and at 12.00 ns on the metal fix's sources. In release 1.6 they
took 16.5 to 17.2 s in the sign-off's bench check (runs T1). Release
1.7 makes ``errors``, ``limits``, ``config`` and ``resets`` longer, and
the stop's new checks add 5 to 53 line cycles to every other run that
stops, ``workload`` excepted. ``workload``'s stimulus and length are
unchanged, and its log differs only in the stop's new note
(``FIGURE line_mbps 2488.34`` at 12.86 ns and 2666.67 at 12.00 ns, before
and after). The line cycles below come from our own runs by hand with the
simulator, seed 1 and 2 for ``resets``, and the base's agree with runs
T2.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Run
     - Release 1.6, base, 12.86 ns
     - Release 1.7, base, 12.86 ns
     - Release 1.6, metal fix, 12.00 ns
     - Release 1.7, metal fix, 12.00 ns
   * - ``workload``
     - 64,684
     - 64,684
     - 64,715
     - 64,715
   * - ``config``
     - 84,347
     - 98,797
     - 86,759
     - 101,399
   * - ``pointer``
     - 735,729
     - 735,737
     - 735,758
     - 735,768
   * - ``errors``
     - 236,069
     - 376,930
     - 236,137
     - 376,994
   * - ``limits``
     - 184,303
     - 262,779
     - 184,345
     - 262,860
   * - ``counters``
     - 75,311
     - 75,325
     - 75,354
     - 75,364
   * - ``tones``
     - 90,976
     - 91,029
     - 91,072
     - 91,137
   * - ``profile``
     - 171,369
     - 171,375
     - 171,425
     - 171,435
   * - ``clamp``
     - 17,713
     - 17,719
     - 17,765
     - 17,770
   * - ``collision``
     - 8,308
     - 8,314
     - 8,369
     - 8,374
   * - ``resets`` seed 1
     - 76,600
     - 80,867
     - 79,185
     - 83,442
   * - ``resets`` seed 2
     - 76,116
     - 80,319
     - 78,612
     - 82,925
   * - Total
     - 1,821,525
     - 2,063,875
     - 1,829,496
     - 2,072,183

The seconds move with the load on the shared machine. Run with the
simulator one thread each and three at a time, at a load of about 5, each
run's wall time including its compile, the twelve summed to 22.3 s on the
base at 12.86 ns and 23.8 s on the metal fix at 12.00 ns, against 19.9 s
and 23.4 s for release 1.6's testbench run just after. ``pointer`` is the
longest run, at 6.8 and 7.0 s. At a load of about 35 the base's sum
reached 60.4 s, against 45.6 s for release 1.6, so the budget needs a
machine that is not overloaded. The sign-off's bench check, which runs the
bench in Verilator, gave 12.31 s on the base, 12.66 s on the metal fix and
12.27 s at the FEC grade (runs T2).

The checks of section Frame count, refused packets and profile reads add
10,170 line cycles to ``limits`` and 1,560 and 1,509 to the two seeds of
``resets`` on the base at 12.86 ns (10,187, 1,501 and 1,482 on the metal
fix at 12.00 ns), so the twelve runs now take 2,077,114 and 2,085,353
line cycles. The compact derivative's ``+derivative`` brings its list to
2,091,879 at 12.00 ns. The sign-off's bench check passes on all four
levels' sources with these checks, and took 26.3 s on the base, 24.8 s on
the metal fix, 26.3 s on the compact derivative and 23.9 s at its FEC
grade, with the shared machine at a load of 25 to 50. Side by side on the
base at a load of about 45, this testbench took 31.9 and 23.4 s where
release 1.7's took 24.7 and 25.2 s, so at that load the machine, not the
added cycles, sets the figure.

On the metal-fix revision, all twelve runs pass on the patched copy with the
simulator and in Verilator. The patched testbench fails on the base RTL,
whose INFO reads 0x03, and on the metal-fix RTL with the base model, whose
INFO differs. With the model's limit bits held at 0, or with
``METAL_REVISION`` left at 0, it fails on the first read that finds a limit
reached.

Top bits and amplitudes
~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.6 no tone used amplitude bits 22 and 23, and no field's
top bit ever acted on a schedule or on the profile (``config`` writes them
only to read them back), so a copy that lost one of them passed the
bench. The ``tones`` run ends with six short starts of 2,500 valid words
each: each tone alone (amplitudes 0xC5A5A5, 0xE3C3C3 and 0xFFFFFF), then all
three at 0xFFFFFF, on their own and on a one-entry profile loop of
0x7FFFFF and of 0x800000. The bench's tone reference adds the profile value
and clamps, so it follows every word.

An error in those bits is hidden in every word that clamps either way,
and a tone at full amplitude clamps about 84% of its words. Each step
therefore counts the valid words that do not clamp and fails below 200. The steps give 253 to 499,
so 200 leaves some margin, and a change of stimulus that lets the clamp
hide the bits fails the run. The three full-amplitude steps must also take
the sum before the clamp past 2\ :sup:`25` either way, where a 26-bit sum
would wrap. They reach -58,008,061 and +58,639,356 with the profile.

The ``errors`` and ``profile`` runs write each field at its top bit over a
small low part, so a copy without the top bit acts on the low part within
the run. After each write they read the group's shadow registers back,
which catches a top bit lost as the register bank stores it. To see where a
bit lost on the active side shows, we dropped each field's top bit from the
active registers of a scratch copy of the base RTL, one at a time, and ran
the bench in Verilator. Every copy failed at the frame below. These frames
were measured with release 1.6's testbench. After ``errors`` changed in
release 1.7, only the PTR_BURST[31:16] row was measured again, with the
simulator, where the copy failed first on the decrement counter read at
frame 14 of the restarted run.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Field
     - Value written
     - Run
     - First failing frame without the top bit
   * - PTR_VALUE
     - 512 to 782
     - ``errors``
     - 0 (J1 placement)
   * - PTR_PERIOD
     - 0x8004 (mode 4)
     - ``errors``
     - 4 of the restarted run
   * - PTR_BURST[15:0]
     - 0x8000 (mode 5)
     - ``errors``
     - 0
   * - PTR_BURST[31:16]
     - 0x8000 with [15:0] at 2
     - ``errors``
     - 14 of the restarted run
   * - PTR_EXTRA
     - 0x8001 (mode 4)
     - ``errors``
     - 8
   * - B1_ERR interval, B1_LIMIT
     - 0x8002, 0x8001
     - ``errors``
     - 2 and 7 of the restarted run
   * - B2_ERR interval, B2_LIMIT
     - 0x8001, 0x8002
     - ``errors``
     - 1 of the restarted run, and 6
   * - B3_ERR interval, B3_LIMIT
     - 0x8003, 0x8002
     - ``errors``
     - 3 and 8 of the restarted run
   * - BIT_ERR
     - 0x800186A3
     - ``errors``
     - 8 (its word 3,125)
   * - BIT_LIMIT
     - 0x8028
     - ``errors``
     - 6 (its word 40)
   * - PRF_FIRST, PRF_LAST
     - 505 and 276, 276
     - ``profile``
     - 0 and 4
   * - PRF_HOLD_UNIT
     - 0x8002
     - ``profile``
     - 16 (its word 4)

The values that act as others are written as well, each where another
reading would move an adjustment or an error. They are PTR_PERIOD 0 in
mode 5 (in the first half of ``errors``, slots 0 and 4), PTR_PERIOD 3 in
mode 2 (in ``profile``), PTR_EXTRA 0 in mode 4, BIT_ERR 31 and 1,
intervals and LIMITs of 0, and PRF_HOLD_UNIT 0. Profile entries already
used a hold of 127, negative values and ramps.

Until release 1.7, PTR_PERIOD 1 and 2 were written only where no
adjustment moved, so a copy that took them at face value passed. In the
restarted run of ``errors``, a mode 5 burst of two slots with PTR_PERIOD 2
now makes decrements in frames 6 and 10, and mode 2 with PTR_PERIOD 1
makes increments in frames 24 and 28. A copy that takes either value as
written adjusts again one or two frames after the first slot and fails
there.

PTR_EXTRA 0 acts as 1, so in mode 4 every slot is left out. Slot 0 takes
its Nth from PTR_EXTRA[15:1], which is 0 for 0 and 1 alike, so only a
later slot shows how the overlay counts to the Nth. The restarted run
therefore keeps that schedule for slots 0 and 1 (frames 15 and 19) before
it changes. It then sends an NDF to 400 in mode 0 in frame 20, which puts
J1 at row 7, column 52 of that frame. Modes 0 and 7 share one term in the
overlay and ``pointer`` sends its NDF below 522 in mode 7, so mode 0 needs
one of its own, and the value 400 takes J1 below row 3, which the NDF to 0
does not. After the stop at word 5,000 of frame 28, the bench's own
schedule of the restarted run is held to a written list (increments in
frames 0, 24 and 28, decrements in frames 6 and 10, the NDF in frame 20,
none elsewhere), as in ``pointer``. The pointer counters must read 3
increments, 2 decrements and 1 NDF, and POINTER 401. These additions made
``errors`` 140,861 line cycles longer at 12.86 ns, 16 frames in all.

Ten broken copies hold these checks to their purpose (``make
test-bench-faults``). Each run below first passes on the unbroken sources
and then fails on the copy with the first fault shown. Release 1.5's bench
passed the first five in the runs named (in Verilator, by hand), and
release 1.6's passed the last five in all twelve runs with the simulator
at 12.86 ns. Release 1.5's ``config`` run
already failed ``ptr_period`` on a random read-back, though, so that copy
shows the read-back rather than a new catch, and ``overlay_period`` passed
its ``config``, ``pointer`` and ``errors`` runs. A PTR_PERIOD lost on the
active side shows only at the schedule's second slot, four frames after
the first.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 14 24

   * - Copy
     - Change
     - Sources
     - Run, period
     - First fault
   * - ``tone_nco``
     - amplitude bit 23 dropped from the high partial product
     - metal fix
     - ``tones``, 12.86 and 12.00 ns
     - word 32 of the first step, ``marker[9]`` missing
   * - ``phase_sum``
     - the sum of tones and profile in 26 bits
     - metal fix
     - ``tones``, 12.86 and 12.00 ns
     - word 1,024 of the all-tones step, phase at the other limit
   * - ``ptr_period``
     - PTR_PERIOD bit 15 dropped as the register bank stores it
     - base
     - ``errors``, 12.86 ns
     - the first read-back, 0x0004 for 0x8004
   * - ``overlay_period``
     - PTR_PERIOD bit 15 dropped where the overlay reads it
     - base
     - ``errors``, 12.86 ns
     - frame 4 of the restarted run, an increment too many
   * - ``bit_limit``
     - BIT_LIMIT bit 15 dropped where the overlay compares it
     - metal fix
     - ``errors``, 12.86 ns
     - frame 6 word 40, the 41st bit error missing
   * - ``overlay_period_1``
     - PTR_PERIOD 1 taken as written where the overlay reads it
     - base
     - ``errors``, 12.86 ns
     - frame 25 of the restarted run, an increment one frame after slot 0
   * - ``overlay_period_2``
     - the same for PTR_PERIOD 2
     - base
     - ``errors``, 12.86 ns
     - frame 8 of the restarted run, a decrement two frames after slot 0
   * - ``extra_zero``
     - PTR_EXTRA 0 counted as 65,536 slots to the Nth, slot 0 kept
     - base
     - ``errors``, 12.86 ns
     - frame 19 of the restarted run, an increment at mode 4's slot 1
   * - ``ndf_mode0``
     - an NDF request dropped in mode 0
     - base
     - ``errors``, 12.86 ns
     - frame 20 of the restarted run, the NDF marker missing at H1
   * - ``ndf_row_early``
     - the NDF target compared one row early for values 87 to 521
     - base
     - ``errors``, 12.86 ns
     - frame 20 of the restarted run, J1 at row 6 for row 7

Pointer actions
~~~~~~~~~~~~~~~

Until release 1.7, ``pointer`` sent one NDF that acted, to 700, whose J1
lands in rows 0 to 2 of the next frame. A target armed late moves J1 only
for values 0 to 521, so it passed, as did an NDF dropped in mode 0 or 7.
The alternate option was set only where every adjusting slot is even, and
mode 6 ran increment-first only. The run keeps its 75 frames and now
covers the cases below. The plan gives the rules (section
Pointer sequences). The bench's schedule is checked for frames 0 to 75,
and the analyzer must count 7 increments, 8 decrements and 2 NDFs (6, 9
and 1 before) and check J1 in 73 frames.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Frames
     - Mode and settings
     - Actions
   * - 0 to 12
     - 3, increment, alternate, T = 8, N = 2, PTR_VALUE 782
     - 0 increment (782 to 0), 8 decrement (slot 1), 12 decrement (the
       extra one, with slot 1's polarity)
   * - 16 to 21
     - 3, decrement, T = 5, N = 1
     - 16 and 21 decrement, no extra at T below 8. A PTR_VALUE commit
       that applies at 18 must not move 21 to 20
   * - 25 to 33
     - 4, increment, alternate, T = 4, N = 3
     - 25 increment, 29 decrement (slot 1), none at 33 (slot 2)
   * - 34 to 46
     - 5, decrement, alternate, T = 4, a burst of 2 and 1
     - 34 decrement, 38 increment (slot 1), none at 42, 46 increment
       (slot 3, after the wrap)
   * - 50 to 54
     - 6, increment first
     - 50 increment, 54 decrement
   * - 58 to 66
     - 6, decrement first, NDF to 700
     - 58 NDF (J1 in row 2 of frame 59), 62 decrement, 66 increment
   * - 70
     - 1, increment, NDF to 800 (void)
     - 70 increment
   * - 74
     - 7, NDF to 0
     - 74 NDF, J1 at row 3, column 0 of frame 74

The NDF in mode 0, to 400 with J1 at row 7, is sent in ``errors`` (section
Top bits and amplitudes), since a fifth NDF slot does not fit in
``pointer``'s 75 frames. Mode 2 left ``pointer``, because the 21 slots that
these cases need do not fit in 75 frames with mode 2's added. Mode 2 with
the alternate option runs in ``workload`` (an increment in frame 0 and a
decrement in frame 4) and in ``profile``. POINTER is now checked by value
in frame 22 (779) and after the stop (0).

Five broken copies of the base hold these checks, each in ``pointer`` at
12.86 ns. Release 1.6's ``pointer`` run passed all five. Line data reaches
the pins 512 output words after its sequencer word at zero phase, so J1 of
the NDF to 0 (line word 3,276) shows at output word 3,788. The other copies
show first on ``marker`` at the event word.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Copy
     - Change
     - First fault
   * - ``ndf_row8``
     - NDF target armed at the end of row 8, not row 2
     - frame 74 word 3,788, J1 of the NDF to 0
   * - ``ndf_mode7``
     - NDF request dropped in mode 7
     - frame 74 word 3,240, ``marker[4]`` missing
   * - ``alternate_modes``
     - alternate polarity in modes 2 and 3 only
     - frame 29 word 3,264, mode 4's slot 1 an increment
   * - ``pair_direction``
     - mode 6's second adjustment always a decrement
     - frame 66 word 3,264, a decrement for an increment
   * - ``alternate_burst``
     - alternate polarity left out of mode 5
     - frame 38 word 3,264, mode 5's slot 1 a decrement

The pointer logic is the same in the metal fix, and each of the five
scripts applied to the metal fix's patched copy failed ``pointer`` with
the same first fault at 12.86 and 12.00 ns, by hand. They are registered
on the base only.

Packets and resets
~~~~~~~~~~~~~~~~~~

Until release 1.7 every time-out fell with the generator stopped and the
port's hold register free, every start followed a commit of the whole
shadow set, and no address above 0x00FF reached a register or a memory
word. ``config`` now ends with a second short run. Right after the start, a
register write packet at 0x009 with a count of 16 carries a COMMIT and nine
more words (six unmapped words, PTR_VALUE, PTR_CTRL and PTR_PERIOD) and
then stops. The commit waits for the next frame start, the command FIFO's 8
entries and the hold register take the nine words, and the 4,096-cycle
timer expires with the hold register still busy (interface specification,
section Responses). The bench requires all 10 data words taken, the apply
at least 20 control cycles after the expiry (otherwise the case did not
happen and it is a bench error), TIMEOUT within 1,000 line cycles of the
apply, and the words read back. In our own runs of the merged testbench by
hand, the commit applied 42.8 us after the expiry at 12.86 ns and 34.4 us
at 12.00 ns, and TIMEOUT came 13.9 and 12.6 line cycles after the apply.
The stop then waits for word 4,500 of frame 1, so that the erratum's B1 and
B2 counts equal the model's.

``config`` also writes one memory word at 0x0205 and expects BAD_RANGE
with word 5 unchanged, reads 0x0205 and expects BAD_RANGE with zero data,
and writes registers 0x0110 and 0x8010 with PTR_VALUE read back unchanged.
The value written is PTR_VALUE + 391 modulo 783, so it always differs from
the old value and stays legal, and 0x8010 shows any decode narrower than 16
bits. The unmapped reads at 0x0100, 0x01FF and 0x8000 already held the
read decode.

Before its line reset in mid-traffic, ``resets`` runs with every group of
the active set in use: a pointer schedule (mode 2 at period 4), B1 errors
at interval 1, tone 0 and a two-entry profile loop. After the reset and the
register-map read it starts the generator without a commit and compares
4,000 words with the model, which runs on the reset values (interface
specification, section Resets). Scratch copies that keep one group each
through the reset each failed the start. A kept tone or profile fails in
word 0 (``marker[10]`` or ``marker[13]``), a kept pointer schedule in word
3,276 (``marker[2]``) and a kept B1 schedule in word 1,080 (``marker[5]``).
The tone plays at amplitude 0 and the profile's steps leave phase bits 5:0
at 0, to avoid a false failure in Verilator. Verilator carries ``edge_placer``'s ``a_phase_depth`` attempt that began
before the line reset across it, and compares the new run's first word
with the phase from before the reset. With a tone at 0x100000 the
sign-off's Verilator bench failed ``resets`` seed 2 on that assertion,
although the outputs were right. The simulator passed the same run.

Four broken copies of the base hold these checks, each at 12.86 and
12.00 ns. Release 1.6's testbench passed all four in ``config`` or
``resets`` (seed 1, 12.86 ns).

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 30

   * - Copy
     - Change
     - Run
     - First FAULT
   * - ``timeout_hold``
     - the parser leaves for its wait state on expiry without waiting for
       the hold register, so it sends no closing header
     - ``config``
     - time-out behind a commit, no status 1,000 line cycles after the
       apply, ``cfg_in_ready`` 0
   * - ``range_high``
     - the range check without address bits 15:9
     - ``config``
     - memory write at 0x0205, status 30000205, expected 33000205
   * - ``register_decode``
     - shadow writes decoded on address bits 7:0
     - ``config``
     - PTR_VALUE after a write to 0x0110, register 010 changed
   * - ``active_reset``
     - the pointer, error, tone and profile active registers without a
       reset
     - ``resets``
     - word 0 of the run after the line reset, ``marker`` 2401 for 0001

Frame count, refused packets and profile reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three checks hold what the metal fix and the compact derivative mend: the
metal fix mends FRAME_COUNT and the refused packets, and the compact
derivative all three. Each revision that keeps an old behaviour, which the
interface specification lists under Errata, has its bench held to it. The
metal fix's patched bench (``METAL_REVISION`` 1) takes FRAME_COUNT from a
frame's word 0. The compact derivative's design files and checks give the
bench ``+derivative``, which does the same and adds the profile rewrites to
``collision``.

FRAME_COUNT counts a frame from the cycle in which its word 0 enters the
frame sequencer. No read can sample the run's word 0, because the port
takes the next header only after the start's status word, so the check
reads word 0 of frame 1. The third clamped run of ``limits`` commits an
increment in frame 0 and places the phase's first clamp so that EVENTS[0]
rises in that cycle. An aimed packet then reads EVENTS, FRAME_COUNT and
POINTER, with STATUS and RESET_FLAGS ahead of them where the aim starts
it lower. Where EVENTS[0] reads 0, FRAME_COUNT must read 2 and POINTER
must read PTR_VALUE + 1. The base and ECO revisions read 1 there, and so
did release 1.10's metal fix. The run
adds 10,170 line cycles to ``limits`` at 12.86 ns.

``resets`` cuts five packets that the port refuses, and so answers
itself, with a line reset of the minimum length:

- a memory read of 200 words from target 13 (header 0x4DC70000), after
  its third response word,
- a memory write of 8 words to target 5 or 15 (by seed) and one at word
  508, after their second data word,
- a memory read of 8 words at word 508, after its third response word,
- a register write of 4 words with target 3, after its second data word.

The host takes the response words at 20% until the cut. A writing host
pauses for 100 control cycles after the cut and sends the rest once ready
returns, because the port would otherwise take the last words before it
sees the reset. The metal fix must end each packet ABORTED, with every
read word zero, and the base and ECO revisions keep BAD_TARGET or
BAD_RANGE. The cases add about 1,500 line cycles to each seed.

The plan has each profile entry read from the PRF macro a fixed number of
cycles before its first word (section Profile player), and the model reads
it in that word. With ``+derivative``, ``collision`` ends with three more
starts that rewrite entries long before they play, and every word is
compared with the model. The first plays eight 1,500-word entries and
rewrites entry 1 as soon as the start's status is back. The second plays
eight 300-word entries, rewrites entry 5 while entry 2 plays and entry 0 for
the loop's second pass while entry 5 plays, each 700 words or more ahead,
and entry 7 when the pins show its word 2,060, 40 words ahead. In our runs
a rewrite sent 30 words ahead of its entry at the pins played and one sent
20 words ahead did not, so 40 leaves some margin for a player that keeps the
plan's bound of 9 cycles. The third loops over one-word
entries beside a 4-word, a 41-word and a ramp entry at PRF_HOLD_UNIT 1,
which needs a read in every cycle. They add 6,526 line cycles at 12.00 ns
and 6,474 at 12.86 ns. The base, ECO and metal-fix revisions keep release
1.7's player, which reads up to four entries ahead of use, and fail at word
1,500 of the first start (interface specification, section Errata), so only
the compact derivative's design files give
``+derivative``. The sign-off's bench check takes at most twelve runs, which is
why the starts hang on ``collision`` rather than forming a run of their own.
In scratch copies of the bench, release 1.7's player failed the second start
at word 1,500 with the first rewrite left out, at word 2,400 with the first
two left out, and at word 2,100 with only the last one kept.

The refused-packet and profile copies reverse the hunks of their
revision's patch on one file (``tests/mend_hunks.py``), which gives back
release 1.7's unit. The metal fix's patch changes the FRAME_COUNT and
POINTER loads in one hunk of ``frame_seq.sv``, so the FRAME_COUNT copy puts
only the count's two conditions back by name (``starting`` and
``frame_start``, as in release 1.10) and keeps the pointer load on
``run_request``. Release 1.7's metal-fix RTL failed all five cut packets
with ``+keep_going``. Release 1.10's metal-fix RTL, built from its own
patch, fails ``limits`` at both periods with the first FAULT of
``metal_frame_count``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Copy
     - Sources
     - Run, period
     - First FAULT
   * - ``metal_frame_count``
     - metal fix, ``frame_seq.sv``
     - ``limits``, 12.86 and 12.00 ns
     - FRAME_COUNT 1 in sequencer word 0 of frame 1, dated by EVENTS[0],
       expected FRAME_COUNT 2
   * - ``metal_refused_abort``
     - metal fix, ``cfg_port.sv``
     - ``resets``, 12.86 and 12.00 ns
     - memory read from target 13 cut by a line reset, status 42c70000,
       expected 45c70000
   * - ``compact_profile_lead``
     - compact derivative, ``profile_player.sv``
     - ``collision +derivative``, 12.86 and 12.00 ns
     - word 1,500 of the first rewrite start, ``serdes_interp`` 20 for the
       model's 23

Stops on a frame's last word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FRAME_COUNT counts the frames that have started, and POINTER takes the
value of the frame after an action at that frame's word 0 (plan, section
Start and stop). A frame whose word 0 never entered the frame sequencer has
not started. So a stop whose last word to enter is word 9,719 of frame j
must leave FRAME_COUNT at j + 1 and POINTER at frame j's value, as both keep
their values after a stop (interface specification, section Start and
stop). A design that loads the next frame's pointer or count in the cycle
of a frame's last word while ``gen_run`` is high leaves, after such a stop,
the values of a frame that never started. A stop one word earlier or later reads the
same in either design, so the check only means something if the stop lands
on word 9,719 exactly.

``collision`` ends with two starts for this. Both take PTR_VALUE 100, mode
2 and PTR_PERIOD 4, which increments in frames 0, 4, 8 and so on, so
POINTER reads 101 from frame 1 and 102 from frame 5. The first start stops
on the last word of increment frame 0 and the second on the last word of
frame 1, which has no action. After each stop the bench reads FRAME_COUNT
and POINTER in one packet and expects the values below. The base and ECO
revisions keep the next frame's pointer after such a stop, which the
interface specification lists as an erratum (section Errata), so their
bench (``METAL_REVISION`` 0) expects 101 after frame 0.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Stop on the last word of
     - FRAME_COUNT
     - POINTER, metal fix and compact derivative
     - POINTER, base and ECO revisions
   * - Frame 0, increment
     - 1
     - 100
     - 101
   * - Frame 1, no action
     - 2
     - 101
     - 101

The stop is placed by the table of the interface specification's section
Start and stop. The port hands the GEN_CTRL data word over one
``ctrl_clk`` cycle after the edge that takes it, and ``gen_run`` falls 5
line edges after Lh, the first line edge at or after the hand-over. The
bench wants ``gen_run`` to fall in the cycle in which word 0 of the next
frame would enter, so Lh must come 5 edges before that cycle. The
specification does not say when the port is ready for a write's data word
after its header, so the host sends the header first and holds the data
word back until the ``ctrl_clk`` edge that gives that Lh.

Only about three line cycles in five hold a ``ctrl_clk`` edge, so not
every Lh can be reached. The start is therefore placed as well. Word 0
enters 7 line edges after the start's Lh, so the start's edge fixes the
stop's Lh. The bench takes the first ``ctrl_clk`` edge from which both
hand-overs fall at least 1 ns (``HANDOVER_MARGIN_NS``) before their Lh,
and the stop's also at least 1 ns after the line edge before that. Every
edge of both clocks falls on a whole picosecond, because each half period
is rounded to the time precision, so the bench predicts them exactly.

Each landing is proved at the pins. Word 0 must reach the pins 19 line
edges after the start's Lh (7 to the frame sequencer and 12 through the
pipeline), the stop's hand-over must fall on the planned line edge, and
the last nonzero output word must be word 9,708 of the frame. The output
registers take zero one edge after ``gen_run`` falls, so the last word at
the pins entered the frame sequencer 11 cycles before the last word that
entered. A landing one word off fails the run, and so does a placement
that finds no edge. In a scratch copy of the bench that stopped on frame 4, as the run first
did, and placed the stop one line edge early, the run failed at both stops with "stop placed after
word 9719 of frame 4 landed after word 9718 of frame 4", and release 1.8's
RTL then read FRAME_COUNT 5 and POINTER 101 after frame 4, the right
values. One edge late can't be reached from the same start, and that copy
failed on the placement's bench error, then landed after word 1 of frame
5. The run now stops on frame 0, with the same placement and checks.

The two starts add 29,545 line cycles to ``collision`` on the base at
12.86 ns (8,314 to 37,859) and 29,561 on the compact derivative at 12.00 ns
(14,900 to 44,461), each taken from the run's own count. The sign-off
takes twelve bench runs at most and the list already holds twelve, so the
starts hang on ``collision``, the run that holds the stop's other checks.

The broken copies put release 1.8's loads back. The metal fix's patch
changes both loads in one hunk of ``frame_seq.sv``, so its two copies each
put one load back on ``gen_run`` by name. The compact derivative's
``frame_seq.sv`` is the metal fix's, so these copies hold it too.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Copy
     - Change
     - Run, period
     - First FAULT
   * - ``metal_pointer_stop``
     - Metal fix: POINTER loads the next frame's value on the last word
       while ``gen_run`` is high, whether or not the run bit stands
     - ``collision``, 12.86 and 12.00 ns
     - stop on the last word of increment frame 0, POINTER 101, expected
       100
   * - ``metal_count_stop``
     - Metal fix: FRAME_COUNT counts the next frame on the last word while
       ``gen_run`` is high
     - ``collision``, 12.86 and 12.00 ns
     - stop on the last word of increment frame 0, FRAME_COUNT 2, expected
       1

Release 1.8's RTL of the metal fix and of the compact derivative, built
from its own patches, fails ``collision`` at both periods with the first
FAULT of ``metal_pointer_stop`` and of ``metal_count_stop``. With
``+keep_going`` the compact derivative's also reads POINTER 101 after frame
0 and FRAME_COUNT 3 after frame 1.

SRAM model
~~~~~~~~~~

Every simulation of the RTL or a netlist with the SRAMs uses our own model
of the kit's macro (``tb/sram_macro.v``), in the sign-off's bench and gate
simulation and in our own checks. The scan flush alone keeps its black box.
The model keeps the kit model's ports and the timing that ``sram_512x32``
relies on. Both ports sample their inputs at the rising edge, port 0 writes
under its byte mask or reads, and both ports return read data at the
falling edge. The data is X again from the next rising edge, as in the
kit's model. The memory is a plain array, so the gate simulation's random
starts fill it.

The real macro's result is undefined when port 1 reads the word that port 0
writes in the same cycle. The kit's model returns the old or the new word
there, whichever its blocks happen to run first, and the bench could not
tell a missing guard from a working one. Our model returns a word that
differs from both, so any use of such a read shows at the pins. The profile
memory's ``FORWARD`` and the line buffer's bypass of its two newest words
keep the released RTL away from these reads. With the model, all twelve
runs pass in the sign-off's bench check on the base and the metal fix at
12.86 ns and on the FEC grade at 12.00 ns. Two broken copies, run by
``make test-bench-faults``, check that the runs see a missing guard.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Broken copy
     - Change
     - Run that fails it
   * - ``prf_forward``
     - ``u_prf`` without ``FORWARD``
     - ``collision`` at 12.86 and 12.00 ns, on the first word after a host
       write that takes the garbled entry (word 1,489 and 1,490)
   * - ``line_bypass``
     - The bypass takes only the newest pair, so the second-newest word
       (offset 0x201) is read from its macro in the cycle that writes it
     - ``clamp`` at 12.86 and 12.00 ns, word 1,056

With the kit's model ``collision`` passes the first copy, because the bench
takes any word after the write as the first with the new entry. ``clamp``
fails the second copy with either model, since the simulator runs the
kit's read before its write there and returns the word that the write
replaces. No run changed, so the model adds no simulated time.

With the model, the sign-off's gate simulation passes all twelve runs on
the base's synthesized and final netlists from each of its four starts. The
base's mutant and coverage checks give 27 of 30 and 18 of 20 mutants
caught, 1,417 of 1,419 lines and 592 of 604 branches, the figures of the
same bench with the kit's model. The sign-off's power check on the base's
layout gives 110.3 mW on the ``workload`` run (logic 38.0 mW), as in run
R6.

The SRAM wrapper captures port 0's read data only in the cycle after a
read. Every reader takes that data at the next edge, the register bank's
response entry and stage 3 of the frame sequencer, so a wrapper whose
capture enable is stuck at 1 shows nothing at the top's ports, and no
bench run can fail it. At the wrapper's own pins it does differ, because
after an idle or write cycle it takes the macro's undefined output. We
therefore hold it with a proof, not a test. ``make check-capture-enable``
proves a copy with the enable tied to 1 equal to the wrapper in the line
domain, between the command and response FIFOs, on the base and metal-fix
RTL, by k-induction of depth 8 with the macros and the other units cut at
their pins. The compact derivative has the metal fix's RTL. The proof
assumes the configuration port's one-packet rule, under which the register
bank sees a header only once it has no host access in flight and no
response waiting. With free commands a header right after a read's grant
switches the register bank to another bank before the response, and the
copy differs, so the smallest boundary at which the two are equal takes in
the configuration port. The same check shows both differences by
counterexample (2 cycles deep at the wrapper's pins, 7 with free
commands). ``make test-capture-enable-check`` must fail a copy with the
enable tied to 0. Both targets run in ``make signoff`` and in CI, and they
use an open prover, not the equivalence checker, because the proof needs
the packet rule as an assumption. In our own run by hand,
``check-capture-enable`` passed in 2.6 minutes, with the two equalities
closed by induction in 71 s on the base and 68 s on the metal fix, and
``test-capture-enable-check`` found its counterexample 6 cycles deep.

Runs outside the bench list
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two make targets run the testbench outside the bench list with the
simulator, and each ends in a line starting with ``Check:``. One run is too
long for the list, and the other holds every revision to the
specification's counter timing, which the base and ECO revisions fail.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Run
     - Make target
     - What it checks
   * - ``b3_limit``
     - ``check-b3-limit``
     - B3 errors at interval 1 with a LIMIT of exactly 1,024 error frames.
       Frames 0 to 1,023 carry an erred B3 column and frames 1,024 and
       1,025 carry none, at the pins, against the model and in the B3
       counter. The metal-fix revision also watches STATUS[6] rise at word 1
       of frame 1,023
   * - ``counters +plan_timing``
     - ``check-counter-timing``, and ``check-counter-timing-metal`` on the
       metal fix's patched copy
     - The ``counters`` run held to the specification in every revision:
       B1 and B2 count at their marker words. It passes on the metal fix
       and fails on the base and ECO RTL

The ``b3_limit`` run is 9,972,728 line cycles and takes 91 to 96 s with the
simulator on the build machine, so ``make signoff`` runs it and CI does
not. ``test-b3-limit-check`` is its broken input: the same run with a LIMIT
of 1,025 programmed must fail on 1,025 erred columns up to frame 1,024. A
time-out, set by ``CHECK_TIME_LIMIT``, or a simulator that does not start
fails both targets. The make targets run the base RTL. Run by hand on the
metal-fix revision's patched copy, ``b3_limit`` passes as well, with
STATUS[6] watched.

``make signoff`` runs ``check-counter-timing`` for the base and the ECO
revision and ``check-counter-timing-metal`` for the metal fix. On the base
RTL it fails on the first dated read after the B1 word of frame 0, where the
B2 counter already reads 1::

   FAULT B1 counter from its word in frame 0: B2 counter 1 in sequencer word 1088 of frame 0, dated by the bit-error counter, expected B2 counter 0
   Check: FAIL the counter run did not pass (exit 1, log build/checks/base/bench/counters.log)

On the metal fix it passes, with every counter read in its own word and in
the word before::

   B1 counter from its word in frame 0: 1 in sequencer word 1087 of frame 0, bit-error counter 1089
   B2 counter from its word in frame 0: 1 in sequencer word 4327 of frame 0, bit-error counter 4328
   B1 counter before its word in frame 1: 1 in sequencer word 1086 of frame 1, bit-error counter 10808
   B2 counter before its word in frame 1: 1 in sequencer word 4326 of frame 1, bit-error counter 14047
   B3 counter from its word in frame 2: 3 in sequencer word 7603 of frame 2, bit-error counter 27043
   B3 counter before its word in frame 3: 3 in sequencer word 7602 of frame 3, bit-error counter 36762
   frame 4 at the pins: marker[5] at word 1080, its B1 byte in word 1592; marker[6] at word 4320, its B2 bytes from word 4832
   Check: every error counter counts at its marker word

Before the reads were dated, a read spanned about 30 words, and the B1
counter moved 20 cycles late in a scratch copy of the metal fix still
passed ``counters``. The broken copies of section Reads in the line domain
now hold each B1 and B2 counter to its cycle.

Mutants
-------

The mutant draw over all modules catches 27 of 30 (85% needed) and the draw
over control logic 18 of 20 (70% needed), on release 1.0's RTL, again on
release 1.1's (run R2) and on release 1.2's base with the eleven runs, with
the same survivors. With seed 2 the figures are 28 of 30 and 18 of 20, on
release 1.0's RTL and on release 1.2's base. The release 1.2 figures come
from the sign-off command's bench, mutants and coverage checks on the base
with this testbench, run once with the default seed and once, for the
mutants alone, with seed 2.

On release 1.1's RTL the seed-2 draw also takes the test-mode select of
``reset_sync``, inverted, so that the raw ``line_rst_n`` reaches the line
domain without its synchronizer. It survived the bench as it was, since the
outputs reach zero within four edges either way. With a two-stage
synchronizer no flip-flop may act on the reset before the first
``line_clk`` edge after the assertion, so the testbench now requires the
pins to show the run's next word at that edge. ``resets`` catches the
mutant there in its second seed, at the line reset that stops a running
generator.

Release 1.6 drew the same mutants again with its testbench, at the
default seed and seed 2, on the base and the metal fix's RTL, and caught
the same ones: 27 and 28 of 30 on the base, 27 and 29 of 30 on the metal
fix, 18 of 20 in control logic in all four draws (runs T1). We looked at
every survivor again in the light of the dated reads, the stop checks and
the garbling SRAM model. None of them changes a register or a memory read
that these checks see, so each keeps its reason below.

We looked at each survivor. All but one can't be reached at the ports, for
the reasons below. Bit 10 of the B3 limit's non-zero test can be reached
only by a limit of exactly 1,024 error frames, about 10 million line cycles
with an interval of 1. The ``b3_limit`` run covers it outside the bench
list. With that mutant switched on in the sign-off's seed-2 mutant build,
``b3_limit`` failed on the erred B3 column of frame 1,024. The sign-off's
mutant check runs only the bench list, so it still counts the mutant as a
survivor.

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
     - Only a limit of exactly 1,024 error frames shows it. ``b3_limit``
       covers it and fails on it, but that run is too long for the bench
       list
   * - ``profile_player``'s read flags without their reset (seed 2)
     - Both are cleared in the two warm-up cycles before every run
   * - ``reg_bank``'s restart flags without their reset (seed 2)
     - They are zero one cycle after reset and only used with a commit that
       applies while running

Coverage
--------

The eleven runs reach 99.9% of the RTL's lines (1,417 of 1,419) and 97.8%
of its branches (591 of 604), with no exclusions, as measured by the
sign-off command's coverage check. The ten runs of run R2 reached the same,
and release 1.0 reached 99.0% of the branches. Seven of the 13 branches
not reached came with release 1.1. They are the arms in which a register
behind one of its clock gates keeps its value, in ``bip_bank``,
``cdc_fifo``, ``overlay``, ``profile_player`` and ``reg_bank``. Such a
gate passes an edge only when its group loads, so the arm can't be taken
while the registers capture their data inputs. It stays in the RTL because
the plan keeps each register's load condition behind its gate.

Run R4 measured them again with the ``counters`` run in the bench list:
the same 27 of 30 and 18 of 20 mutants caught, 99.86% of lines and 97.85%
of branches on the base RTL (97.86% on the metal fix's).

With release 1.6's testbench the base reaches 1,417 of 1,419 lines and 592
of 604 branches (98.01%, one more than before), and the metal fix 1,422 of
1,424 lines and 595 of 607 branches (runs T1).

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
       routing layers and scan chains of the placed design, and the core's
       aspect: 5:1 for the strip and 2:1 for the compact derivative, within
       1%, unless the stack of bands and macros is taller than such a core,
       in which case the core is as tall as the stack
     - a macro unflipped and a pin moved; the core and die 5% taller; a
       chain broken
   * - ``equivalence``
     - The placed netlist of CI's flow, after scan stitching, port
       buffering and repair, proved equal to the RTL with ``scan_en`` held
       at 0 and ``scan_out`` left out of both
     - ``marker[3]``'s flop without its reset, which must differ at
       ``marker[3]`` (``test-equivalence-check``)
   * - ``test-eco-budget-check``
     - The early sign-off of the metal fix's synthesized netlist holds the
       ECO revision's SerDes outputs to 6.43 ns, 50% of the line period
     - the ECO constraints' SerDes budget at the base's 40%
   * - ``check-b3-limit``
     - The ``b3_limit`` run on the RTL: 1,024 B3 error frames for a LIMIT of
       1,024, none after
     - a LIMIT of 1,025 programmed (``test-b3-limit-check``)
   * - ``check-counter-timing``
     - The ``counters`` run with the specification's timing: B1 and B2
       counters against their marker words (``-metal`` on the metal fix)
     - the base RTL, which counts at the frame start
   * - ``check-spare-access``
     - Every signal pin of a free spare gate on the final database of the
       base and of the ECO revision keeps an access point whose via pad
       clears other nets' met1
     - another net's met1 over a free NAND2's output
   * - ``check-power-sources``
     - The IR check's feed points in the outline's settings file (the
       strip's for the base, ECO and metal fix, the compact derivative's
       own) equal those written from the final layout's met5 straps, one at
       each end of each strap
     - one feed point moved off its strap
   * - ``check-fixed-pins``
     - The compact derivative's die area and every pin shape's layer, box,
       place and orientation against the table written from release 1.4's
       final layout (``eco/compact/pins.txt``), on the placed layout in CI
       and on the final one in ``make signoff``
     - ``test_mode`` moved by 3.4 um
   * - ``check-compact-rtl``
     - Two sequential proofs from reset that the derivative's ``tone_nco``
       and every unit that its own patch changes equal release 1.4's RTL:
       the synthesized unit by the equivalence check with registers free,
       and the two RTL copies by an open prover, closed by induction.
       ``profile_player``, which the derivative changes on purpose (the
       interface specification, section Errata), is listed in the makefile
       as an exception with its reason and left out, and the check fails if
       a listed unit's file no longer differs
     - amplitude bit 23 dropped from the high product, which both proofs
       fail (``test-compact-rtl-check``). The ``tones`` run fails it as
       well, and ``workload`` passes it
   * - ``check-capture-enable``
     - The SRAM wrapper with its port 0 capture enable tied to 1 equal to
       the wrapper in the line domain under the configuration port's
       packet rule, on the base and metal-fix RTL, and different at the
       wrapper's pins and with free commands (section SRAM model)
     - the enable tied to 0 (``test-capture-enable-check``)

The compact derivative runs the base's checks on its own layout, views and
patched sources (``make compact-checks``): the scan flush, reset, clock,
floorplan, scan-chain, views, feed-point, spare-access, B3-limit and
counter checks, each with its broken-input test, against the derivative's
settings. On the patched testbench a B3 LIMIT of 1,025 fails first on
STATUS[7:4], which reads 0 at the 1,024th error frame where the testbench
expects the limit bit, and the broken-input test looks for that fault.
The counters count on their marker words there, so ``check-counter-timing``
passes. The derivative's one layout serves two speed grades, so the checks
whose figures depend on the line period run at both: the views' timing
against the block's under each grade's SDC views, and the B3 limit and
counter runs at 12.86 ns and 12.00 ns. ``check-fixed-pins`` and
``check-compact-rtl`` are the derivative's alone.

There is one level, so flat timing across a hierarchy does not apply.

Open items
----------

``check-counter-timing`` is a listed miss on the base and ECO revisions,
whose RTL is frozen. Their B1 and B2 counters count at the error frame's
start, which the interface specification lists as an erratum (section
Errata). The plan (section Error insertion) has them count on the word that
raises the marker bit, the B1 byte at word 1,080 and the first B2 word at
word 4,320, and the model counts there. The metal fix counts there and
passes, as does the compact derivative, which has the metal fix's RTL.
The bench list's ``counters`` run holds the base and ECO revisions to the
erratum's timing, so a further change to their counters would still show.

Release 1.6 left five weaknesses of the testbench listed, and release 1.7
closes them. A lone limit bit one cycle early and the bit-error counter one
cycle off fail the clamped runs of ``limits``, a stop one cycle slower than
the derived bound fails ``collision``, and PTR_PERIOD 1 and 2 act on
adjustments that move in ``errors``. The SRAM wrapper's capture enable
stuck at 1 can't be seen at the ports, and ``check-capture-enable`` proves
it equal there (section SRAM model). The weaknesses below stay open, most
of them found while release 1.7's checks were written.

Dated reads:

- Every register is placed to one cycle only against the others and
  against the pins. A shift of all of them by the same cycle looks like the
  synchronizer's late edge, which the interface specification allows
  (section Phase clamp). The clamped-words counter and EVENTS[0], which
  date the others, are themselves placed only against each other and the
  bit-error counter, and no broken copy shifts them.
- A limit bit's clear at a commit is not read by cycle. The register bank
  takes no command while a commit is pending, so no read can sample the cycles just before
  the copy, and reads held behind the commit are not judged. Reads while
  the generator stops, and reads that need a value from before word 0 of
  the run, such as the counters' clear at a start, keep the window of the
  values that the model held.
- The clamped runs place the four limit bits' rise at the LIMIT-th error
  after a start. The LIMIT 1 rise in a commit's own frame is read only by
  the two-cycle reads of ``limits``.
- ``counters`` alone can't tell a bit-error counter one cycle early from
  B1, B2 and B3 one cycle late. It fails such a copy but names the wrong
  counter, and ``limits`` names it correctly.
- EVENTS is not dated in a run that clears it while running (``clamp``),
  and only the clamped runs change it within a read's window.

Stop:

- STATUS[0] reads 0 from the fifth line cycle after the hand-over's line
  edge, but no read can be placed there, since the port takes a header only
  after the stop's status word. The first read samples STATUS about 20
  cycles later, so a STATUS[0] alone that clears up to about 20 cycles
  late, with ``gen_run`` on time, passes all twelve runs. A scratch copy
  built that way did. A clear one cycle late that comes from ``gen_run``
  fails on the outputs' deadline.
- The 1 ns margin allows the seventh edge at stops whose line edge falls
  within 1 ns of the hand-over, so a stop one cycle slower than the
  design's passes at those stops. The margin is the bench's choice. The
  sign-off's gate simulation runs the netlists with zero unit delay (its
  command line in run R8), so the margin matters only for our own netlist
  runs with the kit's unit delay.
- ``workload`` keeps the host's random read-back ready during its stop,
  since holding it would change its host traffic.
- The stops on a frame's last word in ``collision`` need the
  synchronizer to take Lh, which the 1 ns margin gives in the simulator
  and with the kit's unit delay. A netlist whose synchronizer misses Lh
  there lands a word late, which the specification allows, and fails the
  run. Only an increment frame and a frame without an action are stopped
  on, not a decrement or an NDF frame.

Pointer schedule:

- The NDF values sent are 0, 400 and 700, with J1 in rows 3 and 7 of the
  NDF frame and row 2 of the next. A target compare that is wrong for one
  other row alone, or only at the boundary of 521, passes.
- The interface specification does not give the cycle in which the
  pointer counters count. The RTL counts an adjustment or an NDF at the
  action frame's start and the model at its marker word, so a read between
  the two would fail. ``errors`` places its NDF in frame 20 so that no
  read falls there, and no check dates these counters.
- The pointer and period copies are registered on the base at 12.86 ns
  only. The five of ``pointer`` and the three of ``errors`` for PTR_EXTRA 0
  and the NDFs failed the same way on the metal fix's sources at 12.00 ns
  by hand, but nothing holds that, and ``overlay_period_1`` and
  ``overlay_period_2`` were not run at 12.00 ns.
- Mode 2 is no longer in ``pointer``. A fault of mode 2 alone is left to
  ``workload``, with two adjustments, and to ``profile``.
- PTR_PERIOD 2 acts only in mode 5, PTR_PERIOD 1 only in mode 2 and
  PTR_PERIOD 3 only in mode 2 in ``profile``. A copy that mishandles one of
  them in modes 3 or 4 alone would pass.
- ``alternate_modes`` fails on mode 4 before mode 5 is reached, so mode 5
  rests on ``alternate_burst`` alone.
- The model's self-check covers an NDF to 0 only, and no make target or CI
  step runs the self-check.

Packets and resets:

- The time-out behind a waiting commit rests on sizes that the bench does
  not see, a FIFO of 8 entries with one hold register and a packet that
  stops after exactly 10 words. With a deeper FIFO the words would drain,
  and the case would become an ordinary time-out behind a commit without a
  failure. With a shallower one the check fails on the words taken. The
  busy hold register is shown only by the broken copy and by branch
  coverage.
- The apply follows the expiry by 34.4 us at 12.00 ns (42.8 us at
  12.86 ns). If the second run of ``config`` started about 2,800 words
  later in its frame, the case would end as a bench error.
- ``register_decode`` breaks the shadow write decode only. The GEN_CTRL,
  COMMIT and RW1C write decodes are held by no address above 0x00FF, and a
  write at 0x0108 (GEN_CTRL under an 8-bit decode) is not tried.
- The start after the line reset runs on a tone at amplitude 0 and on
  profile entries whose phase bits 5:0 are 0. A kept tone amplitude or
  frequency with its enable reset, and kept B2, B3 or bit-error schedules,
  are not tried on their own.
- In Verilator, ``a_phase_depth`` would fail the first start after any line
  reset that stopped a run whose phase bits 5:0 were not zero, as described
  in section Packets and resets. The outputs are right there.

SRAM wrapper:

- The capture-enable proof assumes the configuration port's one-packet
  rule on the register bank's own state. The rule is argued from the
  port's states, not proved across the two FIFOs.
- In that proof, the wrapper's flops without a reset start at zero in both
  copies, not at any common value, and the proof covers the RTL, not the
  netlists.
- The register bank takes a header while a host read is still in flight.
  With free commands even the unbroken wrapper then answers from the wrong
  bank. The configuration port never sends such a header, so the released
  RTL is right at its ports.

Frame count, refused packets and profile reads:

- No read can sample the run's word 0, so FRAME_COUNT's 1 there, where
  release 1.7 showed the previous run's count, is not checked.
- FRAME_COUNT is placed to one cycle only in word 0 of frame 1, by the
  one read of the third clamped run. Other frame starts are seen only by
  reads whose two cycles happen to hold one, and POINTER's change is
  never placed to one cycle.
- The closest PRF rewrite leads its entry by 40 words, so a player that
  reads an entry up to roughly 25 cycles before its first word is used,
  against the plan's 9, passes the bench. The bound itself is held by
  the RTL's assertion ``a_read_lead``, not at the ports. The lead rests
  on the host write's latency seen in our runs, which the interface
  specification does not give, so a slower write path would fail the
  case.
- A writing host pauses after the cut. Without the pause, the port can
  take a short packet's last words before it sees the reset, and whether
  such a packet was cut "during the packet" is not settled by the
  interface specification (section Status codes).

The second weakness of releases 1.4 and 1.5, found in the plan's review
of release 1.5, was closed in release 1.6: the ``tones`` run uses
amplitude bits 22 and 23 (section Top bits and amplitudes), and fails a
copy without bit 23 at both grades.
