018 Release 3.1
================

Release 3.1 is revision 3 of the chip with one RTL fix in the ring (review
row B1, commit c9dcec0) and the grid of run 017, whose Metal1 rails stop at
the core edge, with the hand-off views of that layout committed. The
release run is one ``make signoff`` (8 threads) in a clean checkout of
commit 760b8a4 with an empty build folder. It synthesized the RTL, built the
layout to a sealed, filled GDS, wrote the views, ran the whole sign-off
with ``--record``, measured the busiest-window activity and ran every own
check and its bad input. It took 101 minutes (1:41:28 wall time), and make
ended with exit 0.

.. image:: images/final_018.png
   :width: 350

Sign-off
--------

SIGNOFF OPEN with 29 checks passed. Only the routing check's top layer is
open, listed in ``signoff/pending`` with its 'tool:' reason (the kit pad
cells' bond-pad pins on TopMetal2); it was retried on sign-off 1.6d in this
run and on release 3.0's layout alone (``--only routing``), with the same
57 nets. The record check wrote the level's figures into
``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  bench        17 of 17 items passed, 916 s
        note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        63 of 63 items passed, 922 s
    OPEN  routing      5 of 6 items passed, 1739 s
    PASS  coverage     3 of 3 items passed, 2068 s
    PASS  drc          3 of 3 items passed, 2725 s
    PASS  gatesim      24 of 24 items passed, 2996 s
    PASS  mutants      2 of 2 items passed, 3036 s
    PASS  faults       6 of 6 items passed, 68 s
    SIGNOFF OPEN sandfish (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record

    mutants all | 28 of 30 caught; control | 19 of 20 caught (2 others proved equivalent)
    survivor 17 (all): clock gate test_enable stuck at 0 at pin SCE of u_core.u_sample_fifo.g_entry[6].u_clock_gate.u_cell
    survivor 28 (all): u_core.u_merge.broadcast_member[42] stuck at 1 in 'members[index] == root.label'
    survivor 96 (control): '!d_check_valid' stuck at 1, in the logic of u_core.u_merge.pass_drained
    coverage lines 98.714 %, branches 96.593 %

The committed views equal the rebuilt ones, and this run's final DEF and
database are byte for byte those of the checkout of c9dcec0 that wrote
them. The twelve bench runs passed, among them the labels run with the
label model's rank clear case (169 segments, no sample or segment dropped),
resets_ring with the new status check after ring_rst_n, and resets_adc and
merge with the cases that catch run 016's survivors 0, 29 and 94.

Worst paths of each mode, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup, slow corner
     - Worst hold, fast corner
   * - func
     - +0.254 ns, adc_data[22] to its rising-edge capture flop
     - +0.071 ns, ``u_merge.h1_address[0]`` to ``u_merge.h1_valid``
   * - shift
     - +5.095 ns, adc_data[22] to the same flop
     - +0.069 ns, ``u_ring.shadow[6]`` to ``u_settings.active[6]``
   * - capture
     - +5.095 ns, adc_data[22] to the same flop
     - +0.069 ns, the same path

Output timing against out_clk in func: setup +3.88 ns at the slow corner,
hold +1.03 ns at the fast corner.

Own checks
----------

Every own check passes and every bad input is caught (14 of 14, among them
the new ones: a tenfold window activity, a window without its activity
file, a pad ring with a filler missing and a 1 nF board load)::

    clock: PASS clk insertion from the rise edge: 2.637 ns to u_core.u_tracker.px_index$_DFF_P_/CLK over 6344 sinks, limit 3.5 ns
    clock: PASS clk skew: 0.333 ns between u_core.u_tracker.px_index$_DFF_P_/CLK (2.637) and u_core.u_tracker.u_t0.u_macro/A_CLK (2.304), limit 0.6 ns
    clock: PASS adc_clk insertion from the fall edge: 2.297 ns to u_core.u_capture.rise_data[22]$_DFF_P_/CLK over 25 sinks, limit 3.5 ns
    clock: PASS adc_clk skew: 0.236 ns between u_core.u_capture.rise_data[22]$_DFF_P_/CLK (2.297) and scan_lockup_0_0/GATE_N (2.062), limit 0.6 ns
    grid: window core power 43.033 mW over 145241 instances, memories 14.027 mW, 32.60 mA at 1.32 V
    grid: PASS VDD Metal1 current density: 77.8% of the limit (0.300 mA/um), 230586 segments, worst 0.233 mA/um on 0.44 um
    grid: PASS VDD static drop at 1.25 times peak: 10.81 mV (0.82% of 1.32 V) at FILLER_84_2215/VDD, over 145505 pins, limit 2.0%
    grid: PASS VSS Metal1 current density: 70.8% of the limit (0.300 mA/um), 223650 segments, worst 0.212 mA/um on 0.44 um
    grid: PASS VSS static drop at 1.25 times peak: 8.00 mV (0.61% of 1.32 V) at clkbuf_leaf_91__00632_/VSS, over 145495 pins, limit 2.0%
    io: PASS IOVDD drop along the pad ring at 1.25 times peak: 1.933 mV (0.059% of 3.3 V) near u_pad_out_data_2, limit 2.0%
    io: PASS IOVSS drop along the pad ring at 1.25 times peak: 1.703 mV (0.052% of 3.3 V) near u_pad_out_data_13, limit 2.0%
    layers: PASS clock trunk width: 0 of 8309 trunk wires under twice the minimum width away from their pins
    layers: PASS clk trunk on TopMetal1: 797 um of TopMetal1 on the clk trunk nets, pad to core centre 1039 um, at least half
    outline: utilization 53.17% of a 1961.8 x 1961.8 um core, cells 604184 um2 (31684), memories 1442142 um2
    tm2: PASS every TopMetal2 line wider than 5.0 um keeps 5.0 um to lines beside it for more than 50.0 um

The scaled method (``make check-grid-scaled``) reads 0.42% and 0.35% drop
and at most 66.6% of the allowed density (VDD Metal1) on this layout. The
scan shift passes through all eight chains (one of 956 flops and seven of
955), and no control output is unknown after reset. The maps in the
specification were drawn from this run's window solve (``make power-maps
MAPS_RUN="run 018"`` in the same checkout), and the layout picture with
``make pnr-final-picture`` there.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 016)
     - Release 3.1 (this run)
   * - Sign-off
     - open: routing ('tool:')
     - open: routing ('tool:')
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.573%, 96.404%
     - 98.714%, 96.593%
   * - Bench runs, wall time together
     - 36.6 s
     - 44.6 s
   * - Setup slack (all modes and corners)
     - +0.261 ns
     - +0.254 ns
   * - Hold slack
     - +0.046 ns
     - +0.069 ns
   * - clk insertion, skew
     - 2.789, 0.332 ns
     - 2.637, 0.333 ns
   * - adc_clk insertion (rise, fall), skew
     - 2.257, 2.360, 0.284 ns
     - 2.248, 2.297, 0.236 ns
   * - Drop at 1.25 times peak, busiest window, VDD and VSS
     - 0.73%, 0.59% (on run 016's layout, at commit fc2368f)
     - 0.82%, 0.61%
   * - Worst density, busiest window
     - 127.5% (VDD Metal1, missed)
     - 77.8% (VDD Metal1)
   * - Drop at 1.25 times peak, scaled map, VDD and VSS
     - 0.41%, 0.33%
     - 0.42%, 0.35%
   * - Worst density, scaled map
     - 77.8% (VSS Metal1)
     - 66.6% (VDD Metal1)
   * - IOVDD and IOVSS drop, worst rail density
     - not analysed
     - 0.059%, 0.052%, 5.0%
   * - Narrow clock trunk wires
     - 0 of 8,924
     - 0 of 8,309
   * - Power at typical (workload)
     - 26.21 mW
     - 26.55 mW
   * - Wire length
     - 2.827 m
     - 2.704 m
   * - Utilization, own outline check and sign-off
     - 53.15%, 59.1%
     - 53.17%, 59.0%
   * - Cells (synthesis, sign-off's count)
     - 31,697
     - 31,741

What moved, and why:

* The ring fix changes one gate of logic, but synthesis maps the chip
  again (31,769 cells against 31,725), so placement, the tree and routing
  all start from another netlist. Wire length fell by 4% and the clk tree's
  latest sink moved from the merge's queue to the tracker, which lowered
  clk insertion by 0.15 ns.
* Hold slack rose by 23 ps; the worst path is now the ring's shadow into
  the core's settings in the test modes.
* Setup slack fell by 7 ps; the worst path is still an ADC input, whose
  budget is taken at the pin.
* The window solve's drop rises against run 017 by 0.02 points on VDD with
  the new placement, and its worst density moves to a VDD Metal1 rail at
  77.8%. The scaled method stays within 0.02 points of release 3.0.
* Power rose by 0.34 mW at typical, in the clock network (6.86 mW against
  6.50 mW) with the new tree.
* The bench's twelve runs took 44.6 s in this run against 36.6 s in run
  016. The new cases add simulated time to labels, merge, resets_adc,
  resets_core and resets_ring, and the rest is the machine's load during
  the sign-off, which runs checks side by side.

Not run here
------------

* The pinout table was not written again (``make pinout``): the outline
  check compared ``doc/pinout.rst`` with this layout, row by row and
  bond-pad centre by centre, and all match.
* The merge window bench, the label model's search and the mutant proofs are
  not part of ``make signoff``; they run in ``make test`` (CI), and were run
  on the merged tree before the release commit with every case passing and
  every bad input failing.
