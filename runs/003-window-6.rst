003 Compare window 6
====================

The specification asks for the compare window that brings the chip nearest
32,000 cells. The merge's prefetch-queue pointers wrapped only at powers of
two, so a window of 6 stalled. They now wrap at 4W, and seg_ready comes from
a flop through a one-segment hold register, which took the worst merge path
at window 8 from -1.72 ns to +0.11 ns in the merge's own synthesis.

.. list-table::
   :header-rows: 1

   * - Window
     - Cells
     - Placed WNS (ns)
   * - 4
     - 25,566
     - +0.74
   * - 6
     - 31,707
     - +0.12

The window does little for the rate as the merge stands. Both merge rate
probes are bound by the previous-list fetch, one word per cycle, so 256
one-bin components under one segment take 257 cycles at every window, where
the customer's rule asks for 43 at a window of 6. This stays open (see the
design review table, second-review case 1).

.. image:: images/placed_w6.png
   :width: 480

Not run: clock tree, routing, hold and the chip testbench on this netlist.
