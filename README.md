# Semeru-JTG

Semeru-JTG is the OC-48 jitter and wander tolerance generator of a SONET/SDH
test-set ASIC. It builds STS-48 frames from overhead templates and a PRBS-31
payload, delays the line data through a 1,024-word buffer whose read point
follows a phase word made of three sinusoidal tones and a played-back
profile, and sends one 4x-oversampled 128-bit word per 77.76 MHz line clock to
the transmit SerDes. It is one flat partition, `semeru_jtg`, in sky130hd, with
seven 512x32 SRAMs.

![Routed layout of the base revision](runs/pictures/base_final.png)

Release 1.3 is commit 4e22543, the state of run R4 below, which rebuilt
all three revisions from a clean checkout of it with `make signoff` and
ran `make release` on that build. The commits after it add records,
pictures and notes and change no stage or source. runs/signoff.csv is the
record of that run. The release lays the base out again from the RTL
freeze of release 1.1 (edefbe8, no RTL change) with a corrected spare mix:
two drive-4 buffers in every group, limit-compare groups that hold twice
what the metal fix needs there, and two drive-8 buffers where nets leave
the line flags (runs/metal_d2.rst, runs/spares_sp2.rst). Every detailed
route of the base and the ECO revision keeps the free spares' outputs
reachable, and a check reads their pin access on the final databases. The
ECO revision is rebuilt on that base. The metal fix now makes two changes:
STATUS[7:4] reads limit reached for each error group, and the B1 and B2
error counters count on the word that raises their marker bit, which
corrects the erratum of the base and ECO revisions (see below). The stage
moves gate pins where a change is no term on the registers, judges every
tapped net by its extracted load at ss, completes each STATUS term beside
the limit compares and buffers the nets that cross, and its fix is clean
in the sign-off's electrical check at every corner (runs/metal_m2.rst).

Release 1.2 is commit 142c25b (run R3), release 1.1 is commit f9c7e0e (run
R2) and release 1.0 is commit 13a1f4a (run R1). All still build: two
`make eco-layout` runs on separate clean checkouts of 142c25b in this
release gave the base's and the ECO's final DEF and the synthesized
netlist byte for byte equal to each other (run R3's own files are no longer
on this machine, so they were not compared), and release 1.2 showed the
same for f9c7e0e against run R2, as release 1.1 did for 13a1f4a against
run R1 (runs/signoff_r2.rst).

![Spare cells on the metal-fix revision, those that the fix uses in black](runs/pictures/metal_spares.png)

## Erratum

| Erratum | Base and ECO revisions | Metal-fix revision |
|---|---|---|
| B1 and B2 error counters count at the error frame's start | counted at word 2 of the error frame, over 1,000 and 4,000 words before the errored B1 and B2 words; a stop in between leaves the frame counted | counted on the marker words (1,080 and 4,320), 7 cycles after the word enters; INFO[7:4] reads 1 |

The interface specification gives the counting cycle of every counter in
each revision (section Errata) and the gaps between STATUS, the counters
and the pins (section Limit reached). `make check-counter-timing` holds
each revision to the specification's timing and stays a listed miss on
the base and ECO revisions (`signoff/pending`).

## Targets and results

Figures come from run R4 (runs/signoff_r4.rst): the whole sign-off of each
revision and our own checks, on the layouts that `make signoff` built from
commit 4e22543.

