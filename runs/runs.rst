Runs
====

One row per run that decided something. Slack is in ns at ss_100C_1v60
(setup) and the worse of ss_100C_1v60 and ff_n40C_1v95 (hold), on
estimated wires before routing and extracted wires after it. Overflow is in
global-route tracks, DRC counts the router's markers and the KLayout deck's,
and area is the standard-cell area in um2 without the macros.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 8 8 10 8 12 12

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - synthesis, TONES 1 to 3
     - met by estimate
     - 0
     - not timed
     - -
     - -
     - 261,063 / 289,724 / 317,493
     - synth_tones.rst
   * - P1
     - placement and global route, TONES 2
     - +1.225
     - 0
     - +0.115
     - 69
     - -
     - 350,712
     - place_p1.rst
   * - P2
     - routed, GDS and views, TONES 3
     - +0.448
     - 0
     - +0.010
     - 40
     - 0
     - 400,896
     - layout_p2.rst
   * - F1
     - whole sign-off, SIGNOFF PASS; own clock check fails
     - +0.650
     - 0
     - +0.134
     - 26
     - 0
     - 400,713
     - signoff_f1.rst
   * - F2
     - make signoff on F1's layout, SIGNOFF PASS with record; own clock check fails
     - +0.650
     - 0
     - +0.134
     - 26
     - 0
     - 400,713
     - signoff_f1.rst
   * - C1
     - clock tree with gates at the leaves, routed
     - not recorded
     - 0
     - not recorded
     - 32
     - 0
     - not recorded
     - clock_c1.rst
   * - C2
     - C1 tree on the G1 placement, routed
     - +0.586 at global route
     - 0
     - not recorded
     - 16
     - 0
     - not recorded
     - clock_c1.rst, route_g1.rst
   * - G1
     - global route, overflow and placement study on C2
     - +0.175 to +0.621
     - 0
     - not recorded
     - 11 to 19
     - -
     - not recorded
     - route_g1.rst
   * - C3
     - south tree regions in quarter columns, routed
     - +0.519
     - 0
     - +0.136
     - 9
     - 0
     - not recorded
     - clock_c1.rst
   * - F3
     - whole sign-off of C3, SIGNOFF FAIL (clock-pin slew, record)
     - +0.765
     - 0
     - +0.110
     - 9
     - 0
     - 397,320
     - signoff_r1.rst
   * - C4
     - gate clusters of 8 within 80 um for the clock-pin slew, routed
     - +0.587
     - 0
     - +0.095
     - 13
     - 0
     - 416,482
     - clock_c1.rst
   * - E1
     - ECO revision on C4's layout, routed
     - +0.587 (SerDes outputs +1.347 at 50%)
     - 0
     - +0.095
     - -
     - 0
     - 416,482
     - eco_e1.rst
   * - R1
     - make signoff from a clean checkout of 13a1f4a, both revisions
       SIGNOFF PASS with record
     - +0.587
     - 0
     - +0.095
     - 13
     - 0
     - 416,482
     - signoff_r1.rst
   * - R1 release
     - make release on R1's build: signoff run --release, both revisions
       SIGNOFF PASS
     - +0.587
     - 0
     - +0.095
     - 13
     - 0
     - 416,482
     - signoff_r1.rst
   * - L0
     - clock power of R1 by unit, word and clock-cell level, no new layout
     - -
     - -
     - -
     - -
     - -
     - -
     - power_l0.rst
   * - L1a
     - clock gates of 122ec63 with trees behind the control clock's gates,
       routed; port skew of ctrl_clk 0.668 ns (limit 0.6)
     - +0.379
     - 0
     - +0.112
     - not recorded
     - 0
     - not recorded
     - power_l1.rst
   * - L1
     - leaf copies on the control clock and shared generator copies
       (feeb7eb), routed; logic power 36.71 mW
     - +0.932
     - 0
     - +0.123
     - 118
     - 0
     - 426,610
     - power_l1.rst
   * - F4
     - whole sign-off of L1, SIGNOFF FAIL (FIFO crossing entry, record)
     - +0.932
     - 0
     - +0.123
     - 118
     - 0
     - 426,610
     - power_l2.rst
   * - L2
     - scan_en as the gates' test enable, pads ahead of early gate copies
       (de3cf8a), routed; logic power 37.50 mW, skew 0.472 ns
     - +1.334
     - 0
     - +0.063
     - 27
     - 0
     - not recorded
     - power_l2.rst
   * - R2
     - make signoff from a clean checkout of f9c7e0e, both revisions
       SIGNOFF PASS with record; logic power 37.50 mW
     - +1.334
     - 0
     - +0.063
     - 27
     - 0
     - 430,244
     - signoff_r2.rst
   * - R2 release
     - make release on R2's build: signoff run --release, both revisions
       SIGNOFF PASS
     - +1.334
     - 0
     - +0.063
     - 27
     - 0
     - 430,244
     - signoff_r2.rst
   * - D1
     - dry run of release 1.2's metal fix on release 1.1's ECO database:
       49 spare gates, 34 at the register bank
     - -
     - -
     - -
     - -
     - -
     - -
     - metal_d1.rst
   * - M1
     - metal fix on the ECO revision of this session's bases, tries 1 to
       13; setup met, slew and capacitance at ss still over on 17 spare
       pins
     - +0.157 (flow)
     - 0
     - +0.114 (flow)
     - -
     - 0
     - -
     - metal_m1.rst
   * - SP1
     - spare cells in the base, 40 groups (720 spares, 40 ties), routed
     - +1.352
     - 0
     - +0.110
     - 40
     - 0
     - 437,146
     - spares_sp1.rst
   * - R3
     - make signoff from a clean checkout of ab012a0, the metal fix's
       sign-off again at 142c25b: base and ECO SIGNOFF PASS, metal fix
       SIGNOFF OPEN (electrical at ss)
     - +1.352 (metal fix +0.555)
     - 0
     - +0.110
     - 40
     - 0
     - 437,146
     - signoff_r3.rst
   * - R3 release
     - make release on R3's build: base and ECO SIGNOFF PASS, metal fix
       SIGNOFF FAIL on electrical
     - +1.352 (metal fix +0.555)
     - 0
     - +0.110
     - 40
     - 0
     - 437,146
     - signoff_r3.rst
   * - D2
     - release 1.3's metal-fix stage on release 1.2's ECO database, dry run
       through spare choice and buffering: 43 logic spares and 16 buffers,
       one tap without a buffer in reach on the first patch
     - not timed
     - -
     - -
     - -
     - -
     - -
     - metal_d2.rst
   * - SP2
     - base with the corrected spare mix (828 spares, 40 ties) and held
       spare outputs, routed; ECO on it; 0 of 1,926 spare pins shut in
     - +0.947
     - 0
     - +0.064
     - 40
     - 0
     - 438,801
     - spares_sp2.rst
   * - M2
     - metal fix with pin moves and buffers on SP2's ECO: 44 logic spares,
       12 buffers, 100 nets routed, electrical clean
     - +0.946
     - 0
     - +0.065
     - changed nets only
     - 0
     - 438,801
     - metal_m2.rst
   * - R4 try 1
     - make signoff from a clean checkout of 4fea9a8: stopped in the metal
       fix's patch search, four attempts with taps out of buffer reach
     - -
     - -
     - -
     - 40
     - -
     - 438,801
     - signoff_r4.rst
   * - R4
     - make signoff from a clean checkout of 4e22543: base, ECO and metal
       fix SIGNOFF PASS; make release on the same build
     - +0.947 (metal fix +0.946)
     - 0
     - +0.064
     - 40
     - 0
     - 438,801
     - signoff_r4.rst
   * - K1
     - metal fix from the committed ECO script on SP2's ECO, after two
       patch searches that wrote the same script and final DEF; slack,
       electrical, frozen and equiv pass
     - +0.946
     - 0
     - +0.065
     - changed nets only
     - not run
     - 438,801
     - metal_k1.rst
   * - C1 try a
     - compact derivative, first floorplan, to the routed layout (slack,
       electrical, clocks, IR)
     - +0.290
     - 0
     - +0.122
     - 10
     - 0
     - -
     - compact_c1.rst
   * - C1 tries b to h
     - compact derivative, global route: density, regions, routability,
       a soft strip; try g kept
     - -4.564 to +0.655 at global route
     - -
     - -
     - 2 to 31,236 (g: 4)
     - -
     - -
     - compact_c1.rst
   * - C2
     - compact derivative, final layout: sign-off all passed but record;
       own checks after three check fixes
     - +0.711
     - 0
     - +0.127
     - 4
     - 0
     - 437,114
     - compact_c2.rst
   * - R5
     - make signoff from a clean checkout of e3daa31: base, ECO, metal fix
       and compact derivative SIGNOFF PASS; make release on the same build
     - +0.947 (metal fix +0.946, compact +0.711)
     - 0
     - +0.064 (compact +0.127)
     - 40 (compact 4)
     - 0
     - 438,801 (compact 437,114)
     - signoff_r5.rst
   * - F1
     - compact derivative at 12.00 ns: release 1.4's layout timed there,
       then laid out again on release 1.4's floorplan and RTL
     - -0.149 on 1.4's layout; +0.795 laid out again
     - 0
     - +0.110
     - 11
     - 0
     - 489,370 by the flow's area report, which reads F2's kept layout (451,030 at sign-off) as 490,124
     - compact_f1.rst
   * - F2
     - thirteen floorplan and clock tries at 12.00 ns; kept: a taller
       middle band, release 1.4's west pins, four south taps
     - +1.000 (SerDes output; registers +1.211)
     - 0
     - +0.116
     - 2 (tries 1 to 2,325)
     - 0
     - 451,030
     - compact_f2.rst
   * - R6
     - make signoff from a clean checkout of e28f0c7: five levels SIGNOFF
       PASS (the derivative at 12.00 and 12.86 ns on one layout); one make
       release of all five bars on the same build
     - +0.947 (compact +1.000 at 12.00 ns, +1.860 at 12.86 ns)
     - 0
     - +0.064 (compact +0.116)
     - 40 (compact 2)
     - 0
     - 438,801 (compact 451,030)
     - signoff_r6.rst
   * - T1
     - the testbench of release 1.6 on the sources: bench at 12.86 and
       12.00 ns, coverage, mutants at two seeds on the base and the metal
       fix, 17 broken copies; no layout
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_t1.rst
   * - R7
     - make signoff from a clean checkout of ad6c94d: five levels SIGNOFF
       PASS, every own check passing but the erratum's listed miss, the
       17 broken copies included; one make release of all five bars on
       the same build; layouts byte-equal to R6's
     - +0.947 (compact +1.000 at 12.00 ns, +1.860 at 12.86 ns)
     - 0
     - +0.064 (compact +0.116)
     - 40 (compact 2)
     - 0
     - 438,801 (compact 451,030)
     - signoff_r7.rst
   * - T2
     - the testbench of release 1.7 on the sources: bench at 12.86 and
       12.00 ns, coverage, mutants at two seeds on the base and the metal
       fix, 37 broken copies, capture-enable proofs; no layout
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_t2.rst
   * - R8
     - make signoff from a clean checkout of 2593118: five levels SIGNOFF
       PASS, every own check passing but the erratum's listed miss, the
       37 broken copies and the capture-enable proofs included; one make
       release of all five bars on the same build; layouts byte-equal to
       R7's
     - +0.947 (compact +1.000 at 12.00 ns, +1.860 at 12.86 ns)
     - 0
     - +0.064 (compact +0.116)
     - 40 (compact 2)
     - 0
     - 438,801 (compact 451,030)
     - signoff_r8.rst
   * - R9
     - make signoff from a clean checkout of 5922528 (release 1.8), its
       ECO and metal-fix targets side by side once the base's sign-off had
       ended: five levels SIGNOFF PASS, every own check passing but the
       erratum's listed miss; every level laid out again under the SRAM
       pin margins, the metal fix from a new ECO script; no release bars
     - +1.239 (compact +0.927 at 12.00 ns, +1.787 at 12.86 ns)
     - 0
     - +0.107 (compact +0.067)
     - 17 (compact 4)
     - 0
     - 439,197 (compact 453,854)
     - signoff_r9.rst
   * - R10
     - make signoff from a clean checkout of 802bfcb (release 1.9), five
       sign-offs side by side: base, ECO and compact SIGNOFF PASS, every
       own check passing but the erratum's listed miss; the metal fix's
       sign-off killed for memory and the FEC grade's stopped, so neither
       is signed off; metal fix from a new ECO script, derivative laid out
       again
     - +1.239 (compact +1.829 at 12.86 ns; +0.969 at 12.00 ns, partial)
     - 0
     - +0.107 (compact +0.076)
     - 17 (compact 2)
     - 0
     - 439,197 (compact not read)
     - signoff_r10.rst
   * - R11
     - make signoff from a clean checkout of ae20b12 (release 1.10), at
       most three sign-offs at once: SIGNOFF PASS at all five levels,
       every own check passing but the erratum's listed miss; every
       layout byte-equal to run R10's; make release passed all five bars
     - +1.239 (metal fix +1.234; compact +1.829 at 12.86 ns and +0.969
       at 12.00 ns)
     - 0
     - +0.107 (compact +0.076)
     - 17 (compact 2)
     - 0
     - 439,197 (compact 450,107)
     - signoff_r11.rst
   * - D3
     - patch search of the metal fix's form of the profile-read mend on
       run R11's ECO database: 51 registers changed, 230 gates mapped to
       714 spare gates (328 NAND2) against 141 NAND2 spares; no patch
     - -
     - -
     - -
     - -
     - -
     - -
     - metal_d3.rst
   * - M3
     - metal fix with the FRAME_COUNT mend from a new ECO script on run
       R11's ECO database: 71 logic spares, 29 buffers, 168 nets routed
       again; slack, electrical and frozen pass
     - +1.215
     - 0
     - +0.107
     - changed nets only
     - not run
     - 439,197
     - metal_m3.rst
   * - R12 try 1
     - make signoff from a clean checkout of 8639e95: five levels SIGNOFF
       PASS, but our check-compact-rtl failed on frame_seq, still listed as
       changed on purpose in the derivative
     - +1.239 (metal fix +1.215; compact +1.829 at 12.86 ns and +0.969
       at 12.00 ns)
     - 0
     - +0.107 (compact +0.076)
     - 17 (compact 2)
     - 0
     - 439,197 (compact 450,107)
     - signoff_r12.rst
   * - R12
     - make signoff from a clean checkout of 16ad03a (release 1.11):
       SIGNOFF PASS at all five levels, every own check passing but the
       erratum's listed miss; base, ECO and compact layouts byte-equal to
       run R11's, the metal fix's to run M3's; make release passed all five
       bars
     - +1.239 (metal fix +1.215; compact +1.829 at 12.86 ns and +0.969
       at 12.00 ns)
     - 0
     - +0.107 (compact +0.076)
     - 17 (compact 2)
     - 0
     - 439,197 (compact 450,107)
     - signoff_r12.rst
