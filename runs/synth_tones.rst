Run S1: first synthesis and the number of tones
===============================================

The first synthesis of the whole design was made for each allowed number of
tones, at the slow corner with the line clock's 12.86 ns, before any layout.
The sizing parameter TONES was then set to the count that came nearest the
35,000 cells first planned. The specification's planned size is now that of
three tones, about 28,400 cells.

.. list-table::
   :header-rows: 1

   * - TONES
     - Cells
     - Registers
     - Cell area (um2)
   * - 1
     - 22,629
     - 5,959
     - 261,063
   * - 2
     - 25,571
     - 6,383
     - 289,724
   * - 3
     - 28,392
     - 6,807
     - 317,493

Each tone costs about 2,900 cells and 424 registers, less than the 5,000
cells per tone that the plan estimated, so even three tones leave the block
some 6,600 cells under the plan. TONES is 3. The synthesis log says of each
count that it meets 12.86 ns by its own layout estimate, with 0.03 to 0.18 ns
to spare, because synthesis trades spare time for area.

Cell areas are the synthesis reports' standard-cell area, the total less the
seven macros (1,991,769 um2).
