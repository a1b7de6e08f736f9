# Semeru-JTG

Semeru-JTG is the OC-48 jitter and wander tolerance generator of a SONET/SDH
test-set ASIC. It builds STS-48 frames from overhead templates and a PRBS-31
payload, delays the line data through a 1,024-word buffer whose read point
follows a phase word made of three sinusoidal tones and a played-back
profile, and sends one 4x-oversampled 128-bit word per 77.76 MHz line clock to
the transmit SerDes. It is one flat partition, `semeru_jtg`, in sky130hd, with
seven 512x32 SRAMs.

![Routed layout of the compact derivative](runs/pictures/compact_final.png)

Release 1.4 is commit e3daa31, the state of run R5 below, which built all
four revisions from a clean checkout of it with `make signoff` and ran the
release bars on that build. The commits after it add records, pictures
and notes and change no stage or source. runs/signoff.csv is the record of
that run. The release adds the compact derivative, `semeru_jtg-compact`:
the metal fix's function (RTL freeze edefbe8 with the metal fix's patches)
laid out anew by the base's stages in a 2:1 outline at 53%, 2,961.94 x
1,487.84 um, for a shorter and deeper slot, with the ECO revision's pins and
budgets (plan, section Compact derivative; runs/compact_c1.rst and
compact_c2.rst). The metal fix's patch search is now repeatable: one prover
thread, a step budget and sorted counterexamples, and the chosen patch is
committed as the ECO script `eco/metal/patch.tcl`, which the build applies
(runs/metal_k1.rst). The IR feed points moved from the shared settings to a
file per outline, written from the met5 straps.

The base, ECO and metal-fix revisions are release 1.3's. Run R5 rebuilt
them from the RTL freeze with this release's flow, and their final DEFs and
netlists came out byte for byte equal to a clean build of release 1.3
(commit 4e22543, run R4), the metal fix included, since the repeatable
search finds the patch that run R4's search found. Release 1.3's own metal
fix came from the varying search; a second clean checkout of 4e22543 built
it again in this release, and it passed its own checks and the sign-off's
`equiv`, `frozen` and `electrical` (runs/signoff_r5.rst).

Release 1.3 is commit 4e22543 (run R4), release 1.2 is commit 142c25b (run
R3), release 1.1 is commit f9c7e0e (run R2) and release 1.0 is commit
13a1f4a (run R1). Each builds from its own checkout with `make signoff`.
Release 1.3 showed two clean builds of 142c25b byte-equal to each other in
the base's and the ECO's final DEF and the synthesized netlist (run R3's
own files were no longer on the machine), release 1.2 the same for f9c7e0e
against run R2, and release 1.1 for 13a1f4a against run R1
(runs/signoff_r2.rst).

## Erratum

| Erratum | Base and ECO revisions | Metal-fix revision and compact derivative |
|---|---|---|
| B1 and B2 error counters count at the error frame's start | counted at word 2 of the error frame, over 1,000 and 4,000 words before the errored B1 and B2 words; a stop in between leaves the frame counted | counted on the marker words (1,080 and 4,320), 7 cycles after the word enters; INFO[7:4] reads 1 |

The interface specification gives the counting cycle of every counter in
each revision (section Errata) and the gaps between STATUS, the counters
and the pins (section Limit reached). `make check-counter-timing` holds
each revision to the specification's timing and stays a listed miss on
the base and ECO revisions (`signoff/pending`).

## Targets and results

Figures come from run R5 (runs/signoff_r5.rst): the whole sign-off of each
revision and our own checks, on the layouts that `make signoff` built from
commit e3daa31. The base, ECO and metal-fix layouts are byte-equal to run
R4's, and the compact derivative's to run C2's, so their figures are those
runs' as well.

