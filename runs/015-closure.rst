Run 015: closure of revision 3
==============================

One ``make signoff THREADS=8`` in the working tree at commit edb0f4c, the
revision 3 RTL of commit a2a7d98 with three changes to the layout's routing
hooks, from synthesis through the sealed, filled GDS, its views, the whole
sign-off of level ``sandfish`` and the own checks. Each change was first
judged on a copy of run 013's route (the trials below). The layout is the
same as the release 3.0 run's (run 016), whose picture is
``images/final_016.png``.

Causes and fixes
----------------

Read from run 013's route, saved before any antenna repair, with the
router's verbose antenna report and its marker report.

* Signal wires on TopMetal1. The first detailed route drew short jogs of
  three signal nets on TopMetal1 (``u_core.u_sample_fifo.read_valid``,
  ``net14704``, ``net17199``), 0.84 um long beside a Metal5 wire, although
  each net was held to Metal1 to Metal5: the clock nets' layer range opens
  TopMetal1 to the router. The same opening would let the antenna repair
  cure a Metal5 break with a bridge over TopMetal1, which is why the clock
  nets with the double-width rule are held below it. Fix: the clock routing hook
  (``flow/clock_routing.tcl``) now blocks TopMetal1 across the core, outside
  the supply shapes (at the layer's spacing) and a corridor along the clk
  trunk between its two buffers (1422 to 1479 um by 1322 to 2152 um): 151
  blockages. The final report deletes them before the DEF is written.
* Antennas. Before any repair 171 nets broke the cumulative area rule, 147
  of them on Metal4 and 3 on Metal5 (long wires into hold delay cells, up
  to a ratio of 2,039 against 200). Diodes mended all but 18; those are
  long Metal4 clock wires over memories into small clock buffers, memory
  address pins, a clock gate's test pin and long Metal2 wires, where the
  router could place no diode. Fix: ``flow/antennas.tcl`` puts jumpers on
  the layer above in a round that adds no diode. With TopMetal1 closed, no
  jumper climbs above Metal5.
* The Metal2 marker at the feature table F2. The tie net of
  ``B_BIST_ADDR[7]`` and the address net of ``B_ADDR[7]`` leave their pins
  (0.26 um wide, 0.25 um apart) on Metal2 stubs and both run 40 um on
  Metal1 to the cells past the memory's keep-out; the address net's Via1 at
  the pin came 0.175 um from the tie net's stub (M2.b wants 0.21). On a
  copy, holding the tie net to Metal2 and above and routing both nets again
  left no marker; holding the address net instead left a marker at the next
  tie pin. Fix: the repair on the routed design (``flow/eco.tcl``) lifts
  every tie net at a router marker off Metal1 (the router's per-net layer
  command, in ``tools/marker_layers.tcl``) before it routes the marker nets
  again, and then repairs antennas as after the first route.

Trials on the copy of run 013's route
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Antenna nets
     - Router markers
     - Signal nets on TopMetal1
   * - Route as in run 013
     - none
     - 171 before repair
     - 1
     - 3
   * - D0
     - diodes alone
     - 18
     - 1
     - 3
   * - J0
     - the router's whole repair (diodes, repeaters, bridges)
     - 1
     - 1
     - 3, the same jogs as before the repair
   * - F0
     - the router's marker mending after the route
     - 171
     - 1
     - 3
   * - M1
     - tie net held to Metal2 and above, both nets routed again
     - 0 (the router's own cure)
     - 0
     - not counted
   * - M2
     - address net held to Metal2 and above instead
     - not counted
     - 1 (same-net at the next tie pin)
     - not counted
   * - T1
     - TopMetal1 closed, diodes then jumpers, tie net lifted in the repair
       on the routed design, from global routing on
     - 0
     - 0
     - 0

Run 015 rebuilt T1's route with the same counts: 166 diodes and 14 jumpers
after the first route, one jumper in the repair on the routed design, 0
markers, and the same slack in the repair's log.

Sign-off
--------

::

    OPEN  rebuilt      0 of 4 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 41 s
    OPEN  routing      5 of 6 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 2439 s
    PASS  slack        63 of 63 items passed, 794 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sandfish (not signed off): 29 passed; open: routing, rebuilt; not applicable: frozen, levels, record

The views were still release 2.0's when the run started, so rebuilt was
open under its pending row; they were then replaced by this run's views
(commit 3cdc025), and the release run compares them (4 of 4). The routing
check's open item is the top-layer 'tool:' row.

Own checks
----------

All pass, and every bad input is caught::

    clock: PASS clk insertion from the rise edge: 2.789 ns to u_core.u_merge.queued_features[1]$_DFF_P_/CLK over 6344 sinks, limit 3.5 ns
    clock: PASS clk skew: 0.332 ns between u_core.u_merge.queued_features[1]$_DFF_P_/CLK (2.789) and u_core.u_tracker.u_t1.u_macro/A_CLK (2.457), limit 0.6 ns
    clock: PASS adc_clk skew: 0.284 ns between u_core.u_capture.rise_data[0]$_DFF_P_/CLK (2.360) and scan_lockup_0_0/GATE_N (2.076), limit 0.6 ns
    grid: PASS VDD static drop at 1.25 times peak: 5.38 mV (0.41% of 1.32 V) at DECAP_1314/VDD, over 145684 pins, limit 2.0%
    grid: PASS VSS Metal1 current density: 77.8% of the limit (0.300 mA/um), 227584 segments, worst 0.233 mA/um on 0.44 um
    layers: PASS TopMetal1 for clock trunks only: 0 wires of other nets
    layers: PASS clk trunk on TopMetal1: 799 um of TopMetal1 on the clk trunk nets, pad to core centre 1039 um, at least half
    outline: utilization 53.15% of a 1961.8 x 1961.8 um core, cells 603390 um2 (31640), memories 1442142 um2
