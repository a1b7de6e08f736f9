Run C2: the compact derivative closed
=====================================

The kept floorplan of run C1 was laid out to the final database with the
stage scripts of commit 06d6830, and signed off in the working tree with
the configuration of commit 86ba45c (``signoff run signoff/compact.toml``)
and our own checks (``make compact-checks``). The sign-off passed every
check but ``record``, since runs/signoff.csv had no row for the derivative
yet; run R5 writes it::

    SIGNOFF FAIL semeru_jtg-compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Lines from the reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Lines from the report
   * - slack
     - setup/func/ss_100C_1v60 +0.71144 ns,
       ``g_tone[0].u_tone_nco.amplitude_q[50]`` to ``partial_high_q[30]``;
       hold/func/ff_n40C_1v95 +0.12673 ns; output_setup +1.7535 ns to
       ``serdes_interp[5]`` at 50%; recovery +3.5858 ns, removal
       +0.16088 ns
   * - electrical
     - 0 pins over at every corner and mode; worst
       ``u_prf.u_macro/addr0[2]`` 1.133 ns (at most 1.5) at ss
   * - clocks
     - slew/func/tt_025C_1v80 126.11 ps (at most 150), 0 of 6,847 pins
       over; port_skew line_clk 0.192 ns (at most 0.5)
   * - ir
     - VGND 0.49528% (at most 3), 8.91 mV at ``u_prf.u_macro``; VPWR
       0.46194%
   * - goals
     - logic_power_mw 37.388 (at most 43), die_area_um2 4.4069e+06 (at
       most 4.5e+06 and 5.15e+06)
   * - size
     - synth_cells 29,039, cell_area_um2 437,114

Own checks, from the run's log::

    Check: 6_final ss_100C_1v60 func line_clk, extracted: 6403 sinks, insertion 2.412 to 3.115 ns (+0.115 ns against the 3.00 ns aim), skew 0.449 ns, slew up to 0.361 ns
    Check: 16 scan chains shift in exactly their lengths over 4629 cycles
    Check: every control and SerDes output is known after reset
    Check: the feed points in signoff/compact_power.toml lie at the ends of every met5 strap
    Check: every signal pin of the free spare gates has an access point clear of other nets' met1
    Check: 1024 B3 error frames for a limit of 1024, none after frame 1023
    Check: every error counter counts at its marker word

Three own checks failed on their first run here and were mended in the
checks, not the design. The views check held the view's least insertion
delay, 2.302 ns at ss, against the registers' 2.327 ns, 25 ps off. The
view was right: it counts the SRAMs' clock pins, and PRF's ``clk0`` comes
at 2.302 ns. The block's figure now counts them too, and the two agree to
the picosecond at every corner (review case K6). The B3 limit test looked
for the unpatched testbench's message, while the patched testbench catches
a limit of 1,025 first on STATUS[7:4] (case K8). The routed clock balance
stopped on a dummy load without an output net and on the handle that
``insert_buffer`` returns on a routed database (case K7); with both
mended it padded seven early leaf copies. Antenna diodes on two leaf nets
into the template banks' clock pins were first taken for the views
check's cause, and bridges in their place were tried; the router found the
same 354 violations and put in the same diodes, and the change was taken
back.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (run R4)
     - Compact derivative
   * - Die
     - 5,039.3 x 1,017.28 um, 5,126,379 um\ :sup:`2`
     - 2,961.94 x 1,487.84 um, 4,406,893 um\ :sup:`2`
   * - Setup, hold
     - +0.947, +0.064 ns
     - +0.711, +0.127 ns
   * - SerDes output setup (ECO budget of 50%)
     - +1.512 ns (ECO revision)
     - +1.754 ns
   * - Line-clock insertion, skew (own check, ss)
     - 3.047, 0.462 ns
     - 3.115, 0.449 ns
   * - Clock-pin slew at tt
     - 132.8 ps
     - 126.1 ps
   * - Logic power
     - 38.00 mW
     - 37.39 mW
   * - IR drop
     - 1.06%
     - 0.50%
   * - Global-route overflow
     - 40 tracks
     - 4 tracks
   * - Spares
     - 828 and 40 ties, 40 groups
     - 780 and 40 ties, 40 groups

The insertion delay misses its 3.0 ns aim by 0.115 ns, as the base's
misses it by 0.047 ns; both are under the 3.5 ns limit, and neither was
worked on further. The pictures of the layout and of its line-clock tree
are ``pictures/compact_final.png`` and ``pictures/compact_clock_tree.png``.
