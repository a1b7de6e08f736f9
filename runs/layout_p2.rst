Run P2: first layout to GDS
===========================

The design with three tones (28,233 cells after synthesis) went from the
netlist through every stage to a routed, filled layout and its GDS. Each
stage saves its database, and a stage reruns only when its inputs change.
On eight threads the layout stages take well under a minute together, the
GDS merge about a minute and the views about 40 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at ss
     - Hold WNS
     - Notes
   * - 3_place
     - +0.652 / 0
     - +0.148
     - SerDes flops fixed under their pins, marker flops at the south-east
       corner
   * - 4_1_cts
     - before repair
     - before repair
     - line_clk 3.35 to 3.52 ns, ctrl_clk 1.3 ns on its own tree
   * - 4_2_repair
     - +0.646 / 0
     - +0.104
     - hold margin 0.1 ns at both corners
   * - 4_3_shift
     - +22.2
     - +0.104
     - shift mode needed no repair
   * - 5_1_grt
     - +0.469 / 0
     - +0.015
     - 40 tracks of overflow, antennas 0 after repair
   * - 5_2_route
     - +0.483 / 0
     - +0.010
     - router DRC 0, antennas 0
   * - 6_final
     - +0.448 / 0
     -
     - after the clock re-balance on extracted wires

Slack up to global route is on estimated wires, and after it on extracted
wires, both from the flow's own reports.

Clock tree. The trunk of placed buffers, two deep with a branch per column,
runs along the north band and down the channels beside PRF, and the tree
builder works below its taps. Balanced on estimated wires, the taps came
apart by 0.58 ns once the wires were extracted, so a stage after routing
pads the taps again on the extracted wires. The dense south-band trees need
four levels at the slow corner, which keeps the mean insertion delay at
3.37 ns, under the 3.5 ns limit but above the 3.0 ns aim.

Overflow. Global route ended with 40 tracks of overflow, 36 in the south
band and 4 at the south mouth of the PRF-EPB channel. The other three
channels, the 12 um gaps and the north band had none. The overflowed edges
lie on the via stacks of the met4 strap pairs, every 104.7 um under EPA,
PRF and EPB, where the router still reports free tracks, and detailed
routing ended with no violation. Lower layer reserves and a keep-out over the
strap columns did not clear it, and the keep-out cost 0.7 ns of setup, so it
was dropped. The PRF-EPB channel carries about 100 of the nets that cross
the row, against about 3 in each outer channel. Detailed routing was started
with this overflow against the flow's rule of zero. (The map in
``pictures/base_congestion.png`` is now that of run R1's base layout.) A strap pitch that leaves the south band's
via stacks fewer, or a wider PRF-EPB channel, is the next change to try.
