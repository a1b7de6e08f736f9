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
