Runs
====

Each row is a run that decided something. Figures are from the slow corner
(slow_1p08V_125C) in func mode unless a column says otherwise. Cells are
counted without buffers and ties. A dash means the stage was not reached or
the figure was not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Record
   * - 001
     - 6b64e6a
     - synthesis, window 4
     - -1.49 (ideal clocks, no repair)
     - -222
     - -
     - -
     - -
     - 25,566
     - `001 <001-first-synthesis.rst>`_
   * - 002
     - 554d12f
     - detailed placement, window 4
     - +0.74
     - 0
     - -
     - 0.099 (placement density)
     - -
     - 25,566
     - `002 <002-first-placement.rst>`_
   * - 003
     - 980e6d1
     - detailed placement, window 6
     - +0.12
     - 0
     - -
     - 0.099 (placement density)
     - -
     - 31,707
     - `003 <003-window-6.rst>`_
   * - 004
     - 644b7d7 (RTL), 06f4879 (flow)
     - sealed GDS, ECO
     - +0.207 (sign-off)
     - 0
     - +0.074 (fast)
     - 0
     - 0 (router), 4 fill rules (deck)
     - 30,525
     - `004 <004-first-full-pass.rst>`_
   * - 005
     - b72341a
     - sealed GDS, whole sign-off
     - +0.231 (sign-off)
     - 0
     - +0.064 (fast)
     - 0
     - 0 (router), pass (deck)
     - 31,428
     - `005 <005-rtl-freeze.rst>`_

   * - 006
     - 3cf72ff to 1ba9b1b
     - sealed GDS, whole sign-off, window 3
     - +0.300 (sign-off)
     - 0
     - +0.059 (fast)
     - 0
     - 0 (router), pass (deck)
     - 31,908
     - `006 <006-merge-rate.rst>`_
   * - 007
     - 3bb0c3b (RTL 1ba9b1b)
     - make signoff from a clean checkout
     - +0.281 (sign-off)
     - 0
     - +0.044 (fast)
     - 0
     - 0 (router), pass (deck)
     - 32,227
     - `007 <007-closure.rst>`_

   * - 008
     - 8eb7660 (release 1.0)
     - make signoff from a clean checkout
     - +0.281 (sign-off)
     - 0
     - +0.044 (fast)
     - 0
     - 0 (router), pass (deck)
     - 32,227
     - `008 <008-release.rst>`_

   * - 009
     - f736170 (release 1.1)
     - make signoff from a clean checkout, metal-only ECO of release 1.0
     - +0.281 (sign-off)
     - 0
     - +0.044 (fast)
     - 0
     - 0 (router), pass (deck)
     - 32,227
     - `009 <009-release-1.1.rst>`_

   * - 010
     - fec1ccb (layout), 10e3a8f (sign-off)
     - first full pass of revision 2, whole sign-off and own checks
     - +0.257 (sign-off)
     - 0
     - +0.057 (fast)
     - 0
     - 0 (router), pass (deck)
     - 32,546
     - `010 <010-revision-2-first-pass.rst>`_

   * - 011
     - 75a059c (release 2.0)
     - make signoff from a clean checkout
     - +0.243 (sign-off)
     - 0
     - +0.048 (fast)
     - 0
     - 0 (router), pass (deck)
     - 32,546
     - `011 <011-release-2.0.rst>`_
   * - 012
     - 3922501 (bench), d0429d3 (RTL)
     - bench, release 2.0 RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - `012 <012-revision-3-fault-first.rst>`_
   * - 013
     - c44abe4 (RTL a2a7d98)
     - sealed GDS and sign-off, revision 3 first pass
     - +0.267 (sign-off)
     - 0
     - +0.041 (fast)
     - 0
     - 1 (router), 1 M2.b (deck), 17 antenna nets
     - 30,781
     - `013 <013-revision-3-first-pass.rst>`_
   * - 014
     - d89814d (flow trials on copies)
     - detailed route and repair of run 013's global route
     - -
     - -
     - -
     - 0
     - 1 (router), 0 antenna nets with jumpers
     - 30,781
     - `014 <014-closure-trials.rst>`_
   * - 015
     - edb0f4c (RTL a2a7d98)
     - sealed GDS, views and sign-off, revision 3 closure
     - +0.261 (sign-off)
     - 0
     - +0.046 (fast)
     - 0
     - 0 (router), pass (deck), 0 antenna nets
     - 30,781
     - `015 <015-closure.rst>`_
   * - 016
     - 3cdc025 (release 3.0)
     - make signoff from a clean checkout
     - +0.261 (sign-off)
     - 0
     - +0.046 (fast)
     - 0
     - 0 (router), pass (deck), 0 antenna nets
     - 30,781
     - `016 <016-release-3.0.rst>`_
   * - 017
     - ad9ff9b (RTL a2a7d98)
     - sealed GDS, views and sign-off, grid rails stopped at the core edge
     - +0.262 (sign-off)
     - 0
     - +0.060 (fast)
     - 0
     - 0 (router), pass (deck), 0 antenna nets
     - 30,781
     - `017 <017-grid-window.rst>`_
   * - 018
     - 760b8a4 (release 3.1)
     - make signoff from a clean checkout
     - +0.254 (sign-off)
     - 0
     - +0.069 (fast)
     - 0
     - 0 (router), pass (deck), 0 antenna nets
     - 30,714
     - `018 <018-release-3.1.rst>`_
   * - 019
     - fdf07b6 (RTL 28ad7c3)
     - make signoff from a clean checkout; crossings failed on the drop mark's unlisted crossing
     - +0.201 (sign-off)
     - 0
     - +0.067 (fast)
     - 0
     - 0 (router), pass (deck), 0 antenna nets
     - 30,810
     - `019 <019-release-3.2-first-pass.rst>`_
   * - 020
     - 22e3614 (release 3.2)
     - make signoff from a clean checkout
     - +0.201 (sign-off)
     - 0
     - +0.067 (fast)
     - 0
     - 0 (router), pass (deck), 0 antenna nets
     - 30,810
     - `020 <020-release-3.2.rst>`_
   * - 021
     - 202a97c (RTL of release 3.3, bench of 3.2)
     - make signoff from a clean checkout, stopped by hand before drc,
       gatesim, mutants and the own checks; views written
     - +0.246 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - 0 (router), not run (deck), 0 antenna nets
     - 30,442
     - `021 <021-release-3.3-first-pass.rst>`_
   * - 022
     - 9e6d84f (release 3.3)
     - make signoff from a clean checkout
     - +0.246 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - 0 (router), pass (deck), 0 antenna nets
     - 30,442
     - `022 <022-release-3.3.rst>`_

