Run 014: closure trials on run 013's route
==========================================

Each trial ran the detailed route or the repair on the routed design of a
copy of run 013's flow folder (``make pnr-route`` or ``make pnr-eco`` with
``PNR_WORK`` on the copy), with a changed ``flow/antennas.tcl`` or
``flow/eco.tcl`` given to that copy only. The routing-layer check was run on
a DEF written from the trial's database (``make pnr-def``). None of the
changes is in the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Antenna nets left
     - Router markers left
     - Own layer check
   * - Run 013 as built
     - diodes only, five rounds
     - 18 (17 in sign-off)
     - 1 Metal2 spacing
     - 3 TopMetal1 wires of read_valid
   * - A
     - a round that places no diode puts jumpers on the layer above
     - 0 after three rounds
     - 1 Metal2 spacing
     - 3 TopMetal1 nets (read_valid and two jumpered nets)
   * - B
     - A, and the nets of every memory pin within 5 um of a marker routed
       again
     - 0
     - 1 (a short or a spacing one pin over)
     - not run
   * - C
     - B with vias kept inside the memory pins on Metal2, and B with wires
       off the tracks allowed
     - 0
     - 1
     - not run
   * - D
     - B, with the tie cell of the marker moved level with its pin (it
       already was)
     - 0
     - 1
     - not run
   * - E
     - A, then the signal nets on TopMetal1 routed again with Metal5 as the
       top routing layer and the clock nets held
     - 0
     - 1 Metal2 spacing
     - signal layers pass, but the clk trunk left TopMetal1 (0 um)
   * - F
     - a new layout from the floorplan with the clock tree built of
       sg13g2_buf_4, buf_8 and buf_16 only, diodes only
     - 22 after the first round
     - 1 Metal2 spacing, at the same pins
     - not run

Findings:

* The antenna nets are mended by jumpers, not by diodes: the router can
  place no diode beside a clock buffer fed over a memory. Jumpers on Metal5
  breaks take the net onto TopMetal1, which only the clk trunk may use.
  Routing those nets again under a Metal5 ceiling also moved the clk trunk,
  because the ceiling applies to clock nets as well.
* The Metal2 marker sits between ``B_ADDR[7]`` and ``B_BIST_ADDR[7]`` of the
  feature table F2 (pins 0.26 um wide, 0.25 um apart, on the memory's edge
  facing the logic). The tie cell of ``B_BIST_ADDR[7]`` is level with its
  pin. Whatever was routed again, the router reported more nets than tracks
  at that pair.
* Larger clock buffers alone do not cure the antennas (trial F, 22 nets),
  and the Metal2 marker comes back at the same pair of pins in a new layout
  from the same placement, so it follows from the placement beside F2's
  address pins, not from the route.
* Giving the memories' BIST address and data inputs the functional nets
  instead of tie cells was tried in synthesis: the flow then stopped at
  placement on 504 unconstrained endpoints (the BIST pins are timed against
  the BIST clock, which is tied off), so it was taken back.

Next: a jumper repair that keeps the clk trunk on TopMetal1 (for example
the trunk's wires held while the jumpered nets are routed again), and a
pin-access fix for the F2 address pair, each judged on a copy before a full
run.
