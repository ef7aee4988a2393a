Sandfish-SSA specification
==========================

Sandfish-SSA is a disk surface-inspection analyzer in IHP SG13G2. It takes
four 12-bit laser channels from the scan head's ADC (channels 0 and 1 are
scatter, channels 2 and 3 are reflectivity), learns the background of the disk
surface in each of 512 angle bins, flags the samples that stand out, joins
them across rotations into defect components, classifies each closed
component as a pit, a particle, a scratch or other, and sends a 64-bit record
of it to the host FPGA. The chip is one flat level named ``sandfish`` with
about 32,000 cells, ten SRAMs and a 75-pad ring. The core clock runs at
117.5 MHz.

This document is the plan of the chip, with its floorplan and clocking. What
you see at the pads and in the ring registers (port timing, register fields,
the record layout and the outcome wherever two requests meet) is given in
*Sandfish-SSA interface*. Every figure here is a derivation or an estimate
from the kit's data. Measured results are kept in the run records.


Data flow and rates
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 42

   * - Stage
     - Module
     - Clock
     - Rate
   * - DDR capture, encoder synchronizers, FIFO write
     - ``capture``
     - adc_clk
     - one four-channel sample per adc_clk cycle (50 MS/s)
   * - Asynchronous FIFO, 16 entries of 50 bits
     - ``sample_fifo``
     - adc_clk, clk
     - Gray pointers through two-flop synchronizers
   * - Angle bin, background tracking, flagging
     - ``tracker``
     - clk
     - one sample per cycle, stalled only by backpressure
   * - Run detection, segment records
     - ``segment``
     - clk
     - one segment per run of flagged bins
   * - Segment queue, 8 entries
     - ``segment_queue``
     - clk
     - absorbs merge bursts
   * - Overlap test, label resolve, feature update
     - ``merge``
     - clk
     - W previous segments tested per cycle
   * - Decision tree, record format
     - ``classify``
     - clk
     - one record per closed component
   * - Defect FIFO, 512 records of 64 bits
     - ``defect_fifo``
     - clk
     - one write and one read per cycle
   * - 16-bit output with forwarded clock
     - ``output``
     - clk, out_clk
     - four beats per record at 58.75 MHz
   * - Threshold and status ring
     - ``ring``
     - ring_clk
     - shift, then update

The core takes 117.5 / 50 = 2.35 cycles for each sample, so it can absorb
stalls and catch up at one sample per cycle. A long merge first fills the
segment queue. Only when the queue is full does the segment unit stall the
tracker, which then stops reading the sample FIFO. The ADC stream has no
backpressure. Every place where data can be lost drops the item and counts
it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Item dropped
     - Counter
   * - A sample meets a full sample FIFO
     - the sample (its encoder tags wait for the next sample)
     - dropped_samples
   * - An index comes within the holdoff
     - the index (the sample is kept)
     - ignored_indexes
   * - A run segment meets an empty label pool, or comes during the initialization pass
     - the segment
     - dropped_segments
   * - A restart finds open components
     - the components
     - discarded_components
   * - A record meets a full defect FIFO
     - the record
     - dropped_records

Every record written to the defect FIFO is counted in records_written. The
counters are read over the ring. The testbench's workload run reports the
dropped samples, which must be 0, and the scan rate, which must be at least
50 MS/s.

The compare window W (parameter ``MERGE_WINDOW``) is the main sizing
parameter. Values from 2 to 8 are accepted. At the first synthesis of each
revision W is set to the value whose cell count is nearest 32,000, counting
all cells of the synthesized netlist. That is the count that sign-off
reports, and buffers and ties are counted because they are cells of the
hand-off netlist too.

Revision 3 gives the counts below at its first synthesis, so W is 2. Its
counts are from the synthesis of each W on the RTL of revision 3 before its
freeze. Revision 2 took W = 3 from the count without buffers and ties, and
its counts are given beside them.

.. list-table::
   :header-rows: 1
   :widths: 10 22 24 22 22

   * - W
     - Cells, revision 3
     - Without buffers and ties, revision 3
     - Cells, revision 2
     - Without buffers and ties, revision 2
   * - 2
     - 31,725
     - 30,781
     - 31,033
     - 30,114
   * - 3
     - 35,603
     - 34,639
     - 33,639
     - 32,546
   * - 4
     - 38,488
     - 37,436
     - 36,410
     - 35,130
   * - 5
     - not synthesized
     - not synthesized
     - 40,998
     - 39,262


Operating range
---------------

The design is specified for 8 or more samples per bin. The ring settings
below act as the nearest value inside their range:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Setting
     - Range
     - Values outside act as
   * - samples_per_bin
     - 8 to 255
     - 0 to 7 act as 8
   * - avg_shift
     - 1 to 8
     - 0 acts as 1, 9 to 15 act as 8
   * - learn_rotations
     - 1 to 15
     - 0 acts as 1

The other settings take every value of their field. A rotation may be shorter
or longer than 512 bins. A short rotation ends at the index with its last run
open (see `Segments`_), and in a long one bin 511 takes all the remaining
samples.


Pad ring
--------

The ring has 57 signal pads, six VDD and six VSS core supply pads, and three
IOVDD and three IOVSS pads. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Supplies use ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.
Every pad is 80 um wide and 180 um deep, and the corners take
``sg13g2_Corner``. A signal pad instance is named ``u_pad_<port>`` (bus bits
``u_pad_adc_data_<n>``, ``u_pad_out_data_<n>``). A supply pad instance is
named ``u_pad_vdd_<edge><n>`` and likewise ``vss``, ``iovdd`` and ``iovss``,
where the edge is ``n``, ``e``, ``s`` or ``w`` and ``n`` counts from 0 in pad
order along that edge.

Pads are listed in order along each edge. The north and south edges run from
west to east, and the east and west edges from south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Edge
     - Pads
     - Order
   * - West
     - 24
     - adc_data[6] to adc_data[10], IOVSS w0, adc_data[11] to adc_data[14],
       VSS w0, adc_clk, VDD w0, adc_frame, adc_data[15] to adc_data[18],
       IOVDD w0, adc_data[19] to adc_data[23]
   * - South
     - 16
     - adc_data[5] down to adc_data[0], IOVSS s0, VDD s0, VSS s0, enc_index,
       enc_step, adc_rst_n, rst_n, ring_rst_n, VSS s1, VDD s1
   * - East
     - 23
     - out_data[0] to out_data[3], IOVSS e0, out_data[4] to out_data[7],
       VSS e0, out_valid, out_clk, out_stop, VDD e0, out_data[8] to
       out_data[11], IOVDD e0, out_data[12] to out_data[15]
   * - North
     - 12
     - ring_clk, ring_din, ring_update, ring_dout, VDD n0, VSS n0, clk,
       VSS n1, VDD n1, IOVDD n0, test_mode, scan_en

Every edge has at least one VDD and one VSS core pad, and the supply pads
stand between signal groups. The ADC bus continues around the south-west
corner in bit order. adc_clk is pad 12 of the west edge and out_clk pad 12 of
the east edge, in the middle of their groups. Each edge is divided into equal
slots with one pad in each. The north edge has one empty slot at its east
end, so clk, in slot 7 of 13, sits on the midpoint where the core clock trunk
starts. The eight scan inputs share adc_data[7:0] and the eight scan outputs
share out_data[7:0].


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Clock
     - Source
     - Period
     - Contents
   * - clk
     - pad clk
     - 8.51 ns (func), 40 ns (shift, capture)
     - core, SRAMs, FIFO read side, output
   * - adc_clk
     - pad adc_clk
     - 20 ns, data on both edges
     - DDR capture, encoder synchronizers, FIFO write side
   * - ring_clk
     - pad ring_clk
     - 100 ns
     - ring shift register, shadow, request toggle
   * - out_clk
     - divider flop on clk, forwarded to pad out_clk
     - 17.02 ns
     - generated clock at the output port

The three input clocks are asynchronous to each other. ring_clk must run
freely, during resets too. Setup uncertainty is 0.25 ns and hold uncertainty
50 ps for all clocks, in functional and shift modes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk, adc_clk, ring_clk, out_clk
   * - shift
     - 1
     - 1
     - clk at 25 MHz, scan data on adc_data[7:0] and out_data[7:0]
   * - capture
     - 1
     - 0
     - clk at 25 MHz, stuck-at capture with every domain on clk

In test mode a ``clock_mux`` at the root of the adc_clk tree and another at
the root of the ring_clk tree select clk, so all flops shift and capture
on the core clock pad. The reset synchronizers pass their reset pin straight
to the flops in test mode.

The signals that cross between clocks are listed below. Each crossing is
bounded by a maximum delay with clock latency ignored and has no hold check.
None is cut by clock groups.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Method
   * - FIFO write pointer, dropped_samples
     - adc_clk, clk
     - Gray code through two flops
   * - FIFO read pointer
     - clk, adc_clk
     - Gray code through two flops
   * - Update request toggle
     - ring_clk, clk
     - two flops
   * - Shadow register
     - ring_clk, clk
     - held stable while a request is pending
   * - Acknowledge toggle
     - clk, ring_clk
     - two flops
   * - Status snapshot
     - clk, ring_clk
     - held stable from the acknowledge to the next update
   * - rst_n, adc_rst_n as cross-domain resets
     - to adc_clk, clk, ring_clk
     - two flops, applied synchronously
   * - enc_index, enc_step
     - pad, adc_clk
     - two flops
   * - out_stop
     - pad, clk
     - two flops


Resets
------

rst_n and adc_rst_n are asserted asynchronously in their own domains and
released through a ``reset_sync`` (two flops) in that domain. ring_rst_n
passes two flops without a clear in ring_clk and acts on the ring only at
ring_clk edges, because the ring keeps the request toggle, update_ignored
and the shadow through it, and these load at the same edges from flops that
the reset clears. Where a reset reaches a domain that keeps running on
another reset, its assertion also passes two flops and clears that logic
synchronously. A reset therefore does not clear a running flop of another
domain asynchronously, and no flop that a reset keeps loads from a flop that
the same reset clears asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Clears
     - Keeps
   * - rst_n
     - all clk logic (active settings return to their defaults, the
       acknowledge toggle clears, a pending update is cancelled, the output
       stops), the FIFO write side and dropped_samples (synchronously in
       adc_clk), the ring's request toggle and update_ignored (synchronously
       in ring_clk)
     - SRAM contents, the ring shift register, the shadow
   * - adc_rst_n
     - capture, the FIFO write side and dropped_samples (asynchronously),
       the FIFO read side (synchronously in clk), the current rotation in
       the core
     - learned background and the marks of bins without a state, settings,
       all other counters, the track counter, the learning state (a restart
       in rotation 1 repeats rotation 1)
   * - ring_rst_n
     - ring shift register and the hold-off of updates (synchronously in
       ring_clk)
     - request toggle, update_ignored, shadow, the acknowledge
       synchronizer, active settings

