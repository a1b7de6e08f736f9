Run M3: the metal fix with the FRAME_COUNT mend, from a new ECO script
=====================================================================

Release 1.11 mends FRAME_COUNT in the metal fix: the count loads 1 in the
warm-up cycle (``run_request && !gen_run``) and adds 1 on ``gen_run &&
run_request && frame_end``, the derivative's form, so it reads j + 1 from
word 0 of frame j (plan, section Start and stop). The profile-read mend
was tried first and did not fit the spares (run D3).

The figures come from the build in this tree on the ECO revision's final
database, whose final DEF is byte-equal to run R11's, at 8 threads:
``make metal-patch``, then ``make metal-views`` from the committed script,
``signoff run signoff/metal.toml --only slack,electrical,frozen`` on it
and ``make metal-own-checks``. Run R12 builds the same layout from a clean
checkout and signs it off whole (runs/signoff_r12.rst).

Patch
-----

Seventeen given gates (``eco/metal/fixed_moves.txt``) build the count's
new load and enable: a NAND2 of the run bit and not ``gen_run`` for the
load of 1, inverters that keep the pointer's five taps and the count's
bit 1 tap on their old terms, and five inverters and four buffers that move
the count's nine increment taps from the frame start to POINTER's load net
``pointer_load_n``. With them the search's compare found no FRAME_COUNT
register changed, only the five registers of the refused-packet and
STATUS mends, and proved 12 gates on 33 inputs for them. The trial left
two tapped drivers (``_00992_``, ``_16261_``) without a buffer in reach;
the next patch taps neither and fitted. The search's layout and the build
from the committed script gave byte-equal final DEFs.

- 100 spares used: 71 for the logic, 29 drive buffers (24 NAND2, 30
  inverters, 13 NOR2, 31 buf_4, 2 buf_8); 688 of 828 left.
- 21 pins moved, 100 nets made, 168 nets routed again (limit 200), none a
  clock or supply net, none on via4 or met5.
- Clock networks and their wiring equal to the ECO's; every instance at
  its ECO place, orientation and master.

Sign-off and timing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run M3
     - Release 1.10 (run R11)
   * - Sign-off slack: setup at ss_100C_1v60
     - +1.215 ns
     - +1.234 ns
   * - Sign-off slack: hold, worst corner
     - +0.107 ns
     - +0.107 ns
   * - Changed logic, setup at ss_100C_1v60
     - +0.859 ns (``u_reg_bank.rsp_data_q[6]``)
     - +1.317 ns
   * - Changed logic, hold at ff_n40C_1v95
     - +0.161 ns (``u_overlay.ndf_value[4]``)
     - +0.192 ns
   * - Electrical, frozen
     - pass (19 of 19, 8 of 8 items)
     - pass

The layout picture of the spares used is runs/pictures/metal_spares.png
and of the whole layout runs/pictures/metal_final.png, both from this
build.
