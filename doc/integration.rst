Integration notes
=================

``semeru_jtg`` is a hard partition of the chip, a strip of 5,039.3 x
1,017.28 um in sky130hd with seven SRAMs in one row. Its signals use met1 to
met4, and its supply pins are the chip's met5 straps over its own area. The
top sees it through the views below, which count every figure from the
block's pins. These notes give what the block expects of the top and what it
hands over, for the base revision and the ECO revision.

Figures stand only in the tables, and each table names the layout and build
that it comes from. Two sources are used:

- **Base**: the base layout of run R2, ``make signoff`` from a clean
  checkout of commit f9c7e0e (release 1.1), with its views checked by
  ``make check-views`` as described below.
- **ECO**: the ECO layout of the same run, made on that base layout by
  ``make eco-layout`` and checked the same way.

Release 1.8 laid every level out again (run R9, runs/signoff_r9.rst). The
tables keep the figures of the runs that they name; the current layouts'
figures are in that record and in each build's ``reports/views.rpt`` and
clock check, and the README's targets table.

Hand-off views
--------------

``make views`` writes the base revision's views into
``build/semeru_jtg/base/views/``, and ``make eco-views`` the ECO revision's
into ``build/semeru_jtg/eco/views/``. Views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``final.gds``
     - layout with the kit's cells and the SRAM layouts merged, pin shapes
       on the drawing datatype as well as the pin datatype
   * - ``views/semeru_jtg.v``
     - final netlist without supply connections, scan chains and clock tree
       included, fill cells left out
   * - ``views/semeru_jtg.pg.v``
     - the same netlist with ``VPWR`` and ``VGND`` as ports and every cell's
       and SRAM's supply pins joined, for the top's LVS and power checks
   * - ``views/semeru_jtg.lef``
     - abstract with the pins, the met5 supply straps and obstructions over
       every layer in use
   * - ``views/semeru_jtg.CORNER.lib``
     - timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a layout session that loads that corner alone
   * - ``views/semeru_jtg.CORNER.spef``
     - extracted parasitics at each corner (max, nominal and min rules)
   * - ``views/semeru_jtg.func.sdc``, ``views/semeru_jtg.shift.sdc``
     - constraints of each mode as the layout reads them, with the mean
       clock arrival written out as a register clock pin
   * - ``views/semeru_jtg.views.sdc``
     - the functional constraints without the driving cells, from which the
       timing views are written

The driving cells of ``func.sdc`` and ``shift.sdc`` name the slow library.
A top that reads either file at another corner must drop those lines, as
``views.sdc`` does.

The timing views follow three rules that matter at the top:

- Delay arcs (clock to output, clock tree) are nominal. The top's own
  on-chip variation derate applies to them as to any cell, and with the
  block's 5% it reproduces the block's own figures.
- Setup and hold arcs already hold the block's derates. Clock uncertainty
  is the top's to add.
- Every arc counts from the clock's edge at the clock pin. The tables
  cover a range of slews and loads, and ``views.rpt`` compares them at zero
  input slew and 0.020 pF of load, the values of ``views.sdc``.

Time the top with propagated clocks. With ideal clocks, our timer reads the
views' clock tree arcs as latency and moves the block's clock pin earlier by
the insertion delay.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views as the top would and fails on any
fault. It also runs each check on broken copies and fails if the check
passes them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it holds
   * - ``check-views-lef``
     - Every pin of the LEF has the name, direction, layer, shape and place
       of the final DEF's pin, the macro's size is the die, each pin lies on
       its edge below, and ``VPWR`` and ``VGND`` exist as met5 straps across
       the whole width.
   * - ``check-views-liberty``
     - At each corner, the block is timed from its final database with that
       corner's SPEF, ``views.sdc`` and propagated clocks, and the view is
       timed as the only cell of a top with the same clocks, loads and
       derates. Every port's clock to output (max and min), setup and hold
       must agree within 20 ps, and so must each clock's insertion delay.
       The check also fails a view without arcs for a port group, a view
       whose conditions are not its corner's, a view that lies nearer
       another corner's block figures than its own, and a ``views.sdc``
       that holds a driving cell or differs from ``func.sdc`` in anything
       else. The table goes to ``$(BUILD)/reports/views.rpt``.
   * - ``test-views-lef-check``, ``test-views-liberty-check``
     - The checks must fail a LEF with pins moved, restacked and dropped, a
       LEF one site wider than the die, a slow view with one SerDes arc
       30 ps late, a typical view without marker arcs, the slow figures
       under the fast view's name, and a slow driving cell in ``views.sdc``.

