Run SP1: spare cells in the base layout
=======================================

Release 1.2 adds a stage, ``3_2_spares``, between global placement and
scan stitching (``flow/semeru_jtg/spares.tcl``). It places 40 groups of 18
spare cells and a tie cell each, 720 spares and 40 ties, beside the units
where late changes are likely, by the rule in the plan's section Spare
cells. The rule was sized by the dry run of run D1 and corrected twice by
the metal fix's tries (run M1). The RTL is release 1.1's freeze
(edefbe8), unchanged.

Where the groups went
---------------------

From ``reports/spares.rpt`` of the base built in run R3, with the distance
from each group to the centroid of the registers it serves:

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Region
     - Groups
     - Cells
     - Placement
   * - Register bank
     - 8 + 3
     - 209
     - read path groups 2 to 14 um from the read-back and address
       registers, at 27% to 40% window density; the others 51 to 133 um
       away; three control-clock groups 54 to 111 um from the
       configuration port
   * - Overlay
     - 8
     - 152
     - the three groups among the limit compares 4 to 7 um from their
       registers' centroid; the pointer schedule's five 44 to 328 um
   * - Frame sequencer
     - 6
     - 114
     - 27 to 241 um
   * - Marker register
     - 4
     - 76
     - 8 to 342 um
   * - Edge placer control
     - 5
     - 95
     - 4 to 371 um; the write-side control under EPB has no free window
       nearer in the south band
   * - North band
     - 6
     - 114
     - 10 to 226 um

The ties and spares are 2.35% of the 32,374 logic cells at global
placement. Detailed placement moved spare cells by at most a few um. The
40 spare flip-flops stayed sdfrtp_2 through the repair and joined the line
clock's chains (37) and the control clock's (3), which the scan flush
shifts with them.

Before and after
----------------

Release 1.1 is run R2; release 1.2 is run R3 (both ``make signoff`` from a
clean checkout).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (R2)
     - Release 1.2 (R3)
   * - Setup, func, ss_100C_1v60
     - +1.334 ns
     - +1.352 ns
   * - Hold, func, ff_n40C_1v95 / ss_100C_1v60
     - +0.063 / +0.398 ns
     - +0.110 / +0.521 ns
   * - SerDes outputs, base 40% / ECO 50%
     - +2.805 / +1.519 ns
     - +2.862 / +1.576 ns
   * - Recovery (ss) / removal (ff)
     - +3.494 / +0.210 ns
     - +3.708 / +0.231 ns
   * - Line-clock insertion at ss, extracted (own check)
     - 2.320 to 3.036 ns, skew 0.472 ns
     - 2.326 to 3.061 ns, skew 0.489 ns
   * - Clock-pin slew at tt / line-clock port skew
     - 130.28 ps / 0.154 ns
     - 130.61 ps / 0.162 ns
   * - Logic power / clock power on the workload
     - 37.50 / 18.19 mW
     - 37.77 / 18.29 mW
   * - Static IR drop, VPWR
     - 1.056%
     - 1.058%
   * - Instances (the ECO's touch count) / standard-cell area
     - 35,352 / 430,244 um2
     - 36,106 / 437,146 um2
   * - Global-route overflow
     - 27 tracks
     - 40 tracks
   * - Routing, DRC, LVS
     - clean
     - clean

Overflow
--------

The overflow rose from 27 to 40 tracks, against a target of no rise. Every
overflowing gcell edge lies in the south band beside the met4 strap pairs
(x about 2,573, 2,663 to 2,677, 2,766 to 2,780 and 3,291 to 3,305 um), and
none carries a spare's net. Three attempts were made:

1. Windows under 25% density with a 30% surround read 25 tracks, but put
   the overlay's groups up to 409 um from their logic, and the metal fix on
   that base missed setup by 1 ns with slew limits broken.
2. Bins within 5 um of a met4 strap counted as full: the stage found no
   window for the register bank's groups in the lane between the logic's
   two halves and stopped.
3. The targeted groups at 45% and the rest at 30%: 40 tracks.

Between these, single-group changes of the rule read 25 to 66 tracks,
since the repair behind the tree resizes some 4,000 cells of the south band
and reshuffles its routing. Detailed routing is clean. The item stays in
``signoff/pending`` with this figure.
