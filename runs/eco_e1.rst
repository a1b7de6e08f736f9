Run E1: the ECO revision on the base layout
===========================================

The ECO revision is a scripted stage on the base revision's final database
(``make eco-layout``, scripts in ``flow/eco/``), built in run R1 from the
base layout of that run. The base's RTL, scripts and database stay as they
are. This record gives what the stage changed and how the revision was
judged; the sign-off figures are those of run R1 (``runs/signoff_r1.rst``).

What changed
------------

- Constraints: ``constraints/eco/func.sdc`` budgets ``serdes_data`` and
  ``serdes_interp`` at an output delay of 50% of the line period
  (6.43 ns) against the clock pin, in place of 40%. Every other budget is
  the base's.
- Pins: ``marker[15:0]`` move from the east edge (met3) to the east 400 um
  of the south edge (met2, 0.14 x 0.49 um), x = 4,651.75 um (bit 0) to
  5,026.65 um (bit 15), about 25 um apart, clear of the configuration pins
  at x = 1,514 to 1,854 um.
- Timing repair: a setup repair against the new budget, with every cell
  and net of both clock networks marked as not to be touched and the clock
  cells barred as data buffers, found no violation to repair (worst SerDes
  slack +1.091 ns against its 0.1 ns margin), so no cell was sized or
  added.
- Placement: the 16 marker port buffers moved beside their new pins; every
  other cell was locked through legalisation.
- Routing: the fill cells and metal fill were removed, the 32 nets on the
  moved cells and pins were routed again incrementally (0 violations, 0
  antenna violations), and fill was laid again.

Worst port paths before and after
---------------------------------

Functional mode with the ECO's constraints, on extractions per corner
(maximum rules at ss_100C_1v60, minimum at ff_n40C_1v95) with metal fill,
from ``reports/5_2_route.base.ports.rpt`` (the base database) and
``reports/6_final.ports.rpt`` (the ECO database).

.. list-table::
   :header-rows: 1

   * - Path
     - Base under the ECO budget
     - ECO
   * - SerDes outputs, setup at ss_100C_1v60
     - +1.091 ns (``serdes_data[104]``)
     - +1.091 ns (``serdes_data[104]``)
   * - Marker outputs, setup at ss_100C_1v60
     - +2.691 ns (``marker[12]``)
     - +2.917 ns (``marker[12]``)
   * - SerDes outputs, hold at ff_n40C_1v95
     - +1.167 ns (``serdes_data[0]``)
     - +1.167 ns (``serdes_data[0]``)
   * - Marker outputs, hold at ff_n40C_1v95
     - +1.214 ns (``marker[0]``)
     - +1.285 ns (``marker[14]``)

The SerDes flip-flops already stand under their pins in the base, so the
10% less budget is taken from slack that the base had (+2.377 ns at 40%),
and the marker flip-flops already stand at the south-east corner, so the
new pins bring them closer to their ports.

Instances touched and frozen items
----------------------------------

Our own checks (``make eco-checks``), each of which fails a broken copy
of the ECO database in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-eco-clock``: clock cells, their masters, places and
       connections, and the sinks of every clock net, against the base
     - 1,510 clock cells and 1,512 clock nets with 9,841 pins, equal to
       the base's; no new clock cell anywhere
   * - ``check-eco-touched``: instances added, removed, resized or moved
       against the base, fillers and taps aside
     - 16 of 34,201 (0.05%, limit 3%): 16 moved, none added, removed or
       resized
   * - ``check-eco-floorplan``: floorplan targets with the markers on the
       south edge's east 400 um
     - pass
   * - ``check-views`` on the ECO views: LEF against the DEF with the
       markers on the south edge; each corner's Liberty against the block
     - 258 pins match; every port within 20 ps (worst 7.3 ps at
       ``scan_out[13]``, ss_100C_1v60)
   * - ``ci-checks`` on the ECO netlist: scan flush, outputs after reset,
       clock trees
     - 16 chains shift in their lengths; outputs known after reset; line
       clock 3.072 ns latest at ss_100C_1v60, skew 0.383 ns

Sign-off
--------

In run R1, ``signoff run signoff/semeru_jtg.toml -D variant=eco`` ended in
SIGNOFF PASS semeru_jtg-eco, with 30 checks passed. Its ``frozen`` check
found 0 changes in the ports, the clock tree, the logic and the outline
against the base's final DEF; the pins, the pin order, the placement and
the layers change as ``signoff/eco.toml`` says. The functional mode read
``constraints/eco/func.sdc``: output_setup/func/ss_100C_1v60 +1.3465 ns to
``serdes_data[104]`` at the 50% budget (the base read +2.6324 ns at 40%),
setup WNS +0.58692 ns, hold +0.094805 ns at ff_n40C_1v95. The other
figures equal the base's (``runs/signoff_r1.rst``).

The sign-off command's port figures differ from our own report above by
its own extraction; both read the same paths as the worst.
