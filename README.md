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

Release 1.7 is commit 2593118, the state of run R8
(runs/signoff_r8.rst). It changes the testbench, the model's self-check,
the interface specification, the broken copies and our own checks, and no
RTL, constraint, setting or layout: every level's final DEF and
synthesized netlist are byte-equal to run R7's. The commits after it change documents and records
only: the verification notes, the design review's and the pending list's
rows for this release, the release history and runs T2 and R8. The
releases before it, their commits, runs and how they build are in
doc/releases.rst.

## Targets and results

Figures come from run R8, the whole sign-off of each level and our own
checks on the layouts that `make signoff` built from 2593118. The
layouts are release 1.5's (run R6), unchanged since.

| Target | Limit | Base | ECO | Metal fix | Compact, 77.76 MHz | Compact, FEC grade | Source |
|---|---|---|---|---|---|---|---|
| Line clock, setup at ss_100C_1v60 | 12.86 ns (FEC grade 12.00 ns), 0.39 ns uncertainty, 5% OCV | WNS +0.947 ns (TNS 0) | +0.947 ns | +0.946 ns | +1.860 ns (registers +2.071 ns) | +1.000 ns (registers +1.211 ns) | sign-off, slack |
| Hold at every corner | 0.05 ns uncertainty | +0.064 ns at ff (scan_in[12]) | +0.064 ns | +0.065 ns | +0.116 ns at ff | +0.116 ns at ff | sign-off, slack |
| Paths that the metal fix changes | not negative at ss and ff | - | - | setup +0.940 ns, hold +0.222 ns | - | - | own check (`check-metal-slack`) |
| Recovery and removal | not negative | +2.172 and +0.216 ns | the same | the same | +3.249 and +0.435 ns | +2.389 and +0.435 ns | sign-off, slack |
| SerDes data and interpolator code | against the clock pin: 40% (5.144 ns) in the base, 50% (6.43 ns) in the others, 6.43 ns at the FEC grade | +2.798 ns | +1.512 ns | +1.512 ns | +1.860 ns | +1.000 ns | sign-off, slack |
| Configuration streams, marker bus | 45% and 35% (FEC grade: 45% and 4.5 ns); marker pins on the south edge's east 400 um after the base | met, marker east | met, marker south | met, marker south | met, marker south | met, marker south | sign-off, slack; own floorplan and LEF checks |
| Line-clock insertion delay | 3.5 ns or less at ss_100C_1v60 (aim 3.0) | 3.047 ns latest | 3.047 ns (tree frozen) | 3.047 ns (tree and wiring frozen) | 3.137 ns | the same tree | own clock check |
| Line-clock skew | 0.6 ns or less | 0.462 ns | 0.462 ns | 0.462 ns | 0.446 ns | the same | own clock check |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 132.8 ps | 132.8 ps | 132.8 ps | 126.1 ps | 126.1 ps | sign-off, clocks |
| Slew and capacitance limits | the libraries' and the SDC's | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | sign-off, electrical |
| Logic power on the sustained workload | 43.0 mW or less at tt_025C_1v80 | 38.00 mW | 38.00 mW | 38.01 mW | 39.06 mW | 41.76 mW | sign-off, power and goals |
| Static IR drop per rail | 3%, SRAMs at 6 mW (FEC grade 6.5 mW) | 1.06% (19.1 mV) on VPWR | the same | the same | 0.52% (9.3 mV) on VPWR | 0.56% (10.0 mV) on VPWR | sign-off, ir |
| Outline | base: 46% in a 5:1 strip, die at most 5,150,000 um2; compact: release 1.4's, die at most 4,500,000 um2 | 5,030.1 x 1,006.4 um core, 5,126,379 um2 die | the same | the same | 2,952.74 x 1,476.96 um core, 4,406,893 um2 die, pins as in release 1.4 | the same layout | own floorplan and fixed-pin checks; sign-off, goals |
| Spare cells | about 2% of the cells, by a rule from a dry run | 828 spares and 40 ties in 40 groups | the same | 56 used (44 logic, 12 buffers), 732 left | 780 spares and 40 ties in 40 groups | the same | own spare checks; runs D2, SP2, F2 |
| Spare pin access | every signal pin of a free spare reachable | 0 of 1,926 pins shut in | 0 of 1,926 | - | 0 of 1,800 | the same | own check (`check-spare-access`) |
| IR feed points | at both ends of every met5 strap | 20 points on each rail's 10 straps | the same | the same | 30 points on each rail's 15 straps, release 1.4's | the same | own check (`check-power-sources`) |
| Global-route overflow | base: no rise over 40 tracks (aim 27); compact: 0 | **40 tracks** (aim open) | routes only touched nets | routes only changed nets | **2 tracks** (open) | the same layout | router's report |
| Signal layers | met1 to met4 | met1 to met4, 0 routing violations | the same | the same | the same | the same | sign-off, routing |
| Throughput | 2,488 Mb/s of line data (FEC grade 2,666 Mb/s) | 2,488.34 Mb/s | the same | the same | 2,488.34 Mb/s | 2,666.67 Mb/s | sign-off, bench |
| DRC, LVS | no marker | clean | clean | clean | clean | clean | sign-off, drc and lvs |
| ECO change | clock tree, logic, outline and SRAM places kept; at most 3% of instances touched | - | 16 of 36,350 instances moved (0.04%) | - | - | - | sign-off, frozen; own ECO checks |
| Metal-fix change | base layers, clock tree, ports, pins, pin order, outline, via4 and met5 kept; no cell added, moved, resized or removed | - | - | 0 changes to every frozen item; 100 nets routed again; clock networks equal to the ECO's | - | - | sign-off, frozen; own metal-fix checks |
| The derivative's RTL | equal to release 1.4's, sequentially from reset | - | - | - | `tone_nco` equal from reset (own patch empty), both proofs | the same RTL | own check (`check-compact-rtl`) |
| Counters against their marker words | the specification's timing | **listed miss** (erratum) | **listed miss** (erratum) | passes | passes at 12.86 ns | passes at 12.00 ns | own check (`check-counter-timing`) |
| Verification | coverage, mutants (85% and 70%) | 99.86% of lines, 98.34% of branches; mutants 90% and 90% | the same | 99.86% and 98.35%; 90% and 90% | 99.86% and 98.35%; 90% and 90% | the same | sign-off, coverage and mutants |
| Broken copies of the design | each fails its named bench run | 27 of 27 fail | (the base's RTL) | 10 of 10 fail at 12.86 ns | (the metal fix's RTL) | 9 of the 10 run at 12.00 ns too, and fail | own check (`test-bench-faults`) |
| SRAM capture enable tied to 1 | equal to the wrapper where the design reads it | proved in the line domain | (the base's RTL) | proved | (the metal fix's RTL) | (the same RTL) | own check (`check-capture-enable`) |

