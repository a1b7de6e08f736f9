Semeru-JTG plan
===============

Semeru-JTG generates the OC-48 test signal of the test set. The frame
sequencer builds STS-48 frames from overhead templates and a PRBS-31 payload,
32 bits per line clock. The edge placer delays that line data through a
1,024-word buffer whose read point follows a phase word, and sends one
4x-oversampled 128-bit word per line clock to the transmit SerDes, with a
6-bit interpolator code for the remaining fraction of a quarter UI. The phase
word is the sum of sinusoidal tones and a played-back profile. The host
configures the block through in-band packets, described in the interface
specification.

The number of tones is the parameter TONES, from 1 to 3. The first
synthesis gave 22,629 cells with one tone, 25,571 with two and 28,392 with
three, so TONES is 3, the largest count allowed, and the planned size of
the block is about 28,400 cells (the ceiling is twice that). The block
is one flat partition, ``semeru_jtg``, in sky130hd. Its line clock is
77.76 MHz (12.86 ns), so 32 bits per cycle carry the OC-48 rate of
2,488.32 Mb/s and a frame of 125 us takes exactly 9,720 cycles.

Line data
---------

Frame layout
~~~~~~~~~~~~

An STS-48 frame has 9 rows of 4,320 bytes. We number them in the order they
are sent. In each row, the first 144 bytes are transport overhead (TOH) and
the remaining 4,176 bytes are the synchronous payload envelope area. Bytes
are interleaved over the 48 STS-1 slots, so byte ``b`` of a row belongs to
slot ``b mod 48``. All 48 STS-1s share one pointer, one SPE alignment and one
template layout, so the four bytes of a 32-bit word always belong to one
column of four neighbouring slots and are of one kind. No byte-level muxing
is needed anywhere in the block.

Words are numbered from the generator start. Line word ``m`` belongs to frame
``j = m div 9720`` at frame word ``i = m mod 9720``, with row ``r = i div
1080`` and word ``x = i mod 1080`` within the row. Byte 0 of a word sits in
bits 31:24 and is sent first, and every byte is sent most significant bit
first, so bit 31 of a word leaves first.

.. list-table:: Words of a row
   :header-rows: 1
   :widths: 20 25 55

   * - Word ``x``
     - Area
     - Position
   * - 0 to 35
     - TOH
     - TOH column ``tc = x div 12`` (0 to 2), slot group ``g = x mod 12``
   * - 36 to 1079
     - SPE area
     - column ``c = (x - 36) div 12`` (0 to 86), slot group ``g = (x - 36) mod 12``

Slot group ``g`` holds slots ``4g`` to ``4g + 3``. A "column" is the 12 words
of one ``tc`` or one ``c`` in one row, and every rule below acts on whole
columns.

Template banks
~~~~~~~~~~~~~~

The four template banks TB0 to TB3 hold the overhead of one frame each, and
frame ``j`` reads bank ``j mod 4``, so the host programs a four-frame
sequence. Bank words 0 to 323 hold the TOH and 324 to 431 the path overhead
(POH). Words 432 to 511 are not read by the generator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bank word
     - Content
   * - ``36 r + x`` (x below 36)
     - TOH word ``x`` of row ``r``
   * - ``324 + 12 p + g``
     - POH row ``p`` (0 J1, 1 B3, 2 C2, 3 G1, 4 F2, 5 H4, 6 Z3, 7 Z4, 8 Z5) of
       slot group ``g``

Transport overhead
~~~~~~~~~~~~~~~~~~