Releases
--------

Each release is one commit whose ``make signoff``, run in a clean checkout
with an empty build folder, rebuilds the chip, its views and its sign-off.
To rebuild an earlier release, check its commit out into a folder of its
own, give that folder an empty ``build/`` and run ``make signoff`` there.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - RTL
     - Release run
     - Sign-off
   * - 1.0
     - 8eb7660
     - revision 1 (1ba9b1b)
     - `008 <008-release.rst>`_
     - OPEN, routing top layer ('tool:')
   * - 1.1
     - f736170
     - revision 1, metal-only ECO of release 1.0
     - `009 <009-release-1.1.rst>`_
     - OPEN, routing top layer ('tool:'); not rebuilt since run 009
   * - 2.0
     - 75a059c
     - revision 2 (d0429d3)
     - `011 <011-release-2.0.rst>`_
     - OPEN, routing top layer ('tool:'); rebuilt once during the work
       on release 3.0 with the same 29 checks and figures
   * - 3.0
     - 3cdc025
     - revision 3 (a2a7d98)
     - `016 <016-release-3.0.rst>`_
     - OPEN, routing top layer ('tool:')
   * - 3.1
     - 760b8a4
     - revision 3 with the ring fix of review row B1 (c9dcec0)
     - `018 <018-release-3.1.rst>`_
     - OPEN, routing top layer ('tool:')
   * - 3.2
     - 22e3614
     - revision 3 with the ring fix and the dropped-sample restart of
       review row B2 (28ad7c3)
     - `020 <020-release-3.2.rst>`_
     - OPEN, routing top layer ('tool:'); not rebuilt since run 020
   * - 3.3
     - 9e6d84f
     - revision 3 with the mends of review rows E1 and E2 (202a97c)
     - `022 <022-release-3.3.rst>`_
     - OPEN, routing top layer ('tool:')

Release 3.3
~~~~~~~~~~~

Release 3.3 mends two faults of release 3.2's RTL, each with bench cases or
a check that failed on that RTL and landed first.

- A bin that rotation 1 did not reach learns from its own samples in the
  rotation that first reaches it, and an adc_rst_n restart in rotation 1
  repeats rotation 1 (review row E1). Before, it took the state of the last
  bin reached and could give records of defects that are not on the disk.
- ring_rst_n acts on the ring only at ring_clk edges, so it can no longer
  load a partial word into the shadow or lose a pending update (review row
  E2). ``make reset-keep`` checks the structure on the synthesized netlist.
- A bench check in capture mode catches the mutant that holds the ring
  reset's test bypass in functional mode, which survived CI's first draw.
- The documents state seven outcomes at the ports that were open, and
  release 1.1's ECO scripts are back in the tree for its commit f736170.

Release 3.2
~~~~~~~~~~~