| Target | Limit | Base | ECO | Metal fix | Compact | Source |
|---|---|---|---|---|---|---|
| Line clock, setup at ss_100C_1v60 | 12.86 ns, 0.39 ns uncertainty, 5% OCV | WNS +0.947 ns (TNS 0) | +0.947 ns | +0.946 ns | +0.711 ns | sign-off, slack |
| Hold at every corner | 0.05 ns uncertainty | +0.064 ns at ff (scan_in[12]) | +0.064 ns | +0.065 ns | +0.127 ns at ff | sign-off, slack |
| Paths that the metal fix changes | not negative at ss and ff | - | - | setup +0.940 ns, hold +0.222 ns | - | own check (`check-metal-slack`) |
| Recovery and removal | not negative | +2.172 and +0.216 ns | the same | the same | +3.586 and +0.161 ns | sign-off, slack |
| SerDes data and interpolator code | against the clock pin: 40% (5.144 ns) in the base, 50% (6.43 ns) in the others | +2.798 ns | +1.512 ns | +1.512 ns | +1.754 ns | sign-off, slack |
| Configuration streams, marker bus | 45% and 35%; marker pins on the south edge's east 400 um after the base | met, marker east | met, marker south | met, marker south | met, marker south | sign-off, slack; own floorplan and LEF checks |
| Line-clock insertion delay | 3.5 ns or less at ss_100C_1v60 (aim 3.0) | 3.047 ns latest | 3.047 ns (tree frozen) | 3.047 ns (tree and wiring frozen) | 3.115 ns | own clock check |
| Line-clock skew | 0.6 ns or less | 0.462 ns | 0.462 ns | 0.462 ns | 0.449 ns | own clock check |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 132.8 ps | 132.8 ps | 132.8 ps | 126.1 ps | sign-off, clocks |
| Slew and capacitance limits | the libraries' and the SDC's | 0 pins over | 0 pins over | 0 pins over | 0 pins over | sign-off, electrical |
| Logic power on the sustained workload | 43.0 mW or less at tt_025C_1v80 | 38.00 mW | 38.00 mW | 38.01 mW | 37.39 mW | sign-off, power and goals |
| Static IR drop per rail, SRAMs at 6 mW | 3% | 1.06% (19.1 mV) on VPWR | the same | the same | 0.50% (8.9 mV) on VGND | sign-off, ir |
| Outline | base: 46% in a 5:1 strip, die at most 5,150,000 um2; compact: 53% in 2:1, die at most 4,500,000 um2 | 5,030.1 x 1,006.4 um core, 5,126,379 um2 die | the same | the same | 2,952.74 x 1,476.96 um core, 4,406,893 um2 die | own floorplan check; sign-off, goals |
| Spare cells | about 2% of the cells, by a rule from a dry run | 828 spares and 40 ties in 40 groups | the same | 56 used (44 logic, 12 buffers), 732 left | 780 spares and 40 ties in 40 groups | own spare checks; runs D2, SP2, C2 |
| Spare pin access | every signal pin of a free spare reachable | 0 of 1,926 pins shut in | 0 of 1,926 | - | 0 of 1,800 | own check (`check-spare-access`) |
| IR feed points | at both ends of every met5 strap | 20 points on each rail's 10 straps | the same | the same | 30 points on each rail's 15 straps | own check (`check-power-sources`) |
| Global-route overflow | base: no rise over 40 tracks (aim 27); compact: 0 | **40 tracks** (aim open) | routes only touched nets | routes only changed nets | **4 tracks** (open) | router's report |
| Signal layers | met1 to met4 | met1 to met4, 0 routing violations | the same | the same | the same | sign-off, routing |
| Throughput | 2,488 Mb/s of line data | 2,488.34 Mb/s | the same | the same | 2,488.3 Mb/s | sign-off, bench |
| DRC, LVS | no marker | clean | clean | clean | clean | sign-off, drc and lvs |
| ECO change | clock tree, logic, outline and SRAM places kept; at most 3% of instances touched | - | 16 of 36,350 instances moved (0.04%) | - | - | sign-off, frozen; own ECO checks |
| Metal-fix change | base layers, clock tree, ports, pins, pin order, outline, via4 and met5 kept; no cell added, moved, resized or removed | - | - | 0 changes to every frozen item; 100 nets routed again; clock networks equal to the ECO's | - | sign-off, frozen; own metal-fix checks |
| Counters against their marker words | the specification's timing | **listed miss** (erratum) | **listed miss** (erratum) | passes | passes | own check (`check-counter-timing`) |
| Verification | coverage, mutants (85% and 70%) | 99.86% of lines, 97.85% of branches; mutants 90% and 90% | the same | 99.86% and 97.86%; 90% and 90% | 99.86% and 97.86%; 90% and 90% | sign-off, coverage and mutants |

## Status

**Base revision: signed off.** SIGNOFF PASS in run R5, and our own checks
pass: clock insertion and skew, floorplan and utilization, scan flush
through all 16 chains with the 40 spare flip-flops, four-state reset, the
hand-off views' checks, the B3 limit run of 1,024 error frames, the free
spares' pin access and the strip's feed points. `check-counter-timing`
fails, the listed miss of the erratum.

**ECO revision: signed off.** SIGNOFF PASS in run R5 with the `frozen`
check, and our own checks pass: the base's checks, clock networks equal to
the base's, 16 instances touched, the seven SRAMs at the base's places and
the free spares' pin access. `check-counter-timing` fails, as on the base.

**Metal-fix revision: signed off.** SIGNOFF PASS in run R5, `frozen` and
`electrical` included, built from the committed ECO script. Our own checks
pass: clock networks and their wiring equal to the ECO's, 56 spares used at
their places with nothing else moved or resized, 732 left by region, 100
nets changed with none on a clock, supply, met5 or via4, the changed
logic's slack at both corners, the ECO script's own test, the hand-off
views and their checks, scan flush, four-state reset, and
`check-counter-timing-metal`.

**Compact derivative: signed off.** SIGNOFF PASS in run R5, the locked
die limit of 4,500,000 um2 and the derivative's own feed points included.
Our own checks pass: clock insertion and skew, floorplan on the
derivative's settings, scan chains and scan flush, four-state reset, the
hand-off views' checks, the feed points, the free spares' pin access, the
B3 limit run and `check-counter-timing`, which passes since the derivative
counts on the marker words.