The 20 ps tolerance is about three times the largest difference seen on the
base layout (7 ps, at ``scan_out`` at ss_100C_1v60), which we take to come
from interpolation in the views' tables. The faults that matter at the top are far larger: a
view without the derate is off by 5% of the clock to output (70 ps at
ff_n40C_1v95), and a fast view written with the slow corner loaded is off
by over 1 ns. 20 ps also stays under the 50 ps hold uncertainty of both
clocks.

Both revisions pass all of these checks (sources above). They do not look
at the GDS, the netlists, the SPEF on its own or the shift SDC, nor at the
views' tables away from zero input slew and 0.020 pF. The SRAMs have a
typical view only, but no timed path runs between a port and an SRAM, so
the port figures do not rest on that view.

The netlists instantiate the kit's SRAM macro by name. In the chip's own
simulation we use ``tb/sram_macro.v`` in place of the kit's model. It
behaves as the kit's for every access but one: a port 1 read of the word
that port 0 writes in the same cycle returns a word unlike both the old
and the new data, as the real macro's result is undefined there, where the
kit's model returns either word by the simulator's order. The block never
makes such a read, and a top-level simulation with this model shows it if
a change ever does.

SRAM input timing
~~~~~~~~~~~~~~~~~

Every input of the SRAM macro is captured by the same flip-flop
(``sky130_fd_bd_sram__openram_dff``) on the rising clock edge. The pins go
straight to the flip-flop's D with no gate between them: ``addr0[8:2]`` and
``addr1[8:2]`` into the row address registers, ``addr0[1:0]`` and
``addr1[1:0]`` into the column address registers, ``din0`` and ``wmask0``
into their own registers, and ``csb0``, ``web0`` and ``csb1`` into the
control logic's registers (the same flip-flop followed by two inverters).
The clock pins do not reach the flip-flops directly. Each drives a chain of
six inverters in the control logic, whose output (``clk_buf0``,
``clk_buf1``) clocks the port's registers: 47 flip-flops on port 0 and 10 on
port 1, plus two gates of the control logic. The netlist holds no wiring,
so the chain is the whole clock path that we can see.

The Liberty view is typical only and gives flat tables: setup 0.103 ns and
hold -0.056 ns at every slew, with a slew index that ends at 0.04 ns. Our
layouts drive these pins with slews up to 1.35 ns at ss_100C_1v60, and the
constraints allow 1.5 ns. We therefore simulated the flip-flop from the
kit's transistor netlist, together with the port's clock chain and its full
clock load, and measured setup and hold at the macro's pins.

