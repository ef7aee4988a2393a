016 Release 3.0
================

Release 3.0 is revision 3 of the chip (RTL frozen at commit a2a7d98, label
trees bounded by union by rank) with the layout closure of run 015 and the
hand-off views of that layout committed. The release run is one ``make
signoff`` (8 threads for the layout and the sign-off) in a clean checkout
of commit 3cdc025 with an empty build folder. It synthesized the RTL, built
the layout to a sealed, filled GDS, wrote the views, ran the whole sign-off
with ``--record``, measured the busiest-window power factor and ran every
own check and its bad input. It took 91 minutes (1:30:41 wall time; the
largest process held 25.1 GB).

.. image:: images/final_016.png
   :width: 350

Sign-off
--------

SIGNOFF OPEN with 29 checks passed. Only the routing check's top layer is
open, listed in ``signoff/pending`` with its 'tool:' reason (the kit pad
cells' bond-pad pins on TopMetal2). Lock has nothing to compare in a
checkout outside the project's folder, and the record check wrote the
level's figures into ``runs/signoff.csv`` (equal to those that run 015
wrote)::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 318 s
    PASS  bench        17 of 17 items passed, 490 s
    PASS  slack        63 of 63 items passed, 1011 s
    OPEN  routing      5 of 6 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 2312 s
    PASS  gatesim      24 of 24 items passed, 2676 s
    PASS  mutants      2 of 2 items passed, 2759 s
    PASS  faults       6 of 6 items passed, 65 s
    SIGNOFF OPEN sandfish (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record

    routing top_layer | fail | 57 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 1303.000 um, ...
    mutants all | 26 of 30 caught;  control | 18 of 20 caught (2 others proved equivalent)
    coverage lines 98.573 %, branches 96.404 %

The bench's twelve runs passed, among them the labels run (the label pool
and the label model's deepest cases for W = 2 and 3, each with no dropped
sample) and the overflow run (the staircases with falling and with rising
labels, no dropped sample). The RTL's assertion that no resolve follows
more than 16 steps is in every run of the bench.

Worst paths of each mode, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup, slow corner
     - Worst hold, fast corner
   * - func
     - +0.261 ns, adc_data[15] to its rising-edge capture flop
     - +0.046 ns, ``u_tracker.state[0]`` to the tracker memory T0's
       ``A_DIN[0]``
   * - shift
     - +5.212 ns, adc_data[15] to the same flop
     - +0.046 ns, the same path
   * - capture
     - +5.212 ns, adc_data[15] to the same flop
     - +0.046 ns, the same path

Output timing against out_clk: setup +3.51 ns at the slow corner, hold
+1.09 ns at the fast corner (func).

Own checks
----------

Every own check passes and every bad input is caught::

    clock: PASS clk insertion from the rise edge: 2.789 ns to u_core.u_merge.queued_features[1]$_DFF_P_/CLK over 6344 sinks, limit 3.5 ns
    clock: PASS clk skew: 0.332 ns between u_core.u_merge.queued_features[1]$_DFF_P_/CLK (2.789) and u_core.u_tracker.u_t1.u_macro/A_CLK (2.457), limit 0.6 ns
    clock: PASS adc_clk insertion from the fall edge: 2.360 ns to u_core.u_capture.rise_data[0]$_DFF_P_/CLK over 25 sinks, limit 3.5 ns
    grid: PASS VDD static drop at 1.25 times peak: 5.38 mV (0.41% of 1.32 V) at DECAP_1314/VDD, over 145684 pins, limit 2.0%
    grid: PASS VSS static drop at 1.25 times peak: 4.37 mV (0.33% of 1.32 V) at FILLER_375_2441/VSS, over 145674 pins, limit 2.0%
    grid: PASS VSS Metal1 current density: 77.8% of the limit (0.300 mA/um), 227584 segments, worst 0.233 mA/um on 0.44 um
    layers: PASS TopMetal1 for clock trunks only: 0 wires of other nets
    layers: PASS clock trunk width: 0 of 8924 trunk wires under twice the minimum width away from their pins
    layers: PASS clk trunk on TopMetal1: 799 um of TopMetal1 on the clk trunk nets, pad to core centre 1039 um, at least half
    outline: utilization 53.15% of a 1961.8 x 1961.8 um core, cells 603390 um2 (31640), memories 1442142 um2
    outline: PASS pinout bond-pad centres: every centre within 1.0 um
    tm2: PASS every TopMetal2 line wider than 5.0 um keeps 5.0 um to lines beside it for more than 50.0 um

