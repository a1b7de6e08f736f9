# Semeru-JTG

Semeru-JTG is the OC-48 jitter and wander tolerance generator of a SONET/SDH
test-set ASIC. It builds STS-48 frames from overhead templates and a PRBS-31
payload, delays the line data through a 1,024-word buffer whose read point
follows a phase word made of three sinusoidal tones and a played-back
profile, and sends one 4x-oversampled 128-bit word per 77.76 MHz line clock to
the transmit SerDes. It is one flat partition, `semeru_jtg`, in sky130hd, with
seven 512x32 SRAMs.

![Routed layout of the base revision](runs/pictures/base_final.png)

Release 1.2 is commit 142c25b, the state of run R3 below. Run R3 rebuilt
all three revisions from a clean checkout of ab012a0 with `make signoff`,
and then ran the metal-fix revision's sign-off and checks again at
142c25b on the same layouts: the commits between add the testbench patch
step to `make signoff-metal` and fix two of our own checks for the metal
fix, and change no stage. runs/signoff.csv is the record of that run. The
release puts 720 spare cells in 40 groups into the base layout
(runs/spares_sp1.rst) and adds a third revision, the metal fix, made on
the ECO revision's final database in connections and metal alone:
STATUS[7:4] reads limit reached for each error group and INFO[7:4] reads 1
(runs/metal_m1.rst). The RTL of the base and ECO revisions is release
1.1's freeze (edefbe8); the metal fix's RTL, testbench and model are
patches in `eco/metal/`. The commits after 142c25b add records, pictures
and notes; none changes the design or its layout.

Release 1.1 is commit f9c7e0e (run R2) and release 1.0 is commit 13a1f4a
(run R1). Both still build: `make layout eco-layout` on a clean checkout of
f9c7e0e in this release gave both revisions' final DEF and the synthesized
netlist byte for byte equal to run R2's, and the same was shown for
13a1f4a against run R1 in release 1.1 (runs/signoff_r2.rst).

![Spare cells on the metal-fix revision, those that the fix uses in black](runs/pictures/metal_spares.png)

## Targets and results