TOH words come from the template, except the following, which the sequencer
makes itself.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Row, TOH column
     - Bytes
     - Value
   * - 0, 0
     - A1
     - 0xF6 in every byte
   * - 0, 1
     - A2
     - 0x28 in every byte
   * - 1, 0, group 0 byte 0
     - B1
     - B1 value of the frame, XOR the B1 mask in a B1 error frame
   * - 3, 0
     - H1
     - ``{NDF[3:0], 2'b00, v[9:8]}`` in every byte
   * - 3, 1
     - H2
     - ``v[7:0]`` in every byte
   * - 3, 2
     - H3
     - Template, or SPE bytes in a decrement frame
   * - 4, 0
     - B2
     - B2 value of each slot, XOR the B2 mask in a B2 error frame

The pointer word carries NDF = 0110 and ``v = P``, the pointer in use for the
frame. In an increment frame ``v = P XOR 10'b1010101010`` (I bits inverted),
in a decrement frame ``v = P XOR 10'b0101010101`` (D bits inverted), and in an
NDF frame NDF = 1001 and ``v`` is the new value. The pointer in use for the
next frame is ``(P + 1) mod 783`` after an increment, ``(P + 782) mod 783``
after a decrement, and the new value after an NDF. At generator start
``P = PTR_VALUE``. J0 and Z0 (row 0, TOH column 2) come from the template.

SPE columns and the path overhead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPE area column ``(r, c)`` has pointer offset ``o = 87 ((r + 6) mod 9) +
c``, so offsets 0 to 521 lie in rows 3 to 8 and 522 to 782 in rows 0 to 2 of
the next frame. Rows 3 to 8 of frame ``j`` and rows 0 to 2 of frame ``j + 1``
form pointer window ``j``.

Every SPE byte column carries an SPE position ``s`` from 0 to 782, counted as
follows:

- At generator start, the first SPE column of frame 0 (row 0, c = 0, offset
  522) has ``s = (522 - P) mod 783``.
- Each following SPE byte column has ``s`` one higher, modulo 783.
- In an increment frame, column (3, c = 0) is a stuff column. It holds 0x00,
  has no ``s`` and is not counted.
- In a decrement frame, the H3 column (row 3, TOH column 2) is an SPE byte
  column. It takes the next ``s`` and is counted.
- In an NDF frame with new value ``P'``, the SPE column at offset ``P'`` of the
  frame's pointer window has ``s = 0``, and counting goes on from there.

Without an NDF this puts J1 at offset ``P`` of every window. A column with
``s mod 87 = 0`` holds POH row ``s div 87`` from the template of the frame in
which the column is sent, except POH row 1, which carries the B3 value of each
slot (XOR the B3 mask in a B3 error frame). Columns with ``s mod 87`` equal to
29 or 58 are fixed stuff and hold 0x00. All other SPE columns carry payload.

Payload
~~~~~~~

Payload words carry a PRBS-31 sequence, ``b[n] = b[n - 31] XOR b[n - 28]``,
which starts from all ones before the first bit at generator start. It
advances by 32 bits on each payload word only, and its first bit goes into
bit 31 of the word. The sequence runs on across frames.

Parity bytes
~~~~~~~~~~~~

All three are bit-interleaved parity over 8 bits (BIP-8), the XOR of the bytes
they cover. Each covers the bytes as sent, including parity bytes and inserted
parity errors, and starts from zero at generator start.

- B1 covers every byte of the previous frame after scrambling, before bit
  errors. The B1 value of frame 0 is 0x00.
- B2 of slot ``q`` covers every byte of slot ``q`` in the previous frame
  before scrambling, except rows 0 to 2 of the TOH.
- B3 of slot ``q`` covers every byte of the previous SPE of slot ``q`` before
  scrambling: the SPE byte columns from one ``s = 0`` column up to the next,
  that one excluded. The B3 value is latched when the ``s = 0`` column starts
  and inserted at the ``s = 87`` column.

Scrambler
~~~~~~~~~

The frame-synchronous scrambler ``1 + x^6 + x^7`` starts from all ones at bit
31 of frame word 36 (the first word after row 0's TOH) and runs to the end of
the frame. Its output sequence is ``c[n] = c[n - 6] XOR c[n - 7]`` with
``c[0..6] = 1``, so it begins 1111111 0000001 0000011. Each bit of words 36 to
9,719 is XORed with the scrambler's next bit. Words 0 to 35 are sent as they
are.

Overlay engine
--------------

Pointer sequences
~~~~~~~~~~~~~~~~~

The overlay engine decides at each frame start whether the frame is an
increment, decrement, NDF or plain frame. Any two action frames are at least
4 frames apart (3 plain frames between). A schedule restarts at the frame
``j0`` where a commit applies with the pointer group written. It starts at
``js = max(j0, last action + 4)``. If PTR_NDF[16] is set and the value is
valid, frame ``js`` is an NDF frame, and the adjustments below start at
``jb = js + 4``, else at ``jb = js``. With period ``T = max(PTR_PERIOD, 4)``
and ``N = max(PTR_EXTRA, 1)``, regular slot ``k`` (k = 0, 1, ...) is frame
``jb + kT``.

.. list-table:: PTR_CTRL modes
   :header-rows: 1
   :widths: 10 30 60

   * - Mode
     - Sequence
     - Frames with an adjustment
   * - 0
     - Off
     - None
   * - 1
     - Single adjustment
     - ``jb`` only
   * - 2
     - Periodic
     - Every regular slot
   * - 3
     - Periodic plus one
     - Every regular slot, and after every Nth (k = N - 1, 2N - 1, ...) an
       extra one at its frame + 4. The extra is made only if T is 8 or more
   * - 4
     - Periodic with one missing
     - Every regular slot except k = N - 1, 2N - 1, ...
   * - 5
     - Burst pattern
     - Of every PTR_BURST[15:0] + PTR_BURST[31:16] regular slots, the first
       PTR_BURST[15:0]. The 87-3 pattern is 87 and 3
   * - 6
     - Opposite pair
     - ``jb`` and ``jb + 4``, the second of opposite polarity
   * - 7
     - Off
     - None

An NDF request is carried out in every mode, 0 and 7 included. Frame ``js``
then carries NDF = 1001 and the new value ``P'`` in H1 and H2, and J1 moves to
offset ``P'`` of that frame's own pointer window. Where that lies depends on
the value, as below. Modes 1 to 6 start their adjustments at ``js + 4``, and
modes 0 and 7 make none. A request with a value above 782 is void, so frame
``js`` is a plain frame or the mode's first adjustment.

.. list-table:: J1 after an NDF to ``P'`` in frame ``js``
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``P'``
     - Frame
     - Row
     - SPE column ``c``
   * - 0 to 521
     - ``js``
     - ``3 + P' div 87``
     - ``P' mod 87``
   * - 522 to 782
     - ``js + 1``
     - ``P' div 87 - 6``
     - ``P' mod 87``

An NDF to 0 in frame 74, for example, puts J1 at row 3, column 0 of frame 74
itself (frame word 3,276), where an NDF to 700 would put it at row 2, column 4
of frame 75. With an old value of 522 or more and a new one below 522, the
NDF frame holds two J1 columns, the old pointer's in rows 0 to 2 and the new
one below.

PTR_CTRL[3] gives the polarity. With PTR_CTRL[4] set in modes 2 to 5, the
adjustment of regular slot ``k`` has the other polarity when ``k`` is odd, and
an extra adjustment has its slot's polarity. Slot ``k`` counts every regular
slot, also those that modes 4 and 5 leave without an adjustment. In mode 4
with N = 3 and PTR_CTRL[3] at 0, slots 0 to 5 give an increment, a decrement,
none, a decrement, an increment and none. With N = 2 every adjustment falls on
an even slot, so the option changes nothing. In mode 5 with a burst of 2 and
1 the same sequence follows, and with PTR_BURST[15:0] at 1 and an even sum of
the two fields every adjustment is on an even slot as well. Modes 1 and 6
ignore PTR_CTRL[4]. In mode 6 the adjustment at ``jb`` has the polarity of
PTR_CTRL[3] and the one at ``jb + 4`` the other, for either value. At
generator start the schedule starts at frame 0 from the active set.

An increment frame's stuff column and a decrement frame's H3 column begin
with the event's first word, frame words 3,276 and 3,264. An NDF frame's
event word is its first H1 word, frame word 3,240.

Error insertion
~~~~~~~~~~~~~~~

A B1, B2 or B3 schedule restarted at frame ``j0`` with interval ``I`` (not 0)
makes frames ``j0``, ``j0 + I``, ``j0 + 2I`` and so on error frames, until
LIMIT error frames have been made (0 is no limit). In a B1 error frame the B1
byte is XORed with the mask. In a B2 error frame every B2 byte is. In a B3
error frame every B3 byte sent in that frame is, and the counter counts each
such column.

Each counter counts on the word that raises its marker bit, so B1 and B2
count once per error frame, B3 once per erred column, and bit errors once
per bit. An error frame counts even with a zero mask, and a B3 limit counts
error frames, also one that happens to carry no B3 column.

Bit errors invert single line bits after scrambling. Counting line bits from
bit 31 of the first word of frame ``j0``, the bits at positions ``E - 1``,
``2E - 1`` and so on are inverted, with ``E = max(BIT_ERR, 32)``, until LIMIT
bits have been inverted. At most one bit per word is inverted.

Phase path
----------

Phase word
~~~~~~~~~~

The phase ``phi`` of output word ``n`` is a 23-bit two's complement number in
units of 1/256 UI, from -16,384 UI to just under +16,384 UI. A positive phase
delays the line data.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Name
     - Meaning
   * - 22:13
     - ``k``
     - Signed word offset, -512 to +511
   * - 12:8
     - ``u``
     - UI within the word, 0 to 31
   * - 7:6
     - ``q``
     - Quarter UI, 0 to 3
   * - 5:0
     - ``f``
     - Interpolator code, 1/64 of a quarter UI

Tones
~~~~~

Tone ``t`` has a 48-bit accumulator. On the first output word ``n_on`` for
which the tone is active (the frame start where its enable applies),
``acc(n_on) = 0``. While it stays active, ``acc(n + 1) = acc(n) + F(n) mod
2^48``, with ``F(n)`` the frequency word active for word ``n``. A tone of
frequency ``f_tone`` thus needs ``F = f_tone 2^48 / 77.76 MHz``, about 3.62
per hertz.

The sample is made from the top 18 bits ``a = acc[47:30]``. The quadrant is
``a[17:16]``. In quadrants 1 and 3 the position is mirrored, ``pos =
~a[15:0]``, otherwise ``pos = a[15:0]``. The quarter-wave table, held in logic,
has ``S[i] = round(32768 sin(pi i / 512))`` for ``i = 0`` to 256, and its slope
is ``D[i] = S[i + 1] - S[i]`` (1 to 201). With ``x = pos[15:8]`` and ``y =
pos[7:0]``, the magnitude is ``mag = S[x] + floor(D[x] y / 256)``, at most
32,767. The tone's contribution is ``floor(mag A / 32768)`` with ``A`` the
active 24-bit amplitude, negated in quadrants 2 and 3. It is zero for a word
on which the tone is not active.

A tone is active from the frame start where its enable applies as 1 to the
frame start where it applies as 0. The pipeline behind the accumulator carries
valid bits, so a tone that is switched off feeds exactly zero from that word
on and its clock gate closes once the pipeline has drained. A tone that is
switched on starts from ``acc = 0`` and no stale sample ever reaches the sum.

Profile player
~~~~~~~~~~~~~~

The PRF memory holds profile entries. An entry's bit 31 selects a ramp, bits
30:24 hold ``h`` and bits 23:0 a signed value ``v``. The entry lasts ``(h + 1)
U`` output words, with ``U = max(PRF_HOLD_UNIT, 1)``. In a step entry the
profile value is ``v`` on each of its words. In a ramp entry the value
increases by ``v`` on each of its words, starting from the value of the word
before. Values are 24-bit two's complement and wrap.

Playback restarts at the frame start where a commit applies with the profile
group written, and at generator start. If PRF_CTRL[0] is 0, the profile value
is zero from that word. Otherwise playback begins with the entry at PRF_FIRST
and a previous value of zero, and steps through the following addresses
(511 wraps to 0) up to PRF_LAST. It then starts again at PRF_FIRST if
PRF_CTRL[1] is set, or keeps the last value for good and sets the done flag.
A ramp that loops goes on from the last word's value, and only a restart
sets the previous value back to zero. A restart puts PRF_POSITION at
PRF_FIRST, even with play off. When playback is done, PRF_POSITION stays at
PRF_LAST with its done bit set. Wander steps are step entries, MTIE-shaped
profiles are series of ramps.

Entries are read from port 1 of the PRF macro one per cycle at most, and each
at most 9 cycles before the player uses its first word. The player uses the
entry of output word ``n`` in the cycle in which word ``n + 4`` enters the
frame sequencer, so an entry that begins at word ``n`` is read in the cycle of
word ``n - 5`` or later, and a host write that reaches the memory in that
cycle or before plays. A series of one-word entries is read one per cycle. The
host writes PRF through port 0. When both address the same word in one cycle,
the wrapper forwards the host's write data to the playback read, so the
playback gets the new data.

Pointer steps
~~~~~~~~~~~~~

With PRF_CTRL[2] set, whether or not the profile plays, each increment adds +8 UI (2,048) and each decrement
-8 UI to a 24-bit step value, which a profile restart clears. The step belongs
to the event's first word ``m_ev``, and that word's time in the buffer is
``512 + k`` words, which moves with the phase. A step therefore enters the
phase on the first output word ``n``, from the event frame's start on, for
which ``n - 512 - k(n - 1) >= m_ev``, where ``k(n - 1)`` is the word offset of
the previous word's phase. This condition is applied once, on a signed
distance, so a read point that skips or repeats a word never loses or
doubles a step. ``k(-1)`` is 0.

Sum and clamp
~~~~~~~~~~~~~

``phi`` is the sum of the tone contributions, the profile value and the step
value, clamped to -2\ :sup:`22` and 2\ :sup:`22` - 1. A clamped word sets
EVENTS[0], counts in the clamp counter and raises ``marker[9]``.

Edge placer
-----------

The output is the line bit stream delayed by ``512`` words plus the phase.
Let ``L[b]`` be line bit ``b``, so that bit ``32 m + e`` is the ``e``-th bit
sent of line word ``m`` (word bit ``31 - e``). Sample ``z`` (0 to 127) of
output word ``n`` is

``serdes_data[z] = L[floor((128 n + z - 65536 - floor(phi / 64)) / 4)]``

with ``phi`` the phase of word ``n``, and ``serdes_interp = phi[5:0]``. At zero
phase, sample ``z`` is line word ``n - 512`` bit ``floor(z / 4)``, each bit
repeated four times. Sample 0 is sent first.

The samples of one output word come from two line words, ``w - 1`` and ``w``,
with ``w = n - 512 - k``. Across the whole range these reach from word ``n -
1024`` to word ``n``, 1,025 words. The buffer macros EPA (even words) and EPB
(odd words) hold 1,024 words and are written one word late, so the oldest word
survives its last read, and the newest words are also kept in flip-flops,
from which any pair word that the macros can't yet return is taken.

Output words 0 to 1,023 after generator start are idle, with ``serdes_data``
and ``serdes_interp`` zero, and so are all words while the generator is
stopped. From word 1,024 on every sample refers to a line word of the run.

Markers
-------

``marker`` carries, with each output word ``n``, flags about line word ``n``
(bits 0 to 8, the word as written into the buffer, so the analyzer sees each
event 512 + k words ahead of its data) and about output word ``n``
(bits 9 to 15). All bits are zero while the generator is stopped.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set on word ``n`` when
   * - 0
     - line word ``n`` is the first word of a frame
   * - 1
     - a commit applied at this word
   * - 2
     - line word ``n`` is the first word of an increment's stuff column
   * - 3
     - line word ``n`` is the first word of a decrement's H3 column
   * - 4
     - line word ``n`` is the first H1 word of an NDF frame
   * - 5
     - line word ``n`` carries an erred B1
   * - 6
     - line word ``n`` is the first B2 word of a B2 error frame
   * - 7
     - line word ``n`` is the first word of an erred B3 column
   * - 8
     - line word ``n`` has an inverted bit
   * - 9
     - the phase of word ``n`` was clamped
   * - 10 to 12
     - tone 0, 1 or 2 is active for word ``n`` (0 for an absent tone)
   * - 13
     - the profile plays for word ``n`` (enabled and not done)
   * - 14
     - a pointer step entered the phase at word ``n``
   * - 15
     - output word ``n`` is valid, not idle

Start and stop
--------------

Writing 1 to GEN_CTRL[0] starts the generator at word 0 of frame 0, with
every unit at its start state: pointer ``P = PTR_VALUE``, PRBS and parity at
their start values, every schedule at frame 0, tones at ``acc = 0`` and the
profile at PRF_FIRST. Writing 0 stops it at once, and the outputs are zero
from at most 16 cycles later. A commit still pending then applies at once.
The next start begins afresh. FRAME_COUNT reads 1 from word 0 of the run on,
and POINTER changes at the start of the frame after an action. EVENTS is not
cleared by a start. While the generator is stopped, STATUS[3:2] and
PRF_POSITION read 0, and the counters hold their values. Events of the last
few words before a stop may be left out of the counts.

Timing of the pipeline
----------------------

Word ``n`` enters the frame sequencer and the tone accumulators in the same
cycle, and reaches the pins 12 cycles later together with its marker bits.
Active registers change for every unit on the same word, because a commit
applies at a frame start for all of them at once.

.. list-table:: Phase path stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - 48-bit phase accumulator, add with wrap in one cycle
   * - 1
     - quadrant fold and quarter-wave table (sample and slope)
   * - 2, 3
     - interpolation product, then sum and quadrant sign
   * - 4, 5
     - amplitude product, partial then final
   * - 6
     - sum of tones, profile and steps, and clamp
   * - 7
     - buffer read addresses, shift and code split
   * - 8
     - SRAM read
   * - 9
     - read data captured
   * - 10
     - bit shift within the two-word window
   * - 11
     - 4x oversample and quarter-UI shift
   * - 12
     - output register at the pins

That is 12 cycles from an accumulator update to the pins, one under the cap of
13 that the frame path's depth sets. No stage may be added. The shift amount
is registered in several copies, one for each slice of the shifter, because
it fans out to over a thousand mux inputs. An assertion in the RTL checks the
depth on every run.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Module
     - Clock
     - Work
     - Memories
   * - ``cfg_port``
     - control
     - packet parser, time-out, responses
     -
   * - ``cdc_fifo``
     - both
     - command and response FIFOs, flush
     -
   * - ``reg_bank``
     - line
     - registers, commits, host memory access
     - host side of TB0-TB3, PRF
   * - ``frame_seq``
     - line
     - frame words, pointer, parity, scrambler, PRBS
     - TB0-TB3
   * - ``overlay``
     - line
     - pointer sequences, error schedules
     -
   * - ``tone_nco``
     - line
     - one tone, TONES copies
     -
   * - ``profile_player``
     - line
     - profile playback and pointer steps
     - PRF port 1
   * - ``phase_sum``
     - line
     - sum and clamp
     -
   * - ``edge_placer``
     - line
     - line buffer, shifter, output register
     - EPA, EPB
   * - ``marker_out``
     - line
     - marker register
     -

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_512x32``,
``clock_gate`` (sky130_fd_sc_hd__sdlclkp), ``sync_2ff`` and ``reset_sync``.
All seven SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` on ``line_clk``.
Their reads give data after the falling edge, and every read is captured in a
flip-flop next to the macro. Port 1 of the template banks is tied off.

Clocks, resets and crossings
----------------------------

Packets are parsed on ``ctrl_clk`` and cross to ``line_clk`` as commands
through an asynchronous FIFO with Gray pointers, and responses return through
a second one. Nothing else crosses. Each flip-flop is reset only by its own
domain's synchronized reset, and a reset of one domain reaches the other as a
flush request through a synchronizer on the other's clock. The pointer
synchronizers have two more stages than the flush synchronizer, so a pointer
cleared by a reset always arrives after the flush that blocks it. The
interface specification gives the outcome of each reset.

Modes
~~~~~

In the functional mode ``func``, ``scan_en`` and ``test_mode`` are 0. In the
shift mode ``shift`` both clocks run at 50 ns (20 MHz), ``scan_en`` and
``test_mode`` are 1, the clock gates pass the clock and the reset
synchronizers are bypassed. In ``shift`` every port has 20% of the period
(10 ns) as input and output delay, and the scan ports have 20% of their
clock's period in ``func`` too, all counted from the mean clock arrival at
the registers. Full scan uses muxed scan flip-flops in 16 chains of at most
700 flip-flops, each on one clock, with the test pins at the west edge.
Chains 0 to 14 hold the ``line_clk`` flip-flops and chain 15 the
``ctrl_clk`` ones. A synchronizer's stages stay together and in order within
a chain, so no chain ends on any stage but a synchronizer's last.

Clock gating
~~~~~~~~~~~~

Two gates stop whole units: the generator gate stops the generator's
units while it is stopped, and each tone has one that stops it once its
pipeline has drained. The generator gate opens two cycles before
``gen_run`` rises, so every unit loads its start state before word 0, and
stays open 16 cycles after a stop, so the outputs drain to zero. Below them, every register group that loads in few
cycles has a gate of its own, opened by the group's load condition. The
table lists them with the share of the workload's line-clock cycles in
which they open (run L1).

.. list-table::
   :header-rows: 1
   :widths: 30 12 40 12

   * - Group
     - Bits
     - Gate opens on
     - Open
   * - B2 and B3 sums, one gate per group of four slots
     - 24 x 32
     - an update of that group, or the clear
     - 0.076
   * - B2 and B3 latched values, one gate per group
     - 24 x 32
     - the group's start word, or the clear
     - under 0.001
   * - register bank's shadow set
     - 514
     - any register write
     - under 0.001
   * - register bank's active set
     - 514
     - a commit
     - under 0.001
   * - FIFO words, one gate per word of each FIFO
     - 16 x 33
     - a write to that word
     - 0.004 (command), under 0.001 (response)
   * - overlay counters, one gate per counter
     - 7 x 32
     - the counter's event, or the generator start
     - under 0.001
   * - profile player's entry queue
     - 168
     - a push, a pop or a restart
     - 0.001

Synthesis infers gates only for the SRAM capture registers and the
configuration port's held input word (27 gates, 288 bits), so these groups
have ``clock_gate`` instances in the RTL. The gate
only stops the clock; each register keeps its load condition as well, so a
gate that opens more often than needed changes no value. Every gate takes
``scan_en`` as its test enable, so the clocks run through all of them while
the chains shift, and in a capture cycle each gate follows its own enable,
which scan then observes.

The groups that stay on a running clock are those that change in most
cycles (the edge placer's samples, the tone accumulators, the frame
pipeline), and two that shift a rarely changing value every cycle (the
marker delay line and the tones' amplitude pipeline), for which an enable
gives no saving.

Power target
~~~~~~~~~~~~

Power is judged on the sustained workload of the testbench at
tt_025C_1v80. Release 1.0 drew 123.03 mW, of which the SRAMs' model took
72.29 mW and the standard cells 50.74 mW, with 20.21 mW in the clock
network and 23.11 mW in the registers (run R1). Most of the register power
was the clock pins of registers that did not change. The logic power
(``power_mw - macro_power_mw``) must be at most 43.0 mW, 15% below
release 1.0. The SRAMs' share is left out, since no logic change moves it.

Floorplan
---------

Outline
~~~~~~~

The outline follows from a starting utilization of 46%, counted as the
synthesized standard cells plus the macros over the core, and a 5:1 strip.
The seven macros take 1,991,770 um\ :sup:`2`. With about 350,000 um\ :sup:`2`
of cells the core is about 5.09 mm\ :sup:`2`, or 5,045 x 1,009 um. The flow
recomputes it from each synthesis.

Macro row
~~~~~~~~~

The macros form one row, west to east TB0 (R0), TB1 (MY), EPA (R0), PRF (R0),
EPB (MY), TB2 (R0), TB3 (MY). Port 0 (address, control and both data buses)
sits on a macro's south and west sides, port 1 has its data on the north side
and its address on the east side. With these orientations every port 0 faces
the south band and every port 1 data bus the north band. TB0 and TB1, and TB2
and TB3, stand back to back with their unused port-1 sides facing, so those
gaps and the two end gaps carry only tie-offs and a few side pins. They are
12 um wide and hold no rows. The row takes 4,782 um, and the four channels
TB1-EPA, EPA-PRF, PRF-EPB and EPB-TB2 carry the active ports' side pins and
all traffic across the row. They are sized from track counts and the first
global route. PRF sits at the centre with the line buffer on both sides, so
the phase word reaches both buffer macros and the shifter over the shortest
wires.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - North band, about 130 um
     - buffer read capture and shifter above EPA, PRF and EPB, and one output
       flip-flop under each SerDes pin along the whole edge
   * - Macro row
     - the seven SRAMs and the channels between them
   * - South band, about 430 um
     - frame sequencer under the row's centre; overlay engine, modulator,
       register bank, configuration port and FIFOs west of centre near their
       pins; marker flip-flops at the south-east corner

The marker flip-flops already sit at the south-east corner in the base
revision, so the ECO revision moves pins and wires, not registers.

An SRAM's read data comes after the falling edge, so its capture flops have
half a cycle. Each wrapper's cells are held to a 100 um strip along the
macro's side that carries the captured port, south of TB0 to TB3 and north
of EPA and EPB. Without it the placer pulled the template banks' capture
flops up to 1.6 mm toward the frame sequencer. The rest of the logic is
left to the placer. It fills the south band from about 1.2 to 3.7 mm, and
the band's west end and east third hold little more than the capture strips
and the marker register. The frame sequencer, overlay, tones, profile player
and register bank all feed the line buffer and shifter at the centre, and
the register bank feeds every unit, so moving a unit into the empty third
would only lengthen those paths. The placement study is in the run record
of run G1.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - North
     - ``serdes_data`` spread over the macro row, bit 0 at the west end;
       ``serdes_interp`` and ``line_clk`` at the centre
   * - South
     - ``cfg_*`` and ``ctrl_clk``, west of the east 400 um
   * - East
     - ``marker[15:0]`` at the south band's height (ECO revision: the south
       edge's east 400 um)
   * - West
     - resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Port budgets
~~~~~~~~~~~~

Budgets count from the clock pin, so the block's clock insertion delay is
spent inside them. A SerDes output flop launched at insertion delay ``L`` has
``12.86 - 5.14 - L`` for its clock-to-output, buffering and wire to the pin,
which is 4.72 ns at ``L = 3.0`` ns in the base revision and 3.43 ns after the
ECO raises the budget to 50%. The insertion delay is aimed at 3.0 ns, under
the 3.5 ns limit, to keep that room.

Clock tree
~~~~~~~~~~

The line clock enters at the north edge's centre and must reach registers
along the whole 5 mm strip. A trunk of clkbuf_16 buffers, placed by script,
fans out in two levels, with one buffer for each long wire. The first level
stands beside the pin and drives to the middle of each half of the north
band, and down the two channels beside PRF for the south band. The second
drives from there to four nodes per band, each serving two columns of the
strip. The north band
is split into eight columns and the south band into 32 regions (a quarter
column in each half of its height), and each region has a tap buffer at its
trunk node. Below a tap, the tree builder makes a balanced tree to the
region's free registers and to its clock gates. Every clock gate is copied
to the leaves: each cluster of up to 8 gated registers within 80 um (half
perimeter) gets its own copy of its gate, the strongest of the kit
(sdlclkp_4), beside it in place of a leaf buffer, so a gated register is no
deeper than a free one. A copy whose registers lie in an SRAM capture strip
joins that strip's fence. A gate behind the generator gate gets a copy at
each of its clusters, and these copies take one copy of the generator gate
for each group of up to eight within 80 um, which drives them. Such a
register is one gate deeper than a free one, and the tree builder balances
the difference below the tap. A closed
copy costs about 2 uW and an open one about 10 uW, so sharing the open
outer copy matters. The copies keep their size through the tree builder,
which would otherwise size early ones down. The cluster size is set
by the specification's 150 ps limit on clock-pin slew at the typical corner:
copies that drove 16 registers over about 115 um read 200 to 350 ps there
(run C4). Delay pads ahead of the taps then bring each region's
mean arrival to the latest region's, first on estimated wires and again
after routing on extracted ones. After routing, a gate copy whose
registers arrive more than 0.35 ns ahead of the latest register also
takes a pad, since the tree builder balances a copy that drives further
gates by one gate's delay and leaves it early (run L2).

The insertion delay limit is 3.5 ns at ss_100C_1v60 with the late derate,
and the skew limit 0.6 ns. The stock tree without the trunk read 5.3 to
5.5 ns on this placement. The runs that brought the trunk and leaves to the
present figures are recorded as runs C1 to C4. ``ctrl_clk`` serves only the
configuration port and the FIFOs' sides near the south pins. Its tree comes
from the tree builder, with the command FIFO's word gates copied to the
leaves in the same way as on the line clock. With trees behind those gates
instead, the port skew at ss_100C_1v60 (each port register's arrival
against the mean of the port registers, limit 0.6 ns) was 0.67 ns (run L1).

ECO revision
~~~~~~~~~~~~

The ECO revision is a scripted stage on the base's final database, not a
second layout from the RTL, so the base ships as frozen and the ECO keeps
its clock tree, SRAM places and logic. The stage reads the ECO's
constraints (SerDes outputs at 50%), repairs setup by sizing and
data-path buffering alone with every clock cell and net held, moves the
marker pins and their port buffers, legalizes only the cells that changed,
and routes again the nets whose pins changed or moved. Fill, final
database, GDS and views then follow the base's rules. Our own checks hold
the clock networks equal to the base's, the seven SRAMs at the base's
places and orientations, and the instances touched to 3%.

Spare cells
~~~~~~~~~~~

The base layout carries spare cells so that a later stepping, whose base
layers are frozen, can still take a functional change in metal alone. They
come in groups. The standard group holds three inverters, three NAND2,
three NOR2, one each of AND2, OR2, XOR2, XNOR2 and MUX2, two buffers, two
antenna diodes and a scan flip-flop with reset (sdfrtp). The gates are at
drive 2, since a spare can't be resized once the base layers are frozen and
may have to drive a few hundred um of new wire, and the buffers at drive 4
(buf_4), which reaches about 1,400 um at ss (see Reach of spare drivers
below). A metal fix can't add a diode either, so the diodes are there for
long new nets into spare inputs. One tie cell per group holds the gates'
inputs low, and the gates and ties are dont_touch. The flip-flop's data is
tied low and its reset held inactive. It hangs on its clock's port net
before the tree is built, so the tree gives it a branch, and it joins a
scan chain of its own clock, so using one later needs no new clock wiring
and keeps the chains whole. The repair after the tree leaves the spare
flip-flops at their size.

Two regions take a richer mix. The limit compares, between the error
schedules' counts and the active limits, are where a change to the status
or to error insertion completes its terms and where its nets start to
cross to the read path, so their groups add two inverters, seven NAND2,
three NOR2 and four buffers (5, 10, 6 and 6 in all). The frame
sequencer's line flags are where a change to the counters or the markers
starts, and a net from there to the overlay runs about 1,500 um, past a
buf_4's reach, so the frame sequencer's and the marker register's groups
add two buffers of drive 8 (buf_8, about 2,500 um at ss).

The groups go where late changes are likely, by the data flow: the
register bank and configuration port (the host's window on every change),
the overlay engine's schedules, the frame sequencer's control, the marker
register, the edge placer's control and the north band's shifter. The
table gives the rule. A stage between global placement and scan stitching
clusters each region's registers and puts each group as a compact block in
the nearest 40 um window that stays under 35% density with the group in it
(50% for the targeted groups), inside a surround 5 points looser, so that
groups keep out of the south band's densest rows and of the SRAM channels
but stay close enough to their logic for a fix's wires to be short. A
register counts for the first row of the table that it matches. Instances
are named ``spare_<region>_<group>_<kind>_<index>``.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 12 40

   * - Region
     - Groups
     - Flop clock
     - Mix
     - Serves
   * - Register bank, read path
     - 4
     - line
     - standard
     - read-back data and address registers
   * - Register bank
     - 4
     - line
     - standard
     - shadow and active registers
   * - Configuration port
     - 3
     - control
     - standard
     - packet parser
   * - Overlay engine, limit compares
     - 3
     - line
     - compare
     - error counts of the four schedules and the active limits
   * - Overlay engine
     - 5
     - line
     - standard
     - pointer schedule and counters
   * - Frame sequencer
     - 6
     - line
     - launch
     - row, column and pointer control, line flags
   * - Marker register
     - 4
     - line
     - launch
     - marker outputs
   * - Edge placer control
     - 5
     - line
     - standard
     - line-buffer addressing and output valid
   * - North band
     - 6
     - line
     - standard
     - shifter and SerDes output flops

The 40 groups hold 828 spares and 40 tie cells, 2.7% of the standard
cells.

The mix follows dry runs of a real change on the previous release's ECO
database, each counting gates and buffers by kind and group. Release
1.2's rule came from a run of its status change on release 1.1 that
counted only the logic gates (49), and its fix then broke the slew and
capacitance limits: about 30 of the 79 spares that it used were buffers
behind old drivers, each group had one, and the fix's gates strung across
the 400 um between the limit compares and the read-back register. Run D2
ran release 1.3's stage, with both changes, on release 1.2's ECO database
through spare choice and buffering. It placed 31 of the 43 logic gates
among the limit compares (7 inverters, 15 NAND2, 9 NOR2), with nine
buffers there, and it found no buffer within reach of one more tapped
driver; the buffers behind the line flags lay up to 211 um from their
drivers. The compare groups now hold that need twice over, every group
has two buffers, and the line flags' groups have drive-8 buffers.

Spare pin access
^^^^^^^^^^^^^^^^

A spare's output has no net until a fix takes it, so the router is free
to run other nets' met1 over it. On release 1.2's ECO database two free
outputs (of 1,680 signal pins of free spare gates) had no access point
whose via pad clears the other nets' met1. Every detailed route of the
base and of the ECO revision therefore holds a met1 obstruction the size
of an access via's pad (0.29 by 0.23 um) on a track crossing inside each
free spare output, and removes it after the route, so the saved databases
have none. A pad-sized obstruction is enough, because other nets then keep
the met1 spacing from that access point; one over the whole pin shut in
the neighbouring input pins, whose tie nets then broke spacing. The inputs
sit on the group's tie net, whose vias on them are the access that a fix
takes over.

``make check-spare-access`` checks the final database of the base and of
the ECO revision, the one that a fix starts from. Each signal pin of a
free spare gate needs one access point, as the router's pin access finds
them or as a tie via lands, whose via pad clears every other net's met1
and vias by the met1 spacing, read at corners. The group's tie nets and
metal fill don't count, since a fix routes the former again and clears
the latter.

Metal-fix revision
~~~~~~~~~~~~~~~~~~

The metal-fix revision is a scripted stage on the ECO revision's final
database that changes connections and metal only. Its RTL, testbench and
model are the earlier revisions' with patches from ``eco/metal``. The fix
makes five changes: STATUS[7:4] reads the four limit-reached bits, the B1
and B2 error counters count on the word that raises their marker bit, not
at the frame start, a line reset gives ABORTED also to a packet that the
port answers itself, the pointer loads the next frame's value only while
the run bit of GEN_CTRL stands, so a stop on a frame's last word leaves
the value of the last frame that started, and FRAME_COUNT takes each
frame's count in the cycle before the frame's word 0, on the same
condition as the pointer (the errata in the interface specification).

The patched RTL is synthesized, and both netlists are simulated on random
words at the data and gate-enable pins of every register and clock gate.
The counter change can't be a term on the registers, since the counters'
enables and clock gates must see the new event in the same cycle. So
where the registers listed in ``eco/metal/pin_moves.txt`` differ, the stage
moves gate pins instead: it tries each input within six gates of a
differing pin, and takes a move when feeding that input from a new source
(a register of the patched netlist that the old cone lacks) mends the
differences without breaking others. The source may reach the pin through
a copy of the pin's present driver with one leaf swapped, which keeps the
gate's other terms. For B1 and B2 the present driver is the NAND of the
run flag and the frame start, and the copy takes the stage-6 flag of the
B1 (B2) word in place of the frame start; one pin per counter moves, and
it feeds the counter's enable and its clock gate's enable alike (33 pins
each). The pointer's change is given by hand in
``eco/metal/fixed_moves.txt``, in the moves' own form, because random
words hardly ever meet its frame end, a conjunction of 15 counter bits: a
NAND2 and two inverters AND the frame-end gate's output (frame end and
``gen_run``) with the run bit and feed the only two pins through which it
reaches the pointer. The stage applies these gates before it looks for
moves, and the proofs below cover them. The moves are written into a copy
of the ECO's netlist.

An equivalence run against that copy then names the registers whose next
state still differs (the read-back data register bits 7:4). The checker
runs on one thread with a budget of steps, not of seconds, so the same
netlists give the same counterexamples on a busy machine as on an idle one,
and it often names one difference a run. The search therefore holds each
register that it has found, with the data input in both copies fed from one
new input, and asks again until the rest are equal. A changed register
keeps its old data input and takes one more term, OR or AND. The term is
built from existing nets that random words, joined by the equivalence
checker's counterexamples, nominate as equal to signals of the patched
netlist, and each nomination, and at the end the whole new logic, is proved
by the equivalence checker. A probe that fails is taken out and the others
asked again, and the counterexamples are sorted by point and values before
they join the words. So only the difference is built. The patch ORs the new
fields into the read word after the case and keeps two nets of the patched
synthesis, so that the earlier revisions' read multiplexer serves
unchanged. A net is tapped only where its driver keeps 16 fF at ss within
80% of its usable load (the smaller of its capacitance and slew limits at
ss) over the load that extraction with the max rules finds on the net, room
for a buffer's input and about 50 um of stub. The new logic is mapped to
NAND2, NOR2 and inverters, and a dry run of the spare choice and buffering
below follows. A tapped driver that finds no free buffer within the stub
that its room allows is tapped no more, and the patch is found again; so is
a patch that feeds a changed register straight from an old net, which can
only come from words that missed the register's change. The search makes up
to four such attempts.

Each gate then belongs to one of two sides. A gate whose every source
lies over 150 um from the registers or pins that it feeds is on the source
side and is placed among its sources, so each STATUS bit's term is
complete beside the limit compares. The others, the address-decode AND
and the OR into ``rsp_data_q[7:4]``, and the moved pins' gates, are placed
beside their registers or pins. A gate's place is the weighted mean of its
anchor (its sources or its registers) and the ends on its own side, with
old drivers weighted eight times; far ends are left out. A gate that taps
an old net also has a reach: the distance from the net's nearest pin at
which the driver's room under the margin below takes the new pin and
wire. Each gate takes the nearest free spare of its kind inside all its
reaches, or the nearest one where none is free, the farthest choices
first, and moves and swaps then shorten the sum of the distances to the
places without taking a gate out of a reach.

Buffers follow the reach rules below, with every load estimated at ss as
pins plus a rectilinear tree over the pins, 20% longer, at 0.234 fF/um, and
kept within 80% of the driver's usable load:

- A tapped old net gets a spare buffer behind its driver when its load
  with the new pins and wire would pass that, or when its new sinks lie
  over 150 um away. The buffer's input and stub must fit the driver's
  room, at any drive strength of the driver.
- A new net that crosses from the source side is driven by a spare buffer
  next to its driver, so one buffered net per STATUS bit crosses to the
  read path.
- A new net whose driver can't take its load, and a buffer that can't,
  get a relay buffer halfway to the sinks.
- The buffer is a buf_4 where it can take the load and a buf_8 where only
  that can, and an AND2 or OR2 with joined inputs where neither is free
  within the stub's reach. A net that finds none fails the stage.

The changed nets are then routed with every other net held: in a scratch
layout every other net is a special net whose wiring is the same metal, so
the router can't move it, clock trunks included. A spare whose pin lies
under a held net's metal, or beside a fault that the router leaves on the
changed nets, is left out and the spares chosen again, up to four times.
The new wiring is spliced into the patched layout and metal fill within
spacing of it is removed. No cell is added, moved, resized or removed, and
via4 and met5 stay as they are. The old nets that the fix taps are routed
again whole, and some had met4 wiring, so met4 changes with the layers
below it.

ECO script
^^^^^^^^^^

Everything above is the patch search, which runs only on request. It ends
with the choice that routed cleanly, written as an ECO script of plain odb
commands: each spare taken, its inputs untied and its pins connected, the
new nets made, the old pins moved and the buffers inserted, in the order in
which the search made them. The script is committed as
``eco/metal/patch.tcl``, and its first line names the script that wrote it
and the make target that renews it. ``make metal-search`` writes a new
script, with a layout built from it, into a folder of its own
(``METAL_SEARCH``, by default ``build/semeru_jtg/metal/patch``). ``make
metal-patch`` runs the same search and then copies the script over the
committed one. The search checks that the script rebuilds its own session's
database exactly (the same DEF and the same changed nets).

The normal build of the metal fix only applies the committed script. It
first reads every line, and a line of any other form stops it. Then it
checks on the ECO revision's database that every instance, pin and net that
the script names is there, that every spare is still free, and that no net
that the script makes is there already, and lists every problem before it
stops. The changed nets are those that lost or gained a pin, with the new
ones, and are routed as above. A spare that the router finds shut in stops
the build and is named; a new search leaves it out.

Nothing in the search depends on the machine. The words come from a seeded
generator, nets and registers are visited in sorted order, the checker's
counterexamples are sorted, and every layout session of the fix runs on 8
threads whatever ``THREADS`` is, because the router's result depends on its
thread count. In run K1 two searches on the same ECO database wrote the same
script, and the final DEFs built from them were byte-equal.

Reach of spare drivers
^^^^^^^^^^^^^^^^^^^^^^

Every net of the fix is driven by a spare or by an old cell that can't be
resized, and at ss_100C_1v60 the load on it must stay within both limits
that the sign-off's electrical check reads for the driver's output pin:
Liberty's max_capacitance and its max_transition (the SDC's 1.5 ns is never
the tighter for these cells). We turn those limits into the driver's reach,
the longest new wire that it can drive to a given number of sinks.

The load at which the output transition reaches the pin's max_transition
is interpolated in the rise and fall transition tables of every arc, at
input slews of 0.3, 0.8 and 1.5 ns, and the smallest is kept, since 1.5 ns
is the slowest input that a legal net delivers. For the cells below the
two limits lie within 4% of each other. Every sink counts as 4.46 fF, the
inv_2 input at ss and the heaviest input of the NAND2, NOR2 and inverter
spares that the fix's logic is mapped to. A buf_4 input is 2.41 fF.

Wire capacitance comes from the extraction rules that the flow and the
sign-off read at each corner, the max rules at ss. For each signal layer
we take a minimum-width wire over the layer below and under the layer
above, with a neighbour on the next track on one side and none on the
other. Met4 is taken over met3 alone, since met5 carries only straps.
Note that the rules count routing levels from li1 (met2 is their Metal 3)
and give coupling and fringe for each side of a wire.

.. list-table:: Wire capacitance in fF/um
   :header-rows: 1

   * - Corner
     - met1
     - met2
     - met3
     - met4
     - Average
   * - ss_100C_1v60 (max rules)
     - 0.234
     - 0.211
     - 0.271
     - 0.198
     - 0.234
   * - tt_025C_1v80 (nom rules)
     - 0.202
     - 0.175
     - 0.235
     - 0.170
     - 0.199

The average weights met1 to met4 at 15, 35, 35 and 15%, for a long net that
runs mostly on met2 and met3. That share is our assumption and was not
measured on the fix's routing. Run R3's worst pin gives a check. The nor2_2
tables read 2.006 ns at its 117.8 fF, against the 2.009 ns reported. If
that net has two sinks, 117.8 fF on at most 460 um of wire means at least
0.237 fF/um there, so on the crowded read path a reach can be a few percent
shorter than the table says. That pin, spare_overlay_07_nor2_1, is the
second NOR2 of its group and a nor2_2, and 86.07 fF is nor2_2's limit at
ss.

The table gives the ss figures of every spare that drives, and of three
small cells that the fix may tap. A reach is routed wire, with the sinks at
its end, on a net that carries nothing else. The last column is the length
of wire that the cell can drive to one buf_4 input.

.. list-table:: Reach at ss_100C_1v60
   :header-rows: 1
   :widths: 16 14 16 22 14 18

   * - Master
     - max_capacitance (fF)
     - Load at slew limit (fF)
     - Reach to 1, 2, 4 sinks (um)
     - To a buf_4 (um)
     - Smaller limit at tt (fF)
   * - inv_2
     - 209.7
     - 207.3
     - 868, 849, 811
     - 877
     - 331.4
   * - nand2_2
     - 184.0
     - 180.5
     - 754, 735, 696
     - 762
     - 295.7
   * - nor2_2
     - 86.1
     - 84.0
     - 341, 321, 283
     - 349
     - 141.9
   * - and2_2
     - 189.5
     - 189.7
     - 792, 773, 735
     - 801
     - 302.0
   * - or2_2
     - 190.4
     - 190.7
     - 796, 777, 739
     - 805
     - 298.5
   * - xor2_2
     - 80.6
     - 79.3
     - 320, 301, 263
     - 329
     - 130.0
   * - xnor2_2
     - 76.0
     - 74.2
     - 299, 280, 241
     - 307
     - 121.8
   * - mux2_2
     - 186.8
     - 186.9
     - 781, 761, 723
     - 789
     - 296.5
   * - buf_4
     - 353.4
     - 351.9
     - 1,487, 1,468, 1,430
     - 1,496
     - 559.5
   * - buf_8
     - 5,000
     - 621.1
     - 2,640, 2,621, 2,583
     - 2,649
     - 969.7
   * - sdfrtp_2
     - 206.9
     - 206.8
     - 866, 847, 809
     - 875
     - 327.3
   * - nor2_1
     - 50.4
     - 49.1
     - 191, 172, 134
     - 200
     - 86.1
   * - o21ai_0
     - 26.6
     - 26.0
     - 92, 73, 35
     - 101
     - 50.4
   * - nor4_1
     - 20.2
     - 19.6
     - 65, 46, 8
     - 74
     - 36.6

The table is printed by ``flow/metal/reach.py``, which reads the corners,
rules and spare mix from the flow's own settings, also prints tt and ff,
and can write the same figures as JSON with ``--json``. With ``--netlist``
and ``--table`` it writes the usable load at ss of every output of a
netlist's cells, which the fix's stage reads.

A fix must keep to these rules at ss:

- A spare gate drives its new net alone while the routed wire stays within
  its reach for the net's sinks. NAND2, inverter, AND2, OR2 and MUX2
  spares reach 700 um or more, but NOR2, XOR2 and XNOR2 only 240 to
  340 um.
- Past the gate's reach, one spare buffer is placed between the gate and
  the sinks, and the gate then drives only the stub to the buffer's input.
  A buf_4 reaches 1,430 um with four sinks, which covers every net between
  the limit compares and the read path (about 700 um). The stand-ins reach
  less: an AND2 or OR2 with joined inputs (2.8 fF of input) about 735 um.
- Past the buffer's reach, a second buffer is needed, or a buf_8, which
  reaches about 2,500 um. The nets from the line flags to the counters run
  about 1,500 um, just past a buf_4's reach with the 20% detour, so they
  take a buf_8.
- An old net may be tapped only if its driver's headroom at ss, the smaller
  of its two limits at ss less the load that extraction with the max rules
  already finds on the net, exceeds the new pins plus the new wire at
  0.234 fF/um. Otherwise a spare buffer goes behind the driver, and the
  buffer's input and stub must fit that headroom instead.

For example, an o21ai_0 has 50.4 fF of limit at tt but 26.6 fF at ss, and
26.0 fF at its slow-slew limit. Release 1.2's patch search kept out drivers
with under 50 fF of limit in the tt Liberty, so it let this cell through.
With 12 fF already on its net, the o21ai_0 has 8.8 fF of room within 80%
of 26.0 fF, enough for a buf_4 at most 23 um away but under the 16 fF that
release 1.3's search asks at least, so it is not tapped.

Power
~~~~~

Signals use met1 to met4. Power uses met1 rails and met4 straps in VPWR
and VGND pairs, one pair in each channel and six more over each macro pitch,
with the two straps of a pair 15 um apart so that their via stacks fall in
different routing cells. The SRAM
supply rings can only be reached by via4 from met5, so the block also draws
the chip's met5 straps over its own area, east to west, and joins them by
via4 to its met4 straps and to every SRAM ring. These met5 straps are the
block's supply pins, and the chip grid continues them at the strip's east and
west edges, which are the feed points of the IR check. Each SRAM draws 6 mW.
The static drop limit is 3% (54 mV) on each rail.

Compact derivative
------------------

The next chip has a shorter and deeper slot for the generator, with the
same neighbours on the same sides, so the block is laid out anew for it as
an all-layer derivative of its own level, ``semeru_jtg-compact`` (revision
``compact``). It carries the metal fix's function: the RTL freeze edefbe8
with the metal fix's RTL, testbench and model patches applied to a copy,
synthesized from that copy into the derivative's own build folder, so
INFO[7:4] reads 1 and the counters count on their marker words. Its own
patch adds the mend that the metal fix lacks: the profile player's reads
(section Profile player). Its
interface is the ECO revision's: SerDes outputs at 50% of the line period
against the clock pin, the marker bus at 35% on the south edge's east
400 um, the configuration streams at 45%. Every other target is the
base's. The layout uses the base's stages; the settings that differ are
in the stages' shared settings under the revision ``compact``. From
release 1.5 the one layout has two speed grades: 77.76 MHz, as above, and
a faster grade for OC-48 with FEC (FEC-rate speed grade below).

Outline
~~~~~~~

The outline is set by a starting utilization of 53% in a 2:1 rectangle.
The first synthesis of the patched copy gave 29,046 cells of
318,101 um\ :sup:`2`, so with the seven macros' 1,991,769 um\ :sup:`2` the
core is 4,358,245 um\ :sup:`2`, or 2,952.3 x 1,476.2 um, which the flow
rounds up to whole sites and rows (2,952.74 x 1,476.96 um). Margins of ten
sites and two rows give a die of 2,961.94 x 1,487.84 um, or
4,406,933 um\ :sup:`2` against the limit of 4,500,000. Both stacks fit
without widening the outline: the south row needs 2,768.4 um plus its two
channels, and the bands and rows below need 1,473 um of height.

Macro rows
~~~~~~~~~~

Seven macros of 683.1 x 416.5 um no longer fit one row, so they form two,
and the data flow decides which goes where. The frame sequencer reads the
template banks' port 0 and writes the line buffer's port 0, and the shifter
reads the line buffer's port 1 and drives the SerDes pins on the north
edge. So the line buffer and PRF keep their base arrangement in a north
row, centred under the clock pin, and the template banks form a south row
turned to face them, with the frame sequencer in the band between.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Row
     - Macros, west to east
     - Lower edge
     - Gaps
   * - North
     - EPA (R0), PRF (R0), EPB (MY)
     - 957.56 um (929.96 um in release 1.4)
     - two 60 um channels
   * - South
     - TB0 (R180), TB1 (MX), TB2 (R180), TB3 (MX)
     - 101.96 um
     - 12 um ends, 92.17 um channels TB0-TB1 and TB2-TB3, 12 um TB1-TB2

R180 and MX turn port 0's data buses to the north, into the middle band.
Port 0's side pins (seven address bits, ``csb0``, ``web0``, ``clk0``) then
face each other across the TB0-TB1 and TB2-TB3 channels, and the unused
port 1's side pins face each other in the TB1-TB2 gap and at the two ends,
which carry only tie-offs and hold no rows. In the north row EPA's port-1
side and PRF's port-0 side share the EPA-PRF channel, and the port-1 sides
of PRF and EPB the PRF-EPB channel. Each row's top edge sits 1.0 um above a
multiple of 6.9 um, as in the base.

The channels are sized from their track counts. A south channel carries
the two template banks' 20 side pins, the configuration pins' 70 nets and
the control clock up to the FIFOs' line-clock side, the clock trunk's
branch to the south band and one strap pair. At 92 um it has about 200
met2 and 100 met4 tracks, so the south row's width follows from the
outline with room to spare. A north channel carries 12 to 16 side pins and
the traffic between the middle and north bands that does not take the two
392 um side areas, which hold rows. At the least channel of 60 um it has
about 130 met2 and 65 met4 tracks, and the first global routes showed no
overflow in either north channel (run C1).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region, south to north
     - Contents
   * - South band, 96.5 um
     - configuration port and command FIFO under TB0 and TB1 near their
       pins, where the placer put them, and marker flip-flops at the
       south-east corner under the marker pins (release 1.4 had the
       response FIFO here too, under the west end of TB2)
   * - South row, 416.5 um
     - TB0 to TB3 and their channels
   * - Middle band, 439.1 um (411.5 um in release 1.4)
     - template banks' capture strips along the south row; frame sequencer
       in the west half with the response FIFO above the TB0-TB1 channel,
       overlay, register bank and phase sum at the centre, tones and
       profile player in the east half (release 1.5)
   * - North row, 416.5 um
     - EPA, PRF and EPB, with rows in the 392 um at each side
   * - North band, 108.3 um (135.9 um in release 1.4)
     - line buffers' capture strips, shifter, and one SerDes flip-flop
       under each pin along the whole edge

Placement targets a density of 0.35, against 0.4 in the base. At 0.4 the
register bank, overlay and profile player gathered under PRF's port-0
corner and global routing overflowed there by 10 tracks. At 0.35 the path
from the response FIFO, east of the TB1-TB2 gap in the south band, to the
register bank's read-back register stretched on its first routes to
-1.2 ns at global route, so the derivative repairs setup on the first
global routes too. Both together left 4 tracks of overflow, all by one
track in single routing cells of the middle band (run C1). Release 1.5
shares the free height as 100, 430 and 105 in place of 100, 410 and 130,
which gives the middle band 27.6 um more for its horizontal traffic, and
left 2 tracks (run F2). A north band under about 105 um overflowed, since
the SerDes outputs and the line buffers' read side need its tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - North
     - ``serdes_data`` over the whole core width, 23.07 um apart, bit 0 at
       the west end; ``serdes_interp`` and ``line_clk`` at the centre
   * - South
     - ``cfg_*`` and ``ctrl_clk`` under the TB0-TB1 channel, 5 um apart;
       ``marker[15:0]`` on the east 400 um
   * - West
     - resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` along
       release 1.4's middle band, 518.5 to 929.96 um, where they stay

A SerDes output budgeted at 6.43 ns leaves ``P - 6.43 - L`` for the
flop's clock-to-output, its port buffer and the wire to the pin, where
``P`` is the period and ``L`` is the flop's clock arrival. The latest
register arrives at 3.14 ns at the slow corner on extracted wires in
release 1.5 (3.12 ns in release 1.4), which leaves 3.29 ns at 12.86 ns and
2.43 ns at 12.00 ns. Each SerDes flop stands
in the top row under its pin, so the wire is one row's drop of under 3 um,
and clock-to-output and buffer take about 1.2 ns of it at the slow corner.
The figures at sign-off are in run C2.

Clock trunk
~~~~~~~~~~~

``line_clk`` enters at the north edge's centre. The trunk of clkbuf_16
buffers is the base's with a third band. The pin drives two first-level
buffers for the north band, which feed four second-level nodes along its
middle, and two for the middle band, which drive down the EPA-PRF and
PRF-EPB channels to 10 um below the north row, where each feeds two of the
middle band's four second-level nodes and, on its side, one node 10 um
below the south row in the TB0-TB1 or TB2-TB3 channel for the south band.
Every tap is two trunk buffers from the pin. The north band has eight taps
(columns), the middle band 32 (a quarter column in each half of its
height) and the south band four (its quarters, from release 1.5; two
halves before, whose trees took four levels of single buffers over
1.4 mm), and the tree builder, the
gate copies at the leaves and the delay pads work below them as in the
base. The farthest register, a marker flip-flop at the south-east corner,
is about 2.9 mm of Manhattan distance from the pin, against about 3.5 mm
in the base, so the aim stays 3.0 ns.

Power grid
~~~~~~~~~~

The grid is the base's kind: met1 rails, met4 straps in VPWR and VGND pairs
15 um apart, met5 straps east to west over the whole outline, joined by
via4 to the met4 straps and to every SRAM ring. The two rows' channels stand
at unrelated places, so the met4 pitch is the widest one up to the base's
110.4 um at which every channel holds a whole pair 2 um clear of its
macros, which the power stage finds by search: 110.4 um at an offset of
83.26 um. The met5 straps are 6 um wide at a 100 um pitch, 15 of each rail.
The chip grid continues them at the east and west edges, so the IR check's
feed points are one point 1 um inside the die at each end of each strap.
The stage script ``power_sources.tcl`` writes them from the final layout
into the derivative's own settings file, and ``check-power-sources`` holds
that file to the layout.

Spares and scan
~~~~~~~~~~~~~~~

The derivative already contains release 1.3's change, so its limit-compare
groups take the standard mix, not twice the metal fix's need. The rule is
otherwise release 1.3's: 40 groups by region, each at the centre of its
served registers in the derivative's own placement, and held within the
band between macro rows where those registers sit. That is 780 cells and
40 ties, 2.52% of the 32,576 logic cells. The spare outputs are held
reachable through routing as in the base. Full scan is the base's: 16
chains of up to 458 flops (15 on ``line_clk``, one on ``ctrl_clk``), each
a horizontal stripe of its clock's flops stitched east and back west, so
both ends lie at the west edge with the scan pins.

FEC-rate speed grade
~~~~~~~~~~~~~~~~~~~~

The next chip's test card also stresses OC-48 links that carry out-of-band
FEC at the rate of the RS(255,239) code of ITU-T G.975, which is 255/238 of
2,488.32 Mb/s, or 2,666.06 Mb/s. The SerDes transmit PLL then gives a line
clock of 83.314 MHz, and the generator does the same work on each word as at
77.76 MHz. This FEC grade is a level of its own, ``semeru_jtg-compact-fec``,
on the same GDS, DEF and netlist as ``semeru_jtg-compact``. Each level signs
off that one layout with its own configuration, modes and limits, and the
FEC grade's limits are the specification's for that grade together with the
derivative's outline.

The line clock is constrained at 12.00 ns (83.33 MHz), which covers
83.314 MHz with 228 ppm to spare, more than the test set's rate offset of
up to +/-100 ppm.

.. list-table:: Targets of the two grades
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - 77.76 MHz grade
     - FEC grade
   * - ``line_clk`` period
     - 12.86 ns
     - 12.00 ns
   * - ``line_clk`` uncertainty, setup and hold
     - 0.39 and 0.05 ns
     - 0.39 and 0.05 ns
   * - ``serdes_data``, ``serdes_interp`` output delay against the pin
     - 50% (6.43 ns)
     - 6.43 ns (54%)
   * - ``marker`` output delay against the pin
     - 35% (4.50 ns)
     - 4.50 ns (38%)
   * - Configuration streams
     - 45% of 20 ns
     - 45% of 20 ns
   * - Scan ports in ``func``, against the mean arrival
     - 20% (2.572 ns)
     - 20% (2.40 ns)
   * - Bound on crossings and asynchronous resets
     - 12.86 ns
     - 12.00 ns
   * - SRAM power in the IR check
     - 6 mW each
     - 6.5 mW each
   * - Logic power on the workload
     - at most 43.0 mW (37.39 mW in release 1.4)
     - at most 43.0 mW (about 40 mW expected)
   * - Throughput (testbench's ``line_mbps``)
     - at least 2,488 Mb/s
     - at least 2,666 Mb/s

The uncertainties stay, because the PLL's jitter does not shrink with the
period. Neither do the SerDes's setup and the wires to it and to the
marker's receiver, and those two budgets keep their outside time in
nanoseconds. At 50% the SerDes would get 6.00 ns, where it needs 6.43 ns.
The 6.43 ns counts from the clock pin, so the insertion delay and the wire
to the pin come out of the block's 5.57 ns. Crossings take the faster
clock's period, now 12.00 ns.

Frames stay STS-48 and are sent faster, 9,720 line cycles each (125 us at
77.76 MHz, 116.7 us at 83.314 MHz). A tone's frequency word follows the
line clock, ``F = f_tone 2^48 / f_line``, and at the FEC grade the word
for a given tone is smaller by 238/255. A 1 kHz tone, for example, needs
F = 3,619,791,367 at 77.76 MHz and 3,378,471,943 at the FEC rate's exact
83.3143 MHz. The line buffer's reach of +/-16,384 UI is +/-6.58 us at
2,488.32 Mb/s and +/-6.15 us at 2,666.06 Mb/s. The SerDes takes one
4x-oversampled word of 128 bits and its interpolator code on every line
clock at either rate, and how fast it serializes them is the chip's
concern.

Each SRAM's 6 mW scales with the clock to 6.43 mW, rounded up to 6.5 mW.
The logic power limit is 43.0 mW at both grades on the same workload.
That workload runs 7% faster at the FEC grade, and release 1.4's 37.39 mW
scales to about 40 mW. At 12.00 ns the testbench reports 2,666.67 Mb/s.
The control clock, scan shift at 20 MHz, the clock tree's insertion delay
(at most 3.5 ns, aim 3.0 ns), skew and clock-pin slew, the electrical and
IR drop limits, the routing layers, the cell ceiling and the die limit are
the same at both grades, and so is the function, cycle for cycle, with
INFO[7:4] = 1.

Because the next chip's top level has placed the derivative as released
in 1.4, its outline (die 2,961.94 x 1,487.84 um), every pin's place, layer
and size, and its met5 feed points stay as released. ``make
check-fixed-pins`` holds the layout's outline and pin shapes to a table
written from release 1.4's final layout. Anything inside may change. The
layout is closed at 12.00 ns, and the 77.76 MHz grade is signed off on the
same layout, where every timing check is looser or equal and power and IR
drop are lower.

Each grade has a design file on the derivative's own sources (the metal
fix's patched copy with the derivative's own patch on top, which mends
the profile player's reads),
with ``line_clk`` at 12.86 or 12.00 ns. The sign-off runs the testbench and
the power workload at that period and proves the netlist against the RTL
that the file names. Synthesis and layout run at the FEC grade, from
``constraints/fec/func.sdc`` and ``shift.sdc``, which set the 12.00 ns
period and the budgets in nanoseconds and then source the shared
constraints.

Release 1.4's derivative had +0.711 ns at 12.86 ns on tone 0's amplitude
product. Timed as it stands at 12.00 ns, that path would read about
-0.15 ns, and every path within 0.86 ns of its limit fails. The SerDes
outputs' +1.754 ns becomes about +0.89 ns. We close the gap in this order:

1. Placement and floorplan, inside the fixed outline.
2. Latency-neutral RTL changes as the derivative's own patch. The phase
   path keeps its 12 stages, and each changed unit is proven equal to its
   release 1.4 RTL by a sequential proof from reset, closed by induction.
3. Sizing and buffering in the flow's repair, and the clock tree's
   insertion delay, which the SerDes outputs gain directly because their
   budget counts from the clock pin.

Testbench of release 1.6
------------------------

The derivative's mask set is the next tape-out, and the testbench decides
its bench, gate simulation and mutant checks. Releases 1.4 and 1.5 held the
testbench and model fixed with two listed weaknesses: no tone used
amplitude bits 22 and 23, and the counter checks placed a count within
about 30 words. Release 1.6 opens the testbench, the model and the metal
fix's patches to them, closes both weaknesses in the bench, and adds what
the review of its plan found (design review, cases H1 to H5). No RTL,
constraint, setting or layout changes, so every level's final DEF and
netlist stay byte-equal to run R6's.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 1.6
   * - Bench list
     - the same twelve runs, under 40 s in total at 12.86 and 12.00 ns; new
       checks go into the runs that own the function
   * - Workload run
     - stimulus unchanged, so throughput and logic power stay comparable
       with run R6
   * - Amplitude
     - ``tones`` drives each tone alone and all three at once with bits 22
       and 23 set and the profile at zero, and counts the compared words
       that the clamp does not hide; the profile's extremes are a step of
       their own
   * - Counters and status
     - each read dated in the line domain from its header's transfer edge
       and, where the bit-error counter counts every word, to one cycle;
       the interface specification states the read timing (section Read
       timing) and its window of two cycles
   * - Stop
     - STATUS and PRF_POSITION exactly 0 after the drain, and the outputs'
       deadline counted from the GEN_CTRL write's transfer edge (section
       Start and stop)
   * - Fields
     - every field at its top bit over a small low part, and the values
       that act as others, in ``errors`` and ``profile``
   * - SRAM collisions
     - the testbench's own macro model garbles a port 1 read of the word
       that port 0 writes in the same cycle, in the bench and the gate
       simulation
   * - Broken copies
     - each a script on a copy of the sources, run by ``make
       test-bench-faults`` outside the bench list, in ``make signoff`` and
       in CI
   * - Release process
     - the release commit is the one whose clean checkout ran ``make
       signoff`` with every own check passing, and ``make release`` runs on
       that build once ``make signoff`` has ended

``check-compact-rtl`` and ``check-counter-timing`` stay, since they prove
more than a bench can.

Testbench of release 1.7
------------------------

Release 1.6 left five weaknesses of the testbench listed: a lone STATUS[7:4]
bit one cycle early passed, the bit-error counter that dates the other
reads was held only to the header's two cycles, a stop up to 14 cycles
slower than the design's passed, PTR_PERIOD 1 and 2 were written only
where no adjustment moves, and the SRAM wrapper's capture enable stuck at 1
passed. A probe of that testbench found five more faults that every run
passed (design review, cases I1 to I5). The derivative's mask set goes out
on this testbench, so release 1.7 closes these, and again changes no RTL,
constraint, setting or layout. Every level's final DEF and netlist stay
byte-equal to run R7's, which the release run shows with
``scripts/layout_digest.sh`` against runs/layout_r7.sha256.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 1.7
   * - Specification
     - states first what the new checks need: the stop's drain bound
       stage by stage and STATUS[0]'s first cycle at 0, what the ports show
       of STATUS[7:4] and the bit-error counter, the NDF for every pointer
       value and mode, the alternate option in modes 4 to 6, the parser's
       time-out with the command path blocked, a start without a commit
       after a line reset, and addresses above the memories and the
       register map
   * - Limit bits and bit-error counter
     - each placed to one line cycle by something that does not depend on
       the value under test, or, where the ports show only a window, held
       to the specification's statement of that window
   * - Stop
     - held to the derived bound, so one cycle slower fails, with STATUS[0]
       read in the first cycle that the specification allows
   * - PTR_PERIOD 1 and 2
     - written where adjustments move, in a run other than ``pointer``
   * - SRAM capture enable
     - a test that fails the stuck enable, or a proof that it is equal at
       the wrapper's ports, kept as a check
   * - Cases I1 to I5
     - each in the run that owns its function, within that run's frames
   * - Bench and broken copies
     - twelve runs under 40 s at both periods, the workload's stimulus
       unchanged, the 17 copies of release 1.6 and one copy for every new
       check
   * - README
     - a hand-off page of about 120 lines; the release history moves to
       the releases document

RTL freeze
----------

The RTL was frozen at commit 821b2ec, after the first whole sign-off run
(run F1) asked for no RTL change. From then on an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.
Release 1.1 changed it, for the clock gates above, on the power report of
run L0, and its RTL, at commit edefbe8, is the new freeze. Both revisions are built again from
it, and the ECO revision's frozen items are compared with the 1.1 base.
The testbench stayed as it was.
