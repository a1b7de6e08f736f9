# Semeru-JTG

Semeru-JTG is the OC-48 jitter and wander tolerance generator of a SONET/SDH
test-set ASIC. It builds STS-48 frames from overhead templates and a PRBS-31
payload, delays the line data through a 1,024-word buffer whose read point
follows a phase word made of three sinusoidal tones and a played-back
profile, and sends one 4x-oversampled 128-bit word per 77.76 MHz line clock to
the transmit SerDes. It is one flat partition, `semeru_jtg`, in sky130hd, with
seven 512x32 SRAMs.

![Routed layout of the base revision](runs/pictures/base_final.png)

Release 1.0 is the state of the run R1 below: both revisions rebuilt by
`make signoff` from a clean checkout of commit 13a1f4a and signed off
(SIGNOFF PASS), with the record runs/signoff.csv of that run. The commits
after 13a1f4a add records, pictures and notes, and the floorplan check to
`make signoff`; none changes the design or its layout.

## Targets and results

Figures come from run R1 (runs/signoff_r1.rst): the whole sign-off of each
revision and our own checks, on the layouts that `make signoff` built from
commit 13a1f4a. The RTL is frozen at commit 821b2ec.

| Target | Limit | Base | ECO | Source |
|---|---|---|---|---|
| Line clock, setup at ss_100C_1v60 | 12.86 ns, 0.39 ns uncertainty, 5% OCV | WNS +0.587 ns (TNS 0) | +0.587 ns | sign-off, slack |
| Hold at ss_100C_1v60 and ff_n40C_1v95 | 0.05 ns uncertainty | +0.095 ns at ff, +0.509 ns at ss | +0.095 ns at ff | sign-off, slack |
| Control clock | 20 ns, 0.6 ns uncertainty | met, inside the setup WNS above | met | sign-off, slack |
| Recovery and removal | not negative | +2.486 ns and +0.106 ns | the same | sign-off, slack |
| SerDes data and interpolator code | output delay against the clock pin: 40% (5.144 ns) in the base, 50% (6.43 ns) in the ECO | +2.632 ns (serdes_data[104]) | +1.347 ns (serdes_data[104]) | sign-off, slack |
| Configuration streams | input and output delay 45% (9 ns) | met; worst input setup +5.255 ns | met | sign-off, slack; own timer for the input |
| Marker bus | output delay 35% (4.5 ns); ECO pins on the south edge's east 400 um | met, east edge | met, south edge x = 4,651.75 to 5,026.65 um | sign-off, slack; own floorplan check |
| Line-clock insertion delay | 3.5 ns or less at ss_100C_1v60 with the late derate (aim 3.2) | 3.072 ns latest | 3.072 ns (tree frozen) | own clock check |
| Line-clock skew | 0.6 ns or less | 0.383 ns | 0.383 ns | own clock check |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 128.5 ps | 128.5 ps | sign-off, clocks |
| Starting utilization, outline | 46%, 5:1 strip; die at most 5,150,000 um2 | 45.6%, 5,030.1 x 1,006.4 um core, 5,126,380 um2 die | the same | own floorplan check; sign-off, goals |
| Static IR drop per rail, SRAMs at 6 mW | 3% | 1.12% (20.1 mV) on VPWR, 1.01% on VGND, an estimate from typical SRAM views | the same | sign-off, ir |
| Power on the sustained workload | (recorded) | 123 mW at tt_025C_1v80 | 123 mW | sign-off, power |
| Signal layers | met1 to met4 | met1 to met4, 0 routing violations | the same | sign-off, routing |
| Throughput | 2,488 Mb/s of line data | 2,488.34 Mb/s | the same | sign-off, bench |
| Seven 512x32 SRAMs | 1,990,000 um2 of macros | 1,991,769 um2 | the same | sign-off, goals |
| DRC, LVS | no marker | clean | clean | sign-off, drc and lvs |
| ECO frozen items and change | clock tree, logic, outline kept; at most 3% of instances touched, no new clock buffers | - | 0 changes to ports, clock tree, logic, outline; 16 of 34,201 instances moved (0.05%) | sign-off, frozen; own ECO checks |

## Status

**Base revision: signed off.** SIGNOFF PASS in run R1, and our own checks
pass: clock insertion and skew, floorplan and utilization, scan flush,
four-state reset and the hand-off views' checks.

**ECO revision: signed off.** SIGNOFF PASS in run R1 with the `frozen`
check, and our own checks pass: the same checks as the base, clock
networks equal to the base's, and instances touched within 3%. The new
budget needed no timing repair; only the 16 marker port buffers moved
(runs/eco_e1.rst).

**Release bars:** `make release` (`signoff run --release` on each
revision) ended in SIGNOFF PASS for both, on run R1's build and record.

Open:
- Global routing of the base leaves 13 tracks of overflow over the adjusted
  capacity (met1 10, met3 3) on single met4 straps in the south band's
  densest rows, with free tracks on every such edge; detailed routing is
  clean. Three recorded attempts and seven tried changes did not reach zero
  (runs/route_g1.rst), and the row stays in `signoff/pending`. The ECO
  revision routes only its 32 touched nets incrementally.

Closed: specification and review table, reference model, RTL (frozen at
821b2ec), testbench with ten runs, coverage of 99.9% of lines and 99.0% of
branches, mutants at 27 of 30 and 18 of 20, constraints for both modes and
both revisions, the flow to GDS, the ECO stage, the hand-off views of both
revisions with their checks, integration notes, and CI.

Pictures of run R1: [base final layout](runs/pictures/base_final.png),
[base congestion at global route](runs/pictures/base_congestion.png),
[base line-clock tree](runs/pictures/base_clock_tree.png),
[ECO final layout](runs/pictures/eco_final.png).

## Building and testing

The test command, which CI runs, is `bash .ci/run`. It checks that the tools
are installed, runs the sign-off command on the sources (`lock`, `design`,
`bench` and `mutants`), runs the flow through placement with its constraint,
floorplan and scan checks, proves the synthesized netlist equal to the RTL,
and runs the early sign-off on the placed layout.

`make signoff` rebuilds both revisions from the RTL: the base layout to
GDS and its hand-off views, then the ECO revision on the base's final
database (`make eco-layout`, `make eco-views`). It runs the whole sign-off
on each (`--out build/signoff_full` and `build/signoff_eco`) and our own
checks (`ci-checks`, `check-floorplan`, `check-views`, `eco-checks`), each
even when another fails. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.
It took 52 minutes on this machine's 15 cores (run R1) and is not run in
CI. `make release` then runs the sign-off's release bars on both
revisions, and `make pictures` draws a revision's pictures.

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
| `flow/` | the Tcl flow, the block's stage scripts, the ECO stage (`flow/eco`) and our own checks |
| `tools/` | everything that names the team's four tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the generator of the quarter-wave table |
| `tests/` | the broken copies that our own checks must fail |