**rst_n alone** restarts the core. The tracker waits for the next index and
relearns the background as described under `Tracker`_. The merge runs its
initialization pass. The output drops out_valid at once and holds out_clk
low, and the records in the defect FIFO are lost. A pending ring update is
cancelled, and you must reload the ring after rst_n.

**adc_rst_n alone** restarts the capture side. Its synchronized level in clk
(``restart``, high for two cycles or more) makes the tracker, the segment
unit, the segment queue and the merge drop the current rotation. The tracker
waits for the next index, and the merge discards its open components and runs
its initialization pass. The tracker writes back the bin in progress with
every sample that it took before the restart. Learning does not start
again, except that a restart in rotation 1 repeats rotation 1, as after a
drop (`Samples after a drop`_).

**ring_rst_n alone** clears the shift register at a ring_clk edge, so a
status snapshot not yet shifted out is lost. The reset reaches the ring
through two flops, so the ring may still shift and accept an update on the
ring_clk edges after ring_rst_n falls that *Sandfish-SSA interface*, section
Where requests meet, gives, and such an update is taken whole. An update
that is pending survives and is taken by the core as usual, because the
request toggle, the acknowledge synchronizer and the shadow are kept.
Updates are held off during the reset and for two edges after it, so a ring
reset alone neither creates nor loses an update. The shadow loads only from
the shift register as it stood before an update edge, never from one that
is being cleared.

While a domain is in reset its port accepts nothing. No sample enters while
the capture or the core is in reset, out_valid is low while the core is in
reset, and ring shifts and updates are ignored while the ring or the core is
in reset. The edge on which each port takes transfers again is given in
*Sandfish-SSA interface*, section Resets at the ports. All clocks must run
during all resets.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must be held for at least four cycles of the slowest clock that it
reaches, plus the handshake that it must clear.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Derivation
   * - rst_n
     - 1.0 us
     - It reaches ring_clk (100 ns) to clear the request toggle. Four ring_clk
       cycles (400 ns) plus the request crossing into clk (three clk cycles,
       26 ns) and the acknowledge crossing back into ring_clk (three ring_clk
       cycles, 300 ns) make 726 ns, rounded up to 1.0 us.
   * - adc_rst_n
     - 200 ns
     - It reaches adc_clk (20 ns) directly and clk through two flops. Four
       adc_clk cycles (80 ns), the clear of the FIFO read side (three clk
       cycles, 26 ns) and the cleared pointers crossing each way (three
       adc_clk and three clk cycles, 86 ns) make 192 ns, rounded up to
       200 ns.
   * - ring_rst_n
     - 1.0 us
     - It reaches only ring_clk, through two flops. Three ring_clk cycles
       for those flops (300 ns) and four cycles of reset (400 ns) make
       700 ns, rounded up to 1.0 us.


Capture and sample FIFO
-----------------------

Each adc_clk period carries one sample in two halves. The half after the
rising edge holds channels 0 and 1 and is captured on the falling edge. The
half after the falling edge holds channels 2 and 3 and is captured on the
next rising edge. adc_frame is sampled with the first half, and a sample is
valid when adc_frame was high. The pin assignment and window are given in
*Sandfish-SSA interface*, section ADC input.

The kit has no negative-edge flop, so the falling-edge capture flops are
rising-edge flops behind a ``clock_inv``. The capture flops sit at the west
pads on a shallow tree.

enc_index and enc_step pass two-flop synchronizers in adc_clk, and their
rising edges are detected. Each detected edge becomes a tag bit (``index``,
``step``) on the valid sample that *Sandfish-SSA interface*, section Encoder
inputs, gives. A tag waits for a valid sample and is not
lost, also when its sample is dropped.

The sample FIFO holds 16 entries of ``sample_t`` (51 bits). A valid sample
that finds it full is dropped and counted in dropped_samples, a 16-bit
saturating counter in adc_clk that reaches clk as a Gray-coded count. The
next sample written after a drop carries the bit ``after_drop``. Like the
tags, the bit waits for a written sample while further samples are dropped,
and it is set by the drop itself, so it does not depend on the counter (see
`Samples after a drop`_).


Tracker
-------

The tracker discards samples until it accepts an index after rst_n or after a
restart. After rst_n or a restart by adc_rst_n it accepts that first index at
once, also while the merge runs its initialization pass. After a drop it
waits as `Samples after a drop`_ gives. Later indexes are accepted only
when at least index_holdoff samples have entered the tracker since the last
accepted index, counting the index sample as sample 0, so an index tag on
sample n of the rotation is accepted when n >= index_holdoff. Other indexes
are ignored and counted in ignored_indexes. A rotation runs from one accepted
index to the next, and ``rotation_active`` is low from rst_n or a restart to
the first accepted index.

The track counter (16 bits, saturating) counts the step tags of all samples
that reach the tracker since rst_n. A restart does not clear it. The index
carries track[11:0] as it stands after the index sample.

Rotation 1 is the one that follows the first accepted index after rst_n, and
a restart in it repeats it (`Samples after a drop`_). The tracker is in
learning from rst_n to the end of rotation learn_rotations.

The index sample is the first sample of bin 0. The bin advances every
samples_per_bin samples and stops at 511.

Samples after a drop
~~~~~~~~~~~~~~~~~~~~

The tracker finds a sample's position by counting the samples that it takes,
so each sample after a dropped one would be taken for the one before it. Its
bin would be compared with the background of another position and flag
samples that are not defects, and its update would move that bin's
background. A drop therefore ends the inspection of its rotation and
restarts the units behind the sample FIFO: the tracker, the segment unit,
the segment queue and the merge (see `Initialization pass and restarts`_).
The capture and the sample FIFO keep running, and no status counter is
cleared.

* The capture holds the mark for ``after_drop`` from the first drop of a
  burst until the next sample is written. The mark passes a two-flop
  synchronizer into clk, and its rising edge restarts the units in the
  cycle after. This restart does not depend on dropped_samples, so it also
  acts after the counter has saturated.
* A sample with after_drop that the tracker takes outside the wait for an
  index restarts the units again, and is discarded. This happens when
  samples from before the drop were still in the FIFO after the first
  restart, and they started a rotation.
* After either restart by a drop the tracker waits for an index and
  discards the samples before it. An index on a sample with after_drop is
  not accepted, because the index sample or samples after it may be missing,
  and an index is not accepted before the merge has finished its
  initialization pass, so that no segment of the new rotation is dropped by
  that pass. Indexes passed over in the wait are not counted in
  ignored_indexes.
* A restart during rotation 1 after rst_n, by a drop or by adc_rst_n, makes
  the next rotation rotation 1 again. The repeated rotation 1 takes every
  bin that it reaches from its own samples, and marks at its end the bins
  that it did not reach (`Background state`_). Learning lasts longer by the
  rest of the rotation, the wait and one rotation, each time, and the status
  field learning shows it. A drop in a later learning rotation needs no
  repeat, because that rotation only averages into the state that rotation 1
  set, and the restart stops it before a shifted sample. Such a rotation
  still counts toward learn_rotations, so the bins after the drop average
  one rotation less.

The restart frees the segment queue, so the tracker no longer waits for room
there, the sample FIFO drains, and a burst of drops lasts a few samples
while the core clock runs at its rate. Tags of encoder edges during a burst
wait as usual, and two edges of one input inside one burst give one tag, as
they do between two valid samples (*Sandfish-SSA interface*, section Where
requests meet). The track counter counts the step tags of every sample
that the tracker takes, discarded ones included.

The restart acts as an adc_rst_n restart does on the units behind the FIFO.
It discards every open component and counts it in discarded_components. A
component that had closed, but whose closure the cancelled pass had not yet
reached, is discarded and counted too. Records that had left the pass
complete and are written. The open run and the segments in the segment queue
are dropped without being counted, and segments that reach the merge during
its initialization pass are counted in dropped_segments. A ring update that
waits for an index is taken at once, because no rotation is in progress
after the restart.

The point at which the first restart lands depends on the synchronizer, so
which samples just before the drop are still inspected, which closures the
cancelled pass had reached, and how many components discarded_components
counts are free within that range. No record is written from samples at
wrong positions, and no record holds only the part of a component before the
drop. You see a drop in dropped_samples and the components that it cost in
discarded_components.

Background state
~~~~~~~~~~~~~~~~

Each bin holds, for each channel, a mean M and a deviation D of 16 bits each,
unsigned, in 12.4 fixed point. A word of T0 is {D1, M1, D0, M0} in bits
[63:48], [47:32], [31:16] and [15:0], and a word of T1 holds channels 3 and 2
in the same way. The state of the next bin is prefetched and the
state of the finished bin is written back, so each SRAM sees one read and one
write per bin.

At the first sample of a bin the thresholds are fixed for the whole bin, with
k = k_quarter and floor from the settings::

    margin = min(4095, ((k * D) >> 6) + floor)
    mean12 = M >> 4
    hi     = mean12 + margin
    lo     = mean12 - margin          (signed, may be negative)

Channel c is flagged when x > hi or x < lo. A sample is flagged when any
channel is flagged and learning is 0.

Each sample updates the state of all four channels, with s = avg_shift and
arithmetic shifts that round toward minus infinity::

    xc   = clamp(x, lo, hi)   when learning is 0, else x
    X    = xc << 4
    diff = X - M                              (signed, 17 bits)
    M'   = M + (diff >>> s)
    D'   = D + ((|diff| - D) >>> s)

The clamp lets a flagged sample move the background toward the threshold, so
a lasting step in the surface is learned instead of flagged for good.

In rotation 1 after rst_n the first sample of each bin replaces the state
with M = X and D = 0 instead of updating it, and the bin's later samples
update it as above. At the index that ends
rotation 1, the bins that it did not reach are marked as having no state of
their own. This happens when rotation 1 is shorter than 512 bins, also when
it is a repeat after a restart. The rotation that first reaches a marked bin
takes the bin's state from its first sample in the same way, and neither
flags nor clamps the bin's samples, as in learning. A bin counts as reached
once one of its samples has entered the tracker, also when a restart
follows, because the tracker writes the bin back with that sample. From the
next rotation on the bin is judged
against its own state, once learning has ended, and rst_n clears the marks.
No bin is therefore flagged against a state that did not come from its own
samples, and the power-up contents of T0 and T1 do not reach a flag.

For each sample the tracker passes on the bin, a first-of-bin flag, an
index flag (first sample of a rotation), the flagged bit, the four raw
channel values and the track of the rotation.


Segments
--------

A bin is flagged when any of its samples is flagged. A run starts at a
flagged bin and bridges up to ``gap`` unflagged bins. It ends after gap + 1
unflagged bins, or at an accepted index, in which case the segment carries
``open_end = 1``. When the last of the gap + 1 unflagged bins is the last
bin before the index, the run ends by the gap, with open_end = 0. A restart
discards an open run.

A segment holds its first and last flagged bins and, for each channel, the
peak (largest raw value) and the sum (24-bit saturating) over the flagged
samples of the run. A sample flagged on any channel adds all four of its
channels. Segments are at least one bin long and at least two bins apart, so
a rotation has at most 256 of them. At each accepted index the segment unit
sends, after the run that the index closed, an index entry (``SEG_INDEX``)
carrying the track of the new rotation. A run that crosses the index is
split there, and the merge joins the halves.

