Sandfish-SSA integration notes
==============================

Sandfish-SSA is a disk surface-inspection analyzer in IHP SG13G2 that takes
the place of the previous generation on the scan-head board. It receives four
12-bit laser channels from the scan head's ADC, classifies the defects that
it finds and sends a 64-bit record of each to the host FPGA. The die is
2691.84 um square, fixed at RTL freeze, with a ring of 75 pads, of which 57
carry signals and 18 supplies. Each pad cell is 80 um wide and 180 um deep
and carries a 70 um bond pad. The centre of every bond pad is listed in
*Sandfish-SSA pinout*.

The port rules and the ring registers are given in full in *Sandfish-SSA
interface*, and the design in *Sandfish-SSA specification*. Every measured
figure comes from a run of the layout and is given once, with its run, under
`Measured figures`_.


Pads
----

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Pads are
counted from 1 along each edge, the north and south edges from the west end
and the east and west edges from the south end, as in *Sandfish-SSA
specification*, section Pad ring.

.. list-table::
   :header-rows: 1
   :widths: 22 9 6 33 30

   * - Pads
     - Edge
     - Dir
     - func mode
     - test mode
   * - adc_data[23:6]
     - west
     - in
     - ADC data
     - adc_data[7:6] are the scan inputs of chains 7 and 6
   * - adc_data[5:0]
     - south, 1 to 6
     - in
     - ADC data
     - scan inputs of chains 5 to 0
   * - adc_clk
     - west, 12
     - in
     - ADC clock
     - not used
   * - adc_frame
     - west, 14
     - in
     - sample valid
     -
   * - enc_index, enc_step
     - south, 10 and 11
     - in
     - encoder index and track step
     -
   * - adc_rst_n, rst_n, ring_rst_n
     - south, 12 to 14
     - in
     - resets, active low
     - drive the flops' resets directly
   * - out_data[15:0]
     - east
     - out
     - record beats
     - out_data[7:0] are the scan outputs of chains 7 to 0, out_data[15:8]
       are not defined
   * - out_valid, out_clk, out_stop
     - east, 11 to 13
     - out, out, in
     - record framing, forwarded clock, host stop
     - out_valid and out_clk are not defined
   * - ring_clk, ring_din, ring_update, ring_dout
     - north, 1 to 4
     - in, in, in, out
     - threshold and status ring
     - ring_clk is not used
   * - clk
     - north, 7
     - in
     - core clock
     - tester clock
   * - test_mode, scan_en
     - north, 11 and 12
     - in
     - held at 0
     - mode select, see `Test mode and scan`_


Supplies and decoupling
-----------------------

The core runs from VDD at 1.20 V and the pad ring from IOVDD. Sign-off times
the chip at 1.08 V and 125 C (slow corner), 1.20 V and 25 C (typical) and
1.32 V and -40 C (fast), with the pad cells at IOVDD of 3.0 V, 3.3 V and
3.6 V at those corners. Every edge has at least one VDD and one VSS pad, and
the supply pads stand between the signal groups.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 50

   * - Supply
     - Pad cell
     - Pads
     - Edge and position
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 6
     - west 13, south 8 and 16, east 14, north 5 and 9
   * - VSS
     - ``sg13g2_IOPadVss``
     - 6
     - west 11, south 9 and 15, east 10, north 6 and 8
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 3
     - west 19, east 19, north 10
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 3
     - west 6, south 7, east 5

The core grid is a ring on TopMetal1 and TopMetal2, joined to the core
supply pads, with straps down to the cell rows and the SRAMs. At 1.25 times
peak power the static drop must stay under 2% on each rail, and the current
density in every grid wire and via under 60% of the LEF DC limit, after that
limit is derated for fifteen years of continuous service in a warm cabinet.
Peak is the core current of the testbench's dense-defect workload at full
scan rate, at the fast corner and in its busiest microsecond. The grid is
solved with every cell and memory at 1.25 times its own power in that
microsecond, so the memories' burst in the index pass is placed where the
memories are. Decoupling cells are placed in the core where the static drop
is highest.