Figures come from run R3 (runs/signoff_r3.rst): the whole sign-off of each
revision and our own checks, on the layouts that `make signoff` built from
commit ab012a0 (the metal fix's sign-off at 142c25b).

| Target | Limit | Base | ECO | Metal fix | Source |
|---|---|---|---|---|---|
| Line clock, setup at ss_100C_1v60 | 12.86 ns, 0.39 ns uncertainty, 5% OCV | WNS +1.352 ns (TNS 0) | +1.352 ns | +0.555 ns | sign-off, slack |
| Hold at ss_100C_1v60 and ff_n40C_1v95 | 0.05 ns uncertainty | +0.110 ns at ff, +0.521 ns at ss | +0.110 ns at ff | +0.110 ns at ff | sign-off, slack |
| New paths of the metal fix | not negative at ss and ff | - | - | setup +0.157 ns at ss, hold +0.204 ns at ff | own check (`check-metal-slack`) |
| Control clock | 20 ns, 0.6 ns uncertainty | met, inside the setup WNS above | met | met | sign-off, slack |
| Recovery and removal | not negative | +3.708 ns and +0.231 ns | the same | the same | sign-off, slack |
| SerDes data and interpolator code | output delay against the clock pin: 40% (5.144 ns) in the base, 50% (6.43 ns) after the ECO | +2.862 ns (serdes_data[92]) | +1.576 ns | +1.576 ns | sign-off, slack |
| Configuration streams, marker bus | 45% and 35% budgets; ECO marker pins on the south edge's east 400 um | met, marker east | met, marker south | met, marker south | sign-off, slack; own floorplan and LEF checks |
| Line-clock insertion delay | 3.5 ns or less at ss_100C_1v60 (aim 3.2) | 3.061 ns latest | 3.061 ns (tree frozen) | 3.061 ns (tree and wiring frozen) | own clock check |
| Line-clock skew | 0.6 ns or less | 0.489 ns | 0.489 ns | 0.489 ns | own clock check |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 130.6 ps | 130.6 ps | 130.6 ps | sign-off, clocks |
| Slew and capacitance limits | the libraries' and the SDC's | 0 pins over | 0 pins over | **17 slew and 6 capacitance pins over at ss** (open) | sign-off, electrical |
| Logic power on the sustained workload | 43.0 mW or less at tt_025C_1v80 | 37.77 mW (1.1: 37.50) | 37.77 mW | 37.78 mW | sign-off, power and goals |
| Static IR drop per rail, SRAMs at 6 mW | 3% | 1.06% (19.0 mV) on VPWR | the same | the same | sign-off, ir |
| Starting utilization, outline | 46%, 5:1 strip; die at most 5,150,000 um2 | 5,030.1 x 1,006.4 um core, 5,126,380 um2 die | the same | the same | own floorplan check; sign-off, goals |
| Spare cells | about 2% of the cells, by a rule from a dry run | 720 spares and 40 ties in 40 groups | the same | 79 used, 601 left | own spare checks; runs D1, SP1 |
| Global-route overflow | no rise over release 1.1's 27 tracks | **40 tracks** (open) | routes only touched nets | routes only changed nets | router's report |
| Signal layers | met1 to met4 | met1 to met4, 0 routing violations | the same | the same | sign-off, routing |
| Throughput | 2,488 Mb/s of line data | 2,488.34 Mb/s | the same | the same | sign-off, bench |
| DRC, LVS | no marker | clean | clean | clean | sign-off, drc and lvs |
| ECO change | clock tree, logic, outline and SRAM places kept; at most 3% of instances touched | - | 16 of 36,106 instances moved (0.04%), 0 added, resized or removed | - | sign-off, frozen; own ECO checks |
| Metal-fix change | base layers, clock tree, ports, pins, pin order, outline, via4 and met5 kept; no cell added, moved, resized or removed | - | - | 0 changes to every frozen item; 125 nets routed again; clock networks and their wiring equal to the ECO's | sign-off, frozen; own metal-fix checks |
| Verification | coverage, mutants (85% and 70%) | 99.86% of lines, 97.85% of branches; mutants 90% and 90% | the same | 99.86% and 97.86%; 90% and 90% | sign-off, coverage and mutants |

## Status

**Base revision: signed off.** SIGNOFF PASS in run R3, and our own checks
pass: clock insertion and skew, floorplan and utilization, scan flush
through all 16 chains with the 40 spare flip-flops, four-state reset, the
hand-off views' checks and the B3 limit run of 1,024 error frames.

**ECO revision: signed off.** SIGNOFF PASS in run R3 with the `frozen`
check, and our own checks pass: the base's checks, clock networks equal to
the base's, 16 instances touched, and the seven SRAMs at the base's places.

**Metal-fix revision: open.** SIGNOFF OPEN in run R3: 29 checks pass,
`frozen` included (0 changes to base layers, clock tree, ports, pins, pin
order, outline, via4 and met5), and `equiv`, `rtl`, the bench, gate
simulation and mutants pass on the patched RTL and the fix's netlist.
`electrical` is open: 17 pins over the slew limit and 6 over the
capacitance limit at ss_100C_1v60, all on spare NAND2 and NOR2 gates that
drive 300 to 460 um of new wire (runs/metal_m1.rst). Our own checks pass:
clock networks and their wiring equal to the ECO's, 79 spares used at
their places with nothing else moved or resized, 601 left by region, 125
nets changed with none on a clock, met5 or via4, and the new paths' slack
at both corners; the hand-off views and their checks, scan flush and
four-state reset pass as for the other revisions.

**Release bars:** `make release` on run R3's build (73 minutes) ended in
SIGNOFF PASS for the base (30 passed) and the ECO revision (31 passed), the
record included, and in SIGNOFF FAIL for the metal fix (30 passed, failed:
electrical), since a release bar admits no open item.

Open:
- Slew and capacitance of the metal fix at ss_100C_1v60, above, in
  `signoff/pending` with the five attempts that did not clear it.
- Global-route overflow of the base: 40 tracks over the adjusted capacity
  in the south band beside the met4 strap pairs, against 27 in release 1.1;
  detailed routing is clean. Three attempts with the spare rule read 25
  (with the spares too far from their logic for the fix), no placement,
  and 40 (runs/spares_sp1.rst); the row stays in `signoff/pending`.
- The B1 and B2 error counters count at the error frame's start, where the
  plan has them count on the word that raises their marker bit;
  `check-counter-timing` fails on all three revisions and stays in as a
  listed miss (`signoff/pending`, doc/verification.rst).

Closed: specification and review tables (the spares and the metal fix
included, cases P1 to P10), reference model and its metal-fix patch, RTL
and the metal-fix patch, testbench with eleven runs and the long B3 limit
run, coverage and mutants, constraints, the flow to GDS with the spare
stage, the ECO stage, the metal-fix stage with its own checks, the
hand-off views of all three revisions with their checks, the logic power
goal, and CI.

Records of release 1.2: runs D1 (dry run), SP1 (spares), M1 (the metal
fix's tries) and R3 (runs/metal_d1.rst, spares_sp1.rst, metal_m1.rst,
signoff_r3.rst).

Pictures of run R3: [base final layout](runs/pictures/base_final.png),
[spare cells on the base](runs/pictures/base_spares.png),
[base congestion at global route](runs/pictures/base_congestion.png),
[base line-clock tree](runs/pictures/base_clock_tree.png),
[ECO final layout](runs/pictures/eco_final.png),
[metal-fix final layout](runs/pictures/metal_final.png),
[spares used by the metal fix](runs/pictures/metal_spares.png).

## Building and testing

The test command, which CI runs, is `bash .ci/run`. It checks that the tools
are installed, runs the sign-off command on the sources (`lock`, `design`,
`bench`, `mutants` and `coverage`), runs the metal-fix revision's bench on
its patched copy, runs the flow through placement with its constraint,
floorplan and scan checks, proves the synthesized netlist equal to the RTL,
and runs the early sign-off on the placed layout.

`make signoff` rebuilds the three revisions from the RTL: the base layout
with its spares to GDS and its hand-off views, the ECO revision on the
base's final database (`make eco-layout`, `make eco-views`), and the metal
fix on the ECO's final database (`make metal-layout`, `make metal-views`),
which synthesizes the patched copy and proves its new logic with the
equivalence checker. It runs the whole sign-off on each (`--out
build/signoff_full`, `build/signoff_eco` and `build/signoff_metal`) and our
own checks (`ci-checks`, `check-floorplan`, `check-views`, the long B3 limit
run, `eco-checks`, `metal-checks`), each even when another fails.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. It took 103 minutes on
this machine's 15 cores (run R3) and is not run in CI. `make release` then
runs the sign-off's release bars on the three revisions, and `make
pictures` draws a revision's pictures.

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
| `eco/` | the metal-fix revision's patches to the RTL, testbench and model, and its design file |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench |
| `constraints/` | the SDC of each mode |
| `flow/` | the Tcl flow, the block's stage scripts, the ECO stage (`flow/eco`), the metal-fix stage and its checks (`flow/metal`) and our own checks |
| `tools/` | everything that names the team's four tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the generator of the quarter-wave table, and the clock-power table of a sign-off run |
| `tests/` | the broken copies that our own checks must fail |
