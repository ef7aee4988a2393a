010 Revision 2, first full pass
===============================

Revision 2 of the chip replaces the merge so that it joins previous-rotation
components while the segment unit's run is still open (specification,
section Merge). This run is its first pass from RTL to a sealed, filled GDS
and a whole sign-off. The layout was built by ``make final`` in a clean
checkout of commit fec1ccb (RTL of commit d0429d3) with an empty build
folder, on 8 threads, in 29 minutes. The views, ``signoff run
signoff/sandfish.toml -j 8 --record`` and every own check with its bad input
then ran in the same checkout at commit 10e3a8f, whose later commits changed
only the bench, the model, documents and the pending list, so the layout's
inputs were the same. The sign-off took 37 minutes.

.. image:: images/final_010.png

Merge rate
----------

Release 1.1 did all of a segment's port work after the segment had ended,
so beyond the four queued sets its window waited one port cycle per
component. Revision 2 decides the open run's entries in whole windows while
the run goes on, and takes the rest at hand-over. The merge window bench now
checks every form of the rule on every requested case, and forms 1 and 3 on
every segment of every run. Release 1.1's figures come from a copy of its
merge with the bench's four probe signals added, not from the release RTL as
built.

.. list-table::
   :header-rows: 1

   * - Case (W = 3)
     - Rule
     - Release 1.1, window cycles
     - Revision 2, window cycles
     - Revision 2, released in cycle
   * - One segment over n = 0 to 12 one-bin components
     - ceil(n / 3)
     - ceil(n / 3)
     - ceil(n / 3)
     - 1
   * - n = 13 to 24
     - 5 to 8
     - 8, 9, 11, 11, 14, 14, 14, 15, 16, 18, 18, 21
     - 5 to 8, ceil(n / 3) for each
     - 1
   * - 4, 8, 16 and 24 components behind four-step chains
     - 2, 3, 6, 8
     - 2, 3, 23, 55
     - 2, 3, 6, 8
     - 1
   * - 256 one-bin components, then a segment every two bins
     - 86
     - 252
     - 86
     - 1
   * - Gap-bridging bursts at gap = 15 of 2, 4, 5, 6 and 8 entries, and
       three bursts of 8
     - 1, 2, 2, 2, 3 and 8
     - 21 for three bursts of 8
     - 1, 2, 2, 2, 3 and 8
     - 1
   * - A segment over 4 taken over with every entry undecided
     - 2
     - not run
     - 2
     - 2
   * - Pits at 1, 3, 5, 7 and 9 from bin 0 after a 1,536-sample rotation,
       one 12-bin rotation, and two 12-bin rotations at index_holdoff 96
     - 2
     - 4 after one 12-bin rotation, released in cycle 12
     - 2
     - 1

On revision 2 form 1 held on every segment (3,846 in the merge run alone),
form 3 in every window cycle with more than W decidable (184 in the merge
run, 185 in the labels run), and the segment queue held at most one entry
in every run. On release 1.1 the same checks fail: the workload's
64-component scratch took 61 window cycles against 22, and the labels run
had 36 form 1 misses. The twelve bench runs take 25.3 s together in the
sign-off's simulator, against 19.9 s before the new subtests.

Synthesis and placement
-----------------------

Synthesis of the revision 2 RTL at W = 2 to 5 gives 31,033, 33,639, 36,410
and 40,998 cells (30,114, 32,546, 35,130 and 39,262 without buffers and
ties), so W stays 3. ``make placed-timing`` reads the placed layout at the
slow corner with scan flops, clock gates, 5% OCV and the setup uncertainty,
before the clock tree is built. Release 1.1's placed layout (run 009) read
with the same script and constraints is given beside it::

    placed: resolve_loop       710 register inputs, worst setup slack +0.861 ns, within 5% of the period (0.425 ns)
    placed: feature_pipeline   769 register inputs, worst setup slack +0.886 ns, within 5% of the period (0.425 ns)
    placed: chip             33560 register inputs, worst setup slack -0.007 ns, within 5% of the period (0.425 ns)

The chip's worst placed path runs from the operation queue's count into
the count of open components (``live_roots``). No RTL change was needed for
timing, since the flow's repair after the clock tree closes it (sign-off
setup slack below).