The pad ring carries IOVDD and IOVSS on rails of Metal3 to TopMetal2 that
run through every pad, filler and corner cell. Its peak is every pad at its
fastest toggle rate, with the board load of 10 pF on each output (see `Port
timing`_) and IOVDD at 3.3 V. The rates follow from the clocks and port
windows in this document:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pads
     - Fastest change
     - Toggle rate
   * - out_clk
     - every clk edge
     - 58.75 MHz
   * - out_data[15:0], out_valid, out_stop
     - once per out_clk period
     - 29.38 MHz
   * - ring_dout
     - once per ring_clk period
     - 5 MHz
   * - clk
     - every edge
     - 117.5 MHz
   * - adc_data[23:0], adc_frame
     - every adc_clk edge
     - 50 MHz
   * - adc_clk, ring_clk
     - every edge
     - 50 MHz, 10 MHz
   * - ring_din, ring_update
     - once per ring_clk period
     - 5 MHz
   * - enc_index, enc_step
     - 40 ns high and low
     - 12.5 MHz

The toggle rate counts full cycles, so a pad at 29.38 MHz changes once in
each 17.02 ns. An output draws its load's charge from IOVDD at each rising
edge and returns it to IOVSS at each falling edge, so both rails carry the
same current. The inputs draw almost nothing from IOVDD (the kit gives their
pads about 1e-7 pJ a transition on it).

At 1.25 times that peak, the 18 outputs other than ring_dout can all change
on the same clk edge and then take 743 pC from IOVDD at once. To hold IOVDD within 2%
(66 mV) through that edge you place at least 11.3 nF between IOVDD and IOVSS
at the package. The east edge carries most of the current (22 of 26 mA), so
put the largest share at its IOVDD and IOVSS pins (east 19 and east 5). The
kit gives no on-chip decoupling in its IO cells and no package inductance,
so the figure assumes none of either.

The maps below show the static drop of each rail and the worst grid current
density of the two rails, all at 1.25 times peak power. On the drop maps
the scale is in mV, and on the density map in percent of the allowed
density. Dark grey marks places without a cell pin or a grid wire.

.. |maps-run| replace:: 022 (release 3.3), from the window solve

The maps come from run |maps-run|.

.. image:: images/VDD_drop.png

.. image:: images/VSS_drop.png

.. image:: images/current_density.png


Power
-----

Power is computed by sign-off from the switching activity of the
dense-defect workload in func mode, at the typical corner, with every clock
at its func period. The activity comes from a simulation without cell
delays, so glitch power is left out. The figure includes the pad cells. The
grid check computes the same activity at the slow and the fast corner, and
the figures by corner are in `Measured figures`_.


Clocks
------

The three input clocks are asynchronous to each other. All of them must run
during every reset, and ring_clk must run freely at all times. The
constraints take each clock with a 50% duty cycle. Setup uncertainty is
0.25 ns and hold uncertainty 50 ps in func, shift and capture modes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 20 28

   * - Clock
     - Pad
     - Period
     - Insertion from the pad
     - Notes
   * - clk
     - north, 7
     - 8.51 ns (117.5 MHz) in func, 40 ns (25 MHz) in shift and capture
     - at most 3.5 ns, skew at most 0.6 ns
     - core, SRAMs, FIFO read side, output
   * - adc_clk
     - west, 12
     - 20 ns (50 MHz), data on both edges
     - at most 3.5 ns from either edge, skew at most 0.6 ns
     - capture and FIFO write side, replaced by clk in test mode
   * - ring_clk
     - north, 1
     - 100 ns (10 MHz)
     - no limit
     - ring, replaced by clk in test mode
   * - out_clk
     - east, 12 (output)
     - 17.02 ns (58.75 MHz)
     -
     - clk divided by two, held low while the core is in reset

The board's timing assumes the clock-pad-to-flop delay of the previous part.
The insertion from the clk and adc_clk pads to every flop and SRAM clock pin
is therefore held at 3.5 ns or less at the slow corner, in func mode, and
the falling edge of adc_clk is measured as well as the rising edge because
the capture flops of the first half of each sample take it. The limit is a
maximum only. No minimum insertion is specified, and the insertion is
shorter at the typical and fast corners, as the mean arrival at the port
registers in `Measured figures`_ shows.


Port timing
-----------

Windows are given at the pads in func mode, against the clock pad named. The
inputs are timed with a driver modelled as the kit's ``sg13g2_buf_4``, and
the outputs with a board load of 10 pF, which lies inside the output pad's
delay tables (up to 15 pF) although above its own capacitance limit in the
kit's Liberty. A heavier load is not covered by the timing below.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Port
     - Against
     - Window at the pads
   * - adc_data[23:0], adc_frame
     - each edge of adc_clk
     - launched 1.0 to 4.5 ns after the edge, so stable from 4.5 ns after
       each edge to 1.0 ns after the next
   * - out_data[15:0], out_valid
     - the rising edge of out_clk that launches them
     - valid within 9.52 ns after that edge, no change before it
   * - ring_din, ring_update
     - rising edge of ring_clk
     - stable from 40 ns after a rising edge to the next rising edge
   * - ring_dout
     - rising edge of ring_clk
     - valid within 60 ns after each rising edge, no change before it
   * - enc_index, enc_step
     - none
     - high and low for at least 40 ns each
   * - out_stop
     - none
     - level, synchronized into clk