Setup and hold were found by bisection to 1 ps, for D rising and falling,
with D slews from 0.04 to 1.5 ns and clock-pin slews from 0.04 to 0.3 ns
(10% to 90%, the view's thresholds). Times run from the 50% point of D to
the 50% point of the clock pin, and a point passes when Q settles to the
new value with at most 10% more clock to Q delay than with D held steady.
``make sram-margin`` runs the simulations and writes the whole table,
including each arc, port and delta, to ``build/sram_margin/pin_margin.csv``.

.. list-table:: Setup and hold at the SRAM input pins, worst of both edges and ports, in ns (source: ``make sram-margin``)
   :header-rows: 1
   :widths: 18 10 12 12 12 12 12 12

   * - Corner
     - D slew
     - Setup, CLK 0.04
     - Setup, CLK 0.15
     - Setup, CLK 0.3
     - Hold, CLK 0.04
     - Hold, CLK 0.15
     - Hold, CLK 0.3
   * - ss_100C_1v60
     - 0.04
     - -0.244
     - -0.285
     - -0.332
     - 0.356
     - 0.393
     - 0.438
   * - ss_100C_1v60
     - 1.5
     - 0.016
     - -0.025
     - -0.071
     - 0.123
     - 0.160
     - 0.204
   * - tt_025C_1v80
     - 0.04
     - -0.167
     - -0.190
     - -0.206
     - 0.258
     - 0.279
     - 0.294
   * - tt_025C_1v80
     - 1.5
     - 0.003
     - -0.019
     - -0.035
     - 0.114
     - 0.134
     - 0.149
   * - ff_n40C_1v95
     - 0.04
     - -0.128
     - -0.138
     - -0.139
     - 0.203
     - 0.213
     - 0.213
   * - ff_n40C_1v95
     - 1.5
     - 0.028
     - 0.020
     - 0.021
     - 0.145
     - 0.154
     - 0.152

.. list-table:: Largest rise of setup and hold against the 0.04 ns point, in ps (source: ``make sram-margin``)
   :header-rows: 1
   :widths: 20 12 28 12 28

   * - Corner
     - Setup
     - at D slew, clock slew (ns)
     - Hold
     - at D slew, clock slew (ns)
   * - ss_100C_1v60
     - 261
     - 1.5, 0.04
     - 81
     - 0.04, 0.3
   * - tt_025C_1v80
     - 170
     - 1.5, 0.04
     - 38
     - 0.04, 0.3
   * - ff_n40C_1v95
     - 159
     - 1.5, 0.04
     - 12
     - 0.04, 0.3

Setup grows with D slew and shrinks with clock slew, because a slower clock
pin delays the internal clock. Hold does the opposite. Against the point at
0.04 ns for both slews, of the same port, arc and corner, setup rises by at
most 261 ps (port 0, D rising, ss_100C_1v60, D slew 1.5 ns, clock slew
0.04 ns). Hold rises by at most 81 ps (ss_100C_1v60, clock slew 0.3 ns,
D slew 0.04 ns). Rounded up to 10 ps, this gives a slew margin of 0.27 ns
for setup and 0.09 ns for hold, over the view's figures.

The view's flat figures do not match the pins at zero slew, which matters
more than the slew margin for hold. Setup at the pins is below the view's
0.103 ns at every point (largest 0.028 ns), so the view covers setup
everywhere by 75 ps or more. Hold at the pins reaches 0.438 ns, which is
0.494 ns more than the view's -0.056 ns, so a hold margin of 0.50 ns over
the view is needed to cover every point. The view's figures look like the
flip-flop's own, timed at its clock input rather than at the clock pin. At
ss_100C_1v60 the clock chain delays port 0's clock by about 0.41 ns, and
0.356 - 0.41 = -0.054 ns is close to the view's hold.

The constraints therefore give the macros' clock pins 0.27 ns more setup
uncertainty and 0.50 ns more hold uncertainty than the line clock's, 0.66
and 0.55 ns in all, at every corner and in both modes. The setup margin
covers the rise with slew, though the view's setup already covers every
simulated point; the hold margin covers every point over the view. The
design-wide 1.5 ns slew limit stays the limit at these pins, and sign-off
lists them because the view's own 0.04 ns limit is met by no cell.

Timing at the SRAM pins is an estimate. It rests on the typical-only view
and on this simulation, which has one flip-flop, no wiring inside the
macro, the kit's ss, tt and ff models only and no mismatch. The clock
chain inside the macro would delay the clock a little more with wiring,
which raises hold; the 0.50 ns margin is the figure that the chip's own
SRAM characterization, if it has one, should replace.

Pins
----

North and south pins are met2 shapes of 0.14 x 0.49 um, and east and west
pins are met3 shapes of 0.8 x 0.3 um, each at the die's edge. Places are
the shape centres, from the die's south-west corner, in the base revision.
Each SerDes output comes straight from a flip-flop under its pin, and the
marker flip-flops sit at the south-east corner in both revisions.

.. list-table:: Pins of the base revision (source: Base)
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Pins
     - Places
   * - North
     - ``serdes_data[127:0]``
     - x = 36.11 um (bit 0) to 5,003.19 um (bit 127), 39.11 um apart
   * - North
     - ``serdes_interp[5:0]``, ``line_clk``
     - x = 2,512.75 um (bit 0) to 2,524.25 um, 2.3 um apart, then
       ``line_clk`` at x = 2,526.55 um
   * - South
     - ``cfg_in_data[31:0]``, ``cfg_in_valid``, ``cfg_in_ready``,
       ``ctrl_clk``, ``cfg_out_data[31:0]``, ``cfg_out_valid``,
       ``cfg_out_ready``
     - in that order from x = 1,514.09 um to 1,854.49 um, 5.06 um apart
   * - East
     - ``marker[15:0]``
     - y = 19.38 um (bit 0) to 444.38 um (bit 15), about 28.3 um apart
   * - West
     - ``line_rst_n``, ``ctrl_rst_n``, ``scan_en``, ``test_mode``
     - y = 11.90, 24.14, 37.06 and 49.30 um
   * - West
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - y = 62.22 um (``scan_in[0]``) to 451.86 um (``scan_out[15]``),
       12.24 um apart
   * - Both ends
     - ``VPWR``, ``VGND``
     - met5 straps across the whole width, see Power

The ECO revision moves only the marker bus. Every other pin keeps its shape
and place.

.. list-table:: Marker pins of the ECO revision (source: ECO)
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Pins
     - Places
   * - South
     - ``marker[15:0]``, met2 shapes of 0.14 x 0.49 um
     - x = 4,651.75 um (bit 0) to 5,026.65 um (bit 15), about 25 um apart,
       inside the south edge's east 400 um

Clocks
------

The line clock is 77.76 MHz (12.86 ns) and the control clock 50 MHz
(20 ns), asynchronous to each other, and each enters at its own pin. The
block's clock tree delays each clock to its registers by the insertion
delay below, and the top's tree must allow for it. If the top balances the block's registers against its
own, the block's clock pin must see its edge earlier by the insertion
delay. If it drives the pin as a plain sink, every port figure of the views
already counts the delay, since the port budgets count from the pin.

.. list-table:: Insertion delay at the block's registers, in ns (source: Base; the ECO revision's figures are the same)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``line_clk`` earliest
     - ``line_clk`` latest
     - ``line_clk`` spread
     - ``ctrl_clk`` earliest
     - ``ctrl_clk`` latest
     - ``ctrl_clk`` spread
   * - ss_100C_1v60
     - 2.197
     - 2.647
     - 0.449
     - 1.062
     - 1.169
     - 0.107
   * - tt_025C_1v80
     - 1.176
     - 1.437
     - 0.261
     - 0.579
     - 0.636
     - 0.057
   * - ff_n40C_1v95
     - 0.775
     - 0.954
     - 0.178
     - 0.387
     - 0.427
     - 0.040