The scan shift passes through all eight chains (one of 956 flops and seven
of 955), and no control output is unknown after reset. The drop and density
maps in the integration notes were drawn from this run's grid check
(``make power-maps MAPS_RUN="run 016"`` in the same checkout).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 011)
     - Revision 3, first pass (run 013)
     - Release 3.0 (run 016)
   * - Sign-off
     - open: routing ('tool:')
     - fail: antenna, drc, routing, rebuilt, faults, record
     - open: routing ('tool:')
   * - Antenna nets, router markers, signal wires on TopMetal1
     - 0, 0, 0
     - 17, 1, 3
     - 0, 0, 0
   * - Setup slack (all modes and corners)
     - +0.243 ns
     - +0.267 ns
     - +0.261 ns
   * - Hold slack
     - +0.048 ns
     - +0.041 ns
     - +0.046 ns
   * - clk insertion, skew
     - 2.560, 0.287 ns
     - 2.792, 0.360 ns
     - 2.789, 0.332 ns
   * - adc_clk insertion (rise, fall), skew
     - 2.291, 2.363, 0.275 ns
     - 2.268, 2.372, 0.294 ns
     - 2.257, 2.360, 0.284 ns
   * - Drop at 1.25 times peak, VDD and VSS
     - 0.39%, 0.31%
     - 0.41%, 0.33%
     - 0.41%, 0.33%
   * - Worst grid current density
     - 91.9%
     - 77.9%
     - 77.8%
   * - Narrow clock trunk wires
     - 0 of 8,047
     - 0 of 8,848
     - 0 of 8,924
   * - Power at typical (workload)
     - 26.22 mW
     - 26.22 mW
     - 26.21 mW
   * - Wire length
     - 2.845 m
     - -
     - 2.827 m
   * - Cells (synthesis, sign-off's count)
     - 33,611
     - 31,697
     - 31,697

What moved against release 2.0, and why:

* clk insertion rose by 0.23 ns and its skew by 0.05 ns, inside the 3.5 ns
  and 0.6 ns targets. The latest sink is now a register of the merge's
  queue behind the clock gate of the current-segment registers: the path
  runs through the two trunk buffers and eight tree stages to the gate's
  clock pin, the last of them a ``sg13g2_buf_1`` leaf, and four stages
  below the gate. The tree builder balances gated branches coarsely.
  Release 2.0's latest sink was the feature history ``h2_data[13]``.
* Hold slack fell by 2 ps, to +0.046 ns on an SRAM data input at the fast
  corner. The repair on the routed design pads hold to a 30 ps margin on
  its own extraction.
* The drop rose by 0.02 points on each rail with a new placement and the
  same workload factor (1.70); the worst current density fell from 91.9%
  to 77.8%.
* Setup slack rose by 18 ps; the worst path is still an ADC input, whose
  budget is taken at the pin.

Release 2.0 rebuilt
-------------------

Release 2.0 was rebuilt once in this revision's work, from a clean checkout
of 75a059c with an empty build folder (``make signoff``, 78 minutes): SIGNOFF
OPEN with 29 checks passed, only the routing 'tool:' row open, rebuilt 4
of 4 against its committed views, clk insertion 2.560 ns and the worst
current density 91.9%, as in run 011.

Not run here
------------

* The pinout table was not written again (``make pinout``): the outline
  check compared ``doc/pinout.rst`` with this layout, row by row and bond-pad
  centre by centre, and all match.
