007 Closure: make signoff from a clean checkout
===============================================

One ``make signoff THREADS=8`` ran in a clean checkout of commit 3bb0c3b, with
an empty build folder. It synthesized the frozen RTL of commit 1ba9b1b,
placed and routed it on the outline fixed at RTL freeze, sealed and filled
the GDS, wrote the hand-off views and ran the whole sign-off in func, shift
and capture at every corner with ``--record``. It took 72 minutes, 36 of
them in the kit's fill and 32 in the sign-off.

.. image:: images/final_007.png

Sign-off
--------

The verdict was FAIL on one check, ``rebuilt``: the views committed in that
commit came from run 005, so the rebuilt LEF and Liberty differed from them.
``make views-update`` copied the rebuilt views into ``views/``, and
``signoff run --only rebuilt`` on the same build then passed 4 of 4. The
committed views now come from this run. The routing check's top layer stays
open with its 'tool:' reason, retried on sign-off 1.6d with the same result.
Main lines::

    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 57 nets above TopMetal1: adc_clk on TopMetal2 ...
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 1946 s
    PASS  goals        4 of 4 items passed
    FAIL  rebuilt      0 of 4 items passed
    figures: synth_cells=33371 die_area_um2=7.246e+06 power_mw=26.036
             setup_slack_ns=0.28095 hold_slack_ns=0.043632
    SIGNOFF FAIL sandfish (not signed off): 27 passed; failed: rebuilt; open: routing

The lock check had nothing to judge in a checkout outside the project's
folder, and the record check wrote the figures to ``runs/signoff.csv``.

.. list-table:: Figures against run 005
   :header-rows: 1

   * - Item
     - Run 005
     - Run 007
   * - Cells from synthesis, without buffers and ties
     - 31,428 (W = 6, one component per cycle)
     - 32,227 (W = 3, three per cycle)
   * - Die side, utilization
     - 2691.84 um, 52.98%
     - 2691.84 um, 53.6%
   * - Sign-off setup / hold slack (ns)
     - +0.231 / +0.064
     - +0.281 / +0.044
   * - Worst setup path
     - adc_data[16] to its capture flop
     - adc_data[6] to its capture flop
   * - Power, typical corner, workload
     - 22.6 mW
     - 26.0 mW
   * - Static drop at peak, sign-off (typical corner)
     - 0.165% (VDD)
     - 0.206% (VDD), 0.157% (VSS)
   * - rtl check
     - merge listed as retimed; 24,668 of 24,853 points proved
     - nothing retimed; 7,516 of 7,671 registers and 25,757 of 25,912
       points proved, the rest (classifier weighted sums, tracker
       thresholds) on 20,000 random cycles
   * - Coverage, lines / branches
     - 99.1% / 95.6%
     - 98.5% / 96.5%
   * - Mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 19 of 20 (2 proved equivalent)

Timing needed no repair beyond the flow's settings: setup reads +0.31 ns at
global route and +0.281 ns at sign-off, with the ADC capture flops as the
worst endpoints, and hold +0.044 ns at the fast corner.

Own checks on this layout
-------------------------

``make signoff`` stopped at the first failing own check, so the remaining
ones were run in the same checkout with ``make -k own-checks
own-checks-bad``, and ``make signoff`` now keeps going past a failing own
check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Busiest-window factor
     - 1.709: 42.53 mW of core power at the fast corner in the microsecond
       from 438.65 us, against 24.89 mW over the whole workload
   * - Clock insertion and skew, slow corner
     - pass: clk 2.386 ns, skew 0.272 ns; adc_clk 2.073 ns (rise), 2.210 ns
       (fall), skew 0.240 ns
   * - Outline, pads and pinout
     - pass: die 2691.84 um, pad order and cells, bond-pad centres within
       1 um of ``doc/pinout.rst``
   * - Grid at 1.25 times peak (29.4 mA, fast corner, busiest window)
     - pass: worst 89.4% of the allowed density (VDD Metal1); drop 5.88 mV
       (0.45%) on VDD, 4.48 mV (0.34%) on VSS
   * - Routing layers
     - FAIL on one trunk wire: a 3 um jog on Metal5 in clknet_3_0_0__00691_
       at (1195.68, 1260.0) that the router drew at the default width and
       marked as a taper, away from any pin; 9,146 other trunk wires pass,
       and the other three parts of the check pass
   * - TopMetal2 spacing
     - pass
   * - Scan shift, eight chains
     - pass: seven chains of 959 flops and one of 958, 64 or 65 bits each
   * - Outputs after reset
     - pass on the RTL and the synthesized netlist
   * - Bad inputs (``make own-checks-bad``)
     - every check caught on its bad input: scan shift, outputs after
       reset, clock slew, outline, pinout, grid density, window factor,
       routing layers, trunk width and TopMetal2 spacing

The one failing own check stays in as a listed miss (see the README's open
items). The router draws the tapers of the double-width clock rule at pins,
and here also at a jog between two double-width wires; the check allows
tapers only within 1.5 um of a pin. No fix was tried in this run.

``make power-maps`` drew the maps of the specification's power section from
this run's grid check.