These are the views' clock tree arcs, from an ideal edge at the pin without
derate, and equal the block's own arrivals (``views.rpt``). Our clock check
of run R2 counts with the buf_4 driver of the functional SDC and the 5%
derate, so it reads later. It gives the line clock's latest arrival at
3.036 ns at ss_100C_1v60, within the specification's 3.5 ns, 1.648 ns at
tt_025C_1v80 and 1.094 ns at ff_n40C_1v95, and its skew at 0.472, 0.274 and
0.187 ns. The ECO revision keeps the base's clock tree cell for cell, so
its figures are the same.

Port budgets
------------

Functional ports are budgeted against an ideal edge at the clock pin, so
the block's insertion delay is spent inside the budget. Scan ports, and
every port in shift mode, are budgeted against the mean clock arrival at the
block's registers, which the written SDC names as one register's clock pin.
Minimum delays are 0 throughout.

.. list-table:: Port budgets of the specification
   :header-rows: 1
   :widths: 28 12 30 30

   * - Ports
     - Clock
     - Functional mode
     - Shift mode (both clocks 50 ns)
   * - ``serdes_data``, ``serdes_interp``
     - line
     - output delay 40% (5.144 ns) against the pin; ECO revision 50%
       (6.43 ns)
     - 20% (10 ns) against the mean arrival
   * - ``marker``
     - line
     - output delay 35% (4.501 ns) against the pin
     - 20% (10 ns) against the mean arrival
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - control
     - input delay 45% (9 ns) against the pin
     - 20% (10 ns) against the mean arrival
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_in_ready``
     - control
     - output delay 45% (9 ns) against the pin
     - 20% (10 ns) against the mean arrival
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - line
     - 20% (2.572 ns) against the mean arrival
     - 20% (10 ns) against the mean arrival
   * - ``scan_in[15]``, ``scan_out[15]``
     - control
     - 20% (4 ns) against the mean arrival
     - 20% (10 ns) against the mean arrival

