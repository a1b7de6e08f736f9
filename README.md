# Semeru-JTG

Semeru-JTG is the OC-48 jitter and wander tolerance generator of a SONET/SDH
test-set ASIC. It builds STS-48 frames from overhead templates and a PRBS-31
payload, delays the line data through a 1,024-word buffer whose read point
follows a phase word made of three sinusoidal tones and a played-back
profile, and sends one 4x-oversampled 128-bit word per line clock to the
transmit SerDes, at 77.76 MHz, or up to 83.33 MHz in the compact derivative's
FEC-rate grade. It is one flat partition, `semeru_jtg`, in sky130hd, with
seven 512x32 SRAMs.

![Routed layout of the compact derivative, release 1.5's layout, unchanged in 1.6](runs/pictures/compact_fec_final.png)

Release 1.6 is commit ad6c94d, the state of run R7, which built all five
levels from a clean checkout of it with an empty build folder, ran the
sign-off and every own check of ours in one `make signoff` (all passed but
the erratum's listed miss below), and then every release bar on that build
in one `make release`. The commits after it add
records, notes and one row of the pending list only. Release 1.6 changes the testbench, the reference
model, the metal fix's patches to them and the macros' simulation model,
and no RTL, constraint, setting or layout: every level's final DEF and
synthesized netlist are byte-equal to run R6's.

What the testbench now checks that it did not in release 1.5
(doc/verification.rst, runs/bench_t1.rst):

- Reads of STATUS and the error counters are dated in the line domain,
  from the header's transfer edge to two line cycles and, by a bit-error
  counter that counts every word, to one. The B1, B2, B3 and bit-error
  counters are read in their own cycle and the one before, on each
  revision at its own timing (the erratum's on base and ECO), and the four
  limit bits in the word where they rise. A count one cycle late fails.
- A stop must bring the outputs to zero within 24 line cycles of the
  GEN_CTRL write's transfer edge, and STATUS and PRF_POSITION must read
  exactly 0 after it.
- `tones` sets amplitude bits 22 and 23, each tone alone and all three,
  with the profile at zero and at its extremes, and counts the compared
  words that the clamp does not hide.
- `errors` and `profile` write every field at its top bit over a small low
  part, and the values that act as others (PTR_PERIOD 0 to 3, PTR_EXTRA 0,
  BIT_ERR below 32, PRF_HOLD_UNIT 0).
- The testbench's own SRAM model garbles a port 1 read of the word that
  port 0 writes in the same cycle, in the bench and the gate simulation.
- 17 broken copies of the design, each a script on a copy of the sources,
  must fail a named run (`make test-bench-faults`, in `make signoff` and in
  CI). Release 1.5's testbench passed 15 of them.

The interface specification now gives the register bank's read timing,
the stop's deadline and what STATUS and PRF_POSITION read after it, and
every field's full range (sections Read timing, Start and stop, and
Registers).

Release 1.5 is commit e28f0c7 (run R6), which added the compact
derivative's FEC-rate grade: one layout and one mask set, signed off as
`semeru_jtg-compact-fec` with the line clock at 12.00 ns and as
`semeru_jtg-compact` at 77.76 MHz (plan, section FEC-rate speed grade). The
derivative's outline, pins and feed points are release 1.4's, held by `make
check-fixed-pins`. Its layouts build from e28f0c7. The metal fix's slack
test fails there, since its broken-copy generator missed an indented line,
and passes from 53602ee on, whose layouts and sources are the same. Its
worst setup slack at ss_100C_1v60 is +1.000 ns at 12.00 ns, on the SerDes
output `serdes_data[0]`, whose 6.43 ns budget counts from the clock pin,
and +1.211 ns between registers. Timed again at shorter periods it reads
-0.001 ns at 11.00 ns, so setup would reach zero at about 11.0 ns,
90.9 MHz (`make compact-headroom`). A later speed job would start at that
path: its flop, an `sdfrtp_1`, drives 37.8 fF with 1.0 ns from clock to
Q, behind 0.90 ns of clock balance pads.

Release 1.4 is commit e3daa31 (run R5), release 1.3 is commit 4e22543 (run
R4), release 1.2 is commit 142c25b (run R3), release 1.1 is commit f9c7e0e
(run R2) and release 1.0 is commit 13a1f4a (run R1). Each builds from its
own checkout with `make signoff`. Run R6 rebuilt release 1.4's base, ECO
and metal fix byte-equal to run R5's, and a clean checkout of e3daa31 built
its derivative byte-equal to run R5's. Run R5 showed release 1.3's base,
ECO and metal fix byte-equal to run R4's, release 1.3 showed two clean
builds of 142c25b byte-equal to each other in the base's and the ECO's
final DEF and the synthesized netlist, release 1.2 the same for f9c7e0e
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

Figures come from run R7 (runs/signoff_r7.rst): the whole sign-off of each
level and our own checks, on the layouts that `make signoff` built from
commit ad6c94d. Every level's final DEF and synthesized netlist are
byte-equal to run R6's, and the base, ECO and metal-fix layouts to runs
R5's and R4's too, so the layout figures are run R6's as well. The
derivative's layout is one for both grades, release 1.5's; release 1.4's
had setup +0.711 ns, SerDes +1.754 ns, insertion 3.115 ns and 4 tracks of
overflow.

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
| Verification | coverage, mutants (85% and 70%) | 99.86% of lines, 98.01% of branches; mutants 90% and 90% | the same | 99.86% and 98.02%; 90% and 90% | 99.86% and 98.02%; 90% and 90% | the same | sign-off, coverage and mutants |
| Broken copies of the design | each fails its named bench run | 10 of 10 fail | (the base's RTL) | 7 of 7 fail at 12.86 ns | (the metal fix's RTL) | 6 of the 7 run at 12.00 ns too, and fail | own check (`test-bench-faults`) |

## Status

**Base revision: signed off.** SIGNOFF PASS in run R7, and our own checks
pass: clock insertion and skew, floorplan and utilization, scan flush
through all 16 chains with the 40 spare flip-flops, four-state reset, the
hand-off views' checks, the B3 limit run of 1,024 error frames, the free
spares' pin access, the strip's feed points and the ten broken copies on
the base's RTL. `check-counter-timing` fails, the listed miss of the
erratum.

**ECO revision: signed off.** SIGNOFF PASS in run R7 with the `frozen`
check, and our own checks pass: the base's checks, clock networks equal to
the base's, 16 instances touched, the seven SRAMs at the base's places and
the free spares' pin access. `check-counter-timing` fails, as on the base.

**Metal-fix revision: signed off.** SIGNOFF PASS in run R7, `frozen` and
`electrical` included, built from the committed ECO script. Our own checks
pass in the same run: clock networks and their wiring equal to the ECO's,
56 spares used at their places with nothing else moved or resized, 732
left by region, 100 nets changed with none on a clock, supply, met5 or
via4, the changed logic's slack at both corners with its slack test, the
ECO script's own test, the hand-off views and their checks, scan flush,
four-state reset, `check-counter-timing-metal`, and the seven broken
copies on the metal fix's RTL.

**Compact derivative, both grades: signed off.** SIGNOFF PASS in run R7 for
`semeru_jtg-compact-fec` and `semeru_jtg-compact` on the same GDS, DEF and
netlist, each with its own design file, constraints and limits. Our own
checks pass: clock insertion and skew, floorplan on the derivative's
settings, the outline and every pin shape against release 1.4's, scan
chains and scan flush, four-state reset, the hand-off views' checks under
each grade's SDC views, the feed points, the free spares' pin access, the
B3 limit run and `check-counter-timing` at 12.86 ns and 12.00 ns, and
`check-compact-rtl`, which proves `tone_nco` equal to release 1.4's from
reset twice (the open prover on the RTL, closed by induction, and the
equivalence check on its synthesized netlist) and fails a copy with
amplitude bit 23 dropped, which the testbench's `tones` run now fails as
well, at both grades.

**Release bars:** on run R7's build, once `make signoff` had ended, one
`make release` ran all five bars, three side by side and then two, from
13:34 to 14:39 UTC, and each ended in SIGNOFF PASS, the record included
(base 30 passed, ECO 31, metal fix 31, compact derivative at the FEC grade
30 and at 77.76 MHz 30). An earlier `make release` on the same build was
cut short by a full disk after its first three bars (runs/signoff_r7.rst).

Open:
- Global-route overflow of the compact derivative: 2 tracks against the
  target of 0, one at the top of the TB1-TB2 gap and one below PRF's
  south-east corner; detailed routing is clean. Release 1.5 took it from
  11 tracks at its first run to 2 with a taller middle band, after
  thirteen tries (runs/compact_f2.rst, `signoff/pending`); release 1.4's
  seven tries are in runs/compact_c1.rst.
- Global-route overflow of the base: 40 tracks over the adjusted capacity
  in the south band, no rise over release 1.2's 40, but the aim of 27
  (release 1.1) is not met; detailed routing is clean. Not worked on in
  this release (runs/spares_sp2.rst, `signoff/pending`).
- The line-clock insertion delay misses its 3.0 ns aim by 0.047 ns on the
  base and by 0.137 ns on the compact derivative, both under the 3.5 ns
  limit. Four south taps took the derivative's latest tap from 3.074 ns to
  2.977 ns; its middle band's deepest trees, at 2.95 ns, were not cut
  (runs/compact_f2.rst).
- The base's hold margin, +0.064 ns at ff on `scan_in[12]`, is unchanged.
- The B1 and B2 counter erratum of the base and ECO revisions, whose RTL is
  frozen: `check-counter-timing` stays in as their listed miss
  (`signoff/pending`, doc/verification.rst), so `make signoff` exits 1.
- The testbench's remaining weaknesses (`signoff/pending`,
  `testbench_counter_resolution`, and doc/verification.rst, section Open
  items): a read places a lone STATUS[7:4] bit only within two line
  cycles, so a bit one cycle early passes; the bit-error counter that
  dates the other reads is held only to that window; the stop's deadline
  allows the specification's 16 cycles of drain where the RTL takes 2;
  PTR_PERIOD 1 and 2 are written only where no adjustment moves; and the
  SRAM wrapper's capture enable stuck at 1 passes with either macro model.
- The FEC grade's worst path, `serdes_data[0]`, is where a later speed job
  would start (its flop's 1.0 ns from clock to Q and 0.90 ns of clock
  balance pads); nothing in the layouts changed in this release.

Closed: specification and review tables (cases H1 to H7 and J1 to J6 of
this release included), reference model, RTL and the metal-fix patch with
the counter correction, testbench with its dated reads, exact stop,
amplitude steps, fields at their top bits, SRAM collision model and 17
broken copies, coverage and mutants, constraints of
every revision and grade, the flow to GDS for the strip and the compact
derivative, the ECO stage, the metal-fix stage with its committed ECO
script, the feed points of each outline, our own checks, the hand-off views
of all revisions with their checks at both of the derivative's grades, the
logic power goal at both grades, and CI.

Records of release 1.6: runs T1 (the testbench on the sources, its broken
copies and mutant draws) and R7 (runs/bench_t1.rst, signoff_r7.rst).
Release 1.5's records are F1, F2 and R6, release 1.4's C1, C2, K1 and R5.

Pictures: [the derivative's final layout](runs/pictures/compact_fec_final.png),
[its line-clock tree](runs/pictures/compact_fec_clock_tree.png),
[its congestion at global route](runs/pictures/compact_fec_congestion.png)
(the three round spots at the east end of the middle band are the tones'
quarter-wave tables, each a cone of about 650 gates with its wires mostly
among its own cells, run F2),
[at the first layout at 12.00 ns](runs/pictures/compact_fec_congestion_first.png)
and [with the tone tables padded](runs/pictures/compact_fec_congestion_padded_tables.png),
[its spare cells](runs/pictures/compact_fec_spares.png); release 1.4's
derivative: [final layout](runs/pictures/compact_final.png),
[congestion](runs/pictures/compact_congestion.png); run R4's (unchanged in
R5 and R6): [base final layout](runs/pictures/base_final.png),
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
its patched copy, runs the 17 broken copies that the bench must fail
(`make test-bench-faults`), runs the flow through placement with its constraint,
floorplan and scan checks, proves the synthesized netlist equal to the RTL,
runs the early sign-off on the placed layout, and does the same placement
and checks for the compact derivative, with its pins and outline held to
release 1.4's and its early sign-off at the FEC grade (`make ci-compact`).

`make signoff` rebuilds every level from the RTL: the base layout with its
spares to GDS and its hand-off views, the ECO revision on the base's final
database (`make eco-layout`, `make eco-views`), and the metal fix on the
ECO's final database (`make metal-layout`, `make metal-views`), which
synthesizes the patched copy and applies the committed ECO script
`eco/metal/patch.tcl`. The patch search, which proves the new logic with
the equivalence checker, runs only on request: `make metal-patch` renews
the script, and `make metal-search METAL_SEARCH=<folder>` writes a new one
and its layout into a folder of its own (run K1). Beside that chain it
builds the compact derivative once from its own sources (the metal fix's
patched copy with the derivative's own patch, `eco/compact/rtl.patch`,
which is empty in this release) at the FEC grade (`make compact-layout`,
`make compact-views`, which adds the FEC grade's SDC views), signs that
layout off at both grades and runs its own checks (`make compact-checks`),
with that chain's log in `build/compact_chain.log`. It runs the whole
sign-off on each level (`--out build/signoff_full`, `build/signoff_eco`,
`build/signoff_metal`, `build/signoff_compact_fec` and
`build/signoff_compact`) and our own checks, each even when another fails,
so it exits 1 on the counter check's listed miss of the base and ECO
revisions. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. It took
128 minutes on this machine's 15 cores (run R7) and is not
run in CI. It leaves `build/signoff_ended` when it ends, and only then does
`make release` run the release bars of the five levels in one run, three
side by side and then two, on five threads each (66 minutes
in run R7). `make compact-headroom` gives the FEC
grade's worst setup slack at shorter periods, `make pictures` draws a
revision's pictures, `make power-sources` writes an outline's feed points
from its final layout, and `make metal-dry-run-on DRY_RUN_ECO=<folder>`
runs the metal fix's stage through spare choice and buffering on another
ECO database (run D2).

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
| `eco/` | the metal-fix revision's patches to the RTL, testbench and model, its ECO script and its design file; the compact derivative's design files for both grades and release 1.4's pin table (`eco/compact`) |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench and its SRAM macro model |
| `constraints/` | the SDC of each mode, for each revision and the FEC grade |
| `flow/` | the Tcl flow, the block's stage scripts with the compact derivative's settings, the ECO stage (`flow/eco`), the metal-fix stage and its checks (`flow/metal`), our own checks, and the broken copies that the testbench must fail (`flow/bench_faults.mk`, `flow/faults`) |
| `tools/` | everything that names the team's four tools |
| `signoff/` | the sign-off configurations, the locked limits, the feed points of each outline and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the generator of the quarter-wave table, the clock-power table of a sign-off run, and the FEC grade's headroom at shorter periods |
| `tests/` | the broken copies that our own checks and the testbench must fail |