While a run is open, the segment unit shows it to the merge in registers
that it updates with each sample taken, so the merge can join components
before the run ends (see `Open run`_).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Value
   * - open_valid
     - a run is open
   * - open_first
     - the run's first flagged bin
   * - open_last
     - the last flagged bin of the run so far
   * - open_from_zero
     - the run began at bin 0

The fields describe the samples taken up to the previous cycle. A run that
closes leaves them in the cycle in which its segment enters the segment
unit's output register, and a new run can show itself in the same cycle.


Merge
-----

Components
~~~~~~~~~~

A segment of rotation r + 1 joins the component of each segment of rotation
r that it touches. Two segments touch when their bin ranges share a bin, or
when one contains bin 0 and the other contains bin 511 or has open_end.
Segments of one rotation join each other only through a component that they
both touch.

A component closes when no segment of the rotation after its last segment
touches any of its segments. Its features then go to the classifier. The
record of a component whose last segment lies in rotation r is written at
the latest when the index pass that starts with the index ending rotation
r + 1 has finished (see `Index entry and index pass`_).

Features
~~~~~~~~

The feature table holds one entry of ``features_t`` (96 bits) for each root
label, over F0, F1 and F2 at one address.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Value
   * - scatter
     - 24
     - sum of sum[0] + sum[1] over the segments, saturating
   * - reflectivity
     - 24
     - sum of sum[2] + sum[3] over the segments, saturating
   * - area
     - 20
     - sum of (last - first + 1) over the segments, saturating
   * - start, length
     - 9, 10
     - the angle arc, length 1 to 512 (see `Arcs`_)
   * - rotations
     - 6
     - min(63, last rotation - first rotation + 1)
   * - saturated
     - 1
     - set when scatter, reflectivity or area exceeded its maximum, or a
       channel peak of any segment was 4095 (a rotation count held at 63
       does not set it)

Every field except the arc is a saturating sum, a maximum or an OR, so it
does not depend on the order in which segments and components are joined.

Arcs
~~~~

An arc (a, la) covers la bins from bin a upward, modulo 512. When arc B =
(b, lb) joins the arc A = (a, la) of the result so far, the result is the
shorter of the two candidates below, and A's candidate on a tie::

    d  = (b - a) mod 512      L1 = min(512, max(la, d + lb))   start a
    e  = (a - b) mod 512      L2 = min(512, max(lb, e + la))   start b

A scratch over bins 500 to 511 and 0 to 10 thus keeps start 500 and length
23, not a full circle. An arc that reaches the whole circle (length 512) is
given start 0.

When every bin of a component lies within 256 consecutive bins (modulo
512), the rule gives the shortest arc that covers all its segments, whatever
the order of joins, because the candidate that wraps the other way is then
always longer than 256 bins. Only a component that spreads over more than
256 bins gets an arc that depends on the order, which is fixed as follows.
Such a component can get a longer arc than it covers. Pits at bins 0, 200
and 400 joined by a segment over bins 0 to 400 give (0, 201), then
(400, 313), and with the segment (0, 512), a full circle.

A segment's own arc joins last. The merge joins the roots that a segment
touches in the order in which the window first meets them: the tail
register, then the previous list's entries in list order, then the head
register (see `Window`_). A root met again through a later entry, or
through a union made earlier for the same segment, is not joined again. The
first root's entry is taken as it is, each further root's entry joins as B
into the result so far (A), and the segment joins as B at the end. The
result is written to the segment's label. A segment that touches no
component keeps its own arc. The winner of the resolve loop (see `Labels`_)
decides only which label holds the result, so the rank changes neither the
order of joins nor the window rule.

Labels
~~~~~~

Labels are 9 bits. The label table L (512 x 16) holds one entry for each
label. Bits [8:0] hold the free-list link of a free label, the parent of a
child, and the rank of a root.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Value
   * - [15:14]
     - state
     - 0 free, 1 root, 2 child (3 is not used)
   * - [13:12]
     - union tag
     - for a child, the rotation of the union that made it a child, else 0
   * - [11:9]
     - 
     - 0
   * - [8:0]
     - link
     - for a free label, the next free label, and for a child, its parent
   * - [8:6]
     - 
     - 0 in a root
   * - [5:4]
     - rank tag
     - in a root, the rotation in which its rank was last raised
   * - [3:0]
     - rank
     - in a root, 0 to 8

