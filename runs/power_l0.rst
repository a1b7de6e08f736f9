Run L0: clock power of release 1.0, before the clock-gating changes
==================================================================

The sign-off of release 1.0 (run R1, commit 13a1f4a) gave 123.03 mW on
the sustained workload at tt_025C_1v80. Of that, 72.29 mW is the SRAMs'
(their model plus 6 mW each), and 50.74 mW is standard cells. We read
the base's power table (``power/instances.tsv``) and the workload's
activity (``activity/activity.tcl``) of that run, with the final netlist,
through ``scripts/power_table.py``. Nothing was rebuilt for this record.

==============================  ========
Class (sign-off report)         mW
==============================  ========
power_mw                        123.032
macro_power_mw                  72.295
logic_power_mw                  50.737
clock_power_mw                  20.212
sequential_power_mw             23.114
combinational_power_mw          7.411
==============================  ========

Registers
---------

Of 6,807 registers, 6,337 draw full clock power: their clock pin rises in
nine cycles of ten or more of the clock that feeds them. A register at
full clock spends about 3.4 uW, nearly all of it internal power of its
clock pin, whether its value changes or not. Synthesis inferred 24 small
gates (the SRAM capture registers) and nothing else. The register bank and
the response FIFO run on the free line clock. The frame sequencer, overlay,
edge placer, profile player, phase summer and tones run behind the
generator gate, which is open for 92.5% of the workload's cycles.

   ================  =========  ===========  ==========  ===========
   Unit              Registers  Internal mW  Full clock  Clock share
   ================  =========  ===========  ==========  ===========
   u_frame_seq       2033       7.098        2033        0.925
   u_reg_bank        1188       4.362        1188        1.000
   u_edge_placer     609        2.435        609         0.925
   u_overlay         540        1.834        540         0.925
   g_tone[1]         278        1.055        278         0.925
   u_profile_player  299        1.023        299         0.925
   g_tone[0]         278        1.009        278         0.925
   u_rsp_fifo        324        0.997        324         0.967
   u_cmd_fifo        324        0.707        324         0.676
   u_phase_sum       124        0.429        124         0.925
   u_marker_out      102        0.346        102         0.925
   u_cfg_port        129        0.305        129         0.643
   u_epa             33         0.115        33          0.912
   u_epb             33         0.115        33          0.912
   u_prf             99         0.109        35          0.354
   u_line_reset      2          0.006        2           1.000
   u_tb1             33         0.005        1           0.041
   u_tb0             33         0.005        1           0.041
   u_tb2             33         0.004        1           0.037
   u_ctrl_reset      2          0.004        2           0.643
   u_tb3             33         0.004        1           0.036
   g_tone[2]         278        0.000        0           0.000
   ================  =========  ===========  ==========  ===========

