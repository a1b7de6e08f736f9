Run M2: release 1.3's metal fix, with repeaters and the counter erratum
======================================================================

The metal-fix revision now makes two changes on the ECO revision's final
database: STATUS[7:4] reads limit reached for each group, as in release
1.2, and the B1 and B2 error counters count on their marker words (the
erratum of the base and ECO revisions). The figures come from the build
in this tree at commit 4e22543 with 8 threads (``make metal-layout``,
``make metal-views``), from ``signoff run signoff/metal.toml --only
slack,electrical`` on it, and from our ``check-metal-slack``. Run R4 built
the same patch and spares from a clean checkout (runs/signoff_r4.rst).

Pins moved
----------

The counters' change moves one gate pin each. The stage writes
``reports/pins_moved.txt``::

    pin              old net          new net                      driven by
    _23942_/A2       _01245_          metal_fix__23942__A2         spare_frameseq_01_nand2_1 (sky130_fd_sc_hd__nand2_2)
    _23956_/A2       _01254_          metal_fix__23956__A2         spare_frameseq_01_inv_0 (sky130_fd_sc_hd__inv_2)

``_01245_`` and ``_01254_`` are the NAND of the run flag and the frame
start that enable the B1 and B2 counters and their clock gates (33 pins
each). The spare NAND2 takes the run flag and the B1 word's stage-6 flag
(``u_frame_seq.line_flags[4]``); for B2 the copy is a NAND2 and an inverter
with ``line_flags[5]``. The flags lie about 1,500 um east of the counters,
so each takes a buf_8 behind its flip-flop.

Logic and buffers
-----------------

The STATUS change is 13 gates of the patched netlist on 29 proved inputs,
each read-back bit its old data ORed with a limit-reached term and the
address decode, mapped to 40 gates; with the moves' three that is 44
logic spares. The first patch fitted: its dry run found a buffer within
reach behind every tapped driver that needed one, since each gate that
taps a small driver took a spare within that driver's reach.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Side
     - Inverter
     - NAND2
     - NOR2
   * - Source (limit compares)
     - 8
     - 14
     - 10
   * - Register (read path, counters)
     - 5
     - 6
     - 1

Twelve buffers serve them: four crossing, three relays and five behind old
drivers (three buf_4 and two buf_8).

One net per STATUS bit crosses from the limit compares to the read path,
each driven by a buf_4 of a compare group (``metal_fix_53``, ``62``, ``66``
and ``71``, 3 to 14 um from their drivers). Three relays sit halfway on
new nets whose NOR2 drivers could not take their load. Five old nets take
a buffer behind their driver: the two line flags, the decode inverter
``_11915_``, ``_12149_`` and ``net2130``. One more tapped net,
``_14444_`` (a21oi_2, 40.1 of 76.6 fF), has its new sinks 162 um away but
stays within the margin (60.3 fF), and with no buffer in its stub's reach
it drives them itself. The route left faults beside three spares of
``regbank_04`` on its first try; they were left out and the second try was
clean. 100 nets were routed again.

Slew and capacitance
--------------------

The sign-off's ``electrical`` passes in both modes at every corner, 0 pins
over, where run R3 had 17 slew and 6 capacitance pins over at ss. The
worst pins of the design are SRAM pins (address slew 1.105 ns at ss against
1.5, data-out load 24.12 fF against 27.56). Of the fix's own drivers the
most loaded at ss is a tapped xnor2_1 at 76% of its usable load (30.6 of
40.3 fF, 1.10 ns of slew), then an a21oi_2 at 65% and a spare NOR2 at 61%;
those figures come from a session script on this build's final database
with the max rules, not from the flow.

Slack
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Sign-off setup, ss_100C_1v60
     - +0.946 ns, at ``g_tone[2].u_tone_nco.accumulator_q[47]``
   * - Sign-off hold
     - +0.065 ns
   * - Own check, setup at ss, 1,091 endpoints in the fan-out of the 100
       changed nets
     - +0.940 ns, at ``u_phase_sum.distance_q[10]``
   * - Own check, hold at ff
     - +0.222 ns

The two setup figures differ for two reasons. The own check times only
the endpoints that the changed nets reach, and the sign-off's worst
endpoint, in the tone NCOs, is not among them. And the two extract the
wiring differently: at ``u_phase_sum.distance_q[10]`` a timer session
with the sign-off's SDC and libraries reads +1.08 ns on the sign-off's
parasitics and +0.94 ns on the own check's, which the layout tool
extracts with the max rules. So the own check is 0.14 ns more pessimistic
there, and its figure lies below the sign-off's WNS. Run R3's gap (+0.157
ns own against +0.555 ns) was on the fix's own read path, whose slews of
up to 2 ns lay beyond the Liberty tables; R3's layout is no longer at hand,
so we could not measure how much of that gap came from extraction.

Not checked here
----------------

The patch search is not repeatable run to run: the equivalence checker's
counterexamples vary with its threads, so the search's words and the
patch it finds can differ. Run R4's first try found patches that needed
buffers out of reach four times over and failed; the tap reach in the
spare choice, added then, made the first patch fit here and in R4's
second try. The frozen items, equivalence, bench and the own checks are in
run R4.