| Target | Limit | Base | ECO | Metal fix | Source |
|---|---|---|---|---|---|
| Line clock, setup at ss_100C_1v60 | 12.86 ns, 0.39 ns uncertainty, 5% OCV | WNS +0.947 ns (TNS 0), R3 +1.352 | +0.947 ns | +0.946 ns | sign-off, slack |
| Hold at every corner | 0.05 ns uncertainty | +0.064 ns at ff (scan_in[12]), +0.296 ns at ss; R3 +0.110 | +0.064 ns at ff | +0.065 ns at ff | sign-off, slack |
| Paths that the metal fix changes | not negative at ss and ff | - | - | setup +0.940 ns at ss, hold +0.222 ns at ff, over 1,091 endpoints that the changed nets reach | own check (`check-metal-slack`) |
| Control clock | 20 ns, 0.6 ns uncertainty | met, inside the setup WNS above | met | met | sign-off, slack |
| Recovery and removal | not negative | +2.172 ns and +0.216 ns | the same | the same | sign-off, slack |
| SerDes data and interpolator code | output delay against the clock pin: 40% (5.144 ns) in the base, 50% (6.43 ns) after the ECO | +2.798 ns (serdes_data[92]) | +1.512 ns | +1.512 ns | sign-off, slack |
| Configuration streams, marker bus | 45% and 35% budgets; ECO marker pins on the south edge's east 400 um | met, marker east | met, marker south | met, marker south | sign-off, slack; own floorplan and LEF checks |
| Line-clock insertion delay | 3.5 ns or less at ss_100C_1v60 (aim 3.2) | 3.047 ns latest (R3 3.061) | 3.047 ns (tree frozen) | 3.047 ns (tree and wiring frozen) | own clock check |
| Line-clock skew | 0.6 ns or less | 0.462 ns (R3 0.489) | 0.462 ns | 0.462 ns | own clock check |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 132.8 ps | 132.8 ps | 132.8 ps | sign-off, clocks |
| Slew and capacitance limits | the libraries' and the SDC's | 0 pins over | 0 pins over | 0 pins over at every corner and mode (R3: 17 slew and 6 capacitance pins over at ss) | sign-off, electrical |
| Logic power on the sustained workload | 43.0 mW or less at tt_025C_1v80 | 38.00 mW (R3 37.77) | 38.00 mW | 38.01 mW | sign-off, power and goals |
| Static IR drop per rail, SRAMs at 6 mW | 3% | 1.06% (19.1 mV) on VPWR | the same | the same | sign-off, ir |
| Starting utilization, outline | 46%, 5:1 strip; die at most 5,150,000 um2 | 5,030.1 x 1,006.4 um core, 5,126,379 um2 die | the same | the same | own floorplan check; sign-off, goals |
| Spare cells | about 2% of the cells, by a rule from a dry run | 828 spares and 40 ties in 40 groups | the same | 56 used (44 logic, 12 buffers), 732 left | own spare checks; runs D2, SP2 |
| Spare pin access | every signal pin of a free spare reachable | 0 of 1,926 pins shut in | 0 of 1,926 | - | own check (`check-spare-access`) |
| Global-route overflow | no rise over release 1.2's 40 tracks (aim 27) | **40 tracks** (aim open) | routes only touched nets | routes only changed nets | router's report |
| Signal layers | met1 to met4 | met1 to met4, 0 routing violations | the same | the same | sign-off, routing |
| Throughput | 2,488 Mb/s of line data | 2,488.34 Mb/s | the same | the same | sign-off, bench |
| DRC, LVS | no marker | clean | clean | clean | sign-off, drc and lvs |
| ECO change | clock tree, logic, outline and SRAM places kept; at most 3% of instances touched | - | 16 of 36,350 instances moved (0.04%), 0 added, resized or removed | - | sign-off, frozen; own ECO checks |
| Metal-fix change | base layers, clock tree, ports, pins, pin order, outline, via4 and met5 kept; no cell added, moved, resized or removed | - | - | 0 changes to every frozen item; 100 nets routed again, none a clock or supply net; clock networks and their wiring equal to the ECO's | sign-off, frozen; own metal-fix checks |
| Counters against their marker words | the specification's timing | **listed miss** (erratum) | **listed miss** (erratum) | passes | own check (`check-counter-timing`) |
| Verification | coverage, mutants (85% and 70%) | 99.86% of lines, 97.85% of branches; mutants 90% and 90% | the same | 99.86% and 97.86%; 90% and 90% | sign-off, coverage and mutants |

## Status

**Base revision: signed off.** SIGNOFF PASS in run R4 (29 passed), and our
own checks pass: clock insertion and skew, floorplan and utilization, scan
flush through all 16 chains with the 40 spare flip-flops, four-state
reset, the hand-off views' checks, the B3 limit run of 1,024 error frames
and the free spares' pin access. `check-counter-timing` fails, the listed
miss of the erratum.

