Runs F4 and L2: whole sign-off of L1, the review's test enable and the leaf pads
================================================================================

Run F4
------

The whole sign-off of run L1's layout (``make signoff-base``, commit
feeb7eb) passed every check but two:

.. code-block:: text

   FAIL  crossings    5 of 7 items passed
     fail unlisted/func: 16504 crossings with no [[crossing]] entry:
       u_cmd_fifo.g_memory[7].word_q[9] (ctrl_clk) to u_reg_bank.written_q[5] ...
   FAIL  record       9 of 16 items passed
     fail listed: 1 figures are not in runs/signoff.csv: logic_power_mw
   PASS  drc          3 of 3 items passed, 1490 s

The qualified-crossing entry still named the FIFO words by their old
register name, and now names ``g_memory[*].word_q`` (commit 91f8702). The
record is renewed by the final run. Our own checks on the same make
(scan flush, four-state reset, clocks, floorplan and views) passed.

Run L2
------

The design review of the clock gates (case G4) showed that with
``test_mode`` as the test enable every gate is open in a capture cycle, so
commit edefbe8 gives every gate ``scan_en`` instead. The netlist changed in
the scan enable's nets alone, but the placement moved with it: the
global-route overflow, 118 tracks on L1's layout (72 of them in the channel
between EPA and PRF, 45 in the south band), is 27 on this one (met1 25,
met3 2, all in the south band), against 13 in release 1.0.

Our clock check on that layout read a line-clock skew of 0.589 ns at
ss_100C_1v60, 0.011 ns inside the limit:

.. code-block:: text

   Check: 6_final ss_100C_1v60 func line_clk, extracted: 6366 sinks,
     insertion 2.214 to 3.036 ns (+0.036 ns against the 3.00 ns aim),
     skew 0.589 ns, slew up to 0.595 ns

The earliest registers were the tones' (from 2.447 ns), behind a shared
generator copy and a tone copy, and B2 group registers (2.510 ns); the
latest were TB1's capture registers (3.036 ns). The tree builder balances a
generator copy that drives further gates by one gate's delay, so such a
branch comes out early. Commit de3cf8a adds a pad ahead of each gate copy
whose registers arrive more than 0.35 ns ahead of the latest register,
after the tap rounds on extracted wires. A limit of 0.45 ns padded one copy
and gave 0.526 ns. With 0.35 ns, eight copies are padded:

.. code-block:: text

   Check: 6_final ss_100C_1v60 func line_clk, extracted: 6366 sinks,
     insertion 2.320 to 3.036 ns (+0.036 ns against the 3.00 ns aim),
     skew 0.472 ns, slew up to 0.595 ns

``signoff run --only power,clocks,slack,electrical,crossings,structure,
routing,equiv,antenna`` on this layout passed all nine groups:

.. code-block:: text

   figures: wire_length_um=2.8945e+06 power_mw=109.8 period_ns=12.86
     setup_slack_ns=1.334 hold_slack_ns=0.063178

====================================  ===========  ======  ======
Figure                                Release 1.0  L1      L2
====================================  ===========  ======  ======
logic_power_mw                        50.737       36.714  37.499
clock_power_mw                        20.212       17.166  18.191
sequential_power_mw                   23.114       11.705  11.587
combinational_power_mw                7.411        7.843   7.721
setup slack, ss (ns)                  +0.587       +0.932  +1.334
hold slack, ff (ns)                   +0.095       +0.123  +0.063
clock-pin slew, tt (ps)               128.5        129.8   130.3
skew, own check at ss (ns)            0.383        -       0.472
====================================  ===========  ======  ======

The clock power rose by 1.0 mW from L1, with 195 more gate copies (this
placement spreads the B2 and B3 groups over more clusters) and the pads.

   ========================================  =====  =====  ==========  ========
   Clock gate                                Gates  Cells  Open share  Power mW
   ========================================  =====  =====  ==========  ========
   clockgate$_*                              27     59     0.194       0.212
   g_tone[*].u_tone_nco.u_tone_gate          3      175    0.624       1.341
   u_cmd_fifo.g_memory[*].u_word_gate        8      111    0.004       0.156
   u_frame_seq.u_b2.g_group[*].u_sum_gate    12     93     0.076       0.267
   u_frame_seq.u_b2.g_group[*].u_value_gate  12     83     0.000       0.163
   u_frame_seq.u_b3.g_group[*].u_sum_gate    12     102    0.075       0.287
   u_frame_seq.u_b3.g_group[*].u_value_gate  12     93     0.000       0.183
   u_gen_gate                                1      617    0.925       6.410
   u_overlay.g_count[*].u_count_gate         7      38     0.000       0.075
   u_profile_player.u_queue_gate             1      22     0.001       0.044
   u_reg_bank.u_active_gate                  1      115    0.000       0.244
   u_reg_bank.u_shadow_gate                  1      96     0.000       0.204
   u_rsp_fifo.g_memory[*].u_word_gate        8      75     0.000       0.160
   ========================================  =====  =====  ==========  ========

   ===============  =====  ========
   Cell             Count  Power mW
   ===============  =====  ========
   sdlclkp_4        1679   9.746
   clkbuf_16        179    5.829
   clkbuf_8         111    1.718
   clkbuf_4         104    0.721
   clkbuf_2         42     0.155
   clkdlybuf4s25_1  4      0.022
   ===============  =====  ========
