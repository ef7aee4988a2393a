002 First placement
===================

The window-4 netlist was placed on the planned floorplan: a square die of
2654.4 um with a 1921 x 1924 um core, the ten SRAMs in the order of the data
flow, pads in the order of the pad ring table and a grid with per-macro
TopMetal1 straps over the rotated SRAMs' supply bars.

Without timing-driven global placement the worst path, a 24-bit adder chain in
the merge's feature accumulator, was at -0.47 ns, outside the 5% window
(-0.43 ns). The cells of that path were spread between the feature SRAMs and
the label table. With timing-driven placement they were pulled together and
the path met.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
   * - Routability-driven only
     - -0.47
     - -
   * - Timing- and routability-driven
     - +0.74
     - 0

The figures use ideal clocks and placement parasitics, with scan flops, clock
gates, 5% derates and 0.25 ns uncertainty. Utilization was 52.9% at the
synthesized size and 57.1% after placement (scan flops, ties and repair
buffers). Legalization moved cells 3.7 um on average.

Not run: clock tree, routing and hold.
