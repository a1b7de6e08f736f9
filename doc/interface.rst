Semeru-JTG interface
====================

Semeru-JTG is configured in-band. The host sends packets of 32-bit words on
the configuration stream and receives one response per packet on the
read-back stream. Both streams run on ``ctrl_clk``. Everything that the host
can read or write, registers and memories alike, lives in the line-clock
domain, behind a pair of asynchronous FIFOs. This page specifies what is seen
at the ports and in the registers, in enough detail to verify from. The
function of the generator itself (frames, phase, output words) is in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``line_clk``
     - in
     -
     - Line clock from the SerDes transmit PLL, 77.76 MHz (12.86 ns), or
       83.314 MHz in the compact derivative's FEC-rate grade (up to
       83.33 MHz, 12.00 ns)
   * - ``ctrl_clk``
     - in
     -
     - Control clock, 50 MHz (20 ns), asynchronous to ``line_clk``
   * - ``line_rst_n``
     - in
     - async
     - Line-domain reset, active low
   * - ``ctrl_rst_n``
     - in
     - async
     - Control-domain reset, active low
   * - ``serdes_data[127:0]``
     - out
     - line
     - One 4x-oversampled output word per line clock; bit 0 is sent first
   * - ``serdes_interp[5:0]``
     - out
     - line
     - Interpolator code, the fraction of a quarter UI in 1/64 steps
   * - ``marker[15:0]``
     - out
     - line
     - Event markers for the analyzer, aligned with ``serdes_data``
   * - ``cfg_in_data[31:0]``
     - in
     - ctrl
     - Configuration stream data
   * - ``cfg_in_valid``
     - in
     - ctrl
     - Configuration stream valid
   * - ``cfg_in_ready``
     - out
     - ctrl
     - Configuration stream ready
   * - ``cfg_out_data[31:0]``
     - out
     - ctrl
     - Read-back stream data
   * - ``cfg_out_valid``
     - out
     - ctrl
     - Read-back stream valid
   * - ``cfg_out_ready``
     - in
     - ctrl
     - Read-back stream ready
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, which also opens every clock gate (0 in
       functional operation)
   * - ``test_mode``
     - in
     - both
     - Test mode: bypasses the reset synchronizers
   * - ``scan_in[15:0]``
     - in
     - both
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - both
     - Scan chain outputs

Both streams use the usual valid/ready rule. A word is transferred on a
rising edge of ``ctrl_clk`` at which valid and ready are both high. A sender
that raises valid keeps the word and valid unchanged until the transfer.
A line reset is the exception: it lowers ``cfg_out_valid`` until the flush
is answered, also under a word not yet transferred, which is then offered
again unchanged. A control reset drops the word.
Ready may change at any time and never depends combinationally on valid.
``scan_en`` and ``test_mode`` must be 0 in functional operation. The shift
mode is described in the plan.

Packets
-------

Every packet starts with a header word. Write packets carry data words after
the header, read packets carry none. The port handles one packet at a time.
It accepts the next header only after the previous packet's response has been
fully transferred on the read-back stream.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - 1 register write, 2 register read, 3 memory write, 4 memory read
   * - 27:24
     - target
     - Register packets: 0. Memory packets: 0 to 3 for TB0 to TB3, 4 for PRF
   * - 23:16
     - count
     - Number of words minus one (1 to 256 words)
   * - 15:0
     - address
     - First register address, or first memory word (0 to 511)

A packet covers the words ``address`` to ``address + count``, in increasing
order. A register packet wraps from 0xFFFF to 0x0000. A memory packet must
stay inside the memory, so that ``address + count`` is at most 511. The port
checks all 16 address bits, so a memory packet that starts above word 511
is out of range even where its low 9 bits plus ``count`` would fit. For
example, a write of one word at 0x0205 ends BAD_RANGE and leaves word 5 as
it was.

Responses
---------

