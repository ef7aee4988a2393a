020 Release 3.2
===============

Release 3.2 is revision 3 of the chip with the ring fix of release 3.1 and
the handling of dropped samples of review row B2 (RTL commit 28ad7c3), with
the hand-off views of its layout committed. The release run is one ``make
signoff`` (8 threads) in a clean checkout of commit 22e3614 with an empty
build folder. It synthesized the RTL, built the layout to a sealed, filled
GDS, wrote the views, ran the whole sign-off with ``--record``, measured the
busiest-window activity and ran every own check and its bad input. It took
102 minutes (1:42:27 wall time), and make ended with exit 0. Run 019, on the
commit before, failed only the crossings check (its record gives why).

.. image:: images/final_020.png
   :width: 350

Cause
-----

Release 3.1's README listed a fault found while writing bench cases: with
several rotations shorter than an index pass in a row (index_holdoff 16),
the merge joined a later rotation's segment to an older component and wrote
wrong records, reported then as happening without a dropped sample. The
input was not kept. It was rebuilt here from that description, as the
running-label rounds of the merge run without their blank rotations, and
searched widely: 1,592 probe runs (944 of them with the list check described below) of random and structured short rotation
patterns at index_holdoff 0 to 300, with and without rotations of 256 pits
before them, gap 0 to 15 and 8 to 24 samples per bin. No run gave a wrong
record without a dropped sample. Each wrong record came in the rotation of
the first dropped sample or after it. The report's "without a dropped
sample" was wrong: the runs that showed it dropped samples.

The state that the wrong rotation uses is the tracker's position count
(``bin_count`` and ``bin_samples``). Each index entry waits for the pass of
the index two before it, so runs of rotations shorter than half a pass
stack index entries in the segment queue. When it is full the tracker
stalls, the sample FIFO fills within 16 samples and drops samples. The
tracker goes on counting the samples that it takes, so every sample after a
dropped one is taken for the one before it, compared with the background of
the next position and averaged into it. With a background that differs from
bin to bin, those samples are flagged, runs that are not on the disk become
segments, and the merge joins them to the components of the rotation
before, as it must. A probe run at index_holdoff 16 shows it: the first
sample dropped at track 14 (156,263 ns), and the first wrong record is a run
over bins 14 to 30 of track 14 on a disk with no defect there::

    PROBE drop at   156263.10 ns track 14
      182863.65 ns ERROR unexpected record 00e0440381045fc2 (kind 0 sat 0 start 14 length 17 first_track 14 rotations 1 area 17 ...)

The merge window bench's new list check followed every fetched list entry,
every label write, every closure and every window cycle's joins in all
twelve runs, in the short rotation cases and in the search: no entry came
from another rotation than the one before its segment's, no label was freed
or root closed while a live list entry reached it, and no window cycle
joined a label that had lost. The merge therefore handled the late passes
correctly. The RTL was wrong, because the specification let short
rotations drop samples without saying what that does to the rotation; the
model was right, and the bench could not see the fault because it counts
dropped samples only where it expects none.

It first happens after 12 rotations of 1 or 8 samples in a row, 13 of 16
samples and 17 of 64 samples, at W = 2 and 8 samples per bin (``make
short-search-bad`` on release 3.1's RTL, and the search's first runs on it).

Fix
---

The specification's section Samples after a drop gives the rule, reviewed
three times before the RTL was written (rows D1 to D9). A dropped sample
marks the next written one (``after_drop``). The mark's level crosses into
clk through a two-flop synchronizer, and its rising edge restarts the
tracker, the segment unit, the segment queue and the merge, as adc_rst_n
does behind the sample FIFO; a marked sample taken outside the wait
restarts them again. The tracker then waits for an index on an unmarked
sample, after the merge's initialization pass, and a rotation 1 cut short is
learned again. The restart discards the open components and counts them in
discarded_components, so no record holds samples at wrong positions or only
part of a component. It also frees the segment queue at once, so a burst of
drops lasts a few samples: the first short rotation case dropped 1,897
samples on release 3.1 and 6 on release 3.2.

