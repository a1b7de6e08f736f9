Run K1: a repeatable patch search for the metal fix
===================================================

The metal fix used to search for its patch on every build. The search's
proofs ran on 8 threads with a 900 s wall budget, and which thread finds a
difference first, and with which witness, rests on timing. The witnesses
become words of the search's simulation, so the nets that the words
nominate, and the patch, could change with the machine's load. Run R4's
first try from a clean checkout failed all four attempts, where a build in
the working tree had fitted. On the same netlists of the ECO revision we saw
2, 4 and 8 threads give three different sets of witnesses, and 2 threads
another order of the differences.

The proofs now run on one thread with a budget of 200 million steps. The
wall budget of 3,600 s stays only as a stop for a run that hangs, and such a
run, like one that uses up its steps, ends the search with no answer. One
thread often names a single difference a run, so the search holds each
register that it knows to change (its data input fed from one new input in
both copies) and takes out each probe that fails before it asks again. The
counterexamples are sorted by point and values. Every layout session of the
fix runs on 8 threads whatever ``THREADS`` says. The search writes the patch
that it chose as an ECO script of odb commands, checks that the script
rebuilds its own database, and ``make metal-patch`` copies it to
``eco/metal/patch.tcl``. The normal build only applies that script, after
checking that every spare that it takes is free and every net that it names
is there, or new where it makes one.

Both searches ran at commit e4a9def on the ECO revision built in this tree
at ``THREADS=8``, the first in ``build/semeru_jtg/metal/patch`` and the
second in ``build/semeru_jtg/metal/patch_2``. The build from the committed
script, our own checks and the sign-off groups ran at commit 99af61f. The
machine was shared with another build throughout (load average 2 to 5 on
15 cores).

Searches
--------

Each search found the four changed registers in two prover calls and the
patch in 11 rounds and 24 calls, of 2.4 to 22.9 million steps and 44 s in
all. The route then found three spares of ``regbank_04`` shut in, as in run
M2, and the second choice routed::

    Patch: prover call 1: 0 probes, 0 registers held: Compare: exit 1, NOT-EQUIVALENT, 4 differences, 11417710 steps, 2.3 s
    Patch: prover call 2: 0 probes, 4 registers held: Compare: exit 0, EQUIVALENT, 0 differences, 22500462 steps, 1.7 s
    Patch: round 11: the new logic on the old nets equals the new netlist's data inputs
    Map: 12 inv, 18 nand2, 11 nor2
    Patch: attempt 1: spares left out: spare_regbank_04_buf_0 spare_regbank_04_nand2_0 spare_regbank_04_nand2_1
    Fix: 56 spares taken (20 nand2, 13 inv, 11 nor2, 2 buf8, 10 buf), 6 old pins on new nets, 100 nets to route
    Patch: ECO script build/semeru_jtg/metal/patch/patch.tcl, attempt 2

The two searches' logs are equal line for line but for the seconds, step
counts included, and so are their scripts and layouts::

    $ cmp build/semeru_jtg/metal/patch/patch.tcl build/semeru_jtg/metal/patch_2/patch.tcl && echo identical
    identical
    $ cmp build/semeru_jtg/metal/patch/layout/6_final.def build/semeru_jtg/metal/patch_2/layout/6_final.def && echo identical
    identical

``5_1_patch.def``, ``5_2_route.def`` and ``final.def`` were equal as well.
One search took 10 min 0 s (the second 10 min 33 s): 31 s for the ECO
netlist, the moves, the loads and the reach table, 6 min 33 s for the patch,
and 3 min for the dry run, the two choices and their routes, and the final
database.

Build from the committed script
-------------------------------

``make metal-layout`` applied ``eco/metal/patch.tcl`` and built the final
layout, GDS and picture in 2 min 50 s::

    Fix: eco/metal/patch.tcl: 564 commands, 56 spares, 56 nets made, 62 instances in all; every spare free and every net in place

