006 Merge rate, window of three, first layouts
=============================================

Review case S1 asks the merge to join a segment with up to W components of
the previous rotation in one cycle, and each further W in one more cycle. The
frozen merge of run 005 took one component per cycle. This run records the
designs that were tried for the rule, the choice of W, and the layouts and
sign-off runs that decided the closure settings. The RTL ends at commit
1ba9b1b.

.. image:: images/final_006.png

Designs
-------

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 24

   * - Design
     - How
     - Measured
     - What limits it
   * - 1, frozen merge (run 005)
     - The window takes one previous component per cycle; a union writes L
       and reads F in the same cycle.
     - n cycles for n components; 257 cycles for 256 (rate probe of run
       003)
     - One union and one feature read per cycle, decided in the window
   * - 2, W-wide window (commit 3cf72ff)
     - The window takes W entries per cycle, joins every root to the lowest
       in one compare level, and queues the cycle's union set and feature
       operations as whole sets behind it; union sets reach every held label
       the next cycle.
     - ceil(n / 3) cycles up to n = 12 at W = 3; 252 cycles for 256
       components
     - Beyond the four queued sets, the list read, the L read for each
       chain step, the L write and the F read each serve one component per
       cycle
   * - 2a, the same with idle passing (commit 3cf72ff and the segment
       unit's horizon, review M3)
     - While no segment is on its way, entries that end below the segment
       unit's horizon are passed.
     - ceil(n / 3) with 0 to 23 untouched components ahead of the segment;
       252 cycles for 256 components
     - As design 2; the 256-component segment is open from bin 0, so
       nothing is passed ahead of it
   * - 3, joining while the run is open (analysed, not built)
     - The merge would join previous entries as the open run passes them,
       so at most W remain when the segment ends.
     - not built
     - The segment's own sums would join after its components, against the
       arc order that the specification fixes (A's candidate on a tie), and
       the segment unit would have to hand over its open run

Design 2a is the one built. Figures come from the merge window bench
(``make merge-window``) on commit 3bb0c3b:

.. list-table::
   :header-rows: 1

   * - Segment over
     - Rule at W = 3
     - Window cycles
   * - n = 1 to 12 one-bin components
     - ceil(n / 3)
     - 1, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4
   * - n = 13 to 24
     - 5 to 8
     - 8, 9, 11, 11, 14, 14, 14, 15, 16, 18, 18, 21
   * - 4, 8, 16, 24 components behind four-step label chains
     - 2, 3, 6, 8
     - 2, 3, 23, 55
   * - 256 one-bin components, then a one-bin segment every two bins
     - 86
     - 252, segment queue peak 6 of 8, no sample dropped

The rule is met up to 4W and missed beyond it. The item stands in
``signoff/pending`` under ``merge:rate`` with the 256-component figure. A
third design that was built and measured, as the closure issue asks before
the item is listed, was not reached: design 3 was only analysed.

Compare window
--------------

Synthesis of design 2a, before the array changes below, gives these counts
(cells, and cells without buffers and ties):

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - Without buffers and ties
   * - 2
     - 30,220
     - 29,336
   * - 3
     - 32,991
     - 31,908
   * - 4
     - 36,127
     - 34,625
   * - 5
     - 41,121
     - 39,070

W = 3 comes nearest 32,000 cells. The union set is applied to every held
label, so the merge grows with the square of W.

Layouts and sign-off runs
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Result
     - Decided
   * - Layout of design 2, W = 3
     - sign-off timing: setup +0.313 ns, hold +0.066 ns
     - no timing repair beyond the flow's settings of run 005
   * - Layout of design 2a, sealed and filled, whole sign-off
     - 25 checks pass; setup +0.300 ns, hold +0.059 ns; power 25.8 mW;
       DRC and LVS pass; fails: bench and coverage (queues_in_bounds at
       1 ns from a random start), goals (die 2703.36 um a side, against
       the 2691.84 um fixed at RTL freeze), rebuilt (no views built),
       record (figures moved from run 005); routing open (top layer)
     - the assertion stated as a step and the reset pins falling at time
       zero; the die fixed by DIE_SIDE; views built by make signoff; make
       signoff records its figures
   * - Trial layout with packed merge arrays and synthesis reading arrays
       bit by bit
     - rtl check without any [[retimed]] entry: 7,516 of 7,671 registers
       proved, 0 differences in 64 random runs; setup +0.285 ns, hold
       +0.047 ns
     - the merge is no longer listed as retimed

Without the [[retimed]] entry the first layout's rtl check failed: 169 merge
registers had no partner, because synthesis named the bits of four unpacked
arrays per element and the sign-off's RTL reader flat, and about 1,050 more
could not be proved until synthesis read arrays as that reader does.

Mutants of the whole sign-off on design 2a: 28 of 30 caught over all modules
and 17 of 20 in control logic. The survivor that costs a view slot a cycle
fails the window bench ("merge_n6 took 3 window cycles, expected ceil(6 / 3)
= 2"), but the sign-off's mutation check runs only the testbench, whose pins
do not show a lost cycle. The clock gate's test pin acts only with scan_en at
1, which the RTL testbench never drives (the scan shift check covers the
chains on the netlist). The pass's drain flag only lets a waiting index fire
one cycle earlier (968,681 ns against 968,689 ns in +test=merge), with the
same closures and freed labels. The flush branch of the fetch is now proved
equivalent by the sign-off.