The cases and the search, before and after::

    release 3.1 (make short-search-bad, and the overflow run on 760b8a4's RTL)
     holdoff  samples  first drop  first wrong record
           0        1          12                  12
          16       16          13                  13
    ERROR merge window: sample 2790 after a drop enters bin 2 of its rotation
    release 3.2 (make short-search, in CI on 22e3614)
           0        1          12          none in 24
           0        8          12          none in 24
           0       16          13          none in 24
           0       64          17          none in 24
          16       16          13          none in 24
          64       64          17          none in 24
         128      128  none in 24          none in 24
         220      220  none in 24          none in 24
         256      256  none in 24          none in 24
         300      300  none in 24          none in 24
    short search: PASS, 10 points

No input inside the operating range reached the fault: at the default
index_holdoff of 3,584 samples no index entry waits (specification, section
Short rotations), and blank rotations of 128 samples or more never dropped a
sample in 24 in a row. Rotations that carry segments make longer passes and
can drop samples at index_holdoff 220 and above, which release 3.2 handles
as above; the search does not run them, because the model cannot tell which
components a restart discards (listed as open).

Sign-off
--------

SIGNOFF OPEN with 29 checks passed. Only the routing check's top layer is
open, listed in ``signoff/pending`` with its 'tool:' reason, retried on
sign-off 1.6d in this run with the same 57 pad nets. The record check wrote
the level's figures into ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  crossings    14 of 14 items passed, 94 s
    PASS  bench        17 of 17 items passed, 1626 s
    OPEN  routing      5 of 6 items passed, 1826 s
    PASS  coverage     3 of 3 items passed, 1864 s
    PASS  drc          3 of 3 items passed, 2154 s
    PASS  lvs          26 of 26 items passed, 2402 s
    PASS  mutants      2 of 2 items passed, 2894 s
    PASS  gatesim      24 of 24 items passed, 3594 s
    PASS  faults       6 of 6 items passed, 66 s
    SIGNOFF OPEN sandfish (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record

    mutants all | 28 of 30 caught; control | 19 of 20 caught (2 others proved equivalent)
    survivor 18 (all): clock gate test_enable stuck at 0 at pin SCE of u_core.u_sample_fifo.g_entry[6].u_clock_gate.u_cell
    survivor 28 (all): u_core.u_merge.broadcast_member[42] stuck at 1 in 'members[index] == root.label'
    survivor 96 (control): '!d_check_valid' stuck at 1, in the logic of u_core.u_merge.pass_drained
    coverage lines 98.942 %, branches 97.020 %

The committed views equal the rebuilt ones, and this run's final DEF is byte
for byte that of the clean build of 7932efd that wrote them. The bench
printed no time note: its twelve runs took 30.7 s of simulation together.

The survivors are those of release 3.1 (survivor 17 there is now numbered
18, the same clock gate test pin). It acts only while scan_en is 1, and
``make proofs`` proves the FIFO with it stuck low equal to the RTL while
scan_en is 0. Bit 6 of queue entry 2's broadcast match acts only on the head
register's label in the cycle after a segment's last window cycle at bin 511
or with open_end, and the next item taken is that rotation's index entry,
which empties the prefetch queue first, so no bench run makes the mismatch;
a proof needs an invariant over the segment unit, the segment queue and the
merge. The drain flag matters only for a segment that waits for a label
with the pool empty while the pass's last check frees the last label, and a
pass that starts with the pool empty frees at least 255 labels about one a
cycle against one new segment every 37.6 cycles.

Worst paths of each mode, from sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup, slow corner
     - Worst hold, fast corner
   * - func
     - +0.201 ns, adc_data[19] to its rising-edge capture flop
     - +0.068 ns, the defect FIFO's read pointer to D0's address pin
   * - shift
     - +4.946 ns, adc_data[19] to the same flop
     - +0.067 ns, the sample FIFO's read pointer into its synchronizer
   * - capture
     - +4.946 ns, adc_data[19] to the same flop
     - +0.067 ns, the same path

Output timing against out_clk in func: setup +3.57 ns at the slow corner,
hold +1.10 ns at the fast corner.

Own checks
----------

Every own check passes and every bad input is caught (14 of 14)::

    clock: PASS clk insertion from the rise edge: 2.403 ns to u_core.u_merge.g_queue[3].span[3]$_DFF_P_/CLK over 6352 sinks, limit 3.5 ns
    clock: PASS clk skew: 0.397 ns between u_core.u_merge.g_queue[3].span[3]$_DFF_P_/CLK (2.403) and u_core.u_merge.u_s0.u_macro/A_CLK (2.006), limit 0.6 ns
    clock: PASS adc_clk insertion from the fall edge: 2.262 ns to u_core.u_capture.rise_data[4]$_DFF_P_/CLK over 25 sinks, limit 3.5 ns
    clock: PASS adc_clk skew: 0.280 ns between u_core.u_capture.rise_data[4]$_DFF_P_/CLK (2.262) and scan_lockup_1_0/GATE_N (1.981), limit 0.6 ns
    grid: window core power 43.300 mW over 144577 instances, memories 14.027 mW, 32.80 mA at 1.32 V
    grid: PASS VDD Metal1 current density: 82.8% of the limit (0.300 mA/um), 231320 segments, worst 0.248 mA/um on 0.44 um
    grid: PASS VDD static drop at 1.25 times peak: 11.20 mV (0.85% of 1.32 V) at _44868_/VDD, over 144841 pins, limit 2.0%
    grid: PASS VSS Metal1 current density: 80.7% of the limit (0.300 mA/um), 224443 segments, worst 0.242 mA/um on 0.44 um
    grid: PASS VSS static drop at 1.25 times peak: 8.10 mV (0.61% of 1.32 V) at clkbuf_leaf_323__00632_/VSS, over 144831 pins, limit 2.0%
    io: PASS IOVDD drop along the pad ring at 1.25 times peak: 1.933 mV (0.059% of 3.3 V) near u_pad_out_data_2, limit 2.0%
    io: PASS IOVSS drop along the pad ring at 1.25 times peak: 1.703 mV (0.052% of 3.3 V) near u_pad_out_data_13, limit 2.0%
    layers: PASS clock trunk width: 0 of 7416 trunk wires under twice the minimum width away from their pins
    layers: PASS clk trunk on TopMetal1: 803 um of TopMetal1 on the clk trunk nets, pad to core centre 1039 um, at least half
    outline: utilization 53.14% of a 1961.8 x 1961.8 um core, cells 603045 um2 (31605), memories 1442142 um2

The scaled method reads 0.41% and 0.35% drop and at most 71.8% of the
allowed density (VSS Metal1). The busiest IO supply pad carries 22.7 mA.
The scan shift passes through all eight chains (958 or 959 flops each), and
no control output is unknown after reset. The maps in the specification
were drawn from this run's window solve (``make power-maps MAPS_RUN="run
020"`` in the same checkout), and the layout picture with ``make
pnr-final-picture`` there.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 018)
     - Release 3.2 (this run)
   * - Sign-off
     - open: routing ('tool:')
     - open: routing ('tool:')
   * - Cells (synthesis; without buffers and ties)
     - 31,769; 30,714
     - 31,690; 30,810
   * - Placed setup slack, resolve loop, feature pipeline, chip (CI)
     - +1.022, +0.557, +0.436 ns
     - +1.242, +1.279, +0.395 ns
   * - Setup slack, hold slack (sign-off)
     - +0.254, +0.069 ns
     - +0.201, +0.067 ns
   * - clk insertion, skew
     - 2.637, 0.333 ns
     - 2.403, 0.397 ns
   * - adc_clk insertion (fall), skew
     - 2.297, 0.236 ns
     - 2.262, 0.280 ns
   * - Drop and worst density, busiest window (VDD, VSS)
     - 0.82%, 0.61%; 77.8% (VDD Metal1)
     - 0.85%, 0.61%; 82.8% (VDD Metal1)
   * - Drop and worst density, scaled map
     - 0.42%, 0.35%; 66.6%
     - 0.41%, 0.35%; 71.8%
   * - IOVDD, IOVSS drop; rail density; busiest IO pad
     - 0.059%, 0.052%; 5.0%; 22.7 mA
     - 0.059%, 0.052%; 5.0%; 22.7 mA
   * - Power at typical (workload)
     - 26.55 mW
     - 26.37 mW
   * - Wire length
     - 2.704 m
     - 2.763 m
   * - Utilization, own outline check and sign-off
     - 53.17%, 59.0%
     - 53.14%, 59.0%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.714%, 96.593%
     - 98.942%, 97.020%
   * - Bench runs, simulation time together
     - 44.6 s
     - 30.7 s

What moved, and why:

* The RTL change maps the chip again, so placement, the tree and routing
  start from another netlist. The clk tree's latest sink moved to a merge
  queue register, which lowered insertion by 0.23 ns and raised skew by
  0.06 ns, within the 0.6 ns target.
* Setup slack fell by 53 ps. The worst path is still an ADC input, whose
  budget is taken at the pin.
* The window solve's worst density rose from 77.8% to 82.8% of the allowed
  density on a VDD Metal1 rail with the new placement, within the limit.
* The bench's runs fell by 14 s, mostly because each rotation's samples are
  now queued once per bin, not once per defect and bin, and partly because
  this run's machine was less loaded. The new cases add about 0.5 s.

Not run here
------------

* The merge window bench, the short rotation search and its run on release
  3.1's RTL, the label model's search and the mutant proofs are not part of
  ``make signoff``; they run in ``make test``, whose clean-checkout CI of
  22e3614 passed in 1,433 s with every case passing and every bad input
  failing.
* Further bench time cuts written alongside (a status read that overlaps its
  blank rotation, 64-bin learning rotations where no later rotation goes
  further, and others) were not taken into this release, since the twelve
  runs are already under 40 s.
