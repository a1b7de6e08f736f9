Run M1: the metal-fix revision on the ECO revision's final database
===================================================================

The metal-fix revision is a scripted stage on the ECO revision's final
database (``make metal-layout``, scripts in ``flow/metal/``). It adds
STATUS[7:4] and INFO[7:4] from ``eco/metal/rtl.patch`` in connections and
metal alone. This record covers the tries that shaped the stage and the
spare rule, on this session's builds in the working tree, and the stage as
run R3 built it from a clean checkout. Slack below is the sign-off's
(``signoff run signoff/metal.toml --only slack,electrical``) unless it says
the flow's own estimate.

Logic built
-----------

The patched synthesis differs from the ECO revision's routed netlist in
four registers, the read-back data bits ``u_reg_bank.rsp_data_q[7:4]``.
Each keeps its old data input and takes one more term, old OR term. The
terms come from the patched netlist's kept nets ``read_extra`` and
``limit_reached``, walked back to 17 gates on 35 nets of the ECO's layout,
each pairing proved by the equivalence checker and the whole new logic
proved against the patched netlist's data inputs::

    Patch: 4 registers with another next state
    Patch: u_reg_bank.rsp_data_q[4]$_DFFE_PP0P_ = old data or new u_reg_bank.read_extra[0] & new _12182_, 10 gates against 38
    Patch: round 7: the new logic on the old nets equals the new netlist's data inputs

Mapped to NAND2, NOR2 and inverters this is 49 gates (22, 15 and 12). The
stage then adds spare buffers where a weak old driver or a spare NAND2 or
NOR2 would drive a long wire. No cell is added, moved, resized or removed.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - Try
     - Change
     - Setup (ss)
     - Electrical and other
   * - 1
     - first rule (two of each kind, windows under 25%), met3 only
     - -0.513 ns (flow -0.995)
     - slew 6.7 ns on a tapped old net; frozen met4 and via3 fail: the
       tapped old nets had met4 wiring
   * - 2
     - rule of run D1 (three of each kind, windows under 35%); met4
       allowed
     - flow -0.619
     - the read-back register's old data input (an o21ai_0) had to reach
       a NOR2 200 um away
   * - 3
     - two groups beside the read-back register and two beside the
       schedules
     - pass (flow -0.034)
     - slew and capacitance fail on small old drivers; frozen passes
   * - 4
     - spare buffer beside weak old drivers
     - pass
     - 43 slew pins over at ss
   * - 5
     - targeted groups up to 50% density
     - pass
     - 24 slew pins over (a nor4_1 with 20 fF of limit)
   * - 6
     - overlay's targeted groups follow the limit compares' operands
     - flow -0.914
     - a chain of gates spread over six groups
   * - 7
     - moves and swaps after the greedy spare choice
     - -0.021 ns
     - electrical fails at ss
   * - 8
     - four read-path groups, buffer at drive 4, buffers behind long
       NAND2 and NOR2 nets
     - route stopped
     - no access to two spares' pins under held nets' metal
   * - 9
     - shut-in spares and spares beside route faults left out, fix built
       again
     - pass (flow +0.486)
     - 27 slew pins over at ss; antenna and frozen pass
   * - 10
     - no taps on drivers with under 50 fF of limit
     - pass (flow +0.598)
     - tt and ff pass; 26 slew and 9 capacitance pins over at ss
   * - 11
     - NOR2 nets weighted four times in the spare choice
     - flow -0.297
     - worse; not kept
   * - 12
     - AND2 or OR2 with joined inputs as buffers
     - pass (flow +0.157)
     - 17 slew and 6 capacitance pins over at ss, all on spare NOR2 and
       NAND2 outputs
   * - 13
     - buffer reach 150 um in place of 80
     - pass
     - 19 and 8 pins over; not kept

Try 12 is the stage as committed. The pins still over lie on spare gates
that drive 300 to 460 um of new wire from the overlay's limit compares to
the register bank, where every spare buffer, AND2 and OR2 within 80 um is
already taken. The item stays in ``signoff/pending``.

The route of the changed nets runs in a scratch layout where every other
net is a special net of the same metal. The router's remaining markers
there lie on held nets alone, on shapes that the conversion splits, and
are not written back. On try 9 and later the first attempt found two
spares without pin access and the second a short between two new nets in
a crowded read-path group; the third attempt routed clean.
