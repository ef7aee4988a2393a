008 Release 1.0
===============

The release run is one ``make signoff THREADS=8`` in a clean checkout of
commit 8eb7660, the release commit, with an empty build folder. That commit
holds the views, the pinout and the figures of run 007, and its RTL is the
one frozen at commit 1ba9b1b. The run synthesized the RTL, placed and routed
it on the fixed outline, sealed and filled the GDS, wrote the hand-off views,
ran the whole sign-off with ``--record``, measured the busiest-window factor
and ran every own check and its bad input. It took 73 minutes on 8 threads, 36 of them in the kit's fill and 32 in the sign-off.

.. image:: images/final_007.png

The layout is that of run 007: the final DEF is byte for byte the same.

Sign-off
--------

The verdict is OPEN: 28 checks pass, and the one open item is the routing
check's top layer, listed in ``signoff/pending`` with its 'tool:' reason. The
committed LEF and Liberty equal the rebuilt ones. Main lines::

    PASS  rebuilt      4 of 4 items passed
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
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1893 s
    PASS  goals        4 of 4 items passed
    figures: synth_cells=33371 die_area_um2=7.246e+06 power_mw=26.036
             setup_slack_ns=0.28095 hold_slack_ns=0.043632
    SIGNOFF OPEN sandfish (not signed off): 28 passed; open: routing

The lock check has nothing to judge in a checkout outside the project's
folder, and the record check wrote the figures to ``runs/signoff.csv``, where
they equal those of run 007. Every figure of run 007's record holds for this
run: setup +0.281 ns and hold +0.044 ns over func, shift and capture at
every corner, 26.0 mW at the typical corner, DRC and LVS clean, 7,516 of
7,671 registers proved against the RTL with nothing listed as retimed.

Own checks
----------

The busiest-window factor is 1.709, as in run 007. Every own check passes
but one part of the routing-layer check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion and skew, slow corner
     - pass: clk 2.386 ns, skew 0.272 ns; adc_clk 2.073 ns (rise), 2.210 ns
       (fall), skew 0.240 ns
   * - Outline, pads and pinout
     - pass
   * - Grid at 1.25 times peak
     - pass: worst 89.4% of the allowed density (VDD Metal1); drop 5.88 mV
       (0.45%) on VDD, 4.48 mV (0.34%) on VSS
   * - Routing layers
     - FAIL on one clock trunk wire of 9,147 (the Metal5 jog of run 007);
       the other parts pass
   * - TopMetal2 spacing, scan shift, outputs after reset
     - pass
   * - Bad inputs
     - all ten caught

``make signoff`` therefore ends with an error from the own checks, after it
has run all of them.

Reproduction
------------

The final DEF and ``runs/signoff.csv`` are byte for byte those of run 007,
which ran the same flow on commit 3bb0c3b; the RTL, constraints and layout
scripts did not change between the two commits. The GDS files differ in
their bytes and were not compared further; every sign-off figure is the
same.
