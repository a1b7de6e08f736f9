# Semeru-JTG

Semeru-JTG is the OC-48 jitter and wander tolerance generator of a SONET/SDH
test-set ASIC. It builds STS-48 frames from overhead templates and a PRBS-31
payload, delays the line data through a 1,024-word buffer whose read point
follows a phase word made of three sinusoidal tones and a played-back
profile, and sends one 4x-oversampled 128-bit word per 77.76 MHz line clock to
the transmit SerDes. It is one flat partition, `semeru_jtg`, in sky130hd, with
seven 512x32 SRAMs.

![Routed layout of the base revision](runs/pictures/base_final.png)

## Targets and results

Figures come from the whole sign-off run F1 (runs/signoff_f1.rst) on the
layout built from commit 4280671, unless the run column names another. The
RTL is frozen at commit 821b2ec.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line clock, setup at ss_100C_1v60 | 12.86 ns, 0.39 ns uncertainty, 5% OCV | WNS +0.650 ns (TNS 0) | F1 |
| Hold at ss_100C_1v60 and ff_n40C_1v95 | 0.05 ns uncertainty | +0.134 ns at ff, +0.506 ns at ss | F1 |
| Control clock | 20 ns, 0.6 ns uncertainty | met, inside the setup WNS above | F1 |
| SerDes data and interpolator code | output delay 40% (5.14 ns) against the clock pin | met, worst output path +1.800 ns (serdes_data[92]) | F1 |
| Configuration streams | input and output delay 45% (9 ns) | met | F1 |
| Marker bus | output delay 35% (4.5 ns) | met | F1 |
| Line-clock insertion delay | 3.5 ns or less (aim 3.0) | **3.745 ns latest at ss, over** (mean 3.37 ns) | own check, F1 |
| Line-clock skew | 0.6 ns or less | 0.294 ns | own check, F1 |
| Starting utilization, outline | 46%, 5:1 strip | 45.6%, 5,030.1 x 1,006.4 um (the macro row sets the width) | F1 |
| Static IR drop per rail, SRAMs at 6 mW | 3% | 1.1% (19.9 mV) on VPWR, 0.96% on VGND, an estimate from typical SRAM views | F1 |
| Signal layers | met1 to met4 | met1 to met4 | F1 |
| Throughput | 2,488 Mb/s of line data | 2,488.34 Mb/s | F1 |
| Seven 512x32 SRAMs | 1,990,000 um2 of macros | 1,991,769 um2 | F1 |
| DRC, LVS | no marker | DRC clean, LVS clean | F1 |

## Status

The base revision's layout passes the whole sign-off command (SIGNOFF PASS in
run F1, with the figures above, and again in `make signoff`, run F2), but it is **not signed off**: our own clock
check finds the line clock's latest insertion delay at the slow corner
3.745 ns, over the 3.5 ns limit, and that miss stands in `signoff/pending`.
Our scan flush, four-state reset and floorplan checks pass.

Open:
- Line-clock insertion delay, first attempt (runs/signoff_f1.rst).
- Global routing leaves 26 tracks of overflow on the met4 straps' via stacks
  in the south band and at the PRF-EPB channel's mouth; detailed routing is
  clean (runs/layout_p2.rst).
- The ECO revision (50% SerDes budget, marker bus on the south edge) is not
  built yet. The base revision already places the SerDes output flops under
  their pins and the marker flops at the south-east corner for it.

Closed: specification and review table, reference model, RTL (frozen at
821b2ec), testbench with ten runs, coverage of 99.9% of lines and 99.0% of
branches, mutants at 27 of 30 and 18 of 20, constraints for both modes, the
flow to GDS and the hand-off views, and CI.

## Building and testing

The test command, which CI runs, is `bash .ci/run`. It checks that the tools
are installed, runs the sign-off command on the sources (`lock`, `design`,
`bench` and `mutants`), runs the flow through placement with its constraint,
floorplan and scan checks, proves the synthesized netlist equal to the RTL,
and runs the early sign-off on the placed layout.

`make signoff` rebuilds the base revision from the RTL to GDS and the
hand-off views and runs the whole sign-off and our own checks. It takes
about half an hour on this machine (run F1) and is not run in CI.

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS is the only sign-off, the sky130A kit in `$PDK_ROOT`, the
OpenROAD flow's sky130hd platform in `$FLOW_HOME`, OpenROAD, KLayout and
Verilator. The synthesis, place-and-route, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, verification and integration notes |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench |
| `constraints/` | the SDC of each mode |
| `flow/` | the Tcl flow and the block's stage scripts, and our own checks |
| `tools/` | everything that names the team's four tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the generator of the quarter-wave table |
| `tests/` | the broken copies that our own checks must fail |
