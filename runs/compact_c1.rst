Run C1: the compact derivative's floorplan and placement
========================================================

The derivative's first layouts ran in the working tree between commits
7503913 and 06d6830, on the patched RTL's one netlist (29,046 cells,
318,101 um\ :sup:`2`). Each try was judged at global route, where a
layout takes about a minute. The first floorplan came out as planned:
core 2,952.74 x 1,476.96 um at 53.0%, south row at 101.96 um, north row at
929.96 um, middle band 411.5 um, and a met4 pitch of 110.4 um that puts a
strap pair in every channel::

    Floorplan: core 2952.74 x 1476.96 um, utilization 53.0%, channels 92.17 um
    Floorplan: south row at 101.960 um, north row at 929.960 um, middle band 411.5 um
    Power: met4 pairs at a pitch of 110.400 um, offset 83.260 um

Its global route overflowed by 10 tracks, all by one track in single
routing cells, nine of them in the middle band under the west half of PRF
and the EPA-PRF channel's mouth (x 1,040 to 1,320 um, y 786 to 924 um).
The guides there are mostly met1 and met2, the local wiring of the
register bank, overlay and profile player at the placer's 0.4 target, next
to PRF's port-0 pins. The routed layout signed off slack, electrical,
clocks and IR at +0.290 ns setup and +0.122 ns hold, with the latest
register at 3.24 ns, over the 3.0 ns aim.

.. list-table::
   :header-rows: 1
   :widths: 8 48 14 14 16

   * - Try
     - Change
     - Overflow
     - WNS at global route
     - Verdict
   * - a
     - first floorplan, density 0.4
     - 10
     - +0.135
     - first layout
   * - b
     - density 0.35
     - 2
     - -1.215
     - read-back path stretched
   * - c
     - FIFOs' control-clock halves and the configuration port held to the
       south band, their line-clock halves to the middle band
     - 26,781
     - -0.936
     - dropped
   * - d
     - configuration port and both FIFOs held to the south band
     - 31,236
     - -4.564
     - dropped
   * - e
     - the same held to the middle band
     - 11,521
     - -2.369
     - dropped
   * - f
     - density 0.4, routability-driven placement
     - 13
     - +0.117
     - dropped
   * - g
     - density 0.35, setup repair on the first global routes
     - 4
     - +0.655
     - kept
   * - h
     - g with a 20 um soft strip under the north row
     - 11
     - +0.535
     - dropped

Try b took the overflow away but broke the read-back path from the
response FIFO's write pointer to the register bank's read-back register::

    -1.215   19  u_rsp_fifo.wr_gray_q[0]$_DFFE_PP0P_/Q -> u_reg_bank.rsp_data_q[27]$_DFFE_PP0P_/D
    rebuffer4095/Y (sky130_fd_sc_hd__inv_2)   0.397 pF   slew 2.820 ns

The placer had put the response FIFO under the west end of TB2, east of
the 12 um TB1-TB2 gap, and the read-back register beside it in the south
band, so the path crossed the gap and the bands. The repair behind the
clock tree had met it on estimated wires (+0.697 ns), and the first global
routes stretched it. Tries c to e held the configuration port and the
FIFOs to a region instead. The placer treated each region as a fence that
the rest of the logic kept out of, and the paths from the held cells to
the register bank ran over the template banks, so global routing
overflowed by thousands of tracks. Try f left the cause, the local pin
density next to PRF, as it was. Try g keeps b's spread and repairs setup
on the first global routes, where the stretched path is seen, ahead of the
second route. Try h put a soft strip under the north row's port-0 edge and
only moved the overflow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Try a
     - Try g
   * - Overflow (tracks)
     - 10
     - 4
   * - WNS at global route
     - +0.135 ns
     - +0.655 ns
   * - WNS of the routed layout (flow, extracted)
     - +0.040 ns
     - +0.466 ns
   * - Latest register at ss (flow)
     - 3.244 ns
     - 3.080 ns

The congestion maps of tries a and g are ``pictures/compact_congestion_first.png``
and ``pictures/compact_congestion.png``.

The four tracks left are single routing cells in the middle band, three
of them just below PRF's lower edge (x 1,187 to 1,304 um) and one at
(1,421, 759) um. Detailed routing is clean. Zero overflow is the target,
so the figure stays open in the pending list with these tries.