Rotations are counted by the merge in two bits, stepped when it takes an
index entry. A root's rank as counted is its rank when its rank tag is the
current rotation, and 0 otherwise, so a rank counts only the unions of the
current rotation. A new label is written as a root of rank 0 with rank tag
0 (16'h4000).

A label read from the previous list is resolved to its root by following
parents, one port A read per step, with all unions in flight forwarded at
each step (see `Prefetch queue`_). The root is not written back into the
label's entry, so a chain costs one read per step each time it is followed
until the index pass frees its labels. `Label bound`_ shows that a resolve
follows at most 16 steps.

The segment's label is held in the running-label register, from the
segment's first window cycle to its release, and while the run is still
open. In each window cycle the resolve loop compares the roots among the
running label, the entries joined in that cycle and the wrap registers under
test. The winner is the root with the highest rank as counted, and among
equal ranks the lowest label. It becomes the running label, and every other
root among them loses to it. The winner's rank rises by one when a different
root among them has the same rank as the winner. A root met through two
entries, or through an entry and the running label or a wrap register, is
one root and does not raise the rank.

Each root enters the compare as a 13-bit key of its rank as counted and its
label, after the tag test, and every pair of keys is compared at once. The
loop must close in one clock period at 117.5 MHz, because each segment's
label depends on the last. The union set of the cycle (up to W + 2 losers,
the winner and the winner's rank) is applied to every root that the merge
holds in registers in the next cycle, so the window always sees current
roots and ranks (see `Union queue`_).

A segment that has joined nothing when it is released takes a new label from
the free pool. When the pool is empty while an index pass runs or waits, the
segment's last window cycle waits for the pass to free a label. When the
pool is empty and no pass runs or waits, the segment is dropped and counted
in dropped_segments.

The free labels form a list linked through L, and the pool keeps two of them
ready in registers. A new label is the older of the two. A register that
has been used is filled from the head of the list by one port A read as
soon as the list holds a label. The index pass's next free write waits for
that read, so a run of freed labels never holds a waiting segment back for
longer than the first of them. A label that the index pass frees is written
onto the head of the list, so the list is last in, first out. The order is
thus:

* After rst_n and after a restart the initialization pass links label n to
  label n + 1 and puts label 0 at the head, so new labels are taken in
  ascending order from label 0.
* The pass frees labels in the order of its free queue, which is the order
  in which it reads them (ascending label order), except that a closed root
  follows its read by the few cycles of its check.
* A new label is one of the two in the registers first, and then the label
  freed last.

The pool holds 512 labels. A rotation's new labels come back two index
passes later at the earliest, once their components have closed, so two
rotations of 256 new components each fill it. The next rotation's first
segments then wait for the labels that its own pass frees, in the order
above, and the segment queue holds the segments behind them.

Union queue
~~~~~~~~~~~

Port B of L writes one word per cycle, so each window cycle's union set
waits whole in the union queue (four sets). A set holds its losers, its own
winner (the label that won in that cycle), the winner's new rank, and its
current root with that root's rank. It writes its losers one per cycle, each
as a child of the current root with the current rotation as union tag. When
the winner's rank rose in that cycle, the set then writes the new rank, with
the current rotation as rank tag, to its own winner's entry. The rank write
goes to that label even when a later set has made it lose, because the later
set's loser write follows in queue order and replaces the rank with a
parent. A set therefore takes its losers and at most one rank write, W + 3
writes at most (5 at W = 2).

The queued sets follow the union sets of later cycles, so a set whose
current root loses takes the new winner and its rank as current root. A
resolve read returns L as it was when issued, so its result is mapped
through the queued sets, the losers and rank writes written in the last two
cycles, and then the union set of the cycle in which it is stored. The
mapping matches winners as well as losers. A root that lost takes its
winner's current root and rank, and a root that won takes its new rank.
Every register that holds a root (the running label, the resolved entries
of the prefetch queue, the wrap registers, the current roots of the queued
sets and the unions written in the last two cycles) is matched in the same
way, so no register keeps a stale rank.

Port B serves the initialization pass first, then a new label's root write,
then the union queue, then the free queue of the index pass (frees and rank
clears). The window does not act in a cycle with losers that finds no free
set. The union queue drains within the wait of an index entry (see
`Index entry and index pass`_), because four sets of up to W + 3 writes and
up to four new root writes ahead of them take at most 4(W + 3) + 4 = 24
cycles at W = 2, against 43.

Wrap registers
~~~~~~~~~~~~~~

When an index entry is taken, the tail word and the head word of the new
previous list are read first into two wrap registers. A segment or open run
that contains bin 0 is also tested against the tail register, in its first
window cycle, and a segment that contains bin 511 (or has open_end) against
the head register, in its last window cycle. A component held in a wrap
register closes only after both ends of the rotation have been tested. The
wrap registers are tested beside the W entries of a window cycle and are not
counted among them.

Prefetch queue
~~~~~~~~~~~~~~

The previous list (one 64-bit word per segment with its first bin, last bin,
open_end and label) is read one word per cycle into a prefetch queue of 4W
entries, which is filled whenever it has room. Each queued label is resolved
by following parents, one L read per step, and stays current through the
union sets. The resolver issues at most one read a cycle, for the first
entry in queue order that is neither resolved nor waiting for a read in
flight. At an index entry the tail and head words of the new list are read
first, and their labels are resolved in the same way ahead of the queue, the
tail label first. Port A serves the resolver first, then the refill of the
free pool, then the index pass, so a pool refill can wait while three
chains are followed. A read that returns a child gives the entry its parent, which is
read when the entry is again the first such one. No read is discarded, so an
entry costs one read of port A per step and one for its root, and up to
three chains are followed side by side. A label that is a root resolves
about three cycles after its entry is read, and each step of a chain adds
three cycles.

Open run
~~~~~~~~

The merge works on the open run while it has nothing else to do: the segment
queue is empty, the segment unit's output register is empty, every earlier
segment has been released, and the index entry of the rotation has been
taken and the wrap registers loaded. The merge then copies the open run's
fields into its current-segment registers every cycle, one cycle after the
segment unit, and its window treats the run as the current segment.

An entry is touched by the open run when it starts at or below open_last and
ends at or above open_first. Such an entry is touched whatever the run does
next, because open_first does not change and open_last only grows, so the
merge can decide it now. An entry that ends below open_first is passed
without a window cycle (see `Idle passing`_). An entry that starts beyond
open_last waits. For the open run an entry is decidable when it is fetched,
resolved and touched.

The window acts on the open run only when the first W + 1 entries in view
are decidable, and then takes the first W of them. All W end below the start of the entry that
follows them, which is at or below open_last, so the run cannot end inside
them and they leave the queue. Their roots join the running label as in
every window cycle, and their feature operations are queued. The tail
register is tested in the run's first window cycle when open_from_zero is
set. After the last such cycle at least one decidable entry is left for the
segment's last window cycle.

The open run's state (the running label, the roots joined and the count of
losers) belongs to the run. When the run closes, its segment passes through
the segment queue to the merge, which takes it over as its current segment
with that state, because no other segment can come between. A restart
discards the run with its state.

Window
~~~~~~

The window looks at the first W + 1 queued entries in each cycle. For a
segment that the merge has taken over, an entry is decidable when it is
fetched, resolved and does not start beyond the segment's last bin. An entry
that ends before the segment is passed, an entry inside the segment is
joined and passed, and an entry that reaches beyond the segment is joined
and kept for the next segment. An entry that starts beyond the segment ends
it without being decided for it. The window also ends the segment when the
previous list has no more entries.

A window cycle is a cycle in which the window acts for a segment, on its
open run or after take-over. The window acts after take-over in two cases
only:

* The segment's end is in view, with every entry before it decidable. The
  end is an entry that starts beyond the segment, or the end of the list,
  within the first W + 1 entries, or an entry that reaches beyond the
  segment (which is joined and kept) within the first W. The window takes
  the decidable entries up to the end (W at most, none for a segment that
  touches nothing), tests the head register where it applies, writes the
  segment to the current list and releases it. This is the segment's last
  window cycle.
* Otherwise, when the first W entries are decidable, none of them reaches
  beyond the segment, and the entry after them is fetched and starts at or
  below the segment's last bin, the window takes the W entries and the
  segment stays. An entry at position W + 1 that reaches beyond the segment
  is decided in the next window cycle.

In any other cycle the window waits, for an entry that is not yet fetched
or resolved, for room in the union or operation queue, for a new label from
the free pool, or for the feature register of the segment before (see
`Feature pipeline`_). A waiting cycle is not a window cycle. The window
therefore takes W entries in every window cycle of a segment but the last,
and 1 to W in the last (none when the segment decides nothing).

Idle passing
~~~~~~~~~~~~

While the merge has no current segment (it may be working on the open run)
and no segment is in the segment queue or in the segment unit's output
register, the window passes up to W resolved entries a cycle that end below
the segment unit's horizon. The horizon is open_first while a
run is open, and the bin of the last sample taken otherwise, so no later
segment of the rotation can touch those entries. Idle passing comes before
the open run's window, and its cycles are not window cycles. The entries
that a segment does not touch are therefore mostly gone before it arrives.

Feature pipeline
~~~~~~~~~~~~~~~~

Each root that joins a segment for the first time is one feature operation,
and the segment's own operation (sums, area and arc) is one more. A window
cycle puts its operations as one set into an operation queue of four sets,
and the pipeline takes one operation per cycle. The roots' operations go in
as they are decided, during the open run too, and the segment's own
operation goes in last, in the set of its last window cycle, in the order
given under `Arcs`_. The segment's own operation reads the segment's sums
from a register, so the last window cycle of a segment waits while the own
operation of the segment before is still queued.

A new label is written as a root into L only when the segment's own
operation leaves the queue, so the index pass never checks a label whose
features are still queued.

An operation reads an entry on port A of F0 to F2, registers the SRAM
output, adds and compares in 24-bit adders and min/max logic, and
accumulates the segment's result. The segment's own operation reads nothing
and joins the segment into the result, which is written to the segment's
label on port B one cycle later. Results in flight at the adder stage and at
the write stage are forwarded to a following operation on the same root. A
read of an address that port B writes in the same cycle is not made, and the
value comes from the forwarding path. A closure check is one operation. It
takes the pipeline ahead of the queue, but only every other cycle while the
queue holds operations.

Queued operations keep their order, so each one sees the results of those
before it. The roots that an open run has joined keep their entries until
the segment's own operation writes the result, and none of them can close
meanwhile, because each has a segment in the previous rotation.

Index entry and index pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge takes an index entry as soon as three things hold:

* the segment before it has been released (written to the current list,
  or dropped),
* the union and operation queues and the feature pipeline hold no segment's
  work (closure checks do not count), and
* the pass of the index before it has started.

Taking the entry swaps the lists, steps the rotation, empties the prefetch
queue and starts the reads of the wrap registers and of the new previous
list in the same cycle. The wait for the queues lasts at most 8(W + 3) + 3
cycles, 43 at W = 2 (51 at W = 3), because four operation sets of up to W + 3 operations
drain at one every other cycle while checks go in.

Each index also starts a background pass, which walks the label table, one
label per cycle, on the ports of L that the merge leaves idle. It does three
things.

* It closes components. Each feature entry keeps a 2-bit tag of the last
  rotation in which a segment joined it. A root whose tag is two rotations
  behind the pass's own index has had no continuation in the rotation that
  the index ended, so the pass retires it and its record goes to the
  classifier.
* It frees labels. Each label entry keeps a 2-bit union tag. A label whose
  union is two rotations behind the pass's own index can only be named by
  the list that the index has retired, so the pass returns it to the free
  list, and the labels of a long component come back while it is still open.
* It clears stale ranks. A root that its check keeps, with a nonzero rank
  and a rank tag one or two rotations behind the pass's own index, is
  written back as a root of rank 0 (16'h4000). This clear keeps 2-bit rank
  tags from aliasing (see below).

A closed root is freed and needs no clear. Each label thus gives the pass at
most one port B write, a freed child, a freed closed root or a cleared root.
These wait in the pass's free queue in the order in which the pass produces
them and take port B one per cycle after the higher priorities of
`Union queue`_. A root's clear, like its closure, is decided when its check
returns. The label may meanwhile have lost a union or had its rank raised,
so a clear is dropped when port B has written the label as a loser or with a
rank since the pass's read of it was issued. A clear never changes a rank as
counted, because the tag that it removes is not the current rotation's. The
label model's rank clear case reaches this drop at the default settings (see
`Merge busy time`_). The cover ``rank_clear_dropped`` prints each drop with
its count in the run wherever the simulator runs cover statements. The
sign-off's bench build leaves them out, so the merge window bench counts the
drops of every run itself.

A pass starts in the cycle after its index entry is taken, or after the pass
before it finishes if that is later, so at most one pass waits. Each pass compares
tags against its own index's rotation. A tag one rotation ahead of it comes
from a segment or union of the next rotation and is left alone. The live
tags thus span four rotations, from two behind the running pass to one
ahead of it, which 2-bit tags tell apart.

Rank tags follow the same rule. The pass of rotation r leaves rank tags r
and r + 1 alone and clears r - 1 and r - 2. Every rank tagged r is written in
rotation r, before the index of r + 1 is taken, so the pass of r + 1 clears
all of them that remain, and it has finished before the index of r + 3 is
taken. A rank tag that equals the current rotation therefore always comes
from the current rotation.

The pass does not rewrite chains, so a label resolves through its chain by
one read per step until it is freed. The pass reads one label per cycle and
sends each root to the feature pipeline for its check the next cycle, so
closures overlap the scan. A pass takes 515 cycles when the merge leaves L
idle. Each read of port A by the resolver or the free pool delays it by one
cycle, and each label that it must read again, because its 8-entry free
queue is full or a check cannot go in, by three.

Label bound
~~~~~~~~~~~

A resolve follows at most 16 steps. Its path starts at a label of the
previous list, which was a root when its segment was released. Every step
above it is a union made after that release, in the previous rotation or
the current one, so older unions are never followed. Within one rotation the
ranks along a path rise strictly, because a root loses only to a root of
higher rank, or of equal rank, which then rises. A root reaches rank k in
one rotation only with at least 2^k - 1 losers of that rotation below it,
because its rank rises only when it joins a different root of the same rank.
The losers of one rotation are roots of that rotation's previous list, at
most 255 of them, so a rank never exceeds 8 and a path has at most 8 steps
of each rotation. The count of labels gives the same bound. The losers of
both rotations are still allocated, because labels are freed two rotations
after their union, so a path with a steps of the previous rotation and b of
the current one needs 2^a - 1 + 2^b - 1 <= 511 labels, which allows at most
a + b = 16. A resolve therefore
reads L at most 17 times.

The reference model checks in every window cycle that every rank as counted
is at least the height of its tree through the unions of the current
rotation, and that no path from a label of the previous list has more than
8 steps of either rotation or 16 in all. An RTL assertion checks in every
bench run that no resolve follows more than 16 steps.

Short rotations
~~~~~~~~~~~~~~~

When a rotation is shorter than a pass, the pass of its ending index waits
for the pass before it. Nothing else waits, so a single short rotation costs
the merge nothing. When the pass of the previous index has still not
started at the next index entry, which needs two short rotations in a row,
the index entry waits for it. The segments behind a waiting index entry stay
in the segment queue, the next rotation's open run is not worked on, and
those segments can miss form 2 of the rule (see `Merge busy time`_).

Nothing waits when every rotation lasts at least as long as the longest
pass. A pass lies within the rotation of its index, because that rotation
lasts longer than the pass, and the prefetch and union queues are empty
when the index entry is taken. In that rotation the resolver reads port A
at most 258 x 17 = 4,386 times (256 list entries and the two wrap words, at
most 16 steps each) and the free pool at most 256 times, so the pass takes
at most 515 + 4,386 + 256 = 5,157 cycles plus three for each label read
again. Two causes make the pass read a label again, and each is bounded.

* The free queue and the checks in flight hold at most eight labels. At
  most four checks are in flight, so the queue is not empty while they hold
  five or more. They gain at most one label a cycle, because each label
  gives the queue at most one entry, and the queue loses one in every cycle
  in which port B is free for it. A label is refused for room only when
  they hold eight, and each rise from five to eight needs a cycle in which
  port B is taken elsewhere or a refill read of the pool is in flight,
  which also stops the queue. After a refusal the pass takes no label for
  three cycles, so it is refused again only after three more such cycles.
  In one rotation port B writes at most 256 new roots, 255 losers and 255
  rank writes, and at most 256 refill reads hold the queue for two cycles
  each, 1,278 cycles in all, so at most 426 labels are refused for room.
* A root is refused when the check before it cannot go in, which happens
  only when a check went in in the cycle before and operations are queued.
  Each such refusal follows two roots taken since the one before it, so at
  most 256 of the 512 labels are refused for it.

At most 682 labels are read again, 2,046 cycles, so the longest pass takes
5,157 + 2,046 = 7,203 cycles. The rank clears are counted in this figure,
because they wait in the free queue and take port B only when it is idle.

A rotation of index_holdoff samples lasts at least (index_holdoff - 16) x
2.35 cycles at the merge less 60 cycles, because the sample FIFO can deliver
16 samples late and an index entry can wait 51 cycles for the queues. The
rule therefore holds for

* index_holdoff of at least 3,107 samples, which gives at least 7,203
  cycles.

The default of 3,584 samples gives at least 8,324 cycles. A rotation of 512
bins has at least 4,096 samples in the operating range (8 or more samples
per bin), so the default accepts the index of every rotation that covers at
least 448 bins at 8 samples per bin. Below 3,107 samples the rule still
holds after any single rotation shorter than a pass.

An index entry waits for the pass of the index two before it, so waits add
up only while two rotations in a row together last less than a pass. Each
such pair lengthens the wait, and the index entries and segments behind the
waiting entry stay in the segment queue. When the queue is full the tracker
stalls, the sample FIFO fills, and samples are dropped. The drop ends
inspection of its rotation and restarts the merge (see `Samples after a
drop`_), which clears the backlog. The records written stay right, and the
cost is the rest of that rotation and the components open at the drop, which
dropped_samples and discarded_components count.

The short rotation search (``make short-search``) runs 1 to 24 blank
rotations of one length in a row, each run from a fresh core with 8 samples
per bin, followed by rotations of 64 bins with defects, and compares every
record and counter with the model. A run of 12 rotations of 1 or 8 samples
was the shortest to leave a backlog that made the sample FIFO drop samples
in the rotations after it, 13 of 16 samples and 17 of 64 samples. Runs of
rotations of 128, 220, 256 and 300 samples dropped none up to 24 rotations,
because two of them outlast a pass of the idle merge. Rotations that carry
segments make longer passes and drop sooner. Keep index_holdoff at 3,107
samples or more, where no index entry waits.

Initialization pass and restarts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After rst_n and after a restart the merge runs an initialization pass. A
restart comes from adc_rst_n or from a dropped sample (see `Samples after a
drop`_). It
discards the open components and counts them in discarded_components,
empties both segment lists, and links all 512 labels as free, with 512 writes
on port B of L. During the pass the merge takes each queue entry and drops
it. A dropped run segment is counted in dropped_segments, and a dropped index
entry is not counted, but it still starts a rotation and sets that rotation's
track. A run segment that arrives after the pass but before the next index
entry is merged against the empty previous list.

A restart first empties the prefetch, union and operation queues, the
feature pipeline, the running pass and the pass that waits, and drops the
segment in the merge and the open run. The count of open components follows
the segments that the merge has taken over, so a restart counts exactly:

* The losers of a window cycle after take-over are counted out of the open
  components in that cycle.
* The losers of an open run are counted out when the merge takes its segment
  over. A restart during the open run discards the run, so
  discarded_components counts each component that the run had joined as a
  separate one.
* A segment that the merge has not yet taken over counts nothing.

rst_n during an open run clears the count with everything else, so the run
leaves no trace.

Closure
~~~~~~~

A component closes in the index pass after the rotation in which no segment
continued it (see `Index entry and index pass`_). The pass retires at most
one closing component per cycle. A closure enters the feature pipeline in
the cycle in which it is retired, ahead of segment operations, and frees its
root label. From that cycle its record reaches the defect FIFO within 9
cycles, inside the specification's limit of 10 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles, at most
   * - Closure to the classifier input (``close_valid``), with the two-cycle
       feature read
     - 4
   * - Classifier input to the record (``record_valid``)
     - 4
   * - Record to the write into D0 and D1
     - 1

Backlog and queue depths
~~~~~~~~~~~~~~~~~~~~~~~~

A segment over n separate components of the previous rotation spans at least
2n - 1 bins. At 8 samples per bin a bin takes 18.8 cycles at the scan rate
and 8 cycles while the tracker drains the sample FIFO, so the open run makes
an entry decidable at most every 16 cycles, or up to eight at once when
gap bridging (gap = 15) reaches over one-bin components. Each entry costs
the merge one list read, one L read for its root and one per chain step, one
union write and one feature operation, and a window cycle adds at most one
rank write, so the merge keeps up with the run. It falls behind only
in three places, and it catches up at W entries a cycle from the prefetch
queue and one list read a cycle beyond it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause
     - Backlog, at most
   * - An index entry waiting for the queues, then the wrap reads and the
       first list reads
     - 51 cycles, then about 10 cycles and three more for each chain step
       of the tail and head labels, whose chains are followed side by
       side, at most 48 for 16 steps
   * - Segments ahead in the segment queue
     - ceil(m / W) cycles each once their entries are resolved
   * - A label chain
     - three cycles per step, at most 48, with up to three chains followed
       side by side, so one entry every 17 cycles at worst
   * - A new label while the pool is empty
     - until the pass frees its first label, at most 306 cycles after the
       index entry and 231 cycles of waiting (see below)

The longest hold of one entry behind the queues and chains is thus
51 + 10 + 48 = 109 cycles, at the start of a rotation whose tail and head
labels resolve through 16 steps.

The pool is empty at an index only after rotations that took about 512 new
labels between them, such as two rotations of 256 one-bin components at
alternate bins. The wait that follows is derived here for every way in which
the pool can empty, with 8 samples per bin, where segments come fastest.

*Labels left to free.* The pass of rotation r frees the labels of the
components whose last segment lies in rotation r - 2 and the losers of r - 2's
unions. It keeps the roots of r - 1's components and r - 1's losers (K
labels), and the labels that r has taken so far (A). Each component or loser
of one rotation needs a segment bin of its own and a bin beside it, so each
rotation accounts for at most 256 of them. When a segment of r waits with the
pool empty, all 512 labels are in use, so K + A + (labels left to free) = 512
and at least 256 - A labels are left. They are at the top of the label order
at worst, and the first of them is then label K + A, at most 256 + A. Fewer
labels to free do not lengthen the wait, because the pool then holds the
difference, and A grows by as much before a segment waits. The same count
bounds r - 1's losers by A, because each of them is a component of r - 2 and
takes one of r - 2's 256 places from the labels to free. The previous list
of r therefore resolves with at most A steps of r - 1 at the index.

*Segments that wait.* A gap above 0 in r - 1 or r - 2 leaves that rotation at
most 170 places, so the pool empties only after A = 86 and the wait is short
(see below). With gap 0 in both, the pits of
r - 1 and r - 2 cannot fill all 512 bins, because a segment at bin 511 of
r - 1 touches one at bin 0 of r - 2 across the index, so A is at least 1. The
first segment that waits is thus the second of r to need a label, at bin 2
at the earliest, and its run ends after bin 3, at least 4 bins (75 cycles)
after the index entry. Every further new label takes two more bins (37.6
cycles) but moves the first label to free by one and adds at most a dozen
reads to the pass, so the first segment that waits waits longest.

*Pass timing.* At index_holdoff of 3,107 samples or more the pass starts in
the cycle after the index entry. It reads label n in cycle 1 + n plus one
cycle for each read of port A by the resolver or the refill and three for
each label read again. Up to label 256 + A these are at most 10(1 + A) reads
for the wrap words and the first 4W entries at the index, two for each entry
that the window passes later (one every two bins), A refill reads, and one
root refused for its check. Checking the closed root, writing it onto the
list and the refill read take 8 cycles more. With A = 1 the label arrives at
most 1 + 257 + 20 + 16 + 1 + 3 + 8 = 306 cycles after the index entry, and
the segment waits at most 306 - 75 = 231 cycles. At a shorter
index_holdoff a pass can wait for the pass before it, but only behind a
rotation shorter than a pass, which keeps few labels. The pool can then be
empty only while the pass before frees labels, which started a whole short
rotation earlier, so the wait is not longer.

The worst case is thus the label pool case of the bench: 256 pits at even
bins that hold labels 256 to 511, 255 pits at odd bins, and then pits at
even bins that need new labels. The merge window bench measures each wait
for a new label in every run and fails a wait beyond 231 cycles. In the label
pool case the pit at bin 2 waits 213 cycles, from 76 to 289 cycles after its
index entry, and the pits behind it take one label every 5 cycles, because
each freed label waits for the refill read before it. Segments that each need
a label come at least two bins, 37.6 cycles, apart, so at most seven wait,
the one in the merge and six in the segment queue, which holds 8. This relies
on the refill rule under `Labels`_: with the refill held until the pass has
no freed label waiting, the wait lasts until the last of the run of freed
labels, and the queue fills.

The merge then catches up with the run. Previous entries are at least two
bins apart and each costs the resolver at most 17 reads of port A, at most
8.5 reads a bin, while a bin takes 18.8 cycles at the scan rate. Segments
come 16 cycles apart only while the tracker drains the sample FIFO after a
stall, and a stall needs a full segment queue, which the depth below
excludes.

The figures above take the index entry's wait at W = 3, 51 cycles, and hold
with margin at the built W = 2, where it is 43. The queues are sized at
W = 2. A gap-bridging burst of eight entries and the entry after them need
9 entries against 4W = 8, and its ceil(8 / 2) = 4 window cycles in a row
fill the four sets, so the burst's last entries reach the view a few cycles
after the first are taken. The run needs at least 16 more bins to end, so
nothing else changes.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Queue
     - Depth
     - Derived from
   * - Prefetch queue
     - 4W
     - W + 1 entries in view plus the list and L read latency of three
       cycles, and all but one of the eight entries of a gap-bridging burst
       with the entry after them (4W = 8 at W = 2). A deeper queue would not shorten
       chains, because the resolver reads port A once a cycle
   * - Union and operation queues
     - 4 sets
     - the ceil(8 / W) window cycles of a burst in a row, 4 at W = 2, one of
       which waits for the set still draining
   * - Free queue of the index pass
     - 8
     - one freed child and one closed or cleared root a cycle against port
       B, which unions and new roots take first, with the refusals bounded
       under `Short rotations`_
   * - Segment queue
     - 8
     - the longest hold of one entry, 109 cycles, against segments at least
       16 cycles apart, so at most seven segments wait behind it, and the
       wait for a new label with the pool empty, with six in the queue

Merge busy time
~~~~~~~~~~~~~~~

The window's work for a segment is counted in previous entries, the
previous rotation's segments that the window decides for it (passes or
joins) in its window cycles. A component with several segments in the
previous rotation counts each of them, because W is defined over entries.
An entry passed by idle passing, an entry that only shows where the segment
ends, and the wrap registers are not counted. An entry that is joined and
kept is counted for each segment that joins it.