**Release bars:** on run R5's build every revision's release bar ended in
SIGNOFF PASS (base 30 passed, ECO 31, metal fix 31, compact derivative 30),
the record included. `make release` ran the first three; the derivative's
bar ran beside it by hand with the same command, and `make release` was
stopped before repeating it (runs/signoff_r5.rst).

Open:
- Global-route overflow of the compact derivative: 4 tracks, each one
  track in a single routing cell of the middle band, against the target of
  0; detailed routing is clean. Seven tries at the cause are in
  runs/compact_c1.rst and `signoff/pending`.
- Global-route overflow of the base: 40 tracks over the adjusted capacity
  in the south band, no rise over release 1.2's 40, but the aim of 27
  (release 1.1) is not met; detailed routing is clean. The tries are in
  runs/spares_sp2.rst and `signoff/pending`.
- The line-clock insertion delay misses its 3.0 ns aim by 0.047 ns on the
  base and by 0.115 ns on the compact derivative, both under the 3.5 ns
  limit.
- The B1 and B2 counter erratum of the base and ECO revisions, whose RTL is
  frozen: `check-counter-timing` stays in as their listed miss
  (`signoff/pending`, doc/verification.rst), so `make signoff` exits 1.
- The counter checks place a count within about 30 words, so a count up
  to about 20 cycles late would pass them (doc/verification.rst). The
  testbench and model were held fixed in this release.

Closed: specification and review tables (cases K1 to K9 of this release
included), reference model, RTL and the metal-fix patch with the counter
correction, testbench, coverage and mutants, constraints, the flow to GDS
for the strip and the compact derivative, the ECO stage, the metal-fix stage
with a repeatable patch search whose ECO script is committed and applied,
the feed points of each outline, our own checks, the hand-off views of all
four revisions with their checks, the logic power goal, and CI.

Records of release 1.4: runs C1 (the derivative's floorplan and placement
tries), C2 (its closure), K1 (the repeatable patch search) and R5
(runs/compact_c1.rst, compact_c2.rst, metal_k1.rst, signoff_r5.rst).
Release 1.3's records are D2, SP2, M2 and R4.

Pictures: [compact derivative's final layout](runs/pictures/compact_final.png),
[its line-clock tree](runs/pictures/compact_clock_tree.png),
[its congestion at global route](runs/pictures/compact_congestion.png)
and [at the first floorplan](runs/pictures/compact_congestion_first.png),
[its spare cells](runs/pictures/compact_spares.png);
run R4's (unchanged in R5): [base final layout](runs/pictures/base_final.png),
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
runs the early sign-off on the placed layout, and does the same placement,
checks and early sign-off for the compact derivative (`make ci-compact`).

`make signoff` rebuilds the four revisions from the RTL: the base layout
with its spares to GDS and its hand-off views, the ECO revision on the
base's final database (`make eco-layout`, `make eco-views`), and the metal
fix on the ECO's final database (`make metal-layout`, `make metal-views`),
which synthesizes the patched copy and applies the committed ECO script
`eco/metal/patch.tcl`. The patch search, which proves the new logic with
the equivalence checker, runs only on request: `make metal-patch` renews
the script, and `make metal-search METAL_SEARCH=<folder>` writes a new one
and its layout into a folder of its own (run K1). Beside that chain it
builds the compact derivative from the same patched copy into its own folder
(`make compact-layout`, `make compact-views`), signs it off and runs its
own checks (`make compact-checks`), with that chain's log in
`build/compact_chain.log`. It runs the whole sign-off on each revision
(`--out build/signoff_full`, `build/signoff_eco`, `build/signoff_metal` and
`build/signoff_compact`) and our own checks, each even when another fails,
so it exits 1 on the counter check's listed miss of the base and ECO
revisions. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. It took 122
minutes on this machine's 15 cores (run R5) and is not run in CI. `make
release` then runs the sign-off's release bars on the four revisions, `make
pictures` draws a revision's pictures, `make power-sources` writes an
outline's feed points from its final layout, and `make metal-dry-run-on
DRY_RUN_ECO=<folder>` runs the metal fix's stage through spare choice and
buffering on another ECO database (run D2).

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
| `eco/` | the metal-fix revision's patches to the RTL, testbench and model, its ECO script and its design file, which the compact derivative shares |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench |
| `constraints/` | the SDC of each mode |
| `flow/` | the Tcl flow, the block's stage scripts with the compact derivative's settings, the ECO stage (`flow/eco`), the metal-fix stage and its checks (`flow/metal`) and our own checks |
| `tools/` | everything that names the team's four tools |
| `signoff/` | the sign-off configurations, the locked limits, the feed points of each outline and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the generator of the quarter-wave table, and the clock-power table of a sign-off run |
| `tests/` | the broken copies that our own checks must fail |