Release 3.2 answers a fault that release 3.1 listed: runs of short rotations
made the sample FIFO drop samples, after which the tracker took each sample
for the one before it and wrote records of defects that are not on the disk.

- A dropped sample marks the next written one, ends the inspection of its
  rotation and restarts the units behind the sample FIFO, which discard the
  open components and count them; a rotation 1 cut short is learned again
  (review rows B2 and D1 to D9, from three reviews of the changed sections).
- The short rotation cases and a drop in rotation 1 run in the overflow run;
  ``make short-search`` finds no wrong record at index_holdoff 0 to 300 and
  finds them on release 3.1's RTL.
- The merge window bench follows the lists, labels and sample positions
  beside the merge, with a planted merge fault that only its list check
  sees.
- The bench queues each rotation's samples once per bin, so the twelve runs
  took 32.5 s in run 019 (44.6 s in run 018).

Release 3.1
~~~~~~~~~~~

Release 3.1 closes items that release 3.0 left open, on revision 3's RTL
with one fix and on release 3.0's layout scripts with one grid change.

- The grid check solves the grid with each cell's and memory's own power in
  the busiest microsecond. On release 3.0's layout the Metal1 rails beside
  the west supply pads carried 127.5% of the allowed density, because they
  joined the core ring to the first straps. The rails now stop at the core
  edge (run 017).
- IOVDD and IOVSS are analysed along the pad ring (``make check-io-supply``).
- The ring drops an update inside ring_rst_n without setting
  update_ignored (review row B1); the failing bench case landed first.
- The rank clear's cancel path runs in the labels run, and the empty-pool
  label wait is derived for every way the pool empties (231 cycles) and
  checked in every merge window run.
- Bench cases catch three survivors of run 016, ``make proofs`` proves the
  clock gate's test pin survivor equal to the RTL while scan_en is 0, and
  each planted reset fault fails first on a direct check.

Release 3.0
~~~~~~~~~~~

Release 3.0 is revision 3, whose merge bounds every label tree by union by
rank, so no resolve follows more than 16 steps.

- Union by rank bounds the label trees (review row V4 and rows C1 to C3):
  each root keeps a rank of the current rotation's unions with a rotation
  tag in its label entry, the resolve loop compares rank and label, and the
  index pass clears ranks two rotations old. On release 2.0's RTL the
  staircase of row V4 drops 71 samples with resolves of 80 steps (run 012);
  on revision 3 it drops none and resolves in 0 steps.
- The resolver reads no label twice for one step, the pool is refilled as
  soon as the list holds a label (the emptied-pool case dropped 15 samples
  on release 2.0), and the default index_holdoff is 3,584 samples.
- W is 2, the count nearest 32,000 by all cells (31,725 at W = 2, 35,603 at
  W = 3).
- The bench gains the staircase, the emptied label pool and the label
  model's deepest cases; ``make label-search`` runs the model's search.
- Layout closure (run 015): TopMetal1 is closed to the router outside the
  clk trunk's corridor, antennas that no diode mends get jumpers on the
  layer above, and the repair on the routed design routes the tie nets at
  router markers off Metal1.
- Against release 2.0: clk insertion +0.23 ns and skew +0.04 ns (the latest
  sink is behind the merge's current-segment clock gate), hold -2 ps (an
  SRAM data input at the fast corner), drop +0.02 points on each rail,
  worst current density 91.9% to 77.8%, setup +18 ps.

Release 2.0
~~~~~~~~~~~

- Merge rate for every n (review S1 and rows V1 to V13): the merge joins
  while the run is open, and every case of the merge window bench meets all
  three forms of the rule.
- Clock trunk width from the flow itself, with no repair after routing.
- Current density fixed at the cause, with the TopMetal1 straps of each net
  75.6 um apart.

Release 1.1 and before
~~~~~~~~~~~~~~~~~~~~~~

- Release 1.1 is a metal-only ECO of release 1.0 that brings the last
  narrow clock trunk wire to twice minimum width (level ``sandfish_eco1``,
  which has left main with its configuration).
- Every reset check of the bench fails on a planted fault, every merge
  register is proved against the RTL, the grid is judged at the fast corner
  and in the workload's busiest microsecond with maps, and the hand-off
  views, pinout and integration notes were added.
- The ECO's scripts (``eco/``, ``tools/eco.mk``) stay in the tree outside
  the build and CI, and run at commit f736170.

``signoff.csv`` holds the main figures of the level as the sign-off
command wrote them with ``--record``, now from run 022 (release 3.3). Run
020 wrote those of release 3.2, run 018 those of release 3.1, run 016 those of release 3.0 and run 011 those of release 2.0. Runs 007
to 009 wrote release 1.x's figures, and run 009 those of release 1.1's ECO
level ``sandfish_eco1``, which has left main with its configuration. The
record check compares later runs with it.
