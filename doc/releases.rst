Releases
========

Each release of Semeru-JTG is one commit. From a clean checkout of that
commit with an empty build folder, ``make signoff`` built every level that
the release delivers and ran the sign-off command and our own checks on
each. Up to release 1.7, ``make release`` then ran the release bars on
the same build. For releases 1.8 and 1.9 the release bars were not run;
for releases 1.10 and 1.11 they ran and passed.
The run records are under runs/ (their table is runs/runs.rst).

.. list-table::
   :header-rows: 1
   :widths: 9 11 8 72

   * - Release
     - Commit
     - Run
     - Levels and what changed
   * - 1.0
     - 13a1f4a
     - R1
     - Base and ECO revisions, the first sign-off of the 5:1 strip with its
       seven SRAMs, scan chains and clock tree. Setup +0.587 ns, hold
       +0.095 ns, 13 tracks of global-route overflow
   * - 1.1
     - f9c7e0e
     - R2
     - Clock gating of both clocks, with leaf copies on the control clock
       and ``scan_en`` as the gates' test enable. Logic power on the
       workload went from 50.74 mW to 37.50 mW (runs L0 to L2). Overflow
       27 tracks
   * - 1.2
     - 142c25b
     - R3
     - Spare cells in the base (720 spares and 40 ties) and the metal-fix
       revision, which corrects the B1 and B2 counters on the spares. Base
       and ECO signed off; the metal fix's release bar failed on
       electrical at ss on 17 spare pins (run M1)
   * - 1.3
     - 4e22543
     - R4
     - The spare mix corrected from a dry run (828 spares), spare outputs
       held, the metal fix with pin moves and spare buffers from a
       committed ECO script. Three revisions signed off
   * - 1.4
     - e3daa31
     - R5
     - The compact derivative, a squarer outline of 4,406,893 um2 on the
       metal fix's RTL, with its own floorplan, pins and feed points. Four
       levels signed off
   * - 1.5
     - e28f0c7
     - R6
     - The derivative's FEC-rate grade: one layout, laid out again at
       12.00 ns, signed off as ``semeru_jtg-compact-fec`` and as
       ``semeru_jtg-compact`` at 77.76 MHz. Five levels signed off
   * - 1.6
     - ad6c94d
     - R7
     - Testbench only: reads dated in the line domain, the stop's
       deadline, amplitude bits 22 and 23, fields at their top bits, the
       testbench's own SRAM model and 17 broken copies. Layouts
       byte-equal to run R6's
   * - 1.7
     - 2593118
     - R8
     - Testbench only: the last listed weaknesses of release 1.6 and the
       review's cases I1 to I5, with their broken copies. Layouts
       byte-equal to run R7's
   * - 1.8
     - 5922528
     - R9
     - ABORTED on a line reset in a refused packet (metal fix and
       derivative); FRAME_COUNT from a frame's word 0 and profile entries
       read at most 9 cycles ahead (derivative); setup and hold margins
       at the SRAM pins; the ECO revision's locked SerDes limit; early
       sign-off of every level and the placed netlist's proof in CI; the
       floorplan's aspect test. Every level laid out again; metal fix
       from a new ECO script
   * - 1.9
     - 802bfcb
     - R10
     - POINTER after a stop on a frame's last word (metal fix and
       derivative) and FRAME_COUNT there (derivative). Base and ECO
       layouts byte-equal to run R9's; metal fix from a new ECO script;
       derivative laid out again. Base, ECO and compact signed off; the
       metal fix's and the FEC grade's sign-offs did not finish in run
       R10
   * - 1.10
     - ae20b12
     - R11
     - Release 1.9's sources and layouts (byte-equal), with make signoff
       running at most three sign-offs at once. All five levels signed
       off; all five release bars passed
   * - 1.11
     - 16ad03a
     - R12
     - FRAME_COUNT from a frame's word 0 in the metal fix, from a new ECO
       script (run M3); the profile-read mend does not fit the metal fix's
       spares and stays an erratum there (run D3). Base, ECO and compact
       layouts byte-equal to run R11's. All five levels signed off; all
       five release bars passed

How the older releases build
----------------------------

Every release builds from its own checkout with ``make signoff``, on the
tools of tools/README.rst. What each rebuild showed:

- Run R2 rebuilt release 1.0's layouts from 13a1f4a and found the base's
  and the ECO's final DEF and the synthesized netlist byte-equal to run
  R1's (runs/signoff_r2.rst). Release 1.2 showed the same for f9c7e0e
  against run R2, and release 1.3 showed two clean builds of 142c25b
  byte-equal to each other.
- Run R5 found release 1.3's base, ECO and metal fix byte-equal to run
  R4's. Run R6 rebuilt release 1.4's base, ECO and metal fix byte-equal to
  run R5's, and a clean checkout of e3daa31 built its derivative
  byte-equal to run R5's.
- Release 1.5's layouts build from e28f0c7, but the metal fix's slack test
  fails there, because its broken-copy generator missed an indented line.
  It passes from 53602ee on, whose layouts and sources are the same.
- Runs R7 and R8 left every level's final DEF and synthesized netlist
  byte-equal to the run before (runs/signoff_r7.rst and
  runs/signoff_r8.rst).
- Run R9 laid every level out again; runs/layout_r9.sha256 holds its
  final DEFs' and netlists' digests. Release 1.7's metal-fix script is
  kept as ``eco/metal/patch_release_1_7.tcl``; it applies to release
  1.7's ECO revision, built at commit 2593118. Release 1.8's is kept as
  ``eco/metal/patch_release_1_8.tcl``; it applies to the ECO revision as
  built at commit 5922528, whose layout release 1.9 builds byte-equal,
  but carries no POINTER mend, so it builds only with release 1.8's
  metal-fix RTL. Release 1.10's is kept as
  ``eco/metal/patch_release_1_10.tcl``; it applies to the ECO revision as
  built at commit ae20b12, whose layout release 1.11 builds byte-equal,
  but carries no FRAME_COUNT mend, so it builds only with release 1.10's
  metal-fix RTL.
- ``eco/metal/unused/profile_read_mend.patch`` is the metal fix's form of
  the profile-read mend that run D3 tried and its spares could not carry.
  No build reads it.

Release 1.2's metal fix was not signed off as released. Its layout builds,
but the release bar fails on electrical, which release 1.3 closed.

What each release kept
----------------------

The interface, the register map and the ports are those of release 1.0 in
every revision. The ECO revision moves the marker bus to the south edge,
and the metal fix adds STATUS[7:4] and INFO[7:4] and corrects the counting
cycle of the B1 and B2 counters (interface specification, section
Revisions). From release 1.8 the metal fix also ends a refused packet
ABORTED on a line reset, and the derivative in addition counts FRAME_COUNT
from a frame's word 0 and reads profile entries at most 9 cycles ahead. From
release 1.11 the metal fix counts FRAME_COUNT from a frame's word 0 as
well. The base and ECO revisions keep the B1 and B2 counter erratum, which
their frozen RTL can't lose, as a listed miss of ``make
check-counter-timing``.
