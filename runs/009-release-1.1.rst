009 Release 1.1, metal-only ECO
===============================

Release 1.0 (commit 8eb7660, run 008) missed one target on its GDS: a clock
trunk wire of the clk tree was below twice the minimum width. Release 1.1
fixes it by a metal-only ECO on release 1.0's routed database and signs off
the result as the level ``sandfish_eco1``. The release run is one
``make signoff THREADS=6`` in a clean checkout of commit f736170 with an
empty build folder. It rebuilt release 1.0's database with the frozen flow,
signed off release 1.0 as released (``sandfish``), ran the ECO, fill, seal
ring and views on it, signed off ``sandfish_eco1``, and ran every own check
and its bad input on the ECO's layout. It took 102 minutes, with the two sign-off runs
on 6 threads each.

.. image:: images/final_009.png

Cause
-----

The narrow wire is a 3 um jog of ``clknet_3_0_0__00691_``, a trunk net of the
clk tree under the double-width rule, where the Metal5 trunk over the label
memory (``u_core.u_merge.u_label.u_macro``) meets the VSS strap of the
memory's grid at x = 1196 um. Each strap reaches the memory's Metal4 supply
pins through a column of Via4 and TopVia1 stacks with 5.6 um wide Metal5
landings every 5.15 um. The trunk's track at y = 1260 um runs into the
landing at 1259.8 to 1262.6 um, so the router ended the run 0.42 um from it
(the rule's spacing), went up against the Metal5 direction to the free track
at y = 1263.36 um between two landings, and went on to x = 1317.6 um. It put
the jog on the last track before the landing, 0.405 um from it, where the
rule's 0.4 um width leaves only 0.305 um, and drew it at the default 0.2 um
without the rule. The route guide of the net on Metal5 lies at y = 1267.2 to
1274.4 um, so the router had left its guide for this stretch.

The ECO script prints this reading before it changes anything::

    eco: 1 of 9147 trunk wires under twice the minimum width away from their pins
    eco: narrow clknet_3_0_0__00691_ on Metal5 (1195.580, 1259.900) to (1195.780, 1263.090)
    eco: clknet_3_0_0__00691_ Metal5 segment runs vertical, against the layer's preferred direction
    eco: clknet_3_0_0__00691_ path has no rule, the net's clock_double wants 0.400 um width and 0.420 um spacing on Metal5
    eco: clknet_3_0_0__00691_ nearest other shape on Metal5 is VSS via (1196.185, 1259.900) to (1201.755, 1262.500), 0.305 um from the jog at full width

Repair
------

The plan, made from run 008's own layer check before the ECO's first run,
named one net, so the ECO level's goal is ``nets_rerouted`` at most 1, with
no cell added, removed, resized or moved.

``eco/trunk_width.tcl`` moves the jog along its two runs to the nearest
track where the rule's width and spacing clear every other shape on the
layer, draws it with the rule, and joins the two runs to it. It drops the
old jog, its 0.37 um stub and a 0.115 um patch. Metal4 is no way round here,
because the memory's own Metal4 supply pins and blockages fill the whole band
under the jog. The jog moved one
Metal4 pitch, 0.48 um, west, to x = 1195.2 um, 0.785 um from the landing::

    eco: clknet_3_0_0__00691_ jog moves from 1195.680 to 1195.200 um, clear of other shapes by 0.420 um
    eco: clknet_3_0_0__00691_ drops 3 paths and draws one jog (1195.000, 1259.800) to (1195.400, 1263.560)
    eco: 0 of 9145 trunk wires under twice the minimum width after the repair
    eco: nets rerouted 1: clknet_3_0_0__00691_

The final DEF differs from release 1.0's in that net's five Metal5 lines and
nowhere else.

.. image:: images/jog_eco1.png

Release 1.0 on the left, the ECO on the right (Metal4 to TopMetal1, the net
highlighted, ``make eco-jog-picture``).

Sign-off
--------

Both levels are OPEN, with only the routing check's top layer open, listed
in ``signoff/pending`` with its 'tool:' reason (the kit pad cells' bond-pad
pins on TopMetal2, retried on sign-off 1.6d with the same result). The lock
check has nothing to judge in a checkout outside the project's folder; a
trial run of ``sandfish_eco1`` in the project's folder, on the same layout,
passed it too. Main lines of ``sandfish_eco1``::

    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       20 of 20 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 57 nets above TopMetal1: adc_clk on TopMetal2 ...
    PASS  rtl          7 of 7 items passed
    PASS  lvs          26 of 26 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1848 s
    PASS  goals        9 of 9 items passed
    PASS  faults       6 of 6 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=33371 power_mw=26.036 setup_slack_ns=0.28095 hold_slack_ns=0.043632
    SIGNOFF OPEN sandfish_eco1 (not signed off): 30 passed; open: routing; not applicable: lock, levels, record

The frozen check holds ports, netlist, clock tree, placement, base layers,
pins, pin order, outline and every routing and via layer but Metal5 to
release 1.0's final DEF, and gives cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 1, within the goals.
Release 1.0 as released::

    PASS  rebuilt      4 of 4 items passed
    OPEN  routing      5 of 6 items passed
    PASS  faults       6 of 6 items passed
    SIGNOFF OPEN sandfish (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record

Its rebuilt views, compared with the committed views of the ECO level, agree
within the sign-off's tolerance.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (release 1.0)
     - Run 009 (release 1.1)
   * - Trunk wires under twice the minimum width (own layer check)
     - 1 of 9,147
     - 0 of 9,145
   * - Setup slack, all modes and corners
     - +0.281 ns
     - +0.281 ns
   * - Hold slack, all modes and corners
     - +0.044 ns
     - +0.044 ns
   * - clk insertion and skew, slow corner (own clock check)
     - 2.386 ns, 0.272 ns
     - 2.386 ns, 0.272 ns
   * - adc_clk insertion (rise, fall) and skew, slow corner
     - 2.073 ns, 2.210 ns, 0.240 ns
     - 2.073 ns, 2.210 ns, 0.240 ns
   * - Static drop at peak power, typical corner (sign-off ir)
     - 0.206% (VDD)
     - 0.206% (VDD)
   * - Drop at 1.25 times peak, fast corner (own grid check)
     - 0.45% VDD, 0.34% VSS
     - 0.45% VDD, 0.34% VSS
   * - Worst grid current density (own grid check)
     - 89.4% of the allowed (VDD Metal1)
     - 89.4% of the allowed (VDD Metal1)
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - Power, typical corner
     - 26.036 mW
     - 26.036 mW
   * - Wire capacitance, slow corner
     - 421.2346 pF
     - 421.2347 pF

The repaired net gains 0.02 fF, and the clk arrival at its sinks moves by
under a femtosecond. The Liberty tables of the views move by about 0.02 ps,
within the sign-off's tolerance, so both levels pass their comparison with
the committed views.

Own checks
----------

Every own check ran on the ECO's layout and passes, and each of the ten bad
inputs is caught:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion and skew, slow corner
     - pass: clk 2.386 ns, skew 0.272 ns; adc_clk 2.073 ns (rise), 2.210 ns
       (fall), skew 0.240 ns
   * - Outline, pads and pinout
     - pass
   * - Grid at 1.25 times peak (busiest-window factor 1.709)
     - pass: worst 89.4% of the allowed density (VDD Metal1); drop 5.88 mV
       (0.45%) on VDD, 4.48 mV (0.34%) on VSS
   * - Routing layers
     - pass: no signal wire above Metal5, no other net on TopMetal1 or
       TopMetal2, 0 of 9,145 trunk wires under twice the minimum width,
       786 um of the clk trunk on TopMetal1
   * - TopMetal2 spacing, scan shift, outputs after reset
     - pass
   * - Bad inputs
     - all ten caught, the trunk-width input with 2,269 of 9,145 narrow wires

``make power-maps`` on this run's layout drew the maps in ``doc/images``.

Reset checks seen to fail
-------------------------

Release 1.0 listed four reset checks of the bench that had never been seen
to fail. Each now has a planted fault in ``tests/faults``, named by a
``[[fault]]`` entry with the bench run and the message that must catch it,
and sign-off's faults check passes 6 of 6 items on both levels.

.. list-table::
   :header-rows: 1

   * - Check of the bench
     - Planted fault
     - Caught by
   * - Samples on the first two adc_clk edges after rst_n are ignored
     - the capture keeps its step and index tags while the core is in reset
     - resets_core, the status read after those samples (track 4, expected 3)
   * - The same after adc_rst_n
     - every reset synchronizer releases from its first flop
     - resets_adc, the status read after those samples (track 47, expected 46)
   * - A frame from the fourth ring_clk edge after ring_rst_n is taken whole
     - the ring synchronizes its reset a second time, so the shift register
       leaves reset two edges late
     - resets_ring, records of that frame's rotations with the wrong setting
   * - A frame cut by ring_rst_n, with an update inside the reset
     - the ring handshake is cleared by the core reset, not ring_rst_n
     - resets_ring, an unexpected record of that subtest
   * - An update on the first ring_clk edge after ring_rst_n is ignored
     - the same patch
     - resets_ring, an unexpected record of that subtest
   * - An update on the first ring_clk edge after rst_n is ignored
     - the ring takes the core reset without its ring_clk synchronizer
     - resets_core, a missing record

The fourth-edge frame could not fail before: the frame lost its first bit,
which is bit 0 of samples_per_bin, and the bench sent 10. The subtest now
sends 11, which the lost shift changes to 10. Some weaknesses stay. The
samples on the first edges after rst_n are discarded by the tracker anyway
(it takes no sample before the first index), so only a tag that survives
into a later sample is seen; after adc_rst_n the failing status read sees
the sample of the subtest before it. The frame-cut and ring_rst_n update
checks fail only through the records at the end of the run, and several
messages name a record or a time that depends on the bench's stimulus
before them, so a change of the bench can make an entry fail and need a new
message.

For the next revision
---------------------

The frozen flow would draw the same jog again. Two changes would stop that,
and neither is made in this release, so that make still rebuilds release
1.0's database:

* Run the trunk repair as a stage of the flow after detailed routing, ahead
  of antenna repair and fill, so that every build ends without a narrow
  trunk jog.
* Or keep the trunk off the grid's via columns: a Metal5 routing blockage
  for the trunk nets, the rule's spacing wide, around each via landing over
  a memory, would make the router place its jogs clear of them.

Reproduction
------------

The release 1.0 level rebuilt in this run gives the final DEF of run 008
byte for byte, and the same sign-off figures: its rows in
``runs/signoff.csv`` did not change. The ECO's final DEF is byte for byte
the one of the trial in the project's folder. The GDS files were not
compared.