For a segment over n such entries, the rule is stated in three ways.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Form
     - Rule
   * - 1
     - The segment has exactly ceil(n / W) window cycles, and one for
       n = 0, counting those on its open run.
   * - 2
     - Counting its take-over cycle as cycle 1, the segment is released in
       cycle ceil(m / W) at the latest (cycle 1 for m = 0), where m is the
       number of its entries still undecided at take-over.
   * - 3
     - In every window cycle with more than W decidable entries, W are
       decided.

The take-over cycle is the first cycle in which the merge holds the segment
as its current segment. It follows the later of the segment's arrival from
the segment queue and the release of the segment before it. In every window
cycle the decidable entries are counted from the first in the view, up to
the first that is not decidable, and at most W + 1 are counted.

Forms 1 and 3 hold for every segment that the merge releases, because the
window acts only when it can take W entries or finish the segment. Form 2
also needs every entry that the segment decides after take-over to be
fetched and resolved when the window reaches it, and the window not to wait.
It holds for a segment that the merge takes over from its open run when,
at take-over, its remaining entries and the end are in view and resolved.
The window has then decided all but at most W of the run's entries, so
m <= W and the segment is released in its take-over cycle unless it waits
for the feature register of the segment before, a free label or room in a
queue. The RTL asserts form 2 for every such segment and forms 1 and 3 for
every segment. The run's last flagged bin is followed by gap + 1 unflagged
bins, at least 8 samples and 8 cycles, before the run ends, so the entries
that the run reached last have that long to resolve. A segment can miss
form 2 by design in these cases:

* it arrives behind another segment or behind an index entry, and more of
  its entries than the prefetch queue holds, or entries with label chains,
  are not resolved at take-over,
* its entries are still being resolved at take-over, behind the wrap reads
  at the start of a rotation or behind label chains (up to 16 steps, 48
  cycles, against the 8 cycles that the end of a run leaves),
* it is handed over before the wrap registers of its rotation are loaded,
  for example a short run at bin 0 behind an index entry that waited for
  the queues,
* its last window cycle waits for the feature register of the segment
  before, for a free label (also while a pass frees one), or for room in a
  queue, or
* its index entry waited for the pass (see `Short rotations`_).

The merge window bench (``make merge-window``) measures the cases below at
W = 2 and 8 samples per bin. The figures come from that target on the
revision 3 RTL at commit a2a7d98 with the bench of commit 6022a3a. Form 2
is given as the cycle of release after take-over, and form 3 held in every
window cycle of these runs. Revision 2's figures at W = 3 are in its run
records.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Case
     - Rule at W = 2 (form 1)
     - Window cycles, measured
     - Release cycle after take-over
   * - One segment over n = 1 to 24 one-bin components
     - ceil(n / 2)
     - ceil(n / 2) for every n
     - 1
   * - One segment over 4, 8, 16 and 24 components whose labels were
       joined in unions of four earlier rotations
     - 2, 4, 8 and 12
     - 2, 4, 8 and 12
     - 1
   * - One segment over 256 one-bin components, then a one-bin segment
       every two bins
     - 128
     - 128
     - 1
   * - Two, four, five, six and eight one-bin components made decidable at
       once by gap bridging at gap = 15, and three bursts of eight in a row
     - 1, 2, 3, 3, 4 and 12
     - 1, 2, 3, 3, 4 and 12
     - 1
   * - A segment over four components taken over with all its entries
       undecided, behind another segment
     - 2
     - 2
     - 2
   * - A rotation of 1,536 samples after a rotation that makes a long
       pass, then a run over pits at bins 1, 3, 5, 7 and 9 from bin 0, at
       index_holdoff 1,536
     - 3
     - 3
     - 1
   * - The same run after one rotation of 12 bins at index_holdoff 96
     - 3
     - 3
     - 1
   * - Two rotations of 12 bins in a row at index_holdoff 96, then the
       run (the index entry waits, form 2 exempt)
     - 3
     - 3
     - 1

In the same runs no sample was dropped and the segment queue held at most
one entry, except the label pool case, where it held three while segments
waited for labels.

The label cases of revision 3 give these figures in the same runs. The
staircase is a row of 82 components four bins long and six apart at the
default gap of 1, then segments that each join two neighbours, three times
with new labels falling along the angle and three times rising.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - Longest resolve (steps)
     - Segment queue peak
     - Samples dropped
   * - Staircases, falling and rising (revision 2: 80 steps, queue full,
       71 samples)
     - 0
     - 1
     - 0
   * - Label pool emptied by 256 even and 255 odd pits, then pits that
       wait for their own pass (revision 2: queue full, 15 samples)
     - 0
     - 3
     - 0
   * - The label model's deepest cases for W = 2 and W = 3, replayed
     - 3
     - 1
     - 0
   * - The label model's rank clear case: 163 fillers, then pits at bins 0,
       3 and 6, the first two joined and the root joined with the third
     - 0
     - 1
     - 0

No bench run followed more than 3 steps in a resolve, against the bound of
16. The label model's search (``make label-search``) found at most 4.

The rank clear case reaches the clear that a union drops. The model takes
the pass to read label n in cycle n + 3 after the index entry, plus the
resolver's reads at the index, and a segment's first union write 2 cycles
after its run ends, figures taken from the RTL at W = 2. Its search sweeps
the filler count and the bin of the pits and keeps the layout whose union
falls nearest the middle of the cycles in which a clear is dropped, from one
cycle before the pass reads the root to five after. The fillers take labels
0 to 162, so the pits take 163, 164 and 165. The next rotation joins 163 and
164 and raises the rank of 163, and in the rotation after it the pass takes
163 in cycle 170 after the index entry and the union with 165 writes its new
rank in cycle 172. The clear is dropped, and the merge window bench sees the
root keep rank 1 with the new rotation's tag through the pass. On the RTL
every filler count from 158 to 166 drops the clear. With 157 or fewer the
clear is written before the union, and with 167 or more the union comes
before the read.


Classifier
----------

A fixed decision tree gives the class from the features and the ring
settings:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Step
     - Test
     - Class
   * - 1
     - length >= scratch_length or rotations >= scratch_rotations
     - scratch
   * - 2
     - otherwise, scatter * ratio_den >= reflectivity * ratio_num
     - particle
   * - 3
     - otherwise, area <= pit_area
     - pit
   * - 4
     - otherwise
     - other

The ratio test compares cross products, so no divider is used. The record
holds the class, the saturated flag, start and length, the first track
((close_last_track - rotations + 1) mod 4096, where close_last_track is the
track of the rotation that holds the component's last segment), the
rotations, min(1023, area), and scatter and reflectivity in a shortened
7-bit form. The layout and the shortened form are given in *Sandfish-SSA
interface*, section Defect record.


Defect FIFO and output
----------------------

The defect FIFO holds 512 records in D0 (record bits 63:32) and D1 (record
bits 31:0). It is written on port A and read on port B, one record each per
cycle at most. A record that finds it full is dropped and counted in
dropped_records. The read side does not read while the FIFO is empty, and
the write side does not write while it is full, so the two ports do not meet
on one address.

The output sends each record as four 16-bit beats on out_data at the out_clk
rate, framed by out_valid, with out_stop as host backpressure. The framing,
the out_stop latency and a record cut by rst_n are given in *Sandfish-SSA
interface*, section Defect output. The output registers change only on every
second clk edge, so the paths to the output pads are two-cycle paths against
out_clk. That exception rests on a testbench assertion that out_data and
out_valid change only on the clk edges at which out_clk rises.


Ring and settings
-----------------

ring_din shifts into a 256-bit register on ring_clk, and ring_dout is its
bit 0, so devices can be chained. A high ring_update on a rising edge copies
the shift register into the 104-bit shadow register, loads the status
snapshot into the shift register and toggles the request, which passes two
flops into clk. The core takes the request at the next accepted index, or at
once while no rotation is in progress. Taking it copies the shadow into the
active settings, copies the current status into the snapshot register and
toggles the acknowledge, which passes two flops back into ring_clk. New
settings therefore apply to the whole rotation that starts at the accepted
index.

While the request differs from the synchronized acknowledge, an update is
pending. A further ring_update in that time is ignored and sets
update_ignored. The flag goes into bit 112 of the status loaded at the next
accepted update and is cleared there. The shadow has no reset and changes only at an accepted
update, so it is stable while the core copies it, and a ring reset cannot
corrupt a copy.

The request toggle is cleared by rst_n, through two flops in ring_clk, and
is not touched by ring_rst_n. The acknowledge toggle is cleared by rst_n.
After rst_n both toggles are zero, so no update is pending. ring_rst_n
clears neither toggle nor the acknowledge synchronizer, so the pending state
is kept through it. An update in the ring reset or on the two edges after it
is ignored without setting update_ignored (review row B1).

The status loaded into the shift register at an update is the snapshot taken
when the previous update was taken, so it trails the counters by one update.
The fields and the way to read the current status are given in
*Sandfish-SSA interface*, section Ring.

Update timing against an index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface's window for an update against an index (section Where
requests meet) and its spacing between updates (section Ring) follow from
the terms below, by reasoning on the RTL. P is a valid sample period, the
time from one valid sample's launch to the next, at least 20 ns. T is the
clk period, 8.51 ns. Each flop that meets an asynchronous edge adds 0.5 ns
for its setup window and clock-to-output, and 4 ns are allowed for the
adc_clk tree from its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Term
     - Bound
     - Derivation
   * - Latest take of an index sample
     - 17P + 69.0 ns after its launch
     - With the tracker stalled the index sample can wait in the sample
       FIFO's output register while the 16 entries behind it fill. Then the
       17th valid sample after it finds the FIFO full and is dropped at the
       second adc_clk rising edge after its own launch edge, at most 17P +
       39 ns after the index sample's launch (launches come 1.0 to 4.5 ns
       after the edge), plus 4 ns of tree. The drop mark passes two flops
       into clk and starts the restart at the third clk edge after the drop
       (3T + 0.5 ns), and the tracker can take the sample up to that edge.
       An earlier drop restarts earlier, and without a drop the sample is
       taken before the 17th is written.
   * - Shortest request crossing
     - 2T, 17.0 ns
     - The request passes two flops in clk, and the take can act at the
       clk edge after the second.
   * - Take at once after a restart
     - 13 clk edges, 110.6 ns
     - No sample enters the tracker after the restart. Stages 2 and 3
       retire in two cycles, a pending prefetch reads in two more, a refetch
       of stage 1's bin takes five (drain, write back, read, read in flight,
       stored), stage 1 then leaves stage 3 three cycles later, and the take
       acts at the next edge.
   * - Earliest take of an index sample
     - 89.5 ns after its launch
     - It is written at the second adc_clk rising edge after its launch
       edge, and the write pointer's Gray register loads at the third
       (60 ns). Three clk flops, the output register and the take add four
       clk periods (34.0 ns), less the latest launch (4.5 ns).
   * - Index tag
     - 1.0 ns to P + 5.0 ns after the enc_index edge
     - An edge tags the first valid sample launched after the next
       adc_clk rising edge, or after the one after it when the edge falls
       in the first one's setup window (*Sandfish-SSA interface*, section
       Encoder inputs).
   * - Acknowledge into ring_clk
     - 300.5 ns
     - An update on any ring_clk edge more than 300.5 ns after the take
       sees the acknowledge through its two flops.