The functional constraints drive every input from a buf_4 of the slow
library and load every output with 0.020 pF.

The views give the block's side of each budget. For example, a SerDes
output changes at most 4.479 ns after the line clock's edge at the pin at
ss_100C_1v60 (the view's nominal figure, to which the top adds its own
derate), which leaves 12.86 - 0.39 - 4.479 = 7.991 ns of the period to the
top. The top must meet the views' setup and hold figures with
its own tree, wires and uncertainty.

.. list-table:: Port timing of the views, worst port of each group, in ns (source: Base, views.rpt)
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Group
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``serdes_data``
     - clock to output, max / min
     - 4.479 / 3.249
     - 2.340 / 1.705
     - 1.505 / 1.114
   * - ``serdes_interp``
     - clock to output, max / min
     - 4.274 / 3.513
     - 2.269 / 1.856
     - 1.474 / 1.212
   * - ``marker`` (base)
     - clock to output, max / min
     - 4.828 / 3.365
     - 2.508 / 1.752
     - 1.607 / 1.131
   * - ``marker`` (ECO)
     - clock to output, max / min
     - 4.843 / 3.588
     - 2.496 / 1.861
     - 1.592 / 1.199
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_in_ready``
     - clock to output, max / min
     - 5.084 / 2.082
     - 2.593 / 1.107
     - 1.640 / 0.736
   * - ``scan_out``
     - clock to output, max / min
     - 5.752 / 3.713
     - 3.005 / 1.943
     - 1.931 / 1.250
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - setup / hold
     - 5.730 / -1.158
     - 2.688 / -0.575
     - 1.679 / -0.365
   * - ``scan_in``
     - setup / hold
     - 1.129 / 1.492
     - 0.506 / 0.853
     - 0.277 / 0.582

A negative setup lets data arrive after the edge at the pin, and a positive
hold asks the top to hold it that long after the edge, because the block's
registers see the edge one insertion delay later.

Power
-----

The block draws the chip's met5 straps over its own area and uses them as
its supply pins. The chip grid continues them at the strip's east and west
edges, and the block's IR drop is computed with one feed point 1 um inside
the die at each end of each strap.

.. list-table:: Supply grid (source: Base)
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
     - ``VPWR`` and ``VGND`` pairs 15 um apart, one pair in every channel
   * - met5
     - 6.0 um
     - 100 um for each net
     - 10 straps per net across the whole width (``VPWR`` centred at
       y = 25.44 um and every 100 um above, ``VGND`` at 75.44 um and every
       100 um above), joined by via4 to the met4 straps and to every SRAM
       ring

The SRAMs' supply pins (``vccd1``, ``vssd1``) join ``VPWR`` and ``VGND``
inside the block. With 109.8 mW of total power on the sustained workload
(tt_025C_1v80), each SRAM at 6 mW, the worst static drop was 19.0 mV
(1.06%, ``VPWR``, at PRF) and 15.9 mV (0.88%, ``VGND``) in run R2 (base).
That figure is an estimate, because the SRAMs have a typical view only.
The limit is 3% per rail, and the drops of the block and of the chip grid
add, so the chip grid has 1.94% of the supply for its own share.

Resets
------

