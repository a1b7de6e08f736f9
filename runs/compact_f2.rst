Run F2: closing the derivative at 12.00 ns
==========================================

Run F1 left the derivative with two faults at 12.00 ns, both outside
setup: two pins over the slew limit and 11 tracks of global-route
overflow. This record covers the tries that decided the layout kept for
release 1.5. Each try was laid out in a copy of the working tree from the
netlist to the final database (``make compact-layout`` at four to six
threads) and judged at global route, with ``signoff run
signoff/compact_fec.toml --only slack,electrical`` on the ones that
looked worth keeping.

Slew on the read-back path
--------------------------

The routed repair in the clock-balance stage had placed a buffer under
the 12 um gap between TB1 and TB2, on the straight line to its load in
the middle band. The gap has room for the two macros' tie-offs and little
else, so the router took the new wire round TB1 through the TB0-TB1
channel (run F1). The repair now runs in rounds on extracted wires until
none shows a violation, and counts slew against 90% of the 1.5 ns limit,
since the metal fill that follows added up to 0.04 ns on pins that the
round had left at 1.50 ns (try D read 1.659 ns and 1.512 ns at sign-off
with a round that counted against the full limit). With the margin, one
round mended two pins and the second found none::

    Electrical round 1: 2 slew and 0 capacitance violations on routed wires, slew against 90% of its limit
    Electrical round 2: 0 slew and 0 capacitance violations on routed wires, slew against 90% of its limit

and the sign-off's electrical check passed (19 of 19 items).

Global-route overflow
---------------------

Every overflowed edge of run F1 was horizontal, in the middle band, east
of the centre and just below the north row, on nets of the register bank,
the overlay and the tones' configuration. The congestion map showed two
more features that the review of release 1.4 had asked about. The round
hot spots, at the west edge in release 1.4 and at the east edge here, are
the three tones' quarter-wave tables: each is a cone of about 650 gates
between the accumulator and the sample and slope registers, with wires
mostly among themselves, which the placer packs into a disc at the target
density. No cells are stacked at the reset and test pins; in release 1.4
the tables merely landed beside them. The corners beside the north row
were empty because the middle band was filled to the target density and
the placer had no more cells to put there.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 36

   * - Try
     - Change, and the cause it was aimed at
     - Overflow
     - Where, and what else moved
   * - F1
     - release 1.4's floorplan at 12.00 ns
     - 11
     - middle band below PRF's east end and the PRF-EPB channel
   * - A
     - north row flush with the core's ends, so the corners become two
       440 um bays beside PRF (the empty corners)
     - 16
     - PRF's south-east corner, where the player port's address pins are
   * - B
     - the tone tables' cells padded by two sites (the hot spots)
     - 21
     - hot spots gone, but the tables' extra area pushed logic into the
       centre below PRF
   * - C
     - A and B together
     - 17
     - PRF's south-east corner
   * - D
     - bands of 100, 430 and 105 in place of 100, 410 and 130: the middle
       band 439.1 um tall in place of 411.5 um (all overflow was
       horizontal there, and the north band was 10% used)
     - 1
     - one edge in the middle band; but the west pins followed the band
       and moved
   * - D2
     - D with the west pins held at release 1.4's places
     - 6
     - a column below PRF's port-0 read data pins
   * - E
     - D with the south band at 90 um
     - 3
     -
   * - F
     - D with the tables padded
     - 10
     -
   * - G
     - a north band of 74 um (middle band 473.6 um)
     - 2,325
     - the north band, which carries the 134 SerDes outputs and the line
       buffers' read side
   * - H
     - a north band of 101 um
     - 180
     - the north band
   * - I
     - D2 at a placement density of 0.32
     - 4
     -
   * - J
     - D2 with four clock taps along the south band (the insertion aim,
       below)
     - 2
     - the TB1-TB2 gap's mouth and PRF's south-east corner
   * - K
     - J with 40 um channel mouths
     - 4
     - the TB1-TB2 gap's mouth and the middle band

Try D was the one change that moved the figure well below release 1.4's,
and it holds its cause: more horizontal tracks in the band that carries
the horizontal traffic. The north band can't give more than about 25 um,
as G and H show, since the SerDes outputs and the line buffers' read side
need its tracks. The rest of the spread, between 1 and 6 tracks for
changes that touch placement only slightly (the west pins' places, the
clock taps, the thread count), is the noise of the placement, so it
gives no cause to chase. Two edges recur: a column just below PRF's
port-0 read data pins (the cause the plan named) and the top of the
TB1-TB2 gap, where the six tie-offs of TB1's and TB2's unused ``addr1``
pins meet up to four wires of the repair that cross the gap (capacity 9,
usage 10). Padding the tables removed the hot spots but cost overflow
every time, so the tables are left as they are; their hot spots overflow
nowhere.

The layout keeps D2's floorplan with J's four south taps. Its figures are
in run R6 and the README; its overflow stays in signoff/pending.

Insertion delay
---------------

The tap balance pads every tap up to the latest tap's mean arrival. In
runs F1 and D2 the latest taps were the two that serve the south band,
whose 25 and 28 registers lie up to 1.4 mm apart: the tree builder gave
each a chain of four single buffers (1.1 ns below the tap). Four taps
along the band, each fed from its side's channel, cut the south band's
latest tap from 3.074 ns to 2.977 ns in try J, and the latest register
from 3.176 ns to 3.137 ns (the flow's figures). The middle band's own
latest taps then stand at 2.95 ns, so the 3.0 ns aim would need the
middle band's deepest trees cut as well, which we did not try. The figure
also moves with placement: try D, with the same tree, had a tap at
3.368 ns and its latest register at 3.564 ns.
