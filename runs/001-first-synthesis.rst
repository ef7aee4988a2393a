001 First synthesis
===================

The whole RTL was synthesized for the first time at the slow corner with the
compare window at its planned value of 4. The count sets the window and the
outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells without buffers and ties
     - 25,566
   * - Registers
     - 6,627
   * - Macros and pads
     - 10 and 75
   * - Worst setup slack, ideal clocks, no repair
     - -1.49 ns
   * - Total negative slack
     - -222 ns

Synthesis's own layout estimate met the clock within 0.01 ns. The worst paths
with ideal clocks were the classifier's weighted cross products, the tracker's
state update and the merge's feature accumulator, all inside the placement
repair's reach. The count was 6,400 cells below the planned 32,000, which
moved the window (see run 003).

Cell counts by window, from the same script on slightly older RTL:

.. list-table::
   :header-rows: 1

   * - Window
     - Cells
   * - 2
     - 23,040
   * - 4
     - 25,566
   * - 6
     - 31,300
   * - 8
     - 35,717

Not run: equivalence of this netlist (it was proved equal to the RTL of that
time in 19 s, on an earlier copy of the script).