Each adc_clk period carries one sample in two halves. The half launched
after the rising edge holds channels 0 and 1 on adc_data[11:0] and
adc_data[23:12] and is captured on the falling edge, and the half launched
after the falling edge holds channels 2 and 3 and is captured on the next
rising edge. adc_frame is sampled with the first half.

out_data and out_valid change only on the clk edges at which out_clk rises,
and you capture them on the next rising edge of out_clk, 17.02 ns later. The
outputs are timed for your 7.5 ns setup and 0 ns hold at that edge, which
leaves 9.52 ns from the launching edge to valid data. A record is four beats
framed by out_valid, bits 63:48 first. The framing, the out_stop latency and
the record layout are given in *Sandfish-SSA interface*, section Defect
output.


Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in every domain it reaches. A reset that reaches a domain
running on another reset clears that logic synchronously, through two flops.

.. list-table::
   :header-rows: 1
   :widths: 13 12 75

   * - Reset
     - Minimum low
     - Clears
   * - rst_n
     - 1.0 us
     - All clk logic, both sides of the sample FIFO, dropped_samples and the
       ring's request toggle. The settings return to their defaults, a
       pending ring update is cancelled and the records in the defect FIFO
       are lost.
   * - adc_rst_n
     - 200 ns
     - The capture unit, both sides of the sample FIFO, dropped_samples and
       the current rotation in the core, which then waits for the next
       index.
   * - ring_rst_n
     - 1.0 us
     - The ring shift register and the ring side of the update handshake. A
       status snapshot not yet shifted out is lost.

At power-up you assert all three resets with every clock running, because
each clears logic that the others do not reach, and hold each for at least
its minimum. The specification sets no order of assertion or release. The
outcome of each reset alone is given in *Sandfish-SSA specification*,
section Resets, and that of rst_n and adc_rst_n together in *Sandfish-SSA
interface*, section Where requests meet. The edge from which each port takes
transfers again after its reset pin rises is given in *Sandfish-SSA
interface*, section Resets at the ports. After every rst_n you must reload
the ring, because rst_n returns the settings to their defaults.

While the core is in reset, out_valid and out_clk are low, no sample enters,
and ring shifts and updates are ignored.


Loading the ring
----------------

Thresholds and other settings are loaded over a 256-bit shift register on
ring_clk. You shift a frame in on ring_din with ring_update low, bit 0
first, and send 0 in bits 255:104. A rising edge with ring_update high then
copies bits 103:0 into the shadow register and loads the status snapshot
into the shift register, and you shift the snapshot out on ring_dout while
you shift in the next frame. ring_dout is bit 0 of the register, so devices
can be chained.

The core takes the new settings at the next accepted index, or at once while
no rotation is in progress. An update sent while another is pending is
ignored and sets update_ignored, so leave the spacing between updates that
*Sandfish-SSA interface*, section Ring, gives. The snapshot that an update
loads was taken at the previous update, so you send two updates to read the
current status. The fields, their defaults and the status counters are
given there too.


Test mode and scan
------------------

Every flop is a scan flop, and the flops form eight chains of nearly equal
length. Chain n (0 to 7) enters on adc_data[n] and leaves on out_data[n]. In
test mode a clock multiplexer puts the adc_clk and ring_clk trees on clk, so
every flop shifts and captures on the clk pad, and the reset pins drive the
flops' resets directly. The SRAMs are not in the chains and have no built-in
test in this design.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Pin
     - func
     - shift
     - capture
   * - test_mode
     - 0
     - 1
     - 1
   * - scan_en
     - 0
     - 1
     - 0
   * - clk
     - 8.51 ns
     - 40 ns
     - 40 ns
   * - adc_clk, ring_clk
     - running
     - not used
     - not used
   * - rst_n, adc_rst_n, ring_rst_n
     - resets
     - high
     - high, or low to clear the flops

