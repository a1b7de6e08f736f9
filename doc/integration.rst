Integration notes
=================

These notes are for the chip's top-level owner. They give what the partition
``semeru_jtg`` expects of its surroundings and what it hands over. Figures
name the run that made them (see runs/).

Hand-off views
--------------

``make layout views`` builds every view of the base revision under
``build/semeru_jtg/base/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``final.gds``
     - layout, with the kit's cells and the SRAM views merged and the pin
       shapes on the pin datatype
   * - ``views/semeru_jtg.v``
     - final netlist, scan chains and clock tree included
   * - ``views/semeru_jtg.lef``
     - abstract with pins and obstructions
   * - ``views/semeru_jtg.CORNER.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a session of its own
   * - ``views/semeru_jtg.CORNER.spef``
     - extracted parasitics at each corner
   * - ``views/semeru_jtg.func.sdc``, ``views/semeru_jtg.views.sdc``
     - functional constraints, and the copy without driving cells from
       which the timing models were written

Pins
----

Signal pins lie on met2 (north and south edges) and met3 (east and west
edges). The SerDes bus spreads over the macro row's width with bit 0 at the
west end, ``serdes_interp`` and ``line_clk`` sit at the north centre, the
configuration streams and ``ctrl_clk`` on the south edge west of its east
400 um, ``marker`` on the east edge at the south band's height, and the
resets and test pins on the west edge. Each SerDes output comes straight
from a flip-flop placed under its pin, and the marker flip-flops sit at the
south-east corner.

Timing at the boundary
----------------------

Port budgets count from the clock pin. The line clock's insertion delay
inside the block, a mean of 3.37 ns at ss_100C_1v60 in run F1, is spent
inside the 12.86 ns period, so the top needs no latency allowance for the
SerDes and marker outputs. The configuration streams are on ``ctrl_clk``,
whose tree is about 1.3 ns at the slow corner.

Both resets are asynchronous inputs that the block synchronizes for
assertion and release. They must be held low for at least 16 cycles of each
clock, with both clocks running. ``scan_en`` and ``test_mode`` must be tied
low in functional operation.

Power
-----

The block draws the chip's met5 straps over its own area and uses them as
its supply pins. The chip grid continues them at the strip's east and west
edges, and the block's IR figure is computed with the feed there.

.. list-table::
   :header-rows: 1
   :widths: 20 20 25 35

   * - Layer
     - Width
     - Pitch
     - Arrangement
   * - met1
     - 0.48 um
     - every row
     - rails
   * - met4
     - 1.6 um
     - 104.745 um
     - VPWR and VGND pairs 5 um apart, one pair in every channel
   * - met5
     - 6.0 um
     - 100 um for each net
     - 10 straps per net, east to west across the whole width, joined by
       via4 to the met4 straps and to every SRAM ring

With 119.6 mW of total power on the sustained workload, each SRAM at 6 mW,
the worst static drop was 19.9 mV (1.1%) in run F1. The limit is 3% per
rail. The drops of the block and of the chip grid add, so the chip grid has
1.9% of the supply for its own share.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` at the west edge.
Chains 0 to 14 hold the ``line_clk`` flip-flops (423 or 424 each) and chain
15 the ``ctrl_clk`` ones (455). In shift mode both clocks run at 20 MHz,
``scan_en`` and ``test_mode`` are 1, and every scan port has 10 ns of input
and output delay. The chain order is written to
``build/semeru_jtg/base/scan_chains.txt``.