An update accepted less than 17P + 69.0 - 17.0 = 17P + 52.0 ns after the
index sample's launch can reach the take in time for that index, and the
interface states 17P + 60 ns. An update that misses an index was accepted
no earlier than 2T + 0.5 ns before that index's take. It is taken at the next
accepted index or at once after a drop's restart, whichever comes first, at
most 17P + 39 + 4 + 16T + 0.5 = 17P + 179.7 ns after the next index
sample's launch. With the index tags, the two launches lie at most one index period
plus P + 4.0 ns apart, so the next update is accepted when it comes one
index period plus (P + 4.0) + (17P + 179.7) - 89.5 + 17.5 + 300.5 =
18P + 412.2 ns or more after the first, and the interface states
18P + 450 ns.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 42

   * - Name
     - Macro (size in um)
     - Unit
     - Port use
   * - T0, T1
     - RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34)
     - tracker
     - one read (prefetch) and one write (write-back) per bin, in different
       cycles
   * - S0, S1
     - RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34)
     - segment, merge
     - ping-pong, one written as the current list and one read as the
       previous list, swapped at the index
   * - L
     - RM_IHPSG13_2P_512x16_c2_bm_bist (402.61 x 219.77)
     - merge
     - A: resolve reads, B: union, rank, root, free-list and rank clear
       writes
   * - F0, F1, F2
     - RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77)
     - merge
     - A: read, B: write, in lockstep at one address
   * - D0, D1
     - RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77)
     - defect_fifo
     - A: write, B: read

Each macro sits behind a wrapper (``sram_sp_512x64``, ``sram_dp_512x32``,
``sram_dp_512x16``) that ties the BIST pins inactive and A_DLY and B_DLY to
1, as the datasheet asks. The memories are not in the scan chains and have no
built-in test in this design. None of them is reset. The tracker overwrites
T0 and T1 in its first rotation and the initialization pass rebuilds L.
S0, S1, F0 to F2, D0 and D1 are read only where they have been written, so
power-up contents do not reach an output.

For the fast corner (1.32 V, -40 C) the memories are read with the kit's
1.32 V, -55 C views, the nearest that the kit gives.


Timing budgets
--------------

Targets are met at the slow corner (1.08 V, 125 C) with OCV, and hold also at
the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - SRAM output to flop
     - The clock-to-output is 6.4 ns (512x64) to 6.7 ns (512x32). With the
       5% derate, 0.25 ns uncertainty and about 0.2 ns of flop setup,
       8.51 - 1.05 x 6.7 - 0.25 - 0.2 = 1.0 ns is left for the wire. Every
       SRAM output is registered by a flop placed at the macro's pins, with
       no logic between.
   * - Flop to SRAM input, hold
     - The SRAM inputs need 0.76 ns (address) to 1.05 ns (data and mask) of
       hold. A flop's clock-to-output gives about 0.35 ns, so up to
       1.05 + 0.05 - 0.35 = 0.75 ns of delay is added on those pins. That is
       one or two delay cells on each of about 600 SRAM inputs, counted in
       the cell estimate.
   * - Flop to flop, flop to SRAM input
     - About 6 ns at the slow corner after the scan flop and clock gate
       penalties. SRAM input setup is up to about 0.9 ns. The 24-bit adders
       of the feature pipeline need a fast carry structure.
   * - Placed design
     - Within 5% of the period at the slow corner, with scan flops, clock
       gates, derates and uncertainty, before routing starts.
   * - ADC capture
     - The ADC window leaves data stable for 10 - 4.5 + 1.0 = 6.5 ns of
       each 10 ns half period at the pins. The capture clock arrives up to 3.3 ns
       after its pin edge while the data path from the pad is short, so hold
       binds first, and hold repair delays the data towards the centre of the
       window. After that repair the ADC capture flops hold the chip's least
       setup slack (+0.281 ns in run 007).
   * - Output
     - Two-cycle path against out_clk. The host's 7.5 ns setup leaves
       17.02 - 7.5 = 9.52 ns from the launching out_clk edge to valid data
       at the pads, and its 0 ns hold allows no change before that edge.
       The constraints load every output with 10 pF for the board.
   * - Ring
     - Single-cycle paths of 100 ns. The 40 ns budgets at the ring pins
       leave 60 ns inside the chip for each direction.


Floorplan
---------

The die is square. Its side followed from 53% utilization, counting
standard cells and macros over the core area, once synthesis gave the cell
area at the first RTL freeze, and it is fixed since at 2691.84 um. Later
netlists are placed in that outline, and their utilization is reported.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Estimate
     - Measured figure
   * - SRAM area (4 x 0.1501 + 5 x 0.1507 + 0.0885 mm2)
     - 1.442 mm2
     - exact, from the macro sizes
   * - Standard cell area (32,000 cells with the hold delay cells)
     - 0.70 mm2
     - 0.597 mm2 (RTL freeze)
   * - Core area, (1.442 + 0.70) / 0.53
     - 4.04 mm2, side 2.01 mm
     - 3.85 mm2, side 1.96 mm (RTL freeze)
   * - Die side, core plus about 340 um a side
     - 2.7 mm
     - 2.69184 mm (RTL freeze)

The 340 um on each side of the core is the 180 um pad cell, the 70 um bond
pad and about 90 um for the core power ring gap and the seal ring. The
longest pad row (west, 24 pads of 80 um) is 1.92 mm and fits beside a 2.0 mm
core, so the core and not the pad count sets the die.

The data flow runs from the ADC pads in the west to the output pads in the
east, and the memories are placed in that order, each with its pins facing
the logic that uses it. The kit's SRAMs have their pins on one long edge, so
eight of the ten macros are rotated.

.. list-table::
   :header-rows: 1
   :widths: 16 20 42 22

   * - Group
     - Memories
     - Place
     - Pins face
   * - capture
     - none
     - band along the west core edge, next to the ADC pads
     - 
   * - tracker
     - T0, T1
     - column about 150 um in from the west core edge
     - east
   * - segment lists
     - S0, S1
     - row along the north core edge, unrotated
     - south
   * - merge
     - F2 and L (west), F0 and F1 (east)
     - two columns facing across the merge channel in the middle
     - the channel
   * - defect FIFO
     - D0, D1
     - column along the east core edge
     - west

The stacks fit the 2.01 mm core. The tracker column is 2 x 784.48 + 40 =
1,609 um tall, the S row is 1,609 um wide and 191 um tall, and the merge
columns are 1,128 um (F2, L) and 1,411 um (F0, F1) tall below it. Across
the core the columns take 150 + 191 + 220 + 275 + 220 + 220 = 1,276 um,
which leaves about 730 um for the capture band, the logic and the gaps.

The channel between the facing merge columns carries the critical loops and
is 250 to 300 um wide. Gaps between macros are at least 40 um and get partial
placement blockages, so the placer does not pack them and choke global
routing at their mouths. The logic is kept near its memories, and the free
area is left for routing and repair.


Power grid
----------

The grid is a core ring on TopMetal1 and TopMetal2 joined to the core supply
pins of the pad ring, wide horizontal TopMetal2 straps, vertical TopMetal1
straps with tracks reserved between them for the clock trunks, and Metal1
rails on the standard cell rows. TopMetal2 carries power only.

Each SRAM's supply pins are Metal4 bars at its pin edge. An unrotated macro
(S0, S1) takes horizontal Metal5 straps across them. On a rotated macro the
bars run east to west, parallel to Metal5, so it takes vertical TopMetal1
straps placed for that macro, with one VDD strap inside the band where the
short VDD bars lie (38.8 um from the pin edge in the 512x64, 47.0 um in the
two-port macros) and stacked vias down to Metal4.

A TopMetal2 line wider than 5 um keeps 5 um to a parallel neighbour that
runs beside it for more than 50 um, in straps and rings too.

Budgets
~~~~~~~

Peak is the core supply current of the testbench's dense-defect workload at
full scan rate, at the corner and in the window that draw the most (see
`Peak supply current`_). The static IR drop limit is 2% per rail at 1.25
times peak, and the drop scales with the current, so the limit is 1.6% at
peak, 19.2 mV at 1.2 V. The LEF DC current limits, which give 0.01%
failures after 11 years at 105 C, are derated for fifteen years of continuous
service in a warm cabinet. With the junction taken at 125 C and Black's
equation (current exponent 2, activation energy 0.7 eV), the factor is 0.50.
Every grid wire and via must carry less than 60% of its derated limit at
1.25 times peak, which is 48% at peak.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Layer
     - LEF DC limit
     - Derated, times 0.50
     - Allowed at 1.25 times peak (60%)
   * - Metal1
     - 1 mA/um
     - 0.5 mA/um
     - 0.3 mA/um, 0.13 mA on a 0.44 um rail
   * - Metal4, Metal5
     - 2 mA/um
     - 1 mA/um
     - 0.6 mA/um
   * - TopMetal1
     - 15 mA/um
     - 7.5 mA/um
     - 4.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 8 mA/um
     - 4.8 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.2 mA a cut
     - 0.12 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.7 mA a cut
     - 0.42 mA a cut
   * - TopVia2
     - 10 mA a cut
     - 5 mA a cut
     - 3.0 mA a cut

The peak current was estimated at 75 to 100 mA before the workload ran, and
the sizes below use 100 mA. The workload gives a peak of 29.4 mA in run 007
(see `Peak supply current`_), so the sizes hold with margin.

* Six VDD pads share 125 mA at 1.25 times peak, about 21 mA each, so a
  strap or ring segment that carries one pad's current is at least 4.4 um
  of TopMetal2 or 4.7 um of TopMetal1.
* Cells draw up to 100 mA / 0.70 mm2 = 1.4e-4 mA/um2. A Metal1 rail fed from
  both sides by straps at pitch P carries 1.25 x 1.4e-4 x 3.78 x P / 2 mA at
  1.25 times peak, which stays under 0.13 mA for P up to 390 um. Its drop at
  peak is about 2.1e-8 x P^2 V (P in um), under 2 mV for P up to 300 um.
* A horizontal TopMetal2 strap 10 um wide at a 100 um pitch, fed from both
  ends across the 2.0 mm core, carries 5 mA at peak with a drop of about
  1.8 mV.

The average figure above underrates the rails under dense, busy logic. In
run 010 the Metal1 rail beside a VSS strap under the merge's free-label
queue carried 0.308 mA/um at 1.25 times peak with the TopMetal1 straps of
each net 100.8 um apart, so those straps are 75.6 um apart, which cuts the
current that a rail gathers on each side of a strap by a quarter.

The strap widths and pitches chosen, and the drop and current density
measured at 1.25 times peak, are given in the run records.

Peak supply current
~~~~~~~~~~~~~~~~~~~

Peak is the larger of the workload's average current and the current of its
busiest window, at the corner that draws the most. Sign-off computes the
average activity over the whole bench run, set-up and drain included. In run
007, the busiest microsecond (about 120 cycles of clk) begins at 438.65 us,
just after the index that ends the rotation with the 64-pit burst, where the
merge runs its index pass. It draws 1.71 times the whole run's core power at
the fast corner, so peak is that window. The pad cells are left out, because
their current does not flow in the core grid.