Each packet produces exactly one response. A read packet (opcode 2 or 4)
returns ``count + 1`` data words followed by a status word. Every other packet
returns the status word alone. The status word repeats the header with the
status code in bits 27:24, in place of the target.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Name
     - Cause and effect
   * - 0
     - OK
     - The packet was carried out in full
   * - 1
     - BAD_OPCODE
     - Opcode 0 or 5 to 15. The header is the whole packet, and nothing is
       written
   * - 2
     - BAD_TARGET
     - Register packet with a target other than 0, or memory packet with a
       target above 4. Write data words are taken and discarded, and read data
       words are returned as zero
   * - 3
     - BAD_RANGE
     - Memory packet with ``address`` or ``address + count`` above 511.
       Handled as BAD_TARGET
   * - 4
     - TIMEOUT
     - A write packet's next data word did not arrive within 4,096 cycles of
       ``ctrl_clk`` in which the host offered no word, counted from the
       header or the previous word. The packet ends there. Words received
       before the time-out have been written
   * - 5
     - ABORTED
     - The line domain was reset during the packet. See Resets below.
       A line reset after the line domain has finished the packet may end
       it OK or ABORTED

Where several codes apply, ABORTED wins over TIMEOUT, TIMEOUT over
BAD_TARGET, and BAD_TARGET over BAD_RANGE. Registers at unmapped addresses
read as zero and ignore writes, with status OK. A write to a read-only
register is ignored. The status of a write packet is sent once its last
word has been carried out in the line domain, so OK after a COMMIT write
means that the commit has applied.

A time-out can also fall while the command path is full. After a COMMIT
write that waits for its frame start (section Commits), the command FIFO's
8 entries and the port's hold register take the next 9 words of the
stream, and ``cfg_in_ready`` then stays low. If the packet's next word does
not come within the 4,096 cycles, the port takes no further word and
leaves ``cfg_in_ready`` low. It waits until the hold register has passed
its word to the FIFO, and then closes the packet with a header of its own,
behind the words it took. The line domain carries out those words in
order once the commit has applied, and the TIMEOUT status follows them,
at most one frame (125 us) after the time-out, as for any write. The
timer stands still while the host offers a word, so a host that keeps
offering its next word through the stall gets no time-out at all.

Registers
---------

