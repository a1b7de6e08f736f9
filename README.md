# Semeru-JTG

Semeru-JTG is the OC-48 jitter and wander tolerance generator of a SONET/SDH
test-set ASIC. It builds STS-48 frames from overhead templates and a PRBS-31
payload, delays the line data through a 1,024-word buffer whose read point
follows a phase word made of three sinusoidal tones and a played-back
profile, and sends one 4x-oversampled 128-bit word per line clock to the
transmit SerDes, at 77.76 MHz, or up to 83.33 MHz in the compact derivative's
FEC-rate grade. It is one flat partition, `semeru_jtg`, in sky130hd, with
seven 512x32 SRAMs, delivered as five levels: the base revision (a 5:1
strip), its ECO revision, the metal-fix revision on the ECO's masks, and
the compact derivative at 77.76 MHz and at its FEC grade (one layout).

![Routed layout of the compact derivative](runs/pictures/compact_fec_final.png)

Release 1.11 is commit 16ad03a, the state of run R12
(runs/signoff_r12.rst), where `make signoff` from a clean checkout gave
SIGNOFF PASS at all five levels. It mends FRAME_COUNT
in the metal fix, which now reads j + 1 from word 0 of frame j, as the
compact derivative already did, from a new ECO script of the spare-cell
patch search (`eco/metal/patch.tcl`, with the count's 17 gates and the
pointer's three given in `eco/metal/fixed_moves.txt`). The metal fix keeps
the profile-read erratum: its form of that mend needs 714 two-input spare
gates, 328 of them NAND2, where the die holds 828 spares and 141 NAND2 (run
D3); the form is kept unused in `eco/metal/unused/profile_read_mend.patch`.
The base, ECO and compact layouts are byte-equal to run R11's
(runs/layout_r11.sha256). The base and ECO revisions, whose RTL is frozen,
keep all four errata of the function (interface specification, section
Errata).

Release 1.10 is commit ae20b12 (run R11). Release 1.10's metal-fix script,
`eco/metal/patch_release_1_10.tcl`, runs at commit ae20b12, release 1.8's,
`eco/metal/patch_release_1_8.tcl`, at commit 5922528, and release 1.7's,
`eco/metal/patch_release_1_7.tcl`, at commit 2593118. The build reads
none of them. The releases, their commits and runs are in
doc/releases.rst.

## Targets and results

Every figure comes from run R12 (commit 16ad03a), whose base, ECO and
compact layouts are byte-equal to run R11's. Timing at
the SRAM pins is an estimate: it rests on the macro's typical-only view
and on our simulation of its input flops (integration notes, section SRAM
input timing), whose margins the constraints carry.

| Target | Limit | Base | ECO | Metal fix | Compact, 77.76 MHz | Compact, FEC grade | Source |
|---|---|---|---|---|---|---|---|
| Line clock, setup at ss_100C_1v60 | 12.86 ns (FEC grade 12.00 ns), 0.39 ns uncertainty (0.66 ns at the SRAM clock pins), 5% OCV | WNS +1.239 ns (TNS 0) | +1.239 ns | +1.215 ns | +1.829 ns | +0.969 ns | sign-off, slack |
| Hold at every corner | 0.05 ns uncertainty (0.55 ns at the SRAM clock pins) | +0.107 ns at ff (`u_tb0` `din0[13]`) | +0.107 ns | +0.107 ns | +0.076 ns at ff | +0.076 ns at ff | sign-off, slack |
| Paths that the metal fix changes | not negative at ss and ff | - | - | setup +0.859 ns, hold +0.161 ns | - | - | own check (`check-metal-slack`) |
| Recovery and removal | not negative | +3.012 ns (ss) and +0.165 ns (ff) | +3.012 and +0.165 ns | +3.007 and +0.166 ns | +3.478 and +0.221 ns | +2.618 and +0.221 ns | sign-off, slack |
| SerDes data and interpolator code | against the clock pin: 40% (5.144 ns) in the base, 50% (6.43 ns) in the others, 6.43 ns at the FEC grade | +2.752 ns | +1.466 ns | +1.466 ns | +1.829 ns | +0.969 ns | sign-off, slack |
| Configuration streams, marker bus | 45% and 35% (FEC grade: 45% and 4.5 ns); marker pins on the south edge's east 400 um after the base | met, marker east | met, marker south | met, marker south | met, marker south | met, marker south | sign-off, slack; own floorplan and LEF checks |
| Line-clock insertion delay | 3.5 ns or less at ss_100C_1v60 (aim 3.0) | 3.001 ns latest | 3.001 ns (tree frozen) | 3.001 ns (tree and wiring frozen) | 3.287 ns | the same tree | own clock check |
| Line-clock skew | 0.6 ns or less | 0.450 ns | 0.450 ns | 0.440 ns | 0.577 ns | the same | own clock check |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 132.5 ps | 132.5 ps | 133.2 ps | 138.6 ps | 138.6 ps | sign-off, clocks |
| Slew and capacitance limits | the libraries' and the SDC's | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | sign-off, electrical |
| Logic power on the sustained workload | 43.0 mW or less at tt_025C_1v80 | 37.73 mW | 37.73 mW | 37.74 mW | 38.72 mW | 41.41 mW | sign-off, power and goals |
| Static IR drop per rail | 3%, SRAMs at 6 mW (FEC grade 6.5 mW) | 1.06% (19.1 mV) on VPWR | the same | the same | 0.52% (9.4 mV) on VPWR | 0.56% (10.1 mV) on VPWR | sign-off, ir |
| Outline | base: 46% in a 5:1 strip, die at most 5,150,000 um2; compact: release 1.4's 2:1, die at most 4,500,000 um2 | 5,030.1 x 1,006.4 um core (4.998:1), 5,126,379 um2 die | the same | the same | 2,952.74 x 1,476.96 um core (1.999:1), 4,406,893 um2 die, pins as in release 1.4 | the same layout | own floorplan and fixed-pin checks; sign-off, goals |
| Spare cells | about 2% of the cells, by a rule from a dry run | 828 spares and 40 ties in 40 groups | the same | 100 used (71 logic, 29 buffers), 688 left | 780 spares and 40 ties in 40 groups | the same | own spare checks; runs D2, SP2, F2 |
| Spare pin access | every signal pin of a free spare reachable | 0 of 1,926 pins shut in | 0 of 1,926 | - | 0 of 1,800 | the same | own check (`check-spare-access`) |
| IR feed points | at both ends of every met5 strap | 20 points on each rail's 10 straps | the same | the same | 30 points on each rail's 15 straps, release 1.4's | the same | own check (`check-power-sources`) |
| Global-route overflow | base: no rise over 40 tracks (aim 27); compact: 0 | 17 tracks | routes only touched nets | routes only changed nets | **2 tracks** (open) | the same layout | router's report |
| Signal layers | met1 to met4 | met1 to met4, 0 routing violations | the same | the same | the same | the same | sign-off, routing |
| Throughput | 2,488 Mb/s of line data (FEC grade 2,666 Mb/s) | 2,488.34 Mb/s | the same | the same | 2,488.34 Mb/s | 2,666.67 Mb/s | sign-off, bench |
| DRC, LVS | no marker | clean | clean | clean | clean | clean | sign-off, drc and lvs |
| ECO change | clock tree, logic, outline and SRAM places kept; at most 3% of instances touched | - | 16 of 36,452 instances moved (0.04%) | - | - | - | sign-off, frozen; own ECO checks |
| Metal-fix change | base layers, clock tree, ports, pins, pin order, outline, via4 and met5 kept; no cell added, moved, resized or removed | - | - | 0 changes to every frozen item; 168 nets routed again; clock networks equal to the ECO's | - | - | sign-off, frozen; own metal-fix checks |
| Mends of the function (interface specification, section Errata) | ABORTED on a line reset in any packet; FRAME_COUNT from word 0; profile entries read at most 9 cycles ahead; POINTER and FRAME_COUNT after a stop on a frame's last word | **none** (frozen RTL, errata) | **none** (errata) | ABORTED, FRAME_COUNT and POINTER (erratum for profile) | all four | all four | own bench runs and broken copies |
| The derivative's RTL | equal to release 1.4's, sequentially from reset, but the units mended on purpose | - | - | - | `tone_nco` equal from reset, both proofs; `profile_player` listed as changed (`frame_seq` is the metal fix's file) | the same RTL | own check (`check-compact-rtl`) |
| Counters against their marker words | the specification's timing | **listed miss** (erratum) | **listed miss** (erratum) | passes | passes at 12.86 ns | passes at 12.00 ns | own check (`check-counter-timing`) |
| Verification | coverage, mutants (85% and 70%) | 99.86% of lines, 98.34% of branches; mutants 90% and 90% | the same | 99.86% and 98.35%; 90% and 90% | 99.59% and 98.08%; 90% and 90% | the same | sign-off, coverage and mutants |
| Broken copies of the design | each fails its named bench run | 27 of 27 fail | (the base's RTL) | 14 of 14 fail at 12.86 and 12.00 ns | 1 of 1 fails (the metal fix's 14 run on its RTL) | at 12.00 ns too | own check (`test-bench-faults`) |
| SRAM capture enable tied to 1 | equal to the wrapper where the design reads it | proved in the line domain | (the base's RTL) | proved | (the metal fix's unit) | (the same RTL) | own check (`check-capture-enable`) |

The base and ECO revisions count B1 and B2 errors at the error frame's
start, count FRAME_COUNT a word late, keep BAD_TARGET or BAD_RANGE across a
line reset and read profile entries up to three entries ahead, errata of
their frozen RTL; the metal fix keeps the last (interface specification,
section Errata). The metal fix and the derivative count on
the marker words and read 1 in INFO[7:4].

## Status

Run R12 (release 1.11) signed off all five levels: SIGNOFF PASS for the
base, the ECO revision, the metal fix, and the compact derivative at
77.76 MHz and at its FEC grade. Every own check passed but
`check-counter-timing` on the base and ECO revisions, the counter
erratum's listed miss, so `make signoff` exits with status 2. The
sign-off found no locked limits beside the clean checkout and reported
its lock group not applicable; that group passed on the working tree and
in CI. `make release` on the same build then passed all five release
bars, the record included.

Open:
- The mends that a revision can't take: the base and ECO revisions keep
  all four faults, and the metal fix the profile-read fault, which its
  spares can't carry (run D3; interface specification, section Errata).
- Timing at the SRAM input pins is an estimate, from the typical-only view
  and our circuit simulation of the macro's input flops.
- The testbench's remaining weaknesses, listed in `signoff/pending` and in
  doc/verification.rst, section Open items. Among them, the stops on a
  frame's last word try only increment frame 0 and frame 1.
- Global-route overflow on the derivative is 2 tracks, against a target
  of 0. Detailed routing is clean.
- The line-clock insertion delay misses its 3.0 ns aim by 0.001 ns on the
  base and 0.287 ns on the derivative. The derivative's skew is 0.577 ns,
  against a limit of 0.6 ns.
- No release bars (`make release`) were run for releases 1.8 and 1.9.

Closed in release 1.9, each held by a bench run in `collision` and by
broken copies that fail it: POINTER after a stop on a frame's last word,
in the metal fix and the derivative, and FRAME_COUNT there, in the
derivative. Release 1.10 closed the sign-off of the metal fix and the FEC
grade, which run R10 had not finished. Release 1.11 mends FRAME_COUNT in
the metal fix, held by `limits` on its bench, which release 1.10's
metal-fix RTL fails, and by the broken copies `metal_frame_count` and
`metal_count_stop`.

## Building and testing

The test command, which CI runs, is `bash .ci/run`. It checks the tools,
runs the sign-off command on the sources (`lock`, `design`, `bench`,
`mutants`, `coverage`) and the metal fix's bench, the broken copies that
the bench must fail (`make test-bench-faults`) and the capture-enable
proofs, and the flow through placement with its checks, for the strip and
the derivative. The placed netlist of the strip is proved equal to the RTL.
The early sign-off runs on every level: on the placed layouts of the strip
and of both speed grades of the derivative, and on the synthesized
netlists of the ECO revision and the metal fix, whose SerDes budget must
also fail at the base's 40% (`make test-eco-budget-check`).

`make signoff` rebuilds every level from the RTL: the base layout with its
spares, the ECO revision on its final database, the metal fix from the
committed ECO script `eco/metal/patch.tcl`, and beside them the compact
derivative, with every level's views, the sign-off command and our own
checks. The levels' sign-off runs take most of its time, each about an
hour in run R9 on this machine, most of it in the layout rule check; it
leaves `build/signoff_ended`, after which `make release` runs the five
release bars. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `make
sram-margin` renews the SRAM pin table of the integration notes (about 20
minutes on four cores).

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS is the only sign-off, the sky130A kit in `$PDK_ROOT`, the
OpenROAD flow's sky130hd platform in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys, SBY and ngspice. The synthesis, place-and-route, simulation and equivalence tools,
their versions and which of them runs each step are in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review, verification and integration notes, and the releases |
| `rtl/` | the RTL, one module per file |
| `eco/` | the metal fix's patches to the RTL, testbench and model, its ECO script (and releases 1.7's, 1.8's and 1.10's, and an untaken mend under `eco/metal/unused/`, kept unused) and design file; the derivative's RTL patch, design files and pin table |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench and its SRAM macro model |
| `constraints/` | the SDC of each mode, for each revision and the FEC grade |
| `flow/` | the Tcl flow and stage scripts, the ECO and metal-fix stages, our own checks and the broken copies that the testbench must fail |
| `tools/` | everything that names the team's four tools |
| `signoff/` | the sign-off configurations, the locked limits, the feed points and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and the pictures |
| `scripts/` | the quarter-wave table's generator, the clock-power table, the FEC grade's headroom, the SRAM pin margins' simulation and the layout digests |
| `tests/` | the broken copies that our own checks and the testbench must fail |
