Run L1: clock gates on the groups that load in few cycles
========================================================

Run L0 found 11.1 mW of register clock power in words that load in few
cycles. Synthesis infers gates only for the SRAM capture registers (and,
from this RTL on, the configuration port's held input word), so commit
122ec63 put ``clock_gate`` instances on the B2 and B3 groups, the
register bank's shadow and active sets, the FIFO words, the overlay
counters and the profile queue (the list is in the plan's clock gating
section). Commit feeb7eb changed the tree for them: the copies of an inner
gate behind the generator gate share one open generator copy for each
eight, and the control clock's gates get copies at the leaves like the line
clock's.

Each layout was built with ``make layout`` and judged with ``signoff run
--only power,clocks,slack,electrical``. The first layout, with trees behind
the command FIFO's gates, failed the port skew of ``ctrl_clk``:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/ctrl_clk: 0.66752 ns (at most 0.6),
     u_cfg_port.hold_valid_q$_DFFE_PP0P_/CLK at 0.9743, mean 1.642;
     120 of 153 port registers over
   figures: power_mw=111.17 setup_slack_ns=0.3788 hold_slack_ns=0.11231
     logic_power_mw=38.862

With copies at the leaves on the control clock (commit feeb7eb), all four
groups passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=109.02 period_ns=12.86 setup_slack_ns=0.93231
     hold_slack_ns=0.12251

Power by class
--------------

==============================  ===========  ==========
Figure (mW, tt_025C_1v80)       Release 1.0  Run L1
==============================  ===========  ==========
power_mw                        123.032      109.022
macro_power_mw                  72.295       72.309
logic_power_mw                  50.737       36.714
clock_power_mw                  20.212       17.166
sequential_power_mw             23.114       11.705
combinational_power_mw          7.411        7.843
switching_power_mw              17.088       15.162
leakage_power_mw                0.124        0.124
==============================  ===========  ==========

Logic power fell by 14.0 mW (28%), to 6.3 mW under the goal of 43.0 mW.
Most of it is register internal power: 3,516 registers no longer see the
clock in most cycles. The combinational share rose by 0.4 mW, for the
gates' enable logic.

Power by unit
-------------

Register internal power and the power of each unit's clock gates and their
copies. The generator gate's 563 copies (5.93 mW) belong to no unit.

   ================  =========  ================  ===============  ===============  ==============  ============
   Unit              Registers  Internal mW, 1.0  Internal mW, L1  Full clock, 1.0  Full clock, L1  Gates mW, L1
   ================  =========  ================  ===============  ===============  ==============  ============
   u_frame_seq       2033       7.098             2.100            2033             497             0.635
   u_reg_bank        1188       4.362             0.592            1188             160             0.402
   u_edge_placer     609        2.435             2.437            609              609             0.000
   u_overlay         540        1.834             1.073            540              316             0.065
   g_tone[1]         278        1.055             1.055            278              278             0.673
   u_profile_player  299        1.023             0.453            299              131             0.050
   g_tone[0]         278        1.009             1.009            278              278             0.594
   u_rsp_fifo        324        0.997             0.181            324              60              0.159
   u_cmd_fifo        324        0.707             0.186            324              60              0.152
   u_phase_sum       124        0.429             0.429            124              124             0.000
   u_marker_out      102        0.346             0.347            102              102             0.000
   u_cfg_port        129        0.305             0.235            129              97              0.000
   u_epa             33         0.115             0.115            33               33              0.000
   u_epb             33         0.115             0.115            33               33              0.000
   u_prf             99         0.109             0.109            35               35              0.000
   u_line_reset      2          0.006             0.006            2                2               0.000
   u_tb1             33         0.005             0.005            1                1               0.000
   u_tb0             33         0.005             0.005            1                1               0.000
   u_tb2             33         0.004             0.004            1                1               0.000
   u_ctrl_reset      2          0.004             0.004            2                2               0.000
   u_tb3             33         0.004             0.004            1                1               0.000
   g_tone[2]         278        0.000             0.000            0                0               0.100
   ================  =========  ================  ===============  ===============  ==============  ============

Clock gates
-----------

The open share is the mean share of line-clock cycles in which a gate's
copies pass the clock. The ``clockgate$_*`` row holds the gates that
synthesis inferred, 24 for the SRAM capture registers and 3 for the
configuration port's held input word.

   ========================================  =====  =====  ==========  ========
   Clock gate                                Gates  Cells  Open share  Power mW
   ========================================  =====  =====  ==========  ========
   clockgate$_*                              27     62     0.186       0.218
   g_tone[*].u_tone_nco.u_tone_gate          3      176    0.657       1.367
   u_cmd_fifo.g_memory[*].u_word_gate        8      108    0.004       0.152
   u_frame_seq.u_b2.g_group[*].u_sum_gate    12     72     0.076       0.213
   u_frame_seq.u_b2.g_group[*].u_value_gate  12     58     0.000       0.114
   u_frame_seq.u_b3.g_group[*].u_sum_gate    12     63     0.075       0.189
   u_frame_seq.u_b3.g_group[*].u_value_gate  12     60     0.000       0.118
   u_gen_gate                                1      563    0.925       5.926
   u_overlay.g_count[*].u_count_gate         7      33     0.000       0.065
   u_profile_player.u_queue_gate             1      25     0.001       0.050
   u_reg_bank.u_active_gate                  1      99     0.000       0.210
   u_reg_bank.u_shadow_gate                  1      90     0.000       0.192
   u_rsp_fifo.g_memory[*].u_word_gate        8      75     0.000       0.159
   ========================================  =====  =====  ==========  ========

Registers still at full clock
-----------------------------

2,821 registers still draw full clock power. The edge placer's samples and
SerDes words, the tone accumulators and partial products, the frame
pipeline (``front_s1`` to ``composed_s5``, ``line_word``) and the PRBS
state change in most cycles, so a gate would save nothing. The marker
delay line (80 bits) and the tones' amplitude pipeline (72 bits a tone)
shift a value that rarely changes, and an enable can't tell when. The
rest are small control registers (state, counters, valid bits) that load
in most cycles, and the synchronizers, which must see every edge.

Clock tree
----------

================================  ===========  ==========
Figure                            Release 1.0  Run L1
================================  ===========  ==========
line_clk latency, ss (ns)         2.688        2.745
skew (ns)                         0.400        0.387
port skew (ns)                    0.152        0.171
clock-pin slew, tt (ps)           128.5        129.8
clock power (mW)                  20.21        17.17
================================  ===========  ==========

   ===============  ==========  =======  =========  ======
   Clock cell       Count, 1.0  mW, 1.0  Count, L1  mW, L1
   ===============  ==========  =======  =========  ======
   sdlclkp_4        988         9.859    1484       8.973
   clkbuf_16        225         7.207    183        5.862
   clkbuf_8         126         2.084    89         1.357
   clkbuf_4         100         0.794    104        0.768
   clkbuf_2         64          0.231    53         0.189
   clkdlybuf4s25_1  7           0.037    3          0.015
   ===============  ==========  =======  =========  ======

There are 496 more gate copies than in release 1.0, but 784 of the 1,484
are open in under a tenth of the cycles (93 of 988 in release 1.0) and
cost about 2 uW each. The open copies fell from 895 to 700, and the
generator gate's from 780 to 563, since an open generator copy now drives
up to eight inner copies. The trees below the taps have 42 fewer clkbuf_16
buffers, because the closed groups' copies present an eighth of the
clock-pin load of their registers.

Not run here
------------

The whole sign-off, the ECO revision and our own checks were not run on
this layout. They are in runs L2 and R2.