All registers are 32 bits wide and live in the line domain. Fields not listed
read as zero. "Shadow" registers are written by the host and take effect only
when a commit applies (next section). They read back the value written.
Reset values are zero unless the table gives another.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 65

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x534A5447
   * - 0x001
     - INFO
     - RO
     - [3:0] number of tones (TONES); [7:4] function revision, 1 in the
       metal-fix revision and the compact derivative, 0 in the base and ECO
       revisions
   * - 0x002
     - RESET_FLAGS
     - RW1C
     - [0] the line domain was reset (1 after every line reset); [1] the
       control domain was reset while the line domain was not
   * - 0x003
     - STATUS
     - RO
     - [0] generator running; [1] commit pending; [2] profile playing;
       [3] profile done; [7:4] limit reached for B1, B2, B3 and bit errors,
       in the metal-fix revision and the compact derivative (0 in the base
       and ECO revisions)
   * - 0x004
     - EVENTS
     - RW1C
     - [0] the phase was clamped
   * - 0x005
     - FRAME_COUNT
     - RO
     - Frames started since the generator started
   * - 0x006
     - POINTER
     - RO
     - [9:0] pointer value in use
   * - 0x008
     - GEN_CTRL
     - RW
     - [0] run. Takes effect at once, not through a commit (see Start and
       stop)
   * - 0x009
     - COMMIT
     - WO
     - Any write requests a commit
   * - 0x010
     - PTR_VALUE
     - shadow
     - [9:0] pointer value at generator start, 0 to 782. A write whose
       bits 9:0 are above 782 is ignored and does not count as a write of
       the group
   * - 0x011
     - PTR_CTRL
     - shadow
     - [2:0] mode; [3] polarity (0 increment, 1 decrement); [4] alternate
       polarity on odd slots, in modes 2 to 5 (plan, section Pointer
       sequences)
   * - 0x012
     - PTR_PERIOD
     - shadow
     - [15:0] frames between regular adjustments, 4 to 65,535. The
       pointer schedule takes 0 to 3 as 4
   * - 0x013
     - PTR_BURST
     - shadow
     - [15:0] periods with adjustment and [31:16] periods without, each
       0 to 65,535. With [15:0] at 0 no period has an adjustment, whatever
       [31:16] holds, and with only [31:16] at 0 every period has one
   * - 0x014
     - PTR_EXTRA
     - shadow
     - [15:0] N, every Nth regular adjustment is doubled or omitted, 1 to
       65,535; 0 acts as 1
   * - 0x015
     - PTR_NDF
     - shadow
     - [9:0] new pointer value; [16] request an NDF event, in every mode.
       Values above 782 make the request void. J1 moves within the NDF
       frame for values 0 to 521 and in the next frame for 522 to 782 (plan,
       section Pointer sequences)
   * - 0x020
     - B1_ERR
     - shadow
     - [7:0] error mask; [31:16] interval in frames, 1 to 65,535, 0 is
       off
   * - 0x021
     - B1_LIMIT
     - shadow
     - [15:0] number of error frames, 1 to 65,535, 0 is unlimited
   * - 0x022, 0x023
     - B2_ERR, B2_LIMIT
     - shadow
     - As B1
   * - 0x024, 0x025
     - B3_ERR, B3_LIMIT
     - shadow
     - As B1
   * - 0x026
     - BIT_ERR
     - shadow
     - [31:0] interval in line bits, 32 to 4,294,967,295, 0 is off; 1 to
       31 act as 32
   * - 0x027
     - BIT_LIMIT
     - shadow
     - [15:0] number of inverted bits, 1 to 65,535, 0 is unlimited
   * - 0x030 to 0x037
     - counters
     - RO
     - B1, B2 and B3 errors, bit errors, increments, decrements, NDF events,
       clamped words, each counted since the generator started
   * - 0x040 + 4t
     - TONE_FREQ_LO
     - shadow
     - Tone t frequency word, bits 31:0
   * - 0x041 + 4t
     - TONE_FREQ_HI
     - shadow
     - [15:0] frequency word, bits 47:32
   * - 0x042 + 4t
     - TONE_AMP
     - shadow
     - [23:0] amplitude in 1/256 UI, 0 to just under 65,536 UI. Above
       16,384 UI (0x400000) a tone alone drives the phase into its clamp
       over part of its cycle
   * - 0x043 + 4t
     - TONE_CTRL
     - shadow
     - [0] enable
   * - 0x060
     - PRF_CTRL
     - shadow
     - [0] play; [1] loop; [2] pointer steps
   * - 0x061
     - PRF_FIRST
     - shadow
     - [8:0] first profile word, 0 to 511
   * - 0x062
     - PRF_LAST
     - shadow
     - [8:0] last profile word, 0 to 511. Below PRF_FIRST, playback
       wraps from word 511 to word 0
   * - 0x063
     - PRF_HOLD_UNIT
     - shadow
     - [15:0] output words per hold step, 1 to 65,535; reset value 1, 0
       acts as 1
   * - 0x064
     - PRF_POSITION
     - RO
     - [8:0] profile word in use; [16] done

Tone registers exist for t below TONES. Addresses of absent tones are
unmapped. The register bank decodes all 16 address bits, and every address
from 0x0080 to 0xFFFF is unmapped. A register packet above 0x00FF
therefore never reaches a register of the map. A write at 0x0110 or 0x8010
leaves PTR_VALUE unchanged, and a read at 0x0100 returns zero, not ID.

The counters wrap at 2\ :sup:`32` and clear when the generator
starts. In a RW1C register, a host write of 1 clears the bit, and an event in
the same cycle sets it again, so no event is lost. The cycle in which each
error counter counts differs between the revisions, as given under Errata
below.

Commits
-------

A write to COMMIT copies every shadow register into the active set that the
generator uses. While the generator runs, the copy is made at the next frame
start, so that the frame sequencer and the phase path change on the same
word, and ``marker[1]`` flags that word. While it is stopped, the copy is made
at once. A commit that the register bank carries out in the cycle in which
word 9,719 enters the frame sequencer waits for the following frame start.
A commit that follows a write of 1 to GEN_CTRL waits as while the generator
runs, and frame 0's start does not take it, so the run begins on the active
set that the start found. From the commit until the copy,
STATUS[1] is 1 and the register bank
takes no further command, so a write that follows a commit in the stream
always belongs to the next commit. The command FIFO then fills, and
``cfg_in_ready`` falls, for at most one frame (125 us).