The base and ECO revisions count B1 and B2 errors at the error frame's
start, an erratum of their frozen RTL (interface specification, section
Errata). The metal fix and the derivative count on the marker words and
read 1 in INFO[7:4].

## Status

All five levels are signed off: SIGNOFF PASS in run R8 and in its release
bars, with every own check passing but `check-counter-timing` on the base
and ECO revisions, the erratum's listed miss, so `make signoff` exits 1.

Open (`signoff/pending`):
- The testbench's remaining weaknesses, each in `signoff/pending` and in
  doc/verification.rst, section Open items: clears at a commit, stop or
  start not read by cycle; a STATUS[0] alone that clears up to about 20
  line cycles late after a stop (no read reaches its first cycle); NDF
  values 0, 400 and 700 only, and no specified cycle for the pointer
  counters; a time-out case that rests on the command FIFO's depth; the
  model's self-check run by hand; the capture-enable proof's packet rule,
  assumed on the register bank's state.
- Global-route overflow: 40 tracks on the base against the aim of 27, and
  2 on the derivative against its target of 0, detailed routing clean on
  both (runs/spares_sp2.rst, runs/compact_f2.rst).
- The line-clock insertion delay misses its 3.0 ns aim by 0.047 ns on the
  base and 0.137 ns on the derivative, under the 3.5 ns limit.
- The base's hold margin, +0.064 ns at ff on `scan_in[12]`, is unchanged.
- The counter erratum of the base and ECO revisions, above.
- The FEC grade's worst path, `serdes_data[0]` (+1.000 ns), is where a
  later speed job would start: its `sdfrtp_1` takes 1.0 ns from clock to
  Q behind 0.90 ns of clock balance pads. Setup reaches zero at about
  11.0 ns (`make compact-headroom`).

Closed: the specification and the design review's cases, the reference
model, the RTL of every revision, the constraints of every revision and
grade, the flow to GDS for both outlines, the ECO and metal-fix stages,
the hand-off views, power at both grades, and CI. Release 1.7 closed the
five testbench weaknesses that release 1.6 listed (a limit bit or the
bit-error counter one cycle early, a stop slower than its bound,
PTR_PERIOD 1 and 2, the SRAM wrapper's capture enable) and the review's
cases I1 to I5, each held by a broken copy that the bench fails or, for
the capture enable, by a proof. The testbench is described in
doc/verification.rst, and this release's records are runs T2 and R8.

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
checks. It took 79 minutes on this machine's 15 cores in run R8 (128 in
run R7, on a busier machine) and leaves `build/signoff_ended`, after which
`make release` runs the five release bars. `SIGNOFF_FLAGS=--record`
renews runs/signoff.csv.

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS is the only sign-off, the sky130A kit in `$PDK_ROOT`, the
OpenROAD flow's sky130hd platform in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys and SBY. The synthesis, place-and-route, simulation and equivalence tools,
their versions and which of them runs each step are in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review, verification and integration notes, and the releases |
| `rtl/` | the RTL, one module per file |
| `eco/` | the metal fix's patches to the RTL, testbench and model, its ECO script and design file; the derivative's design files and pin table |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench and its SRAM macro model |
| `constraints/` | the SDC of each mode, for each revision and the FEC grade |
| `flow/` | the Tcl flow and stage scripts, the ECO and metal-fix stages, our own checks and the broken copies that the testbench must fail |
| `tools/` | everything that names the team's four tools |
| `signoff/` | the sign-off configurations, the locked limits, the feed points and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and the pictures |
| `scripts/` | the quarter-wave table's generator, the clock-power table and the FEC grade's headroom |
| `tests/` | the broken copies that our own checks and the testbench must fail |
