Run F1: the compact derivative at 12.00 ns
==========================================

The FEC-rate grade asks the derivative for 12.00 ns where release 1.4
closed it at 12.86 ns. We first timed release 1.4's routed layout as it
stands (run R5's clean build of e3daa31) under the grade's constraints,
with ``signoff run signoff/compact_fec.toml --only slack``, to see which
paths fail and where. We then laid the derivative out again with the
flow's stages unchanged, on release 1.4's floorplan, with synthesis and
every stage reading the grade's constraints (``make compact-layout`` at
commit 79e6612, release 1.4's RTL, the derivative's own patch empty), and
ran ``--only slack,electrical`` and then a whole sign-off on it.

Release 1.4's layout at 12.00 ns
--------------------------------

Setup at the slow corner reads -0.149 ns, as the plan's estimate had it,
and only three endpoints miss::

    fail setup/func/ss_100C_1v60: -0.14856 ns (at least 0), g_tone[0].u_tone_nco.amplitude_q[50]$_DFF_PP0_/Q
         to g_tone[0].u_tone_nco.partial_high_q[30]$_DFF_PP0_/D; 3 of 15517 endpoints miss, by 0.2801 ns in all

The plan expected every path within 0.86 ns of its limit to fail, but at
12.86 ns release 1.4 had only a handful of paths within that reach. The
endpoints within 0.5 ns of failing at 12.00 ns, by unit and class:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Unit
     - Below 0
     - Below 0.5 ns
     - Classes (endpoints below 0.5 ns)
   * - ``g_tone[0].u_tone_nco``
     - 2 (-0.149)
     - 19
     - amplitude product, stage 4 (10), interpolation (3), accumulator (3),
       final sum (3)
   * - ``g_tone[2].u_tone_nco``
     - 1 (-0.108)
     - 13
     - interpolation (3), final sum (4), amplitude product (5), accumulator
       (1)
   * - ``g_tone[1].u_tone_nco``
     - 0
     - 10
     - interpolation (3), final sum (3), accumulator (3), amplitude
       product (1)
   * - ``u_phase_sum``
     - 0
     - 4
     - phase word and clamp (4)
   * - ``u_overlay``
     - 0
     - 3
     - burst arithmetic (3)

Every class is a deep arithmetic path inside one unit's pipeline stage,
and no path of them crosses a band or a macro row, so none is a
placement class. The SerDes outputs, at 6.43 ns against the pin, read
+0.893 ns (``serdes_interp[5]``), near the plan's +0.89 ns.

Laid out at 12.00 ns
--------------------

With synthesis and the repair aiming at 12.00 ns the same RTL and
floorplan close setup with more margin than release 1.4 had at 12.86 ns.
Synthesis gave a slightly smaller netlist (2,303,057 um\ :sup:`2` with the
macros, against 2,309,871 at 12.86 ns), and the repair behind the tree
met every endpoint:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.4 at 12.86 ns
     - 1.4's layout at 12.00 ns
     - Run F1 at 12.00 ns
   * - Setup at ss
     - +0.711 ns
     - -0.149 ns
     - +0.795 ns
   * - Hold at ff
     - +0.127 ns
     - not run
     - +0.110 ns
   * - SerDes outputs (6.43 ns outside)
     - +1.754 ns
     - +0.893 ns
     - +0.872 ns
   * - Electrical
     - 0 over
     - not run
     - 2 pins over the 1.5 ns slew limit
   * - Global-route overflow
     - 4 tracks
     - (same layout)
     - 11 tracks

The worst setup endpoints of run F1 are the phase sum's clamp counter
(32 of the 48 endpoints within 1.0 ns, from ``phase[14]``) and tone 0's
amplitude product again (``partial_high_q``, +0.795 ns). So no class
needed the RTL, and the derivative's own patch stays empty: the phase
path keeps its RTL as released in 1.4, and the sequential check of the
derivative's units against release 1.4's RTL (``make check-compact-rtl``)
has no changed unit to prove. The sign-off's headroom at this grade is in
the README.

Two things failed. The slew limit broke on two pins, both on the
read-back path from the command FIFO in the south band to the register
bank in the middle band::

    fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew24854/A 1.721 ns (at most 1.5),
         load_slew24858/A 1.718 ns (at most 1.5)

The electrical repair on routed wires had put a buffer in the south band
right under the 12 um gap between TB1 and TB2, on the straight line to its
load. The gap carries no route, so the new wire ran west along the die's
edge on met1, up the TB0-TB1 channel and back east, about 2 mm and 328 fF.
The repair now runs in rounds on the routed wires until they show no slew
or capacitance violation (stage clock balance). The overflow, 11 tracks in
the middle band, all horizontal and mostly east of PRF's lower edge, is
run F2's subject.