Registers fall into groups: pointer (0x010 to 0x015), B1, B2, B3, bit errors
(0x026, 0x027) and profile (0x060 to 0x063). A commit restarts the schedule of
each group that was written since the previous commit, at the frame where the
commit applies. Other groups carry on. A tone restarts only when its enable
goes from 0 to 1. Frequency and amplitude changes keep its phase running.
GEN_CTRL starts every schedule from frame 0 with the active set.

Start and stop
--------------

A write of 1 to GEN_CTRL[0] starts the generator and a write of 0 stops it,
as the plan describes (section Start and stop). Neither waits for a commit.
A write of 1 while the generator runs has no effect.
A stop is timed from the rising edge E of ``ctrl_clk`` that transfers the
data word of the GEN_CTRL write on the configuration stream. The port hands
the word to the command FIFO at the next ``ctrl_clk`` edge, the hand-over,
and Lh is the first rising edge of ``line_clk`` at or after the hand-over.
The generator does not drain its pipeline at a stop. The output registers of
``serdes_data`` and ``serdes_interp`` (stage 12 of ``edge_placer``) and of
``marker`` (stage 12 of ``marker_out``) take zero at the first line edge
after ``gen_run`` falls, so the words then in stages 0 to 11 of
``frame_seq``, ``overlay``, ``phase_sum``, ``edge_placer`` and
``marker_out`` never reach the pins. The generator's clock gate stays open
for 16 line cycles after ``gen_run`` falls, so the output registers and the
stages that clear themselves while ``gen_run`` is low see a running clock.
The stop adds up as follows.

.. list-table::
   :header-rows: 1
   :widths: 62 16 22

   * - Step
     - Line cycles from E, at most
     - Line edge after Lh
   * - The port's hold register hands the word to the command FIFO, one
       ``ctrl_clk`` cycle (20 ns, below two line cycles at 12.86 ns and at
       12.00 ns)
     - 2
     - -
   * - The first stage of the FIFO's pointer synchronizer takes the word's
       pointer at Lh, or at the next edge when that stage resolves late
     - 2
     - 0 (1)
   * - The pointer passes the three further stages, and the register bank
       sees the entry
     - 3
     - 3 (4)
   * - The register bank carries out the write in that cycle and clears the
       run bit, so GEN_CTRL[0] reads 0 from the next cycle
     - 1
     - 4 (5)
   * - ``gen_run`` falls, and STATUS[0] reads 0 from this edge on
     - 1
     - 5 (6)
   * - The output registers take zero
     - 1
     - 6 (7)
   * - Total
     - 10
     -

The figures in parentheses hold when the synchronizer's first stage misses
Lh. ``serdes_data``, ``serdes_interp`` and ``marker`` are thus zero from
the sixth ``line_clk`` edge after Lh, or the seventh, and in every case from
at most 10 line cycles after E (128.6 ns at 12.86 ns, 120.0 ns at
12.00 ns). They stay zero until the next start.

Word 0 of frame 0 enters the frame sequencer in the cycle that begins 7 line
edges after Lh, or 8 when the synchronizer misses Lh, with Lh taken for the
GEN_CTRL write as for a stop.

STATUS[0] reads 1 up to the line cycle that begins 5 edges after Lh, and 0
from that cycle on, or from the cycle after it when the synchronizer misses
Lh. In that first cycle the run's last word is on the pins. A read can't be
placed there from the host's side. The port takes the next header only
after the stop's status word, which the register bank sends once it has
carried out the write, so the first read after a stop samples STATUS well
after it has cleared.

The bound assumes that no commit is pending. From a commit until its copy
the register bank takes no command (section Commits), so a stop written in
that time is carried out only after the copy.

Once the outputs are zero, STATUS[3:0] and PRF_POSITION read 0 until the
next start. STATUS[0] is the run bit. A commit applies at once while the
generator is stopped, so STATUS[1] reads 0 as well. The profile bits
STATUS[3:2] clear, and so do the profile word and the done bit of
PRF_POSITION. STATUS[7:4] behaves as given in the section Limit reached.
FRAME_COUNT, POINTER, EVENTS and the counters keep their values. Whether
these include the events of the last few words before the stop depends on
the word at which the stop lands.

