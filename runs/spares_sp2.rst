Run SP2: the corrected spare mix and spare pin access
=====================================================

Release 1.3 lays the base out again from the RTL freeze (edefbe8, no RTL
change) with the spare rule that run D2 called for, and keeps the spares'
outputs reachable through every detailed route of the base and of the ECO
revision. The figures below come from run R4 (commit 4e22543, a clean
checkout with 8 threads), but for the tries, which ran in this tree on
the same stage scripts with earlier rules.

The mix
-------

Every group now has two buf_4. The three limit-compare groups add two
inverters, seven NAND2, three NOR2 and four buffers each, and the frame
sequencer's six and the marker register's four groups add two buf_8 each.
The rule's rows and their counts of groups are unchanged otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run R3)
     - Release 1.3
   * - Groups, spares, ties
     - 40, 720, 40
     - 40, 828, 40
   * - Buffers (buf_4, buf_8)
     - 40, 0
     - 92, 20
   * - Limit-compare groups: inverter, NAND2, NOR2, buffers
     - 9, 9, 9, 3
     - 15, 30, 18, 18
   * - Global-route overflow (tracks over the adjusted capacity)
     - 40
     - 40
   * - Setup and hold slack (sign-off, slack)
     - +1.352 ns, +0.110 ns
     - +0.947 ns, +0.064 ns (hold at ff, from scan_in[12])
   * - Electrical (sign-off)
     - 0 pins over
     - 0 pins over
   * - Line-clock insertion, latest at ss, and skew (own clock check)
     - 3.061 ns, 0.489 ns
     - 3.047 ns, 0.462 ns
   * - Logic power on the workload at tt (sign-off, goals)
     - 37.77 mW
     - 38.00 mW

Two tries went before the rule above. Four limit-compare groups of 31
cells put one group among the active limits at (2615, 339) um, in the
south band's densest rows next to the column of gcells at x = 2,677 um
that carries most of the overflow, and global route read 43 tracks.
Three groups of 36 cells, where release 1.2 had its three, read 39 tracks
with one buf_8 in the line flags' groups and 40 with two. The second
buf_8 came from the metal fix's first try on that base, whose B2 flag
found the B1 flag's buf_8 taken and drove 197 um to the next one.

Pin access
----------

On release 1.2's ECO database, ``check-spare-access`` found two free
outputs shut in by other nets' met1 (both the same on its base)::

    Check: 600 free spare gates, 1680 signal pins, 509365 met1 shapes near them
    Check: FAIL 2 pins have no access point clear of other nets' met1 (0 with none at all)
    spare_regbank_06_buf_0/X shut in by _12438_ net1216 net1554 net2524 net4061 at 28 access points
    spare_overlay_03_nor2_1/Y shut in by _07839_ _12240_ _13312_ net2859 net4162 at 71 access points

The first hold, a met1 obstruction over each free output 0.15 um wider
than the pin, left the base's route with 1,275 violations, all spacing
between tie nets and obstructions, since 680 pins could be entered only
through or beside one. The hold that stands is one via pad (0.29 by
0.23 um) on a track crossing inside each free output, for the length of
each detailed route; the route then ended clean::

    Spares: 708 free outputs held from other nets' met1, 0 without a track crossing
    [INFO DRT-0199]   Number of violations = 0.

Both the base and the ECO revision then pass::

    Check: 708 free spare gates, 1926 signal pins, 510433 met1 shapes near them
    Check: every signal pin of the free spare gates has an access point clear of other nets' met1

and the check fails its broken copy, with a met1 wire over a free NAND2's
output::

    Broken: a met1 wire over spare_edgeplacer_01_nand2_0/Y
    Check: FAIL 3 pins have no access point clear of other nets' met1 (0 with none at all)
    Check: the spare access check fails the broken copy

The check's first form read spacing as a rectangle, not at corners, and
missed the tie vias as the inputs' access, so it flagged two inputs of the
new base that the router reaches; both were corrected before the figures
above.

Not checked
-----------

The check reads the pad on met1 only. A pin whose pad is clear but whose
met1 and met2 around it are full can still stop the router, which the
metal fix's route then reports, and the fix leaves that spare out.