``line_rst_n`` and ``ctrl_rst_n`` are asynchronous and active low. The block
synchronizes each to its own clock for assertion as well as release, so the
top may drive them from any clock or none. Both clocks must run during a
reset, and each reset must be held low for at least 16 cycles of each clock,
which is 320 ns in functional mode. A line reset sets ``serdes_data``,
``serdes_interp`` and ``marker`` to zero from the fourth line clock edge
after it asserts. In ``test_mode`` the synchronizers are bypassed and the
tester drives each domain's reset directly. The interface specification
gives the outcome of each reset for packets in flight.

Scan and test mode
------------------

``scan_en`` and ``test_mode`` must be tied low in functional operation. In
shift mode both clocks run at 20 MHz, both pins are 1, the clock gates pass
the clock and the reset synchronizers are bypassed. The gates take
``scan_en`` as their test enable, so in a capture cycle each gate follows
its own enable. Sixteen muxed-scan
chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west edge, each on
one clock. The chain order is written to ``$(BUILD)/scan_chains.txt``.

.. list-table:: Scan chains (source: Base)
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 14
     - ``line_clk``
     - 423 or 424 each
   * - 15
     - ``ctrl_clk``
     - 455

Revisions
---------

Four revisions exist. The base and ECO revisions share the RTL, and the
table below sets them apart. The metal fix is the ECO revision changed in
metal and vias only: its pins and budgets are the ECO's, its views
(``make metal-views``) are checked against its own layout, and its
function differs in STATUS[7:4], the B1 and B2 counters, FRAME_COUNT from
a frame's word 0, ABORTED and POINTER after a stop on a frame's last word,
so INFO[7:4] reads 1. The compact derivative has the metal fix's function
and, beyond it, reads each profile entry just before it plays (interface
specification, section Errata), INFO[7:4] reading 1 as well,
in an outline of its own, in the section Compact derivative below. One layout of it is signed
off at two speed grades, ``semeru_jtg-compact`` at 77.76 MHz and
``semeru_jtg-compact-fec`` with the line clock up to 83.33 MHz.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Base
     - ECO
   * - ``marker[15:0]`` pins
     - east edge, met3, at the south band's height
     - south edge, met2, in the east 400 um
   * - SerDes output budget
     - 40% (5.144 ns) against the pin
     - 50% (6.43 ns) against the pin
   * - Marker clock to output
     - see Port budgets
     - 0.02 ns later (max) and 0.22 ns later (min) at ss_100C_1v60
   * - Other pins, clock insertion delays, SerDes and configuration
       figures, supply pins
     - see the tables above
     - the same as the base's (source: ECO)
   * - Views
     - ``make views``
     - ``make eco-views``

Compact derivative
------------------

The compact derivative ``semeru_jtg-compact`` is a partition of its own,
2,961.94 x 1,487.84 um, for a shorter and deeper slot with the same
neighbours on the same sides. Its function is the metal fix's (INFO[7:4]
reads 1), and its pins and budgets are the ECO revision's: SerDes outputs
at 50% against the pin, ``marker[15:0]`` on the south edge's east 400 um,
configuration streams at 45%. Its pin plan and floorplan are in the plan's
section Compact derivative. ``make compact-views`` writes its views into
``build/semeru_jtg/compact/views/``, with the files and checks of the
section Hand-off views. The figures below come from the views of run R6,
release 1.5's layout, which ``make compact-checks`` held to the block at
both grades; the timing views' arcs are the same at both.

.. list-table:: Insertion delay at the derivative's registers and SRAM clock pins, in ns (source: run R6)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner
     - ``line_clk`` earliest
     - ``line_clk`` latest
     - ``line_clk`` spread
     - ``ctrl_clk`` earliest
     - ``ctrl_clk`` latest
     - ``ctrl_clk`` spread
   * - ss_100C_1v60
     - 2.324
     - 2.749
     - 0.425
     - 1.823
     - 1.971
     - 0.148
   * - tt_025C_1v80
     - 1.253
     - 1.483
     - 0.230
     - 0.988
     - 1.086
     - 0.098
   * - ff_n40C_1v95
     - 0.821
     - 0.980
     - 0.158
     - 0.651
     - 0.721
     - 0.070