Read timing
-----------

The register bank reads a register packet's registers in address order, one
per line cycle, and each response word holds the value that its register had
in the cycle in which it was sampled. The first register is sampled a fixed
number of cycles after the header's transfer, as follows. E is the rising
edge of ``ctrl_clk`` at which the header is transferred on ``cfg_in``, and L
is the first rising edge of ``line_clk`` at or after the second ``ctrl_clk``
edge after E.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Line cycle
   * - The header enters the command FIFO
     - The port hands it over at the second ``ctrl_clk`` edge after E
   * - Register ``address`` is sampled
     - The cycle that begins 4 ``line_clk`` edges after L, or 5 when the
       command FIFO's synchronizer misses L
   * - Register ``address + i``, for i up to 8
     - i cycles after register ``address``

The first sample thus falls in a window of two line cycles, and a read can't
be placed more closely from the host's side. At 77.76 MHz and 50 MHz it
comes 91 to 117 ns after E. The timing holds because the register bank is
idle when the header arrives. The port takes a header only after the
previous response, and the status of a COMMIT write is sent once the commit
has applied, so no commit is pending either. A read that reaches the
register bank while a commit waits, which only a control reset allows, is
sampled after the copy, in address order. The response path holds an
output register and 8 FIFO entries, so a packet of up to 9 registers is
sampled in consecutive cycles whatever the host does on ``cfg_out``. The
registers after the ninth wait for room in the response path, which depends
on how fast the host takes the words.

Within one packet the samples keep their distance exactly, so a register
that changes in every cycle dates the others. For example, with BIT_ERR 32
and BIT_LIMIT 0 from a generator start, the bit-error counter counts every
word and reads n in the cycle in which word n + 1 of the run enters the
frame sequencer (section Errata). A read of 0x030 to 0x033 that returns n
as its bit-error count sampled the B1 counter in the cycle of word n - 2.
The clamped-words counter and EVENTS[0] date a read in the same way
(section Phase clamp). STATUS[3:2] and PRF_POSITION read the state of the
word that entered the frame sequencer 5 cycles before the sample.

Limit reached
-------------

In the metal-fix revision and the compact derivative, STATUS[7:4] tells the
host that a limited error burst is over, so it polls one register instead of
reading and comparing the counters. Bit 4 belongs to B1, bit 5 to B2, bit 6 to B3 and bit 7 to bit
errors. A bit reads 1 while the group's active LIMIT is not 0 and the group
has made LIMIT errors since its schedule last restarted, which is the
condition under which the schedule holds back further errors. A group with
LIMIT 0 or interval 0 never sets its bit.

