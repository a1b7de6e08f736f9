# Semeru-JTG

Semeru-JTG is the OC-48 jitter and wander tolerance generator of a SONET/SDH
test-set ASIC. It builds STS-48 frames from overhead templates and a PRBS-31
payload, delays the line data through a 1,024-word buffer whose read point
follows a phase word made of three sinusoidal tones and a played-back
profile, and sends one 4x-oversampled 128-bit word per 77.76 MHz line clock to
the transmit SerDes. It is one flat partition, `semeru_jtg`, in sky130hd, with
seven 512x32 SRAMs.

![Routed layout of the base revision](runs/pictures/base_final.png)

Release 1.1 is commit f9c7e0e, the state of run R2 below: both revisions
rebuilt by `make signoff` from a clean checkout of that commit and signed
off (SIGNOFF PASS), with the record runs/signoff.csv of that run. It adds
clock gates to the register groups that load in few cycles and cuts the
logic power on the workload from 50.74 mW to 37.50 mW. The commits after
f9c7e0e add records, pictures and notes; none changes the design or its
layout.

Release 1.0 is commit 13a1f4a (run R1). It still builds from that commit:
`make layout views eco-views` on a clean checkout of it gave both
revisions' final DEF, netlists and LEF byte for byte equal to run R1's
(runs/signoff_r2.rst).

## Targets and results

Figures come from run R2 (runs/signoff_r2.rst): the whole sign-off of each
revision and our own checks, on the layouts that `make signoff` built from
commit f9c7e0e. The RTL of release 1.1 is frozen at commit edefbe8.

| Target | Limit | Base | ECO | Source |
|---|---|---|---|---|
| Line clock, setup at ss_100C_1v60 | 12.86 ns, 0.39 ns uncertainty, 5% OCV | WNS +1.334 ns (TNS 0) | +1.334 ns | sign-off, slack |
| Hold at ss_100C_1v60 and ff_n40C_1v95 | 0.05 ns uncertainty | +0.063 ns at ff, +0.398 ns at ss | +0.063 ns at ff | sign-off, slack |
| Control clock | 20 ns, 0.6 ns uncertainty | met, inside the setup WNS above | met | sign-off, slack |
| Recovery and removal | not negative | +3.494 ns and +0.210 ns | the same | sign-off, slack |
| SerDes data and interpolator code | output delay against the clock pin: 40% (5.144 ns) in the base, 50% (6.43 ns) in the ECO | +2.805 ns (serdes_data[92]) | +1.519 ns (serdes_data[92]) | sign-off, slack |
| Configuration streams | input and output delay 45% (9 ns) | met; worst input setup +4.993 ns | met | sign-off, slack and its timing tables |
| Marker bus | output delay 35% (4.5 ns); ECO pins on the south edge's east 400 um | met, east edge | met, south edge x = 4,651.75 to 5,026.65 um | sign-off, slack; own floorplan check |
| Line-clock insertion delay | 3.5 ns or less at ss_100C_1v60 with the late derate (aim 3.2) | 3.036 ns latest | 3.036 ns (tree frozen) | own clock check |
| Line-clock skew | 0.6 ns or less | 0.472 ns | 0.472 ns | own clock check |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 130.3 ps | 130.3 ps | sign-off, clocks |
| Logic power on the sustained workload (power_mw - macro_power_mw) | 43.0 mW or less at tt_025C_1v80 | 37.50 mW (release 1.0: 50.74 mW) | 37.50 mW | sign-off, power and goals |
| Power on the sustained workload | (recorded) | 109.8 mW at tt_025C_1v80, of which 72.3 mW the SRAMs' model | 109.8 mW | sign-off, power |
| Starting utilization, outline | 46%, 5:1 strip; die at most 5,150,000 um2 | 45.6%, 5,030.1 x 1,006.4 um core, 5,126,380 um2 die | the same | own floorplan check; sign-off, goals |
| Static IR drop per rail, SRAMs at 6 mW | 3% | 1.06% (19.0 mV) on VPWR, 0.88% on VGND, an estimate from typical SRAM views | the same | sign-off, ir |
| Signal layers | met1 to met4 | met1 to met4, 0 routing violations | the same | sign-off, routing |
| Throughput | 2,488 Mb/s of line data | 2,488.34 Mb/s | the same | sign-off, bench |
| Seven 512x32 SRAMs | 1,990,000 um2 of macros | 1,991,769 um2 | the same | sign-off, goals |
| DRC, LVS | no marker | clean | clean | sign-off, drc and lvs |
| ECO frozen items and change | clock tree, logic, outline and SRAM places kept; at most 3% of instances touched, no new clock buffers | - | 0 changes to ports, clock tree, logic, outline; SRAMs at the base's places; 16 of 35,352 instances moved (0.05%) | sign-off, frozen; own ECO checks |

## Status

**Base revision: signed off.** SIGNOFF PASS in run R2, and our own checks
pass: clock insertion and skew, floorplan and utilization, scan flush,
four-state reset and the hand-off views' checks.

**ECO revision: signed off.** SIGNOFF PASS in run R2 with the `frozen`
check, and our own checks pass: the same checks as the base, clock
networks equal to the base's, instances touched within 3%, and the seven
SRAMs at the base's places and orientations. The new budget needed no
timing repair; only the 16 marker port buffers moved.

**Release bars:** `make release` (`signoff run --release` on each
revision) ended in SIGNOFF PASS for both, on run R2's build and record.

Open:
- Global routing of the base leaves 27 tracks of overflow over the adjusted
  capacity (met1 25, met3 2) in the south band's densest rows, against 13
  in release 1.0; detailed routing is clean. Three recorded attempts and
  seven tried changes in release 1.0 did not reach zero
  (runs/route_g1.rst), and the row stays in `signoff/pending`. The ECO
  revision routes only its 32 touched nets incrementally.
- Bit 10 of the B3 limit's non-zero test is reachable (a limit of exactly
  1,024 error frames) and untested in this release, since the testbench is
  held fixed. A clock gate that opens more often than it should changes no
  value, so the bench can't see it; the power figure is what shows it
  (doc/verification.rst).

Closed: specification and review tables (release 1.1's clock gating
included), reference model, RTL, testbench with ten runs, coverage of
99.9% of lines and 97.8% of branches, mutants at 27 of 30 and 18 of 20,
constraints for both modes and both revisions, the flow to GDS, the ECO
stage, the hand-off views of both revisions with their checks,
integration notes, the logic power goal, and CI.

Power work of release 1.1: runs L0 (measurement of release 1.0), L1 and L2
(runs/power_l0.rst, power_l1.rst, power_l2.rst).

Pictures of run R2: [base final layout](runs/pictures/base_final.png),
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
It took 49 minutes on this machine's 15 cores (run R2) and is not run in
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
| `scripts/` | the generator of the quarter-wave table, and the clock-power table of a sign-off run |
| `tests/` | the broken copies that our own checks must fail |
