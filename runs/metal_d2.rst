Run D2: dry run of release 1.3's metal fix on release 1.2's ECO database
=======================================================================

Release 1.2's spare rule came from a dry run (D1) that counted the logic
gates of its change and nothing else, and its fix then broke the slew and
capacitance limits at ss. D2 ran release 1.3's whole stage, with both
changes, on release 1.2's ECO database through spare choice and
buffering, and counted gates and buffers by kind and group.

The database was built by ``make eco-layout`` on a clean checkout of
142c25b (release 1.2) with 8 threads. The stage came from commit 292d4bc,
run as ``make metal-dry-run-on DRY_RUN_ECO=<that build's eco folder>
THREADS=4``, on the patched RTL's synthesis: pin moves, the patch search
with the tap rule at ss, the mapping, and the dry run after each patch,
then the dry run of the final patch (``metal-dry-run``). Release 1.2's
groups each hold three inverters, NAND2 and NOR2, one of the other gates
and one buf_4.

What the change needs
---------------------

The pin moves mend the B1 and B2 counters with one pin each, through a
copy of the event's NAND with the B1 (B2) word's stage-6 flag::

    Moves: 6912 compare points, 66 differ in the scope, 0 outside it
    Moves: _23942_/A2 from _01245_: a copy of _01245_'s 1 gates with u_overlay.decided swapped for u_frame_seq.line_flags[4], 33 points mended
    Moves: _23956_/A2 from _01254_: a copy of _01254_'s 2 gates with u_overlay.decided swapped for u_frame_seq.line_flags[5], 33 points mended

The STATUS change is the four read-back bits, each its old data ORed with
a limit-reached term and the address decode: 13 gates of the patched
netlist on 29 proved inputs, mapped to 11 inverters, 20 NAND2 and 9 NOR2.
With the three gates of the moves that is 43 logic spares. The search
kept 1,360 nets with under 16 fF of headroom at ss (and 599 macro and tie
outputs) from tapping.

The first patch's dry run found no buffer within the stub that one tapped
driver could take, an a21oi_2 of the limit compares with 20.8 of 76.6 fF
already on its net and its new sinks 239 um away::

    Fix: _00992_ (sky130_fd_sc_hd__a21oi_2) has 20.8 of 76.6 fF at the slow corner, 92.4 fF with the new pins; new sinks up to 239 um away
    Fix: no free buffer fits on _00992_ (tap)
    Patch: attempt 1: no buffer in reach behind _00992_

The second patch, without that tap, needed the same 43 logic spares and
16 buffers on 10 nets, and fitted.

Spares by side and region
-------------------------

Counts of the second patch. The limit-compare region is the three
compare groups of release 1.2 (``overlay_01`` to ``03``) and the groups
of other rows that lie among the compares (``overlay_07``, ``08``,
``regbank_03``, ``04``, ``07``).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Where
     - Inverter
     - NAND2
     - NOR2
     - Buffer behind an old driver
     - Crossing buffer
     - Relay buffer
   * - Limit compares (source side)
     - 7
     - 15
     - 9
     - 3
     - 2
     - 4
   * - Read path and counters (register side)
     - 5
     - 7
     - 0
     - 1
     - 1
     - 1
   * - Elsewhere (line flags, far groups)
     - 0
     - 0
     - 0
     - 2
     - 1
     - 1

The buffers had to come from wherever one was free: the crossing buffer of
one STATUS bit lay 432 um from where it was wanted (``edgeplacer_05``), a
relay 335 um (``frameseq_01``), a buffer behind an old driver 261 um
(``overlay_01``), and the one behind the B2 word's flag 211 um from its
flip-flop (``frameseq_06``), while the B1 flag's took ``marker_03``'s
buffer 16 um away. Of the 59 spares, 16 are buffers, against one buffer in
each group.

What changed
------------

The spare rule of release 1.3 (runs/spares_sp2.rst) follows from these
counts, by region and without tailoring cells. The limit-compare groups
hold the compares' need twice over (14 inverters, 30 NAND2, 18 NOR2 and
18 buffers against 7, 15, 9 and 9). Every group has two buf_4, since
buffers were short everywhere. The frame sequencer's and marker groups,
where the counter change's nets start, take two buf_8, since those nets
run 1,400 to 1,500 um, past a buf_4's reach with the 20% detour.

Not checked here
----------------

The dry run stops before routing, so the loads are estimates (a
rectilinear tree over the pins, 20% longer, at 0.234 fF/um), and nothing
was timed.
