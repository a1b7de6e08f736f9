Run D1: dry run of the metal fix on release 1.1's ECO database
==============================================================

Before the spare rule was fixed, release 1.2's change was mapped onto the
spare kinds on release 1.1's ECO database, which has no spares, to count
the cells that it needs by kind and region. The database was built by
``make eco-layout`` from the release 1.1 flow and RTL (commit cdc0320,
whose layout scripts and RTL are those of f9c7e0e). The patched RTL was
synthesized as ``make metal-synth`` does, and the fix's first two steps
(``flow/metal/find_patch.py``, ``flow/metal/map_patch.py``) ran on its
netlist and the ECO's routed netlist. The third step placed each gate at
the weighted mean of its pins, as the fix does, and named the unit of the
nearest cell instead of taking a spare.

Logic that changed
------------------

The equivalence checker named four registers whose next state changed,
``u_reg_bank.rsp_data_q[7:4]``, the read-back data bits of STATUS[7:4] and
INFO[7:4]. How much had to be built depended on the form of the patch and
of the search.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Patch and search
     - Gates walked
     - Proved inputs
   * - New fields inside the read case, walk back through the new netlist
     - 52
     - 114
   * - New fields ORed in after the case, same walk
     - 97
     - 193
   * - Same patch with kept nets; each register keeps its old data input
       and takes one OR term
     - 17 (+ 4 AND, 4 OR)
     - 35

In the last form every pairing of a new net with an old one was proved by
the equivalence checker, and so was the whole new logic against the
patched netlist's data inputs (12 rounds, 4 min 46 s)::

    Patch: round 12: 17 gates, 35 inputs, 0 to prove, 30 cubes from the prover
    Patch: round 12: the new logic on the old nets equals the new netlist's data inputs

The 17 walked gates rebuild the B1 and B2 limit comparisons from partial
compares that exist, and the address decode of STATUS and INFO.

Cells by kind and region
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Mapping
     - Register bank
     - Overlay
     - Frame sequencer
     - Total
   * - NAND2, NOR2 and inverters
     - 12, 11, 11
     - 9, 2, 1
     - 1, 2, 0
     - 22, 15, 12 (49)
   * - All two-input kinds
     - 
     - 
     - 
     - 22 AND2, 4 NAND2, 4 NOR2, 4 OR2, 3 INV, 1 XOR2 (38)

The fix maps to NAND2, NOR2 and inverters, the kinds that every group
holds most of. With the first rule (two of each per group, six
register-bank groups on the line clock) the register bank held 12 of each
kind against 11 to 12 needed, with no room to spare, and the AND-heavy
mapping would have needed 22 AND2 against one a group. The rule was
corrected to three of each kind per group and eight register-bank groups,
so that every region holds its need twice over (plan, section Spare
cells).

Not checked in this run
-----------------------

No spare was connected and nothing was routed or timed: the database has
no spares. Timing and wiring of the fix are in run M1.
