Run P1: first placement on the designed floorplan
=================================================

The first layout of the whole design, with two tones, took the synthesized
netlist (25,571 cells) through the floorplan, the scan-flop swap, the power
grid and timing-driven placement, and then a global route for congestion
only. It was run before TONES was set to 3 (run S1), to judge the floorplan.

Outline. The macro row sets the width. Seven macros of 683.10 um, two 12 um
back-to-back gaps, two 12 um end gaps and four 50.10 um channels make a core
of 5,030.10 um, and a 5:1 strip of that width is 1,006.40 um high. That
gives a starting utilization of 45.1%, a little under the 46% that the cell
area alone would allow, as the plan foresaw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (without 40,793 taps)
     - 28,894, 350,712 um2
   * - Utilization with taps and macros
     - 47.3%
   * - Setup WNS / TNS at ss_100C_1v60, ideal clocks
     - +1.225 ns / 0
   * - Hold WNS at ss_100C_1v60
     - +0.115 ns
   * - Global-route overflow
     - 69 tracks on 68 gcell edges

The worst setup paths were the tones' interpolation and amplitude products
(15 to 29 stages, +1.2 to +1.6 ns), the profile player's ramp sum and the
overlay engine's burst count. The placed worst slack is well inside the 5%
of the period (-0.64 ns) that the trial netlist allows, so no RTL change was
made for timing.

Of the overflow, 48 tracks lay in the south band, where the placer packed
the logic under the row's centre, and 21 in the PRF-EPB channel. The other
channels and the 12 um gaps had none. The next layout spreads the south
band's logic and sizes the channel mouths from this map. The line reset came
out of one synchronizer and crossed the whole strip through about 8 ns of
buffers, which the recovery checks still met with 3.6 ns to spare.
