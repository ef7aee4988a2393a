011 Release 2.0
================

Release 2.0 is revision 2 of the chip (run 010) with the grid's TopMetal1
straps of each net 75.6 um apart instead of 100.8 um, and the hand-off views
of that layout committed. The release run is one ``make signoff THREADS=8``
in a clean checkout of commit 75a059c with an empty build folder. It
synthesized the RTL, built the layout to a sealed, filled GDS, wrote the
views, ran the whole sign-off with ``--record``, measured the busiest-window
power factor and ran every own check and its bad input. It took 78 minutes.

.. image:: images/final_011.png

Cause and fix
-------------

Run 010 left one own check failing: the VSS Metal1 rail beside a strap under
the merge's free-label queue carried 0.308 mA/um at 1.25 times peak, 102.9%
of the allowed density. A rail takes its current at each strap of its net,
so the current in the rail next to a strap is what the cells on that side
draw up to the half-way point. With the straps of each net 75.6 um apart
that stretch is a quarter shorter. The layout was first rebuilt with the
new pitch in a checkout of its own and judged at the grid check before the
views were committed: the worst rail fell to 91.9%. The release run then
rebuilt the same layout from the commit (its routed database has the same
checksum as that trial's), so the committed views equal the rebuilt ones.

Every clock trunk wire is drawn at twice the minimum width by the router
itself, with the Metal5 blockages over the memories' grid via rows (commit
0cee42f). No wire is repaired after routing.

Sign-off
--------

SIGNOFF OPEN with 29 checks passed. Only the routing check's top layer is
open, listed in ``signoff/pending`` with its 'tool:' reason (the kit pad
cells' bond-pad pins on TopMetal2). Lock has nothing to compare in a
checkout outside the project's folder, and the record check wrote the
level's figures into ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  electrical   28 of 28 items passed
    OPEN  routing      5 of 6 items passed, 531 s
    PASS  ir           2 of 2 items passed, 1680 s
    PASS  drc          3 of 3 items passed, 2025 s
    PASS  mutants      2 of 2 items passed, 2196 s
    PASS  gatesim      24 of 24 items passed, 2297 s
    PASS  faults       6 of 6 items passed, 67 s
    SIGNOFF OPEN sandfish (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record

Worst paths of each mode, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup, slow corner
     - Worst hold, fast corner
   * - func
     - +0.243 ns, adc_data[20] to its rising-edge capture flop
     - +0.048 ns, ``u_merge.e_features[62]`` to ``u_merge.h2_data[95]``
       (feature pipeline history)
   * - shift
     - +4.934 ns, adc_data[20] to the same flop
     - +0.048 ns, the same path
   * - capture
     - +4.934 ns, adc_data[20] to the same flop
     - +0.048 ns, the same path

Own checks
----------

Every own check passes and every bad input is caught::

    clock: PASS clk insertion from the rise edge: 2.560 ns to u_core.u_merge.h2_data[13]$_DFF_P_/CLK over 6388 sinks, limit 3.5 ns
    clock: PASS clk skew: 0.287 ns between u_core.u_merge.h2_data[13]$_DFF_P_/CLK (2.560) and u_core.u_merge.u_s0.u_macro/A_CLK (2.273), limit 0.6 ns
    clock: PASS adc_clk insertion from the fall edge: 2.363 ns to u_core.u_capture.rise_data[0]$_DFF_P_/CLK over 25 sinks, limit 3.5 ns
    grid: PASS VSS Metal1 current density: 91.9% of the limit (0.300 mA/um), 231723 segments, worst 0.275 mA/um on 0.44 um
    grid: PASS VDD static drop at 1.25 times peak: 5.11 mV (0.39% of 1.32 V) at DECAP_1693/VDD, over 146505 pins, limit 2.0%
    layers: PASS clock trunk width: 0 of 8047 trunk wires under twice the minimum width away from their pins
    tm2: PASS every TopMetal2 line wider than 5.0 um keeps 5.0 um to lines beside it for more than 50.0 um

The scan shift passes through all eight chains (five of 961 flops and three
of 960), and no control output is unknown after reset. The drop and density
maps in the integration notes were drawn from this run's grid check
(``make power-maps``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 009)
     - Run 010
     - Release 2.0 (run 011)
   * - Setup slack (all modes and corners)
     - +0.281 ns
     - +0.257 ns
     - +0.243 ns
   * - Hold slack
     - +0.044 ns
     - +0.057 ns
     - +0.048 ns
   * - clk insertion, skew
     - 2.386, 0.272 ns
     - 2.539, 0.294 ns
     - 2.560, 0.287 ns
   * - adc_clk insertion (rise, fall), skew
     - 2.073, 2.210, 0.240 ns
     - 2.338, 2.424, 0.270 ns
     - 2.291, 2.363, 0.275 ns
   * - Drop at 1.25 times peak, VDD and VSS
     - 0.45%, 0.34%
     - 0.45%, 0.35%
     - 0.39%, 0.31%
   * - Worst grid current density
     - 89.4%
     - 102.9%, failed
     - 91.9%
   * - Narrow clock trunk wires
     - 0 of 9,145 after the ECO
     - 0 of 7,774
     - 0 of 8,047
   * - Power at typical (workload)
     - 26.04 mW
     - 26.42 mW
     - 26.22 mW
   * - Wire length
     - 2.790 m
     - 2.832 m
     - 2.845 m

What moved, and why:

* Setup slack fell by 38 ps. The worst setup path is an ADC input, whose
  budget is taken at the pin, so its slack follows the insertion of the
  falling adc_clk edge at the capture flops (2.21 ns in release 1.1, 2.36
  ns now). The core's own paths have more margin than that.
* clk insertion rose by 0.17 ns and adc_clk by 0.15 ns, inside the 3.5 ns
  cap. The trunk rule now keeps the layer's spacing, not twice it, and the
  trunks stay on Metal4 and Metal5 below TopMetal1 (commits 0cee42f and
  ab33fb7).
* The worst current density rose from 89.4% to 91.9%, under the merge's
  busier logic, even with the shorter strap pitch. The drop fell.

Not run here: the pinout comparison writes no new table (the outline check
compares the layout with ``doc/pinout.rst`` and passes); IOVDD and IOVSS are
not analysed.
