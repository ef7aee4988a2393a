021 Release 3.3, first pass
===========================

Run 021 is one ``make signoff`` (8 threads) in a clean checkout of branch
commit 202a97c, release 3.3's RTL with release 3.2's bench, and an empty
build folder. It was the first layout of the new RTL, run to write the
hand-off views and to see the sign-off before the release run. Its make was
stopped by hand after 111 minutes, when a new bench check moved the release
run to a later commit, so the sign-off's drc, gatesim, mutants, faults and
record checks and the own checks did not finish. The views that it wrote are
committed in 700579b, and run 022 rebuilt them byte for byte.

Why the RTL changed
-------------------

Two cases failed on release 3.2's RTL (review rows E1 and E2), and their
bench cases and check were committed before the fix:

- A bin that rotation 1 did not reach took the state of the last bin
  reached. With learn_rotations 1, or avg_shift 5 or more, learning moves it
  only part of the way to its own background, so the difference was flagged
  and written as records of defects that are not on the disk. An adc_rst_n
  restart in rotation 1 left such bins, and so did a rotation 1 shorter than
  later ones. The tracker now marks those bins and a marked bin takes its
  state from its own first sample, flags nothing in that rotation and is
  judged from the next. A restart by adc_rst_n in rotation 1 repeats
  rotation 1, as a drop does. On release 3.2's RTL the bench's
  ``restart_rotation1`` case, in its first form of ten rotations, gave a record of kind other, saturated, start
  83, length 429, rotations 7, and ``short_rotation1`` one
  at start 236, length 276.
- ring_rst_n cleared the ring's shift register, settle count and
  acknowledge synchronizer asynchronously, while the request, update_ignored
  and the shadow, which it keeps, loaded through ``accept`` from those flops
  at the same ring_clk edge. A fall just before an accepting edge could load
  a word of frame bits and zeros into the shadow, or lose a pending update.
  ring_rst_n now passes two flops without a clear and acts on the ring only
  at ring_clk edges. The new reset keep check (``make reset-keep``) lists
  106 such flops on release 3.2's synthesized netlist and none on this one.

Sign-off
--------

Every check that finished passed, except rebuilt, which compared the views
of release 3.2 with the new layout's (the reason for this run), and routing,
whose top-layer item is the 'tool:' row::

    FAIL  rebuilt      0 of 4 items passed, 0 s
    PASS  crossings    15 of 15 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 1449 s
    PASS  slack        63 of 63 items passed, 1476 s
    PASS  bench        17 of 17 items passed, 1627 s
    OPEN  routing      5 of 6 items passed, 2319 s
    PASS  rtl          7 of 7 items passed, 2365 s
    PASS  lvs          26 of 26 items passed, 2523 s
    PASS  coverage     3 of 3 items passed, 3413 s
    PASS  power        5 of 5 items passed, 3566 s

The crossings check takes the ring reset pin's new two-flop synchronizer
under its own entry (scheme "synchroniser"). Worst slack from the sign-off's
timing: setup +0.246 ns (func, slow corner), hold +0.065 ns (capture, fast
corner). The repair on the routed design ended at +0.415 ns at register
inputs by the router's own extraction.

Not run here
------------

The drc, gatesim, mutants, faults, goals and record checks, the
busiest-window activity and the own checks did not finish. Run 022 runs
them all on the same layout.