The clock share is the share of line-clock cycles in which the clock pin
rises (the control clock runs at 0.643 of the line clock). Below are the
largest words by internal power. The change share is the share of
line-clock cycles in which the word's busiest bit changes, so it is a
lower bound for the share of cycles in which the word is loaded.

   ==================================  ====  ===========  ===========  ========================
   Register word                       Bits  Internal mW  Clock share  Largest bit change share
   ==================================  ====  ===========  ===========  ========================
   u_frame_seq.u_b2.sum                384   1.330        0.925        0.0385
   u_frame_seq.u_b3.sum                384   1.329        0.925        0.0377
   u_frame_seq.u_b2.value              384   1.304        0.925        0.0001
   u_frame_seq.u_b3.value              384   1.304        0.925        0.0001
   u_rsp_fifo.memory_q                 264   0.816        1.000        0.0002
   u_reg_bank.tone_active_q            219   0.803        1.000        0.0000
   u_reg_bank.tone_shadow_q            219   0.803        1.000        0.0000
   u_overlay.counts                    224   0.761        0.925        0.0000
   u_reg_bank.error_active_q           168   0.616        1.000        0.0000
   u_reg_bank.error_shadow_q           168   0.616        1.000        0.0000
   u_profile_player.queue_q            168   0.571        0.925        0.0005
   u_edge_placer.serdes_data           128   0.541        0.925        0.4580
   u_edge_placer.samples_q             128   0.541        0.925        0.4580
   u_cmd_fifo.memory_q                 264   0.525        0.643        0.0024
   u_reg_bank.pointer_active_q         90    0.330        1.000        0.0000
   u_reg_bank.pointer_shadow_q         90    0.330        1.000        0.0000
   u_marker_out.delay_q                80    0.272        0.925        0.0002
   g_tone[0].u_tone_nco.amplitude_q    72    0.244        0.925        0.0000
   g_tone[1].u_tone_nco.amplitude_q    72    0.244        0.925        0.0000
   g_tone[1].u_tone_nco.accumulator_q  48    0.208        0.925        0.9252
   g_tone[0].u_tone_nco.accumulator_q  48    0.194        0.925        0.9252
   u_frame_seq.composed_s5             32    0.144        0.925        0.4524
   u_edge_placer.window_q              33    0.140        0.925        0.4580
   u_edge_placer.line_q                32    0.136        0.925        0.4655
   ==================================  ====  ===========  ===========  ========================

The B2 and B3 banks hold 12 groups of 32-bit sums and latched values each,
and only one group loads in a cycle. The shadow and active sets of the
register bank load only on a register write or a commit, the FIFO words
only on a write to them, the overlay's seven counters only on their
events, and the profile player's queue only on a push, a pop or a
restart. Together these words hold 11.1 mW of register internal power.
The edge placer's sample words and the tone accumulators change in most
cycles, and a gate would save nothing there. The marker delay line and
the tones' amplitude pipeline shift a value that rarely changes, which an
enable cannot tell.

Clock cells
-----------

Levels count the clock cells between the clock port and the cell. The
trunk and taps are levels 0 to 3, and the gate copies at the leaves sit
at levels 4 to 8.

   =====  ===============  =====  ========
   Level  Cell             Count  Power mW
   =====  ===============  =====  ========
   0      clkbuf_16        5      0.239
   1      clkbuf_16        14     0.498
   2      clkbuf_16        24     0.513
   2      clkbuf_2         27     0.083
   2      clkdlybuf4s25_1  7      0.037
   3      clkbuf_16        10     0.385
   3      clkbuf_2         26     0.103
   4      clkbuf_16        43     1.552
   4      clkbuf_2         8      0.031
   4      clkbuf_4         10     0.061
   4      clkbuf_8         2      0.038
   4      sdlclkp_4        4      0.009
   5      clkbuf_16        70     2.202
   5      clkbuf_2         3      0.013
   5      clkbuf_4         31     0.307
   5      clkbuf_8         32     0.549
   5      sdlclkp_4        149    1.200
   6      clkbuf_16        48     1.496
   6      clkbuf_4         47     0.329
   6      clkbuf_8         66     1.066
   6      sdlclkp_4        650    6.759
   7      clkbuf_16        11     0.322
   7      clkbuf_4         12     0.097
   7      clkbuf_8         26     0.430
   7      sdlclkp_4        175    1.794
   8      sdlclkp_4        10     0.096
   =====  ===============  =====  ========

   ===============  =====  ========
   Cell             Count  Power mW
   ===============  =====  ========
   sdlclkp_4        988    9.859
   clkbuf_16        225    7.207
   clkbuf_8         126    2.084
   clkbuf_4         100    0.794
   clkbuf_2         64     0.231
   clkdlybuf4s25_1  7      0.037
   ===============  =====  ========

The 988 gate copies (sdlclkp_4) cost 9.86 mW, about 10 uW each while
their gate is open, and 2 uW while it is closed (the third tone's copies).
780 of them are copies of the generator gate, one for each cluster of up
to eight registers, which the tt clock-pin slew limit set in run C4.
