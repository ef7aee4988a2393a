019 Release 3.2, first pass
===========================

Run 019 is one ``make signoff`` (8 threads) in a clean checkout of commit
fdf07b6, the first commit with release 3.2's RTL, bench and views, with an
empty build folder. It took 98 minutes. The layout is the one whose views
fdf07b6 commits, byte for byte (final DEF and synthesized netlist equal to
those of the clean build of 7932efd that wrote the views).

Sign-off ended FAIL with 28 checks passed, routing open with its 'tool:'
row and one check failed::

    FAIL  crossings    12 of 13 items passed, 92 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_capture.drop_pending (adc_clk) to u_core.u_drop_sync.first (clk)
    PASS  bench        17 of 17 items passed, 2324 s
    PASS  mutants      2 of 2 items passed, 3609 s
    PASS  gatesim      24 of 24 items passed, 3778 s
    SIGNOFF FAIL sandfish (not signed off): 28 passed; failed: crossings; open: routing; not applicable: lock, frozen, levels, record

Cause and fix
-------------

The new crossing of the capture's drop mark into clk goes through a
``sync_2ff`` wrapper, as the other crossings do, but the sign-off
configuration lists each crossing with its reason, and this one was not
listed. Commit 22e3614 adds the entry (scheme "synchroniser", from
``u_core.u_capture.drop_pending`` to ``u_core.u_drop_sync.first``). The
crossings check alone on the same layout with that entry passed 14 of 14.
Nothing else was changed, and run 020 is the release run of 22e3614.

Figures of this pass, the same layout as run 020's: setup slack +0.201 ns,
hold +0.067 ns, power 26.37 mW at typical, coverage 98.94% of lines and
97.02% of branches, mutants 28 of 30 and 19 of 20, and the twelve bench
runs 32.5 s together.

Not run here
------------

``make signoff`` stops after a failing sign-off, so the busiest-window
activity and the own checks did not run in this pass; run 020 runs them.