To shift, hold test_mode, scan_en and the three reset pins high, and clock
clk at 25 MHz. Drive the scan inputs, and the other data and reset inputs,
5 to 10 ns after a rising edge of clk, and strobe out_data[7:0] in the last
10 ns before the next rising edge. These are the tester windows of the shift
and capture constraints. A load or unload takes as many clk cycles as the
longest chain has flops. For a capture cycle, lower scan_en and keep
test_mode high. The simulation of the final netlist that shifts a random
pattern through all eight chains holds adc_clk and ring_clk low.


Hand-off views
--------------

The hand-off is release 3.2, revision 3 of the chip with the ring fix of
review row B1 and the handling of dropped samples of review row B2. In it
every label tree of the merge is bounded by union by rank, so that no label
resolves in more than 16 steps, the merge joins previous-rotation
components while the run is still open, as in revision 2, and a dropped
sample ends the inspection of its rotation instead of shifting its
samples. ``make
views`` builds its views from the final layout into ``build/views``, and
``make signoff`` builds them too. The LEF and the three Liberty files are
committed under ``views/``, and sign-off compares those copies with the
rebuilt ones. The GDS, the netlists and the SPEF are never
committed. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 24 20

   * - View
     - File in ``build/views``
     - Corner
     - Mode
   * - Sealed, filled GDS
     - ``sandfish.gds``
     - none
     - none
   * - Abstract with the bond pads as pins
     - ``sandfish.lef``, also in ``views``
     - none
     - none
   * - Liberty timing model
     - ``sandfish_<corner>.lib``, also in ``views``
     - one corner each, written with only that corner loaded
     - func
   * - Netlist without and with supply pins
     - ``sandfish.v``, ``sandfish.pg.v``
     - none
     - all, scan included
   * - SPEF
     - ``sandfish_<corner>.spef``
     - one corner each, from sign-off's extraction (max RC at slow,
       nominal at typical, min RC at fast)
     - none
   * - SDC
     - ``sandfish_<mode>.sdc``
     - none
     - func, shift or capture, on the built clock tree

Each Liberty model is written from the final layout with the SPEF of its
corner and the func constraints, without their board driver, so you apply
your own drivers to its inputs. The models hold func mode only. To time the
test modes at the chip boundary, use the netlist with the SPEF of a corner
and the SDC of shift or capture. The netlists leave out the fill,
decoupling, antenna diode, pad filler and bond pad cells, which carry no
logic. The pinout with the bond pad centres is in *Sandfish-SSA pinout*, and
the drop and density maps are the images shown under `Supplies and
decoupling`_.


Open items
----------

* Sign-off is not complete. Its routing check reads the kit pad cells' own
  bond-pad pins on TopMetal2 as signal routing (57 nets), which is a fault
  of the sign-off command. No signal wire is routed above Metal5.
* Records of revision 2 and 3 can differ from those of release 1.x in the
  arc of a component that spreads over more than 256 bins, and in the kind
  of a component that a late index pass retires after a settings change at
  an index (see *Sandfish-SSA interface*, section Defect record). Revision 3
  changes the default index_holdoff from 2,048 to 3,584 samples and can
  send the records of one pass in another order than revision 2 (same
  document and section).
* Revision 3 bounds every label tree, so a staircase of segments with
  falling labels no longer makes the merge fall behind the scan; the
  testbench runs the staircase both ways without a dropped sample. A
  segment waits at most 231 cycles for a label when the pool is empty,
  whichever way the disk empties it, and the segment queue holds the
  segments behind it (see *Sandfish-SSA specification*, section Backlog and
  queue depths).
* Keep index_holdoff at its default of 3,584 samples, or at least 3,107.
  Below that, rotations shorter than an index pass in a row can make the
  sample FIFO drop samples. Release 3.2 then stops inspecting the rest of
  that rotation and discards the open components, which dropped_samples
  and discarded_components count, so you lose defects but receive no
  wrong record (see *Sandfish-SSA interface*, section Short rotations and
  dropped samples).
* The static drop analysis of VDD and VSS takes ideal supplies at the
  bond pads and leaves out the pad cells' own core-side current.
* The pad ring analysis takes its rails from the pad cells' LEF. The kit
  gives no current rating for its IO supply pads, no wiring inside the pad
  cells from the bond pad to the rails and no rails inside the corner
  cells. The check therefore takes each IO supply pad's limit as its
  70 um TopMetal2 pin at the pad edge at the allowed density (335.5 mA),
  joins the rail layers of each cell in parallel, and runs each corner's
  rails around the corner at the depth where they meet the next cell.
* No value is given for the duty cycle tolerance or jitter of the input
  clocks, or for a minimum clock insertion.
* scan_en is held constant in each mode's constraints, so its change between
  shift and capture is not timed. No test patterns are delivered.