The bits change on line-clock edges, as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - First cycle in which the bit reads the new value
   * - LIMIT-th B1, B2 or B3 error frame
     - 1, from the cycle in which word 1 of that frame enters the frame
       sequencer (the error is decided in word 0's cycle)
   * - LIMIT-th inverted bit
     - 1, from the cycle after the word that carries that bit enters the
       frame sequencer
   * - A commit that wrote the group applies at a frame start
     - 0, in the cycle in which word 0 of that frame enters the frame
       sequencer. The bit reads 1 again from word 1 when LIMIT is 1 and that
       frame (or, for bit errors, word 0) is an error frame
   * - The generator starts
     - 0 (the schedule restarts at word 0 of frame 0 with no errors made)
   * - The generator stops
     - 0, from the second line cycle in which ``gen_run`` is low, and while
       the generator stays stopped

Bits of several groups that change in the same cycle change together in
every read. A read of STATUS alone places a change only within the two
cycles of section Read timing.

For example, with B1_ERR interval 8 and B1_LIMIT 3 from a generator start,
frames 0, 8 and 16 are B1 error frames and STATUS[4] reads 1 from word 1 of frame 16 until a
commit that wrote the B1 group applies or the generator stops. A second group
left unlimited keeps its bit at 0. INFO[7:4] reads 1 in the metal-fix
revision and the compact derivative, so the host can tell them from the
base and ECO revisions.

The bit is set when the frame's error is decided, at the frame start, but
the counter counts only when the errored word passes, and that word reaches
the pins later still. For the LIMIT-th B1 or B2 error frame the metal-fix
revision gives the following order. Each event is named by the frame's word
that enters the frame sequencer in the event's first cycle, and ``k`` is the
word offset of the phase (0 at zero phase, at most 512 either way).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Event
     - B1
     - B2
   * - STATUS[4] or STATUS[5] reads 1
     - word 1
     - word 1
   * - The counter reads LIMIT
     - word 1,087
     - word 4,327
   * - ``marker[5]`` or ``marker[6]`` at the pins (output word 1,080 or
       4,320)
     - word 1,092
     - word 4,332
   * - First errored byte at the pins (output word 1,592 + k or 4,832 + k)
     - word 1,604 + k
     - word 4,844 + k

STATUS[4] thus leads the B1 counter by 1,086 words (14.0 us) and STATUS[5]
leads the B2 counter by 4,326 words (55.6 us). The counter in turn leads the
first errored byte by 517 + k words. A host that polls STATUS must wait one
frame (125 us) after the bit rises before it stops the generator or reads
the counters. A stop before the counter's word leaves the counter one short
of LIMIT, and a stop before the errored bytes have left cuts them off. The
bit-error counter counts within two cycles of its bit, so the same frame
covers it. A B3 column can lie in the frame's last column, whose bytes leave
the pins in the next frame, so for STATUS[6] the host waits two frames.

Phase clamp
-----------

The phase of output word ``n`` is summed and clamped in stage 6 of the phase
path (the plan, section Timing of the pipeline). The stage's registers take
the result at the end of the cycle in which word ``n + 5`` enters the frame
sequencer, and the register bank's EVENTS flag takes it one cycle later. The
clamp then shows as follows, each cycle named by the word that enters the
frame sequencer in it, as in the section Limit reached.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event of a clamped output word ``n``
     - First cycle
   * - The clamped-words counter (0x037) reads one more
     - word ``n + 6``
   * - EVENTS[0] reads 1
     - word ``n + 7``
   * - ``marker[9]`` at the pins
     - word ``n + 12``

While the phase stays in its clamp, the counter counts every word. A packet
of 0x030 to 0x037 is then placed to one cycle by the clamped-words counter,
whatever the error counters read. EVENTS[0] places a STATUS read when the
first clamped word of a run is chosen so that EVENTS[0] rises one cycle
after the packet's EVENTS sample. For example, if output words up to
19,434 of a run are not clamped and word 19,435 is, EVENTS[0] reads 1 from
the cycle of word 19,442 (word 2 of frame 2). A packet of STATUS and EVENTS
whose STATUS is sampled in word 19,440 reads EVENTS in word 19,441 and
finds 0. Had the synchronizer missed L, STATUS would be sampled in word
19,441 and EVENTS in word 19,442, which reads 1. EVENTS[0] thus tells which
of the two cycles of section Read timing the packet's STATUS was sampled in.

Every register is placed in this way only against the others and against
the pins. If all registers of this page moved by the same line cycle, a read
would look like a packet whose synchronizer missed L. The requirement as
seen at the ports is therefore that each register keeps the timing that
this page gives it relative to the words entering the frame sequencer, which
the markers at the pins show 12 cycles later, and that a packet's first
sample falls in the window of section Read timing.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Host access to a template bank, and the frame sequencer's read of the
       same bank
     - The frame sequencer has priority on port 0. The host access waits for a
       cycle that the sequencer leaves free, at most 48 cycles. Which frame
       first uses a word written during the run is free, but a word is never
       mixed from old and new data
   * - Host write of a PRF word, and the playback read of that word in the
       same cycle
     - The playback read returns the new data
   * - Host write of a PRF word, and a playback read of it in another cycle
     - Each read returns the memory's content at that cycle, in order
   * - Register write, and a commit
     - In stream order. A write before the commit is in it, a write after it
       is in the next one
   * - RW1C clear, and an event that sets the bit in the same cycle
     - The bit stays set
   * - Packet, and a reset of either domain
     - See Resets

Resets
------

``line_rst_n`` and ``ctrl_rst_n`` are asynchronous and active low. Each is
synchronized to its own clock for assertion as well as release, so that every
flip-flop, and every memory input, changes only just after an edge of its own
clock. Both clocks must run during a reset. A reset must be held low for at
least 16 cycles of ``ctrl_clk`` and 16 cycles of ``line_clk`` (320 ns in
functional mode), which covers the synchronizers and the flush handshake
between the domains. In ``test_mode`` the synchronizers are bypassed and the
tester drives the resets directly.

A line reset alone returns every register to its reset value, so the
generator stops, ``serdes_data``, ``serdes_interp`` and ``marker`` are zero
from the fourth ``line_clk`` edge after assertion, and RESET_FLAGS[0] reads 1. Memory
contents are kept. The reset covers the active set as well as the shadow
registers, so a start after it without a commit runs on the reset values:
pointer value 0 with no adjustment and no NDF event, no B1, B2, B3 or bit
errors, every tone off and no profile playback, with the phase at 0. The
line domain's FIFO halves are cleared. The control domain is not reset,
and handles the packet in progress as follows:

- ``cfg_in_ready`` is low from at most eight ``ctrl_clk`` cycles after the line
  reset asserts until the line domain is out of reset and has answered the
  flush.
- The port keeps its count of the packet. When ready returns it takes the
  packet's remaining data words and discards them, then sends status ABORTED.
- A read packet's response is completed to its full length. Data words that
  the line domain did not return are sent as zero, and the status word says
  ABORTED.
- Which words of an interrupted write were written before the reset is free.

A control reset alone clears the packet parser and the read-back stream, so
both streams restart at a packet boundary, and the host must restart them too.
Neither stream transfers a word from the third ``ctrl_clk`` edge after
``ctrl_rst_n`` falls.
The line domain is not reset. Its access engine stops at a word boundary
once it sees the flush, a few line cycles after the reset asserts. Words that
had already reached the command FIFO may be carried out in those cycles, with
the data that the host sent, and no later word is. The engine drops read data
that has not been sent and clears its FIFO halves. RESET_FLAGS[1]
is set. The generator runs on with its registers unchanged, and a pending
commit still applies.

With both resets together, both domains start afresh and RESET_FLAGS reads
1. After resets of the two domains that overlap, RESET_FLAGS reads 1 or 3.
In every case,
``cfg_in_ready`` and ``cfg_out_valid`` stay low until both domains are out of
reset and both have acknowledged the flush, so no port accepts a transfer
while the logic behind it is in reset. A header offered in the first cycle
after a reset ends is taken as soon as ready rises. ``cfg_in_ready`` rises
within 16 cycles of ``ctrl_clk`` after both resets have ended, unless a line
reset has left the port with response words to send, in which case it rises
once the host has taken the status word.

Revisions
---------

Four revisions of the block exist, and the compact derivative has two
speed grades. They share the ports and registers of this page and differ
in the function revision that INFO[7:4] reads, in where some pins stand
and in the line clock.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - Revision
     - Level
     - INFO[7:4]
     - Differences
   * - Base
     - ``semeru_jtg-base``
     - 0
     - SerDes outputs budgeted at 40% of the line period, ``marker[15:0]``
       on the east edge
   * - ECO
     - ``semeru_jtg-eco``
     - 0
     - the base in metal and cells: SerDes outputs at 50%, ``marker[15:0]``
       on the south edge's east 400 um
   * - Metal fix
     - ``semeru_jtg-metal``
     - 1
     - the ECO revision in metal and vias only: STATUS[7:4], the counters,
       FRAME_COUNT, ABORTED and POINTER as in section Errata
   * - Compact derivative
     - ``semeru_jtg-compact``
     - 1
     - the metal fix's function with the profile player's reads mended
       (section Errata), and the ECO revision's pins and
       budgets, laid out anew in a 2:1 outline for a shorter and deeper
       slot. INFO[7:4] does not tell it from the metal fix
   * - Compact derivative, FEC-rate grade
     - ``semeru_jtg-compact-fec``
     - 1
     - the compact derivative's layout, ports and registers, with the line
       clock up to 83.33 MHz for OC-48 with FEC at 2,666.06 Mb/s

Times on this page are given at 77.76 MHz. In the FEC-rate grade every
count in words and frames stays, but a frame takes 116.7 us, so STATUS[4]
leads the B1 counter by 13.0 us and STATUS[5] the B2 counter by 51.9 us.
A tone's frequency word follows the line clock (the plan, section Tones),
so the word for a given tone frequency is smaller by 238/255 than at
77.76 MHz.

Errata
------

The base and ECO revisions have the same RTL and the errata below. The
metal-fix revision corrects all but the fourth, and the compact derivative
all five. The plan (section Error insertion) has every error
counter count on the word that raises its marker bit.

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 16

   * - Erratum
     - Behaviour
     - Affects
     - Corrected in
   * - B1 and B2 counted at the frame start
     - The B1 and B2 counters count an error frame as it starts, more than
       1,000 and 4,000 words before its errored B1 and B2 words. A read in
       between finds the frame counted, and a stop in between leaves it
       counted although its errored bytes were never sent
     - Base and ECO revisions
     - Metal-fix revision and compact derivative (INFO[7:4] reads 1)
   * - FRAME_COUNT one word late
     - FRAME_COUNT takes each frame's count in the cycle in which the
       frame's word 0 enters the frame sequencer, so it reads j from word 0
       of frame j and j + 1 from word 1 on, where the plan (section Start and
       stop) has j + 1 from word 0. POINTER in the same packet changes at
       word 0, as specified
     - Base and ECO revisions
     - Metal-fix revision and compact derivative
   * - No ABORTED for a packet that the port answers itself
     - A line reset during a packet that ends BAD_TARGET or BAD_RANGE
       leaves that code in the status word, where section Status codes
       asks for ABORTED (code 5). A read packet still returns its full length
       of zero words, and a write packet's data words are still taken and
       discarded
     - Base and ECO revisions
     - Metal-fix revision and compact derivative
   * - Profile entries read long before they play
     - The profile player reads an entry when the entry three places before
       it begins, and after a restart reads PRF_FIRST and the next three
       entries at once. A host write of a PRF word made after that read is
       ignored for that pass, up to three entries' time ahead, where the
       plan (section Profile player) has each entry read at most 9 cycles
       before its first word is used. With a hold unit of 1,500 and h = 0,
       a write of entry 1 made 1,000 words before it begins does not play.
       The metal fix keeps it, since the mend needs more spare gates than
       the die holds
     - Base, ECO and metal-fix revisions
     - Compact derivative
   * - POINTER of a frame that never started
     - A stop whose last word is a frame's last word (word 9,719) leaves
       POINTER at the value of the frame that would have followed, where
       section Start and stop keeps the value of the last frame that
       started. With PTR_VALUE 100, increments (PTR_CTRL 2) and PTR_PERIOD
       4, a stop on frame 4's last word leaves POINTER at 102, not 101. A
       stop one word earlier or later reads right, and so does every read
       while the generator runs
     - Base and ECO revisions
     - Metal-fix revision and compact derivative

Each counter reads its new count from the cycle given below. As in the
section Limit reached, a cycle is named by the word that enters the frame
sequencer in it. The marker word is the word that raises the counter's
marker bit (``marker[5]`` to ``marker[8]``), and it reaches the pins 12
cycles after it enters.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Counter
     - Base and ECO revisions
     - Metal-fix revision and compact derivative
   * - B1 errors
     - Word 2 of the error frame
     - 7 cycles after the marker word (word 1,080) enters
   * - B2 errors
     - Word 2 of the error frame
     - 7 cycles after the marker word (word 4,320) enters
   * - B3 errors
     - 7 cycles after the marker word enters, once per erred column
     - As in the base revision
   * - Bit errors
     - 2 cycles after the word that carries the inverted bit enters
     - As in the base revision
   * - Increments, decrements, NDF events
     - Word 2 of the action frame
     - As in the base revision

A stop before the frame's event word therefore leaves the action counted.
Every counter clears when the generator starts and keeps its count while the
generator is stopped. A commit clears no counter, not even one whose group it
restarts.
