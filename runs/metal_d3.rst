Run D3: the metal fix's patch search on the profile-read mend
==============================================================

The plan (section Profile player) has each profile entry read at most 9
cycles before its first word is used. The base and ECO revisions, and the
metal fix up to release 1.10, read an entry when the entry three places
before it begins (interface specification, section Errata). The compact
derivative's mend swaps the player's up-counters for down-counters, and the
patch search pairs registers by name, so its proof found 36 registers
without a partner and gave no answer. This run tried a form of the mend
made for the metal fix, which keeps every register of the player and its
name and adds only combinational logic.

What ran
--------

- Sources: this release's ``eco/metal/rtl.patch`` (FRAME_COUNT, ABORTED and
  POINTER mends) with ``eco/metal/unused/profile_read_mend.patch`` on top,
  and this release's given gates (``eco/metal/fixed_moves.txt``).
- The form: the reader reads on past entries in flight as if they were
  short, drops what it read behind an entry of four words or more when that
  one lands, rewinds to the entry after it, and waits (``pending_q`` at 7,
  a code that no count takes) until that entry is the head, alone in the
  queue, with at most four words left, worked out from the existing
  up-counters, with an assertion ``a_read_lead`` that each entry starts 3
  to 9 cycles after its read. The metal fix's bench passed
  ``collision +derivative``, ``limits`` and ``profile`` on it at 12.86 ns,
  seed 1.
- The patch search (``make metal-search-stages`` with ``METAL_SEARCH`` in a
  folder of its own) on the ECO revision's final database as built from
  this release's sources, whose final DEF is byte-equal to run R11's.

Result
------

The search paired every register and found 51 whose data inputs change:
46 of the player's (``flight_address_q``, ``flight_q``, ``flight_last_q``,
``next_address_q``, ``pending_q``, ``prf_addr``, ``prf_en``,
``prf_last_q``, ``reading_q``) and the five that the refused-packet mend
changes as in release 1.10. It then proved new logic of 230 gates on 211
old nets, of which the next state of ``pending_q[0]`` alone is 97 gates.
Mapped to the spare kinds, that logic is 714 gates:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Kind
     - Needed
     - Spares on the die
   * - NAND2
     - 328
     - 141
   * - NOR2
     - 237
     - 129
   * - Inverter
     - 145
     - 126
   * - Buffer
     - 4
     - 92 (and 20 buf_8)

The spare choice stopped at once: "no free spare nand2 is left". The die
holds 828 spares in all, so even with every spare free and within reach
the mend does not fit. Most of the logic is the words-left test (16-bit and 7-bit differences against
the up-counters) and the drop's rewind of the fetch address; a form with
fewer gates would need registers that the metal fix does not have.

The metal fix therefore keeps the profile-read erratum, and its layout
carries the FRAME_COUNT mend alone beside the earlier ones (run M3). The
logs were read from the search's folder; the mapped gate list and the
search's log are not kept in the repository.