**ECO revision: signed off.** SIGNOFF PASS in run R4 with the `frozen`
check (30 passed), and our own checks pass: the base's checks, clock
networks equal to the base's, 16 instances touched, the seven SRAMs at the
base's places and the free spares' pin access. `check-counter-timing`
fails, as on the base.

**Metal-fix revision: signed off.** SIGNOFF PASS in run R4 (30 passed),
`frozen` and `electrical` included: 0 changes to base layers, clock tree,
ports, pins, pin order, outline, via4 and met5, and 0 pins over the slew,
capacitance and fanout limits at every corner and mode. `equiv`, `rtl`,
the bench, gate simulation and mutants pass on the patched RTL and the
fix's netlist. Our own checks pass: clock networks and their wiring equal
to the ECO's, 56 spares used at their places with nothing else moved or
resized, 732 left by region, 100 nets changed with none on a clock,
supply, met5 or via4, the changed logic's slack at both corners, the
hand-off views and their checks, scan flush, four-state reset, and
`check-counter-timing-metal`. The pins moved are listed in the stage's
`reports/pins_moved.txt` (runs/metal_m2.rst).

**Release bars:** `make release` on run R4's build ended in SIGNOFF PASS
for all three revisions (base 30 passed, ECO 31, metal fix 31), the record
included, where release 1.2's metal fix failed on electrical.

Open:
- Global-route overflow of the base: 40 tracks over the adjusted capacity
  in the south band, no rise over release 1.2's 40, but the aim of 27
  (release 1.1) is not met; detailed routing is clean. The tries are in
  runs/spares_sp2.rst and `signoff/pending`.
- The B1 and B2 counter erratum of the base and ECO revisions, whose RTL is
  frozen: `check-counter-timing` stays in as their listed miss
  (`signoff/pending`, doc/verification.rst), so `make signoff` exits 1.
- The counter checks place a count within about 30 words, so a count up
  to about 20 cycles late would pass them (doc/verification.rst).

Closed: specification and review tables (cases Q1 to Q11 of this release
included), reference model, RTL and the metal-fix patch with the counter
correction, testbench with the `counters` run, coverage and mutants,
constraints, the flow to GDS with the corrected spare mix and the spare
outputs held through routing, the ECO stage, the metal-fix stage with pin
moves, the tap rule at ss and its buffers, a repeatable patch search whose
ECO script is committed and applied (runs/metal_k1.rst), its own checks,
the hand-off views of all three revisions with their checks, the logic power goal, and
CI.

Records of release 1.3: runs D2 (dry run), SP2 (spares and pin access),
M2 (the metal fix) and R4 (runs/metal_d2.rst, spares_sp2.rst,
metal_m2.rst, signoff_r4.rst). Release 1.2's records are D1, SP1, M1 and
R3.

Pictures of run R4: [base final layout](runs/pictures/base_final.png),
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
which synthesizes the patched copy and applies the committed ECO script
`eco/metal/patch.tcl`. The patch search, which proves the new logic with
the equivalence checker, runs only on request: `make metal-patch` renews
the script, and `make metal-search METAL_SEARCH=<folder>` writes a new one
and its layout into a folder of its own (run K1).
It runs the whole sign-off on each (`--out
build/signoff_full`, `build/signoff_eco` and `build/signoff_metal`) and our
own checks (`ci-checks`, `check-floorplan`, `check-views`, the long B3 limit
run, `check-spare-access`, `eco-checks`, `metal-checks` and
`check-counter-timing` on each revision), each even when another fails, so
it exits 1 on the counter check's listed miss of the base and ECO
revisions. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. It took 124
minutes on this machine's 15 cores (run R4) and is not run in CI.
`make metal-dry-run-on DRY_RUN_ECO=<folder>` runs the metal fix's stage
through spare choice and buffering on another ECO database (run D2). `make release` then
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
| `eco/` | the metal-fix revision's patches to the RTL, testbench and model, its ECO script and its design file |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench |
| `constraints/` | the SDC of each mode |
| `flow/` | the Tcl flow, the block's stage scripts, the ECO stage (`flow/eco`), the metal-fix stage and its checks (`flow/metal`) and our own checks |
| `tools/` | everything that names the team's four tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the generator of the quarter-wave table, and the clock-power table of a sign-off run |
| `tests/` | the broken copies that our own checks must fail |
