004 First full pass to a sealed GDS
===================================

The window-6 netlist (30,525 cells without buffers and ties, synthesis of
commit 644b7d7) went through scan stitching, the clock tree, routing, a
scripted ECO, fill and the seal ring to ``6_final.gds``. Sign-off was run by
groups on that layout (logic, timing and layout), not as one whole run.

Scan and clock tree
-------------------

Buffer removal at the floorplan had replaced the eight scan_end buffers by
their tie cells, so the chains had no end to reach. The floorplan now marks
them dont_touch. Eight chains of 878 or 879 flops were stitched by location,
with two lockup latches. Placed WNS fell from +0.74 to +0.34 ns with the
chains in.

Without a skew bound the tree builder clocked the SRAMs about 1 ns early.
With a bound of 0.3 ns and a trunk buffer at the core centre, the falling-edge
capture flops still came out 0.45 ns late, because the builder times the
adc_clk tree from clk through the clock multiplexer's test input and never
sees the pad's slower fall. They are now asked for a clock 0.45 ns early.

.. list-table:: Clock tree, slow corner, sign-off's extraction (own check)
   :header-rows: 1

   * - Clock
     - Insertion (ns)
     - Skew (ns)
     - Limit
   * - clk
     - 2.67
     - 0.47
     - 3.5 and 0.6
   * - adc_clk, rising edge
     - 2.06
     - 0.26
     - 3.5 and 0.6
   * - adc_clk, falling edge
     - 2.19
     - 0.26
     - 3.5 and 0.6

With the router's own extraction the same check reads 4.55 ns for clk and
5.23 ns for the falling adc_clk edge. That extraction gives far more delay
than sign-off's with the same rules file, so the clock targets are judged on
sign-off's parasitics.

Routing and ECO
---------------

The first routed repair read no extracted wires and changed nothing. Once the
stage wrote the extraction to a SPEF and read it back, hold misses appeared at
SRAM inputs at the slow corner, and the ECO added 275 hold buffers and routed
485 nets again.

.. list-table:: Sign-off slack (build/signoff/lt), worst over all modes
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - Routed, before the ECO
     - +0.207
     - +0.017
   * - After the ECO
     - +0.207
     - +0.074

Sign-off lines::

    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  power        5 of 5 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  routing      5 of 6 items passed
            fail top_layer: 57 nets above TopMetal1: adc_clk on TopMetal2 ...
    FAIL  crossings    12 of 13 items passed
    figures: power_mw=21.427 ir_drop_pct=0.144 setup_slack_ns=0.20737
             hold_slack_ns=0.074112 clock_latency_ns=2.289

Router violations, opens, shorts and antenna violations were all 0. The
57 nets above TopMetal1 are the signal pads' own bond-pad pins on TopMetal2.

Fill
----

The kit's filler alone left Metal2 at 18% in the worst 800 um window, under
the 25% floor. The project's fill shapes go first and the kit's filler runs
after the seal ring; the worst window is then 38.3% on Metal2 and 31.2% on
Metal5. The filler's Activ and poly step takes about 27 minutes on one core.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Outline and pads
     - pass: 2688.96 um square die, 52.94% utilization, 75 pads in plan order
   * - Grid current density at 1.25 times peak
     - pass: worst 36.2% of the derated limit (Metal1 rails)
   * - Static IR drop at 1.25 times peak
     - pass: 0.18% on VDD, 0.16% on VSS
   * - TopMetal2 spacing
     - pass
   * - Scan shift, eight chains
     - pass
   * - Unknown outputs after reset
     - pass on the RTL and the synthesized netlist
   * - Routing layers
     - fail: 4 TopMetal1 wires of other nets, 157 of 9,969 trunk wires under
       twice the minimum width

LVS of the sealed GDS passed (sign-off lvs, 26 of 26 items, 1,033 s), with
the SRAMs, pads and bond pads as the kit's black boxes. DRC (1,758 s) failed
four fill rules and nothing else::

    fail rule/M2Fil.h: 2 of 'Min. Metal2 and Metal2:filler coverage ratio for
         any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00) ...
    fail rule/M3Fil.h: 1 ... at (1200.00, 1600.00)
    fail rule/M4Fil.h: 1 ... at (1200.00, 1600.00)
    fail rule/TM1Fil.b: 928 of 'Min. TopMetal1:filler space = 3.00'

The low windows lie over the dense logic between the merge's SRAMs, where the
wiring leaves too little room for fill squares, and the TopMetal1 fill is
placed too close to itself near the grid straps. The fill step needs smaller
shapes in the routed channels and a TopMetal1 spacing of 3 um.

Not run on this layout: gate-level simulation, coverage and mutants.