.. list-table:: Port figures of the derivative from the clock pin, in ns (source: run R6)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - ss_100C_1v60 max
     - ss_100C_1v60 min
     - ff_n40C_1v95 max
     - ff_n40C_1v95 min
   * - ``serdes_data``, clock to output
     - 4.048
     - 3.273
     - 1.372
     - 1.126
   * - ``serdes_interp``, clock to output
     - 3.835
     - 3.380
     - 1.341
     - 1.163
   * - ``marker``, clock to output
     - 5.090
     - 3.558
     - 1.701
     - 1.218
   * - ``cfg_out_*`` and ``cfg_in_ready``, clock to output
     - 6.211
     - 2.864
     - 2.077
     - 1.003
   * - ``cfg_in_*`` and ``cfg_out_ready``, setup and hold
     - 8.430
     - -1.358
     - 2.603
     - -0.395

The derivative's supply grid is the base's kind. Its met4 pairs stand at a
pitch of 110.4 um from an offset of 83.26 um, which puts one pair in each
of its four channels, and its met5 straps are 15 per net across the whole
width (``VPWR`` at y = 25.44 um and every 100 um above, ``VGND`` 50 um above
each). The chip grid continues them at the east and west edges; the 60 feed
points of the IR check are in the derivative's own sign-off settings. With
111.4 mW of total power on the sustained workload at 77.76 MHz, the worst
static drop was 9.3 mV (0.52%, ``VPWR``, at PRF), and 10.0 mV (0.56%) with
119.7 mW at the FEC grade (run R6). The scan ports, resets and test pins
stand on the west edge along release 1.4's middle band, and the test-mode
rules are those of the section Scan and test mode.

Speed grades
~~~~~~~~~~~~

From release 1.5 one layout of the derivative serves two speed grades.
The FEC-rate grade is for OC-48 links with FEC at 2,666.06 Mb/s, where the
SerDes transmit PLL gives a line clock of 83.314 MHz. The outline, every
pin's place, layer and size, and the met5 feed points are release 1.4's at
both grades, so the top's placement of release 1.4 stands.

.. list-table:: The derivative's speed grades
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 77.76 MHz grade
     - FEC-rate grade
   * - Level
     - ``semeru_jtg-compact``
     - ``semeru_jtg-compact-fec``
   * - ``line_clk``
     - 77.76 MHz (12.86 ns)
     - up to 83.33 MHz (12.00 ns)
   * - Constraints
     - ``constraints/eco/func.sdc`` and ``shift.sdc``
     - ``constraints/fec/func.sdc`` and ``shift.sdc``
   * - SDC views
     - ``semeru_jtg.func.sdc``, ``semeru_jtg.shift.sdc``
     - ``semeru_jtg.fec.func.sdc``, ``semeru_jtg.fec.shift.sdc``
   * - SerDes outputs against the pin
     - 50% (6.43 ns)
     - 6.43 ns (54%)
   * - ``marker`` against the pin
     - 35% (4.50 ns)
     - 4.50 ns (38%)
   * - Scan ports in ``func``, against the mean arrival
     - 20% (2.572 ns)
     - 20% (2.40 ns)
   * - SRAM power in the IR check
     - 6 mW per SRAM
     - 6.5 mW per SRAM

Every other view is one set for both grades: the GDS, the netlists, the
LEF, and the Liberty view and SPEF at each corner (ss_100C_1v60,
tt_025C_1v80, ff_n40C_1v95). The Liberty views are written from the
77.76 MHz grade's ``views.sdc``, as in release 1.4, because their arcs do
not depend on the period, and the views check runs at both grades.

The SerDes takes one 4x-oversampled 128-bit word and its interpolator
code on every line clock at either rate, and how fast it serializes them
is the chip's concern. Its 6.43 ns counts from the clock pin at both
grades, so the block's clock insertion delay is spent inside the block's
share of the period, 6.43 ns at 77.76 MHz and 5.57 ns at 12.00 ns.