``make peak-window`` measures that factor on the final layout and writes it,
with the hash of the DEF, to ``build/peak_window/window_factor.json``. It runs
the workload test on the RTL with a VCD of the chip, and the timer computes
the core power of the layout at the fast corner over the whole run, over
each rotation and over windows of 1 us. The run sets the activity of every
register output, clock gate output, memory pin and input, and the timer
propagates it through the logic in between. The clocks are stopped at the
clock gates, so a gated register draws clock power only while its gate is
open. Windows start every 250 ns and at every index. The 32 with the most
register toggles weighted by fanout, the 16 with the most memory accesses,
12 drawn at random and those at the indexes are computed in full, and the two
busiest are then shifted in steps of 50 ns. The factor is the busiest
window's core power over the whole run's. The target takes about four
minutes on four threads.

Propagation from the registers overstates the power and can understate the
swing between windows. On run 005 it gives 20.7 mW for the whole run at the
fast corner, against 18.6 mW from sign-off's gate-level activity, and 1.32
times that for the microsecond from 439.39 us, where the gate-level activity
gives 1.38 times. Its factor for run 005 is 1.82. The
factor of 1.39 used before came from windows on a fixed grid, which split the
burst between two of them.

The fast corner draws the most current. With the same activity as the
typical corner, its core power is 23% higher and its supply 10% higher, so
its current is 11% higher. Run 007 gives:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Corner
     - Power with pads
     - Core power
     - Core current
   * - slow, 1.08 V, 125 C
     - 21.22 mW
     - 15.04 mW
     - 13.93 mA
   * - typical, 1.20 V, 25 C
     - 26.03 mW
     - 18.53 mW
     - 15.44 mA
   * - fast, 1.32 V, -40 C
     - 31.71 mW
     - 22.71 mW
     - 17.20 mA
   * - peak: fast, busiest microsecond
     -
     - 38.8 mW
     - 29.4 mA

The grid check (``make check-grid-density``) reads that file and fails where
it is missing, cannot be read or belongs to another layout, so you must run
``make peak-window`` again whenever the layout changes. It takes the busiest
window's activity file, which the same target writes, sets that activity on
the final layout at the fast corner with sign-off's fast extraction, stops
the clocks at the clock gates as above, and gives every cell and memory 1.25
times its own power in that window. The pad cells get none, because their
current does not flow in the core grid. The solver then feeds each rail from
the bond pads of its six supply pads, which are the supply pins of the
layout, and the check judges the drop against 1.32 V and the current of
every grid wire and via against the limits above. A missing input, a pin of
the window that the layout lacks or a solve that ends early fails the check.

In the busiest window of the workload (438.65 us to 439.65 us) the core
draws 42.67 mW at the fast corner, 32.3 mA, of which the feature memories
draw 3.42 mW each and the label memory 2.68 mW, against 0.34 mW for all
memories on average.

On release 3.0's layout (run 016) the solve failed. The Metal1 rails on the
west edge between the core ring (x 335 um) and the first TopMetal1 straps
(x 418 um and 493 um) carried up to 0.382 mA/um (127.5% of the allowed
density) on VDD and 0.370 mA/um (123.4%) on VSS, between y 1,120 um and
1,290 um, beside the west VDD and VSS pads. No cell there draws that
current. The rails ran from the via stacks of the ring to those of the
straps, so they carried part of the current that the ring passes on to the
straps, in parallel with the TopMetal2 straps. The Metal1 rails therefore
stop at the core edge and take their current from the straps only. With
that grid (run 017) the worst density is 71.6% on VDD and 80.6% on VSS,
both on Metal1 rails, and the drop is 10.56 mV (0.80%) on VDD and 8.08 mV
(0.61%) on VSS. The figures of the released layout are given in
*Sandfish-SSA integration notes*, section Measured figures.

The window is 1 us long, so it averages the burst over about 120 cycles. In
the busiest 100 ns found in run 005, the index pass read the label and
feature memories every cycle, and they drew 23 mW at the fast corner while
the core drew 35.8 mA. That window, solved once by hand on run 005's layout
with each cell's own power at 1.25 times, gave 6.85 mV (0.52%) on VDD,
4.61 mV (0.35%) on VSS and at most 67.1% of the allowed density. The check
solves no window shorter than 1 us, so a shorter burst is averaged.

The earlier method stays as ``make check-grid-scaled``. It computes the power
at each corner from sign-off's parasitics and activity, takes the largest
core current, multiplies it by the factor and scales sign-off's currents and
drops, which are those of the typical corner, to 1.25 times that peak. It
takes every cell's current to change by one factor, so it spreads the
memories' burst over the whole core. At 1.25 times peak, run 007 had a drop
of 5.88 mV (0.45%) on VDD and 4.48 mV (0.34%) on VSS and at most 89.4% of
the allowed density (VDD Metal1 rails). On run 016's layout it gives 29.5 mA,
5.38 mV (0.41%) on VDD, 4.37 mV (0.33%) on VSS and at most 77.8% of the
allowed density (VSS Metal1 rails at x 464 um, y 2,102 um).

``make power-maps`` draws the maps below from the window solve, also where
the check fails, and names the run and the method in each title. Dark grey
marks places without a cell pin (drop) or a grid wire (current density).

.. image:: images/VDD_drop.png

.. image:: images/VSS_drop.png

.. image:: images/current_density.png

Pad ring supplies
~~~~~~~~~~~~~~~~~

IOVDD and IOVSS run as rails through every cell of the pad ring, on Metal3,
Metal4, Metal5, TopMetal1 (two bars of 25.5 um for IOVDD, bars of 25.5, 25.5
and 8 um for IOVSS) and TopMetal2, and enter at the three IOVDD and three
IOVSS pads. ``make check-io-supply`` reads the ring's cells from the final
DEF, fails where the ring has a gap or a cell without both rails, and builds
the rails from the pad cells' LEF with the kit's sheet resistances, all
layers of a rail in parallel. Each signal pad draws, at its centre, 1.25
times its current at the fastest toggle rate given in *Sandfish-SSA
integration notes*, section Supplies and decoupling: its load's charge at
3.3 V and its own energy on IOVDD from the typical-corner pad Liberty at the
10 pF board load. Each IO supply pad holds its rail at 3.3 V or 0 V. The
check judges the drop along each rail against 2% of 3.3 V, the current
density in every layer of the rail against the limits of `Budgets`_, and
the current of each IO supply pad against its 70 um TopMetal2 pin at the
pad edge at the same density (335.5 mA), because the kit gives no rating
for the pad. It also gives the charge of one beat of the outputs and the
decoupling that holds IOVDD within 2% through it.

On run 016's layout the signal pads draw 26.4 mA, nearly all in the
outputs on the east edge. The drop is 1.93 mV (0.059%) on IOVDD and 1.70 mV
(0.052%) on IOVSS, the rails carry at most 5.0% of the allowed density, and
the east IOVDD and IOVSS pads carry 21.9 mA and 22.7 mA.


Clock tree
----------

Insertion delay from the pad to all flops and SRAM clock pins is at most
3.5 ns at the slow corner for clk and adc_clk, and skew is at most 0.6 ns.
The SRAM clock pins are balanced with the flops inside the skew target.

Every clock net from the pad down to the last buffer level is routed at no
less than twice minimum width, which is 3.28 um on TopMetal1 for the trunks
and 0.40 um on Metal4 and Metal5 below them. The clk trunk runs on TopMetal1
from the north pad to the core centre, about 1.25 mm, in the tracks reserved
between the TopMetal1 power straps. Its insertion is estimated at 2.5 ns.

The falling edge of adc_clk comes closest to the limit, because the input
pad's fall delay is up to 1.1 ns, and its insertion is estimated at 3.0 to
3.3 ns. The capture flops therefore sit at the ADC pads on a shallow tree.
The out_clk divider flop and the output data flops are placed at the east
pads so that out_clk and out_data leave through matched paths. ring_clk has
no insertion limit.


Scan
----

All flops are scan flops, and each register bank of 16 bits or more that
shares an enable is clock-gated with ``clock_gate``, whose test enable is
scan_en. Eight chains, balanced in length, are stitched by placement and
shifted at 25 MHz through the clk pad.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Chain n (0 to 7)
     - scan-in adc_data[n], scan-out out_data[n]
   * - Scan outputs
     - a ``scan_end`` buffer per chain, driven onto out_data[7:0] while
       test_mode is 1
   * - Falling-edge capture flops
     - come first in their chain
   * - Different clock trees in one chain
     - joined by a lockup latch
   * - Synchronizers
     - no chain ends on a first synchronizer stage
   * - Resets
     - driven from the pins while test_mode is 1


RTL freeze
----------

The RTL was first frozen at commit b72341a. Its synthesis gave 32,565 cells,
of which 31,428 are neither buffers nor ties, and the floorplan sized the
core at 53% utilization from that netlist. The outline below was fixed then
and stays fixed.

The merge was changed after the freeze for review case S1, the merge rate:
the window now joins up to W components per cycle, with W = 3 (see Merge).
The RTL is frozen again at commit 1ba9b1b. Its synthesis gives 33,399 cells
at W = 3, of which 32,227 are neither buffers nor ties, and they fill 53.6%
of the fixed core with the memories.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Frozen value
   * - Core, width x height
     - 1961.8 x 1961.8 um
   * - Die side
     - 2691.84 um
   * - Die area
     - 7.246 mm2

Revision 2, whose merge joins while the run is open, is frozen at commit
d0429d3. Its synthesis gives 33,639 cells at W = 3, of which 32,546 are
neither buffers nor ties, inside the same fixed outline (utilization 59.6%
by sign-off's count in run 010, the revision's first full pass).

Revision 3, whose label trees are bounded by rank, is frozen at commit
a2a7d98. Its synthesis gives 31,725 cells at W = 2, of which 30,781 are
neither buffers nor ties, inside the same fixed outline. Its first full pass
is run 013; release 3.0 (run 016) fills 53.15% of the core by the own
outline check and 59.1% by sign-off's count, with the RTL unchanged.

Release 3.1 changes one line of revision 3, in the ring, for a bench case
that failed on the frozen RTL (review row B1). Its RTL is commit c9dcec0,
whose synthesis gives 31,769 cells, of which 30,714 are neither buffers nor
ties, inside the same fixed outline.

Release 3.2 changes the capture, the tracker and the core for the short
rotation cases, which failed on release 3.1's RTL (review row B2): a
dropped sample marks the next written one, restarts the units behind the
sample FIFO and ends the inspection of its rotation (see `Samples after a
drop`_). Its RTL is commit 28ad7c3, whose synthesis gives 31,690 cells, of
which 30,810 are neither buffers nor ties, inside the same fixed outline.

Release 3.3 changes the tracker, the ring and the core for two cases that
failed on release 3.2's RTL (review rows E1 and E2). A bin that rotation 1
did not reach learns from its own samples (see `Background state`_), a
restart by adc_rst_n in rotation 1 repeats rotation 1, and ring_rst_n acts
on the ring only at ring_clk edges (see `Resets`_). Its RTL is commit
202a97c, whose synthesis gives 31,611 cells, of which 30,442 are neither
buffers nor ties, inside the same fixed outline.

Any later RTL change needs a reason from a sign-off report, a review finding
or a failing test, and is listed with that reason in the run records.