Its ``6_final.def`` and ``final.def`` are byte-equal to both searches' and
to run R4's clean build of 4e22543, and so are its changed
nets. The base and ECO revisions built here are byte-equal to run R4's too:

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - ECO
   * - ``final.def``
     - equal
     - equal
   * - ``6_final.def``
     - equal
     - equal
   * - ``synth/semeru_jtg.v``
     - equal
     - none in either build (the ECO revision keeps the base's netlist)
   * - ``views/semeru_jtg.v``
     - equal
     - equal

Checks
------

``make metal-own-checks`` passed every check and every broken copy, the new
one included::

    Check: clock networks and their wiring equal those of the ECO
    Check: 56 spares used, each at its place, orientation and master in the ECO; every other instance as in the ECO
    Check: 732 of 828 spares left unused, by region and type in build/semeru_jtg/metal/checks/spares_left.txt
    Check: 100 nets changed (limit 200), none a clock or supply net or on met5 or via4
    Check: ss_100C_1v60: worst setup slack 0.940 ns at u_phase_sum.distance_q[10]$_DFFE_PP0P_/D
    Check: ff_n40C_1v95: worst hold slack 0.222 ns at u_reg_bank.error_active_q[157]$_DFFE_PP0P_/D
    Fix: FAIL spare spare_frameseq_01_nand2_1 (line 7 of eco/metal/patch.tcl) is already used in the ECO database
    Fix: FAIL net net3082 (line 11 of eco/metal/patch.tcl) is not in the ECO database
    Check: the ECO script's inputs check fails the copy with a spare in use and a net renamed

``make check-counter-timing-metal`` passed (``Check: every error counter
counts at its marker word``). The sign-off has no group called
``equivalence``, so its check ``equiv`` stood in:
``signoff run signoff/metal.toml --only slack,electrical,frozen,equiv
--out build/signoff_k1`` ended in SIGNOFF PARTIAL with all four passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Lines from the report
   * - slack
     - setup/func/ss_100C_1v60 +0.94621 ns, ``g_tone[2].u_tone_nco``;
       hold/func/ff_n40C_1v95 +0.064862 ns from ``scan_in[12]``
   * - electrical
     - 19 of 19 items, 0 pins over at every corner and mode; worst
       ``u_prf.u_macro/addr0[0]`` 1.101 ns (at most 1.5) and
       ``u_tb1.u_macro/dout0[11]`` 24.12 fF (at most 27.56) at ss
   * - frozen
     - 0 changes to each of the 8 items
   * - equiv
     - 6,807 of 6,807 registers and 184 of 184 outputs proved equal to the
       synthesized netlist

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R4 (4e22543)
     - Run K1
   * - Prover threads; budget
     - 8; 900 s of wall time
     - 1; 200 million steps, 3,600 s only as a stop
   * - Patch in a metal-fix build
     - searched again on every build
     - applied from ``eco/metal/patch.tcl``
   * - Two searches on one ECO database
     - the patch could differ; the first try failed four attempts
     - equal scripts and byte-equal final DEFs
   * - Patch search
     - 4 min 32 s for the patch, within the build
     - 6 min 33 s for the patch, 10 min 0 s in all, on request
   * - Metal fix from the ECO database to its final database
     - 8 min 32 s, search included
     - 1 min 49 s (2 min 50 s with GDS and picture)
   * - Spares used; nets changed
     - 56 (44 logic, 12 buffers); 100
     - the same spares; 100
   * - Setup and hold (sign-off)
     - +0.94621, +0.064862 ns
     - +0.94621, +0.064862 ns

Not checked
-----------

The whole sign-off was not run, nor ``metal-views``, ``metal-checks`` or
CI. The eqcheck pages that its help names under ``share/eqcheck`` are not
installed on this machine, so what ``budget_steps`` counts was learned from
its help and from tries: a 1,000-step budget ended in exit 2, while 2
million did not stop a call of 11.4 million steps. The run-to-run change at
8 threads under load was not reproduced (two 8-thread calls in a row gave
the same witnesses), only the change between thread counts.
Both searches read the same synthesis of the patched RTL, and whether
synthesis gives the same netlist at other thread counts was not tried.
