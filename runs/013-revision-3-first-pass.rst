Run 013: first full pass of revision 3
======================================

One ``make signoff THREADS=8`` in the working tree at commit c44abe4 (the
revision 3 RTL of commit a2a7d98 at W = 2), from synthesis through the
sealed, filled GDS, its views and the whole sign-off of level
``sandfish`` in func, shift and capture at every corner. The sign-off
failed, so ``make signoff`` stopped before the own checks, which were run
after it on the same layout with ``make -k peak-window own-checks
own-checks-bad``.

.. image:: images/final_013.png
   :width: 350

Sign-off
--------

::

    SIGNOFF FAIL sandfish (not signed off): 26 passed; failed: routing, antenna,
    drc, rebuilt, faults, record; not applicable: frozen, levels
    FAIL  routing  rules/Metal_Spacing/Metal2: 1 ... net11617 and net897 at 1307.520 678.952 um
    FAIL  antenna  17 nets break an antenna rule: clknet_2_0_0__00651_ on Metal4 at
                   clkbuf_3_1_0__00651_/A (ratio 285.12, at most 200.00) ...
    FAIL  drc      rule/M2.b: 1 ... at (1307.52, 678.95)
    FAIL  rebuilt  0 of 4 items passed (the committed views are release 2.0's)
    FAIL  faults   ring_core_reset_unsynced: ... did not print 'missing record
                   41400800c1009e3c (...), closed at 2064106.80 ns'
    ERROR record   runs/signoff.csv must have the columns name, figure and value
    PASS  slack    63 of 63;  PASS bench 17 of 17;  PASS mutants 2 of 2;
    PASS  coverage 3 of 3;    PASS lvs 26 of 26;    PASS equiv 6 of 6

The routing check's top-layer item is the pending 'tool:' row, as before.

Causes
------

* Antennas. After the router's repair, 18 nets were left that, by the
  router's own report, a diode could not mend: long Metal4
  clock wires over the memories into small buffers (down to
  ``sg13g2_buf_1``), a clock gate's test pin, a memory clock pin, and long
  Metal2 wires into small gates. The repair round in ``flow/antennas.tcl``
  used diodes alone and repeated the same refusal four times.
* Metal2 spacing. One marker is left beside the address pins of the feature
  table F2 (``B_ADDR[7]`` and ``B_BIST_ADDR[7]``, 0.25 um apart on the
  memory's edge): the router reports more nets than tracks there. The repair
  on the routed design routes the two nets again and meets it again.
* Faults. The planted fault ``ring_core_reset_unsynced`` is still caught, but
  its message names the time at which the record closed, which moved with
  the two resets_core steps that now run 512-bin rotations.
* Record. ``runs/signoff.csv`` had lost its header line.
* The own routing-layer check fails on three TopMetal1 wires of
  ``u_core.u_sample_fifo.read_valid``. The router's first detailed route
  already reports that net outside its held layers (DRT-9860).

Figures
-------

Revision 3 against release 2.0 (run 011). Routed slack is read with
sign-off's slow extraction and 5% OCV on the final DEF of each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 011)
     - Revision 3 (run 013)
   * - W, cells at synthesis (make synth / sign-off's own count)
     - 3, 33,639 / 33,611
     - 2, 31,725 / 31,697
   * - Staircase, samples dropped (bench)
     - 71 (run 012)
     - 0
   * - Longest resolve in the staircase
     - 80 steps (run 012)
     - 0 steps
   * - Most steps in any bench run
     - 80 (run 012)
     - 3
   * - Window cycles, 256 entries
     - 86 at W = 3
     - 128 at W = 2
   * - Window cycles of the other cases (merge window bench): n = 1 to 24
       one-bin components; 4, 8, 16, 24 chained components; gap-15 bursts
       of 2, 4, 5, 6, 8 and three eights; take-over with all undecided;
       the three short-rotation cases
     - ceil(n / 3); 2, 3, 6, 8; 1, 2, 2, 2, 3, 8; 2; 2, 2, 2
     - ceil(n / 2); 2, 4, 8, 12; 1, 2, 3, 3, 4, 12; 2; 3, 3, 3
   * - Resolve loop, placed slack (make placed-timing)
     - +0.861 ns (run 010)
     - +1.118 ns
   * - Resolve loop, routed slack
     - +1.126 ns
     - +1.006 ns
   * - Feature pipeline, placed / routed slack
     - +0.886 / +0.993 ns
     - +1.187 / +0.913 ns
   * - Setup / hold slack (sign-off)
     - +0.243 / +0.048 ns
     - +0.267 / +0.041 ns
   * - Utilization, sign-off / own outline check
     - 59.6% / -
     - 59.1% / 53.15%
   * - Power, typical
     - 26.22 mW
     - 26.22 mW
   * - clk insertion / skew
     - 2.56 / 0.29 ns
     - 2.79 / 0.36 ns
   * - adc_clk insertion rise, fall / skew
     - 2.29, 2.36 / 0.28 ns
     - 2.27, 2.37 / 0.29 ns
   * - Drop VDD / VSS at 1.25 times peak
     - 0.39% / 0.31%
     - 0.41% / 0.33%
   * - Worst grid current density
     - 91.9% (VSS Metal1)
     - 77.9% (VSS Metal1)
   * - Coverage lines / branches
     - 98.2% / 96.1%
     - 98.6% / 96.4%
   * - Mutants all / control
     - 29 of 30 / 19 of 20
     - 26 of 30 / 18 of 20

The own checks passed except the routing-layer item above: clock
insertion and skew, outline and pinout, grid density and drop, TopMetal2
spacing, trunk width (0 of 8,848 trunk wires narrow), scan shift through
all eight chains and the four-state check; every bad input was caught.

The four surviving mutants are the clock gate's test pin (as in release
2.0) and three new ones in the merge: a view slot's resolved flag, one bit
of the broadcast match of a queue entry, and the union set read of the
resolve mapping.

Next
----

The RTL is frozen at a2a7d98 (specification, RTL freeze). The antenna
repair now falls back to jumpers on the layer above when a round places no
diode; on a copy of this run's global route it left 0 antenna violations
after three rounds. The Metal2 marker, the TopMetal1 wires of read_valid,
the faults message and the record header are the closure work of the next
run.