Measured figures
----------------

Each figure is given with the run that measured it. The run records are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 22

   * - Figure
     - Limit
     - Run 022 (release 3.3), or the run named
     - Measured by
   * - Sign-off verdict
     - pass
     - open: 29 checks pass, routing open (see `Open items`_)
     - sign-off
   * - Worst setup slack, all modes and corners
     - 0 ns or more
     - +0.246 ns in func at the slow corner, adc_data[20] to its capture
       flop
     - sign-off
   * - Worst hold slack, all modes and corners
     - 0 ns or more
     - +0.065 ns in shift and capture at the fast corner, the ring's shadow
       to the active settings (+0.066 ns in func)
     - sign-off
   * - Output setup slack, out_data and out_valid against out_clk
     - 0 ns or more
     - +3.57 ns at the slow corner
     - sign-off
   * - Output hold slack, out_data and out_valid against out_clk
     - 0 ns or more
     - +1.10 ns at the fast corner
     - sign-off
   * - clk insertion and skew, slow corner
     - 3.5 ns, 0.6 ns
     - 2.56 ns, 0.25 ns
     - clock tree check on sign-off's extraction
   * - adc_clk insertion (rising, falling edge) and skew, slow corner
     - 3.5 ns, 0.6 ns
     - 2.20 ns, 2.34 ns, skew 0.27 ns
     - clock tree check on sign-off's extraction
   * - Mean clock arrival at the port registers, slow, typical, fast
     - none
     - clk 2.33, 1.48, 1.00 ns, adc_clk 2.02, 1.27, 0.85 ns, ring_clk 2.16,
       1.39, 0.95 ns
     - sign-off
   * - Power with pads, workload
     - none
     - 26.50 mW at typical (pads 7.51, clock network 6.74, flops 10.65,
       logic 1.26, SRAMs 0.34 mW); by corner 21.6 mW (slow), 32.3 mW (fast)
       in run 018
     - sign-off; grid check for the corners
   * - Core supply current, workload average, fast corner
     - none
     - 17.6 mA
     - grid check
   * - Static drop at peak power, typical corner
     - 1.6%
     - VDD 0.20% (2.38 mV), VSS 0.16% (1.93 mV)
     - sign-off
   * - Core current in the busiest microsecond, fast corner
     - none
     - 33.2 mA (43.80 mW), of which the memories draw 14.03 mW
     - grid check in the busiest window (``make check-grid-density``)
   * - Static drop at 1.25 times peak, busiest window, fast corner
     - 2%
     - VDD 0.85% (11.28 mV), VSS 0.61% (8.03 mV)
     - grid check in the busiest window
   * - Grid current density at 1.25 times peak, busiest window
     - the allowed density, 60% of the derated LEF limit
     - 93.3% of the allowed density on the VDD Metal1 rails, 85.0% on VSS
     - grid check in the busiest window
   * - Static drop and worst density at 1.25 times peak, scaled average
       map, fast corner
     - 2%, the allowed density
     - VDD 0.42% (5.55 mV), VSS 0.34% (4.49 mV), 75.1% (VDD Metal1)
     - grid check with sign-off's average map scaled by the busiest-window
       factor 1.67 (``make check-grid-scaled``)
   * - Signal pads' current from IOVDD at 1.25 times peak
     - none
     - 26.4 mA, of which out_clk 2.76 mA and each out_data bit 1.38 mA
     - pad ring check (``make check-io-supply``)
   * - Drop along the pad ring at 1.25 times peak
     - 2% of 3.3 V
     - IOVDD 0.059% (1.93 mV), IOVSS 0.052% (1.70 mV)
     - pad ring check
   * - Pad ring rail current density at 1.25 times peak
     - the allowed density
     - IOVDD 5.0%, IOVSS 3.6%, on Metal3
     - pad ring check
   * - Current of each IO supply pad at 1.25 times peak
     - 335.5 mA (see `Open items`_)
     - IOVDD east 21.9, north 1.2, west 3.3 mA; IOVSS east 22.7, south 0.6,
       west 3.1 mA
     - pad ring check
   * - Decoupling cells
     - none
     - 2,358 ``sg13g2_decap_8`` and 277 ``sg13g2_decap_4``
     - final layout
   * - Scan chains
     - eight, balanced
     - three chains of 943 flops and five of 942, all eight shift
     - scan shift simulation
   * - Cycles to load the longest chain at 25 MHz
     - none
     - 956 cycles, 38.2 us
     - from the chain lengths