Sign-off
--------

The sign-off gives SIGNOFF FAIL with 28 checks passed. The routing check's
top layer stays open with its 'tool:' row (the kit pad cells' bond-pad
pins). The one failure is ``rebuilt``: the committed views are still those
of release 1.1, because the views of a layout are committed only once the
layout is chosen. Lock has nothing to compare in a checkout outside the
project's folder, and the record check wrote the level's first figures for
revision 2 into ``runs/signoff.csv``. Main lines::

    PASS  slack        63 of 63 items passed, 452 s
    PASS  clocks       21 of 21 items passed, 589 s
    PASS  electrical   28 of 28 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 2213 s
    PASS  gatesim      24 of 24 items passed, 2194 s
    PASS  drc          3 of 3 items passed, 2113 s
    PASS  lvs          26 of 26 items passed, 1108 s
    PASS  faults       6 of 6 items passed, 71 s
    FAIL  rebuilt      0 of 4 items passed, 0 s
    OPEN  routing      5 of 6 items passed, 581 s
    SIGNOFF FAIL sandfish (not signed off): 28 passed; failed: rebuilt; open: routing; not applicable: lock, frozen, levels, record

Two mutants survive, within the bars (29 of 30 and 19 of 20): a clock
gate's test pin stuck at 0, which acts only with scan_en at 1, and the index
pass's drain flag. The view-slot mutant of release 1.1 is now caught. The
drain flag is no longer an equivalent mutant, because a segment that waits
for a label now waits while the pass runs: with the flag one cycle early, a
segment waiting for the last label that the pass frees, with the pool
empty, is dropped. No bench run reaches that case, since it needs an order
of the free list that the specification leaves open.

Own checks
----------

Every own check passes except the grid's current density, and every bad
input is caught.

* Clock tree: clk insertion 2.539 ns and skew 0.294 ns; adc_clk 2.338 ns
  (rise), 2.424 ns (fall) and skew 0.270 ns.
* Routing layers: 0 of 7,774 clock trunk wires under twice the minimum
  width, drawn by the flow itself (the Metal5 blockages over the memories'
  grid via rows, commit 0cee42f), with no repair after routing.
* Grid at 1.25 times peak (busiest-window factor 1.694 at the fast corner):
  drop 0.45% (VDD) and 0.35% (VSS), but the VSS Metal1 rail beside a strap
  at (1321.5, 1648.1) um carries 0.308 mA/um against 0.300 (102.9% of the
  allowed density). The rail lies under the merge's free-label queue and
  its logic, which the open-run merge keeps busier than before.
* Outline and pinout, TopMetal2 spacing, scan shift through all eight
  chains, and X after reset pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 009)
     - Revision 2 (run 010)
   * - Cells (synthesis), without buffers and ties
     - 33,399, 32,227
     - 33,639, 32,546
   * - Placed setup slack: resolve loop, feature pipeline, chip
     - +1.326, +1.087, +0.568 ns
     - +0.861, +0.886, -0.007 ns
   * - Sign-off setup and hold slack
     - +0.281, +0.044 ns
     - +0.257, +0.057 ns
   * - Utilization (sign-off)
     - 59.2%
     - 59.6%
   * - Wire length
     - 2.790 m
     - 2.832 m
   * - Power at typical (workload)
     - 26.04 mW
     - 26.42 mW
   * - Sign-off IR drop at typical
     - 0.206%
     - 0.212%
   * - Worst grid current density at 1.25 times peak
     - 89.4% (VDD Metal1)
     - 102.9% (VSS Metal1), failed
   * - Narrow clock trunk wires
     - 1 of 9,147 before the ECO, 0 of 9,145 after it
     - 0 of 7,774 from the flow
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.5%, 96.5%
     - 98.2%, 96.1%

What follows
------------

The TopMetal1 straps of each net go from 100.8 um to 75.6 um apart, so that
a rail gathers a quarter less current on each side of a strap; the next
pass shows whether that holds the rail under its limit. The views are
committed from the layout that is chosen. Not run here: the drop and
density maps of this layout.
