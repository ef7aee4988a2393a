Run 012: label chains on release 2.0's RTL
==========================================

Before revision 3 was designed, its two new bench runs were run on release
2.0's RTL (the RTL frozen at d0429d3, unchanged since) with the bench of
commit 3922501, at the default settings. The merge window probe reports the
segment queue's peak and the steps of every resolve. Commands::

    make sim-bench-run BENCH_RUN=+test=staircase
    make sim-merge-window WINDOW_BENCH_RUNS="+test=staircase +test=label_pool"

Staircase
---------

Each staircase is a row of components four bins long and six bins apart,
the closest that the default gap of one bin keeps apart, then a rotation of
segments that each join two neighbours, and a rotation that continues the
joined row. The initialization pass leaves the free list in rising order
and an index pass returns labels highest first, so the first staircase
after rst_n or a restart rises along the angle and the others fall. A
falling row makes each root lose to the next lower label, so the labels of
82 components hang in one chain.

.. list-table::
   :header-rows: 1

   * - Staircase
     - Samples dropped
     - Segments dropped
     - Segment queue peak (of 8)
     - Longest resolve (steps)
     - Steps in the rotation
   * - 1, rising
     - 0
     - 0
     - 1
     - 0
     - 0
   * - 2, falling
     - 30
     - 0
     - 8
     - 80
     - 3,240
   * - 3, falling
     - 11
     - 0
     - 8
     - 79
     - 3,160
   * - 4, falling
     - 30
     - 0
     - 8
     - 80
     - 3,240
   * - 5 (after rst_n) and 6 (after adc_rst_n), rising
     - 0
     - 0
     - 1
     - 0
     - 0

The falling staircases drop 71 samples in all::

    1332861.30 ns ERROR staircase_2_falling: dropped_samples 30, expected 0
    1903261.30 ns ERROR staircase_3_falling: dropped_samples 41, expected 0
    2473661.30 ns ERROR staircase_4_falling: dropped_samples 71, expected 0
    FIGURE run_resolve_longest_steps 80

The row is 82 components long at the default gap, not the 128 of a gap of
0, so the rotation resolves about 3,240 steps rather than 8,000. That is
enough to fill the segment queue.

Label pool
----------

The label_pool run takes every label with 256 even and 255 odd one-bin pits
at gap 0, then sends even pits that must wait for labels freed by their own
index pass. The segment queue fills and 15 samples are dropped::

    489457.67 ns ERROR merge window: segment queue full (8 of 8)
    703261.30 ns ERROR end: dropped_samples 15, expected 0

The review of the restated specification found the cause by hand (row L1 of
the design review): the free pool was refilled only while the index pass
had no freed label waiting, so the waiting pits got no label until the pass
had written its whole run of freed labels. No chain is involved (longest
resolve 0 steps).

Result
------

Both faults are real on release 2.0. Revision 3 bounds the chains by rank
and refills the pool as soon as the list holds a label, and both runs are
part of the bench from this run on, where they must pass with no dropped
sample and the segment queue never full.
