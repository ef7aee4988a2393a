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

``signoff.csv`` holds the main figures of the level as the sign-off
command wrote them with ``--record``, now from run 016 (release 3.0); run
015 wrote the same figures in the working tree, and run 011 those of
release 2.0. Runs 007 to 009 wrote release 1.x's figures, and run 009
those of release 1.1's ECO level ``sandfish_eco1``, which has left main
with its configuration. The record check compares later runs with it.
