017 Grid in the busiest window
==============================

The grid check now solves the grid with each cell's and memory's own power
in the workload's busiest microsecond, instead of scaling sign-off's average
current map by the busiest-window factor. Run on release 3.0's layout (run
016), it failed. This run is the fix: one ``make signoff`` (8 threads) in a
clean checkout of commit ad9ff9b with an empty build folder, followed by
``make -k peak-window own-checks own-checks-bad``, because the sign-off
failed on the views as expected and stopped the make. The RTL is revision
3's (a2a7d98), so the netlist equals release 3.0's.

The miss
--------

On release 3.0's layout, at 1.25 times the busiest window's power at the
fast corner (``make check-grid-density`` at commit fc2368f)::

    grid: FAIL VDD Metal1 current density: 127.5% of the limit (0.300 mA/um), 233888 segments, worst 0.382 mA/um on 0.44 um
    grid: FAIL VSS Metal1 current density: 123.4% of the limit (0.300 mA/um), 227584 segments, worst 0.370 mA/um on 0.44 um

The worst rails lie on the west edge between the core ring (x 335 um) and
the first TopMetal1 straps of their nets (x 418 um and 493 um), between y
1,120 um and 1,290 um, beside the west VDD and VSS pads. Only decap and
filler cells sit there. Each rail ran from the ring's via stack to the
straps' via stacks, so it carried part of the current that the ring passes
on to the straps, in parallel with the TopMetal2 straps. In the busiest
window the memories draw 14.0 mW against 0.34 mW on average, and that
current, which the scaled map spreads over the core, is drawn at the
memories, so the share that the west pads deliver through these rails
doubles. The same segment carried 60% of the allowed density by the scaled
method, whose worst was 77.8%.

The fix
-------

The Metal1 rails stop at the core edge and take their current from the
straps only (``flow/pdn.tcl``). Taking the 661 rail-to-ring via stacks out of
release 3.0's final DEF gave 71.7% and 80.5% in the window solve before the
layout was built again.

Result
------

SIGNOFF FAIL with 28 checks passed: rebuilt failed, because the committed
views are release 3.0's and the grid change moves the layout, and routing
stays open on its 'tool:' row. Every own check passes and every bad input
is caught::

    PASS  antenna      1 of 1 items passed, 38 s
    PASS  slack        63 of 63 items passed, 1234 s
    OPEN  routing      5 of 6 items passed, 2005 s
    PASS  drc          3 of 3 items passed, 2593 s
    FAIL  rebuilt      0 of 4 items passed, 0 s
    SIGNOFF FAIL sandfish (not signed off): 28 passed; failed: rebuilt; open: routing; not applicable: lock, frozen, levels, record

    grid: PASS VDD Metal1 current density: 71.6% of the limit (0.300 mA/um), 232479 segments, worst 0.214 mA/um on 0.44 um
    grid: PASS VDD static drop at 1.25 times peak: 10.56 mV (0.80% of 1.32 V) at FILLER_147_2277/VDD, over 145656 pins, limit 2.0%
    grid: PASS VSS Metal1 current density: 80.6% of the limit (0.300 mA/um), 226187 segments, worst 0.242 mA/um on 0.44 um
    grid: PASS VSS static drop at 1.25 times peak: 8.08 mV (0.61% of 1.32 V) at clkbuf_leaf_141__00632_/VSS, over 145646 pins, limit 2.0%
    io: PASS IOVDD drop along the pad ring at 1.25 times peak: 1.933 mV (0.059% of 3.3 V) near u_pad_out_data_2, limit 2.0%
    io: PASS IOVSS drop along the pad ring at 1.25 times peak: 1.703 mV (0.052% of 3.3 V) near u_pad_out_data_13, limit 2.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 016)
     - This run
   * - Worst density, busiest window
     - 127.5% (VDD Metal1), 123.4% (VSS Metal1)
     - 71.6% (VDD Metal1), 80.6% (VSS Metal1)
   * - Drop, busiest window, VDD and VSS
     - 0.73%, 0.59%
     - 0.80%, 0.61%
   * - Worst density, scaled map
     - 77.8% (VSS Metal1)
     - 69.1% (VSS Metal1)
   * - Drop, scaled map, VDD and VSS
     - 0.41%, 0.33%
     - 0.44%, 0.34%
   * - Setup, hold slack
     - +0.261, +0.046 ns
     - +0.262, +0.060 ns
   * - clk insertion, skew
     - 2.789, 0.332 ns
     - 2.806, 0.370 ns
   * - adc_clk insertion (rise, fall), skew
     - 2.257, 2.360, 0.284 ns
     - 2.260, 2.351, 0.270 ns
   * - Wire length
     - 2.827 m
     - 2.826 m

The drop rises by up to 0.07 points, because the rail ends near the ring no
longer help feed the core. The clock and timing figures move with the new
routing near the core edge. The RTL of release 3.1 changed one line of the
ring after this run (review row B1), so these figures are not release
3.1's, and its views were written from the layout of that RTL.
