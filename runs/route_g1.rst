Run G1: global-route overflow and the placement against the data flow
======================================================================

Run F2's global route left 26 tracks of overflow (met1 17, met2 6, met3 3)
over the adjusted capacity, in the south band's centre and at the PRF-EPB
channel's mouth, and detailed routing then closed with no violation. The
new clock tree of run C1 alone raised it to 32 (met1 29, met3 3). Every
figure below is from the stage ``5_1_grt`` of a full rebuild, so the
placement, the tree and the repairs are included.

Cause
-----

Every overflowing routing cell lay on a met4 strap pair. The pair's two
straps stood 5 um apart, so both fell in one routing cell (6.9 um), and the
via stacks from each met1 rail up to both straps blocked met2 and met3 and
the cell pins below them. Where the south band's placement is densest, the
cells over the pairs ran one or two tracks short on met1 and met3.

The placement also ran against the plan at the macros. The template banks'
capture flops, which have half a cycle from the SRAM's falling-edge read
data, stood up to 1.6 mm from their macros, pulled toward the frame
sequencer, and the line buffers' capture flops up to 600 um from EPA and
EPB, pulled toward the shifter.

Fixes kept
----------

1. The straps of a pair stand 15 um apart, so each routing cell holds the
   via stacks of one strap. The pitch still divides a macro plus a channel
   seven times, so every channel keeps one pair.
2. Each SRAM wrapper's cells are held to a 100 um strip along the side of
   its macro that carries the captured port (south for TB0 to TB3, north
   for EPA and EPB).
3. The clock tree's south regions were split into quarter columns (run
   C3), which moved the tree's cells and the repairs around them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (met1 / met2 / met3)
     - Tightest cell
     - Wire length
     - Setup slack at global route
   * - F2
     - 26 (17 / 6 / 3)
     - 111%
     - 3.628 m
     - not recorded
   * - C1, new tree alone
     - 32 (29 / 0 / 3)
     - 111%
     - 3.673 m
     - not recorded
   * - with fixes 1 and 2 (C2)
     - 16 (12 / 0 / 4)
     - 103%
     - 3.640 m
     - +0.586 ns
   * - with fix 3 (C3)
     - 9 (6 / 0 / 3)
     - 103%
     - 3.637 m
     - +0.519 ns at the final stage
   * - C4, the base layout: gate clusters of 8 for the clock-pin slew
     - 13 (10 / 0 / 3)
     - 102%
     - 3.712 m
     - +0.587 ns at sign-off

Tried and not kept
------------------

Each was tried on the C2 layout and judged at global route.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Wire length
     - Setup slack
   * - soft placement blockages over each south-band strap, 1 um each side
     - 14
     - 3.699 m
     - +0.621 ns
   * - soft blockage 12 um deep under EPA, PRF and EPB
     - 14
     - 3.705 m
     - +0.383 ns
   * - routability-driven global placement
     - 15
     - 3.597 m
     - +0.175 ns
   * - placement density 0.35 in place of 0.4
     - 11
     - 3.796 m
     - +0.337 ns
   * - density 0.35 and a met1 reserve of 0.40
     - 19
     - 3.784 m
     - +0.328 ns
   * - strap pitch of 146.6 um in place of 104.7 um
     - 16
     - 3.638 m
     - +0.427 ns
   * - met1 reserve of 0.40 in place of 0.45
     - 14
     - 3.625 m
     - +0.592 ns
   * - global route with 100 congestion rounds
     - 16
     - 3.640 m
     - +0.586 ns

None reached zero. The overflow moves from one strap to the next as cells
move, one track at a time, and each change that lowered it cost wire length
or setup slack. Run C4 then had to shrink the gate clusters for the
clock-pin slew (988 gate copies in place of 381), which added 75 mm of wire
and brought the overflow to 13 tracks. Those stay listed as open, with free
tracks on every overflowing edge and detailed routing clean (0 violations
after routing and after the clock balance).

Placement against the data flow
-------------------------------

The standard cells (381,000 um\ :sup:`2`) fill the south band from about
x = 1,200 to 3,700 um at 20 to 37% in 250 um bins, and the band's west end
and east third hold only the template banks' capture strips and the marker
register. On the base layout the frame sequencer (64,000 um\ :sup:`2`) has
its centre at x = 1,700 um, the register bank (37,000) at 2,690, the
overlay (17,000) at 2,520, the tones (3 x 8,700) at 3,150 to 3,330, the
profile player at 2,840 and the edge placer above the row at 2,450. All of
them feed the line buffer and the shifter at the centre, the phase word
fans out there to over a thousand shifter inputs, and the register bank
feeds every unit. The congested cells list the register bank's, overlay's
and frame sequencer's nets. Moving a unit into the empty third would lengthen
those paths by a millimetre or more and add the same nets to the band, so
we leave the units where the placer puts them. Only the SRAM capture flops
were moved, because the data flow puts them next to their macros.
