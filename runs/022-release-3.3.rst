022 Release 3.3
===============

Release 3.3 is revision 3 with the mends of review rows E1 and E2 (RTL
commit 202a97c), with the hand-off views of its layout committed. The
release run is one ``make signoff`` (8 threads) in a clean checkout of
commit 9e6d84f with an empty build folder. It synthesized the RTL, built the
layout to a sealed, filled GDS, wrote the views, ran the whole sign-off with
``--record``, measured the busiest-window activity and ran every own check
and its bad input. It took 168 minutes (10,067 s wall time), and make ended
with exit 0. A clean-checkout CI run (``.ci/run``, niced) shared the machine
from its 93rd to its 140th minute, and this machine runs the bench at 54 s
where release 3.2's record gives 30.7 s, so the time is not comparable with
run 020's 102 minutes.

.. image:: images/final_022.png
   :width: 350

Cause and fix
-------------

Two cases worked through release 3.2's RTL failed (review rows E1 and E2).
Run 021's record gives each cause. In short:

- A bin that rotation 1 did not reach, after an adc_rst_n restart in
  rotation 1 or a short rotation 1, took the state of the last bin reached,
  and with learn_rotations 1 or avg_shift 5 or more its background
  difference was flagged. The tracker now marks such bins at the index that
  ends rotation 1. A marked bin takes its state from its own first sample,
  flags and clamps nothing in the rotation that first reaches it, and is
  judged from the next. An adc_rst_n restart in rotation 1 repeats rotation
  1, as a drop does. The 128 flops that held the last state went, and one
  flop per tracker holds the bin's mark beside its thresholds.
- ring_rst_n cleared the ring's shift register, settle count and
  acknowledge synchronizer asynchronously while the request, update_ignored
  and shadow, which it keeps, loaded from them at the same ring_clk edge.
  ring_rst_n now passes two flops without a clear, and the ring's flops
  clear only at ring_clk edges, so the shadow loads a whole frame or
  nothing and a pending update survives.

The cases, before and after (bench on release 3.2's RTL in its worktree, and
CI on this release)::

    release 3.2 (22e3614)
      restart_rotation1: discarded_components 1, expected 0 (a component of a defect that is not on the disk)
      short_rotation1: discarded_components 1, expected 0
      restart_rotation1_late: record 1d60a800c210ea58 (kind 0 ... start 470 length 42 ...), where the pit's record alone is expected
      reset-keep: ring_rst_n summary 262 cleared, 7414 kept, 106 findings, 106 failing
    release 3.3 (CI on a74842e, the same RTL and bench as 9e6d84f)
      sim: bench +test=restart_rotation1_late   BENCH PASS
      sim: bench +test=restart_rotation1_twice  BENCH PASS
      sim: bench +test=short_rotation1_blank    BENCH PASS
      reset-keep: ring_rst_n summary 0 cleared, 7549 kept, 0 findings, 0 failing
      RESET KEEP PASS

The background run, which holds restart_rotation1 and short_rotation1,
passes in the sign-off's bench below. A review of the changed sections
after the RTL was written (rows E3 to E6) changed the documents only; its
finding on samples_per_bin (E4) is open.

Sign-off
--------

SIGNOFF OPEN with 29 checks passed. Only the routing check's top layer is
open, listed in ``signoff/pending`` with its 'tool:' reason, retried on
sign-off 1.6d in this run with the same 57 pad nets. The record check wrote
the level's figures into ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  crossings    15 of 15 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 918 s
    PASS  slack        63 of 63 items passed, 2923 s
    OPEN  routing      5 of 6 items passed, 2944 s
    PASS  drc          3 of 3 items passed, 4673 s
    PASS  gatesim      24 of 24 items passed, 5664 s
    PASS  mutants      2 of 2 items passed, 5680 s
    PASS  faults       6 of 6 items passed, 109 s
    SIGNOFF OPEN sandfish (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record

    mutants all 28 of 30 caught (93.3%); control 19 of 20 caught (95%)
    survivor 19 (all): clock gate test_enable stuck at 0 at pin SCE of u_core.u_sample_fifo.g_entry[6].u_clock_gate.u_cell
    survivor 28 (all): u_core.u_merge.broadcast_member[42] stuck at 1 in 'members[index] == root.label'
    survivor 96 (control): '!d_check_valid' stuck at 1, in the logic of u_core.u_merge.pass_drained
    coverage lines 98.94 %, branches 97.01 %
    bench note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow

The committed views equal the rebuilt ones, and this run's final DEF and
synthesized netlist are byte for byte those of run 021, which wrote them.
The survivors are release 3.2's (its survivor 18, the clock gate test pin,
is numbered 19 here). CI's first draw on this RTL also left survivor 10,
test_mode stuck at 0 at the select of the new ring reset bypass. It acts
only in test mode, and 9e6d84f adds a capture-mode check that ring_rst_n
clears the ring at the next clk edge; the mutant then fails the resets_all
run twice, and no later draw shows it.

The bench took 59 s here against the sign-off's 40 s guide, which is a note
and not a failure. Release 3.2's bench (22e3614) took 54 s on this machine
too, and the two new background cases take about 1.6 s, so the machine
accounts for most of it.

Worst paths of each mode, from sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup, slow corner
     - Worst hold, fast corner
   * - func
     - +0.246 ns, adc_data[20] to its rising-edge capture flop
     - +0.066 ns, the merge's list entry register to S1's data pin
   * - shift
     - +5.057 ns, adc_data[20] to the same flop
     - +0.065 ns, the ring's shadow to the active settings
   * - capture
     - +5.057 ns, adc_data[20] to the same flop
     - +0.065 ns, the same path

Output timing against out_clk in func: setup +3.57 ns at the slow corner,
hold +1.10 ns at the fast corner.

Own checks
----------

Every own check passes and every bad input is caught (14 of 14)::

    clock: PASS clk insertion from the rise edge: 2.556 ns to u_core.u_merge.broadcast_member[19]$_DFF_P_/CLK over 6225 sinks, limit 3.5 ns
    clock: PASS clk skew: 0.249 ns between u_core.u_merge.broadcast_member[19]$_DFF_P_/CLK (2.556) and u_core.u_merge.u_s1.u_macro/A_CLK (2.307), limit 0.6 ns
    clock: PASS adc_clk insertion from the fall edge: 2.341 ns to u_core.u_capture.rise_data[0]$_DFF_P_/CLK over 25 sinks, limit 3.5 ns
    clock: PASS adc_clk skew: 0.269 ns between u_core.u_capture.rise_data[0]$_DFF_P_/CLK (2.341) and u_core.u_capture.rise_held[23]$_DFF_P_/CLK (2.072), limit 0.6 ns
    grid: window core power 43.802 mW over 145083 instances, memories 14.027 mW, 33.18 mA at 1.32 V
    grid: PASS VDD Metal1 current density: 93.3% of the limit (0.300 mA/um), 228915 segments, worst 0.280 mA/um on 0.44 um
    grid: PASS VDD static drop at 1.25 times peak: 11.28 mV (0.85% of 1.32 V) at FILLER_100_3015/VDD, over 145347 pins, limit 2.0%
    grid: PASS VSS Metal1 current density: 85.0% of the limit (0.300 mA/um), 221680 segments, worst 0.255 mA/um on 0.44 um
    grid: PASS VSS static drop at 1.25 times peak: 8.03 mV (0.61% of 1.32 V) at clkbuf_10_10__f__00632_/VSS, over 145337 pins, limit 2.0%
    io: PASS IOVDD drop along the pad ring at 1.25 times peak: 1.933 mV (0.059% of 3.3 V) near u_pad_out_data_2, limit 2.0%
    io: PASS IOVSS drop along the pad ring at 1.25 times peak: 1.703 mV (0.052% of 3.3 V) near u_pad_out_data_13, limit 2.0%
    layers: PASS clock trunk width: 0 of 7667 trunk wires under twice the minimum width away from their pins
    layers: PASS clk trunk on TopMetal1: 813 um of TopMetal1 on the clk trunk nets, pad to core centre 1039 um, at least half
    outline: utilization 53.08% of a 1961.8 x 1961.8 um core, cells 600695 um2 (31526), memories 1442142 um2

The worst Metal1 rail density rose from 82.8% to 93.3% of the allowed
density (VDD), under its bar but with less margin than before. The busiest
window moved (438.65 us, factor 1.669) and draws 43.80 mW against 43.30 mW.
The scaled method reads 0.42% and 0.34% drop and at most 75.1% of the
allowed density (VDD Metal1). The busiest IO supply pad carries 22.7 mA.
The scan shift passes through all eight chains (942 or 943 flops each), and
no control output is unknown after reset. The maps in the integration notes
were drawn from this run's window solve (``make power-maps MAPS_RUN="run
022"`` in the same checkout), and the layout picture is this run's
``build/flow/final.png``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (run 020)
     - Release 3.3 (this run)
   * - Sign-off
     - open: routing ('tool:')
     - open: routing ('tool:')
   * - Cells (synthesis; without buffers and ties)
     - 31,690; 30,810
     - 31,611; 30,442
   * - Placed setup slack, resolve loop, feature pipeline, chip (CI)
     - +1.242, +1.279, +0.395 ns
     - +1.173, +1.081, +0.460 ns
   * - Setup slack, hold slack (sign-off)
     - +0.201, +0.067 ns
     - +0.246, +0.065 ns
   * - clk insertion, skew
     - 2.403, 0.397 ns
     - 2.556, 0.249 ns
   * - adc_clk insertion (fall), skew
     - 2.262, 0.280 ns
     - 2.341, 0.269 ns
   * - Drop and worst density, busiest window (VDD, VSS)
     - 0.85%, 0.61%; 82.8% (VDD Metal1)
     - 0.85%, 0.61%; 93.3% (VDD Metal1)
   * - Drop and worst density, scaled map
     - 0.41%, 0.35%; 71.8%
     - 0.42%, 0.34%; 75.1%
   * - IOVDD, IOVSS drop; rail density; busiest IO pad
     - 0.059%, 0.052%; 5.0%; 22.7 mA
     - 0.059%, 0.052%; 5.0%; 22.7 mA
   * - Power at typical (workload)
     - 26.37 mW
     - 26.50 mW
   * - Wire length
     - 2.763 m
     - 2.704 m
   * - Utilization, own outline check and sign-off
     - 53.14%, 59.0%
     - 53.08%, 58.7%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.94%, 97.02%
     - 98.94%, 97.01%
   * - Bench, twelve runs
     - 30.7 s (previous machine)
     - 59 s (this machine; 54 s for release 3.2's bench here)

The rate rule and the throughput figures hold as before: the merge window
bench's rate checks, the staircases, the emptied label pool and the model's
deepest cases dropped no sample, and the closure assertion held in every
run. The closure-latency check at the pins stays at 10 us, as listed open.

Not run here
------------

No simulation with delays shows the ring reset race; the reset keep check
shows its structure on the synthesized netlist only. Releases 1.1, 3.0, 3.1
and 3.2 were not rebuilt in this work.
