Sandfish-SSA interface
======================

Sandfish-SSA takes samples from the scan head's ADC and the disk encoder,
loads its thresholds and returns its status over a serial ring, and sends
defect records to the host FPGA on a 16-bit bus with a forwarded clock. This
document gives what you see at the pads and in the ring registers. How the
core computes its results is given in *Sandfish-SSA specification*.


Ports
-----

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Windows
are measured at the pads in func mode, against the clock pad named in the
Clock column.

.. list-table::
   :header-rows: 1
   :widths: 16 6 12 10 12 44

   * - Port
     - Dir
     - Pad cell
     - Edge
     - Clock
     - Timing window
   * - clk
     - in
     - IOPadIn
     - north
     - 
     - 8.51 ns period in func mode, 40 ns in shift and capture
   * - adc_clk
     - in
     - IOPadIn
     - west
     - 
     - 20 ns period
   * - adc_data[23:6]
     - in
     - IOPadIn
     - west
     - adc_clk, both edges
     - stable from 4.5 ns after each edge to 1.0 ns after the next
   * - adc_data[5:0]
     - in
     - IOPadIn
     - south
     - adc_clk, both edges
     - as adc_data[23:6]
   * - adc_frame
     - in
     - IOPadIn
     - west
     - adc_clk, rising
     - as adc_data, sampled with the first half of a sample
   * - enc_index, enc_step
     - in
     - IOPadIn
     - south
     - none
     - high and low for at least 40 ns each
   * - rst_n, adc_rst_n, ring_rst_n
     - in
     - IOPadIn
     - south
     - none
     - active low, asserted asynchronously, minimum length in
       *Sandfish-SSA specification*, section Minimum reset lengths
   * - out_data[15:0]
     - out
     - IOPadOut16mA
     - east
     - out_clk, rising
     - valid within 9.52 ns after the rising edge that launches them, no
       change before that edge
   * - out_valid
     - out
     - IOPadOut16mA
     - east
     - out_clk, rising
     - as out_data
   * - out_clk
     - out
     - IOPadOut16mA
     - east
     - clk / 2
     - 17.02 ns period, held low while the core is in reset
   * - out_stop
     - in
     - IOPadIn
     - east
     - none
     - level, synchronized into clk
   * - ring_clk
     - in
     - IOPadIn
     - north
     - 
     - 100 ns period, free-running, also during resets
   * - ring_din, ring_update
     - in
     - IOPadIn
     - north
     - ring_clk, rising
     - stable from 40 ns after a rising edge to the next rising edge
   * - ring_dout
     - out
     - IOPadOut16mA
     - north
     - ring_clk, rising
     - valid within 60 ns after each rising edge, no change before it
   * - test_mode
     - in
     - IOPadIn
     - north
     - none
     - 0 in func mode, 1 in shift and capture, static in each mode
   * - scan_en
     - in
     - IOPadIn
     - north
     - clk
     - 0 in func mode, 1 in shift, 0 in capture

The scan use of adc_data[7:0] and out_data[7:0] is given in *Sandfish-SSA
specification*, section Scan. out_data[15:8], out_valid and out_clk are not
defined while test_mode is 1. The pad order along each edge is given in
*Sandfish-SSA specification*, section Pad ring.


ADC input
---------

Each adc_clk period carries one sample of four 12-bit channels in two halves.
The ADC launches each half 1.0 to 4.5 ns after an edge of adc_clk.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 14 14 14

   * - Half
     - Launched after
     - Captured on
     - adc_data[11:0]
     - adc_data[23:12]
     - adc_frame
   * - first
     - rising edge
     - falling edge
     - channel 0
     - channel 1
     - sampled
   * - second
     - falling edge
     - next rising edge
     - channel 2
     - channel 3
     - ignored

A sample is valid when adc_frame was high in its first half. Channels 0 and 1
are scatter, and channels 2 and 3 are reflectivity. Samples enter the core at
up to 50 MS/s with no backpressure.


Encoder inputs
--------------

enc_index and enc_step are asynchronous levels. A rising edge of enc_index
marks the index of a rotation, and a rising edge of enc_step marks one track
step. Both pass two flops in adc_clk, so a level held for less than the time
in the port table can be missed. An edge at the pin tags the first valid
sample whose first half is launched after the first rising edge of adc_clk
that follows it, or after the second when the edge falls within the
synchronizer's setup window of the first.


Short rotations and dropped samples
-----------------------------------

The chip takes samples at up to 50 MS/s without backpressure. Its merge
follows every rotation that lasts at least as long as an index pass, and
with index_holdoff at its default of 3,584 samples no rotation is shorter.
When you set index_holdoff lower and rotations shorter than a pass come in a
row, the merge falls behind. Once its segment queue is full the sample FIFO
drops samples, and the chip then stops inspecting the rest of that rotation
and restarts the units behind the FIFO. You never receive a record made of
samples at wrong positions or a part of a component that was open at the
drop. The records that you receive are those of the components that closed
before the drop and of those that begin after it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Pattern of indexes
     - Outcome at the ports and in the status
   * - Every rotation at least 3,107 samples long
     - Nothing waits and no sample is dropped. Every record is written as
       the defect record section gives it.
   * - One rotation shorter than an index pass (515 to 7,203 cycles,
       about 220 to 3,065 samples) after longer ones
     - Nothing is dropped and no index entry waits. The pass of its ending
       index starts when the pass before it ends.
   * - Two or more rotations in a row that together last less than a pass
     - The merge falls further behind with each such pair and records come
       later. Nothing is dropped while the segment queue has room. The
       short rotation search dropped its first samples after 12 blank
       rotations of 1 to 8 samples in a row, 13 of 16 samples and 17 of 64
       samples, and none in 24 of 128 samples or more.
   * - Enough short rotations in a row to fill the segment queue, at any
       index_holdoff down to 0
     - Samples are dropped and counted in dropped_samples. The rotation is
       not inspected from the drop on, every open component is discarded
       and counted in discarded_components, and the chip waits for the next
       index on a sample after the drop. ignored_indexes does not count the
       indexes passed over in that wait. In rotation 1 after rst_n,
       learning lasts one more rotation.
   * - A rotation 1 shorter than the rotations after it
     - A bin that rotation 1 did not reach learns its background in the
       rotation that first reaches it and is inspected from the next
       rotation on. No bin is judged against another bin's background.
   * - An index inside the holdoff
     - Ignored and counted in ignored_indexes, as before.

The status fields show every loss: dropped_samples counts the samples,
discarded_components the components, and dropped_segments the segments that
reach the merge while it initializes after the restart. Which components
close just before the drop and which are discarded depends on the clock
crossing and is free.


Defect output
-------------

out_clk is clk divided by two, 58.75 MHz. out_data and out_valid change only
on the clk edges on which out_clk rises, and you capture them on the next
rising edge of out_clk.

A record is sent as four beats, bits 63:48 first, then 47:32, 31:16 and
15:0. out_valid is high for the four beats of a record and low for at least
one beat between records, so no start pin is needed. out_data has no meaning
while out_valid is low. While the defect FIFO holds records and out_stop is
low, each record starts one idle beat after the one before, so records leave
every five out_clk periods (85.1 ns).

out_stop is your backpressure. After out_stop rises at the pin, a record can
still start on an out_clk rising edge up to two out_clk periods (34.04 ns)
later. A record in progress is finished. No record starts after that while
out_stop stays high. You therefore receive at most four more beats after
raising out_stop. The time from out_stop falling to the next record is not
specified, so you must accept a record as soon as you lower it.

When rst_n falls during a record, out_valid goes low at once and the record
is cut short. You must drop a record of fewer than four beats. The records
still in the defect FIFO are lost.


Ring
----

The ring is a 256-bit shift register on ring_clk. ring_dout is its bit 0, so
devices can be chained.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ring_clk rising edge with
     - Action
   * - ring_update low
     - shift <= {ring_din, shift[255:1]}
   * - ring_update high, no update pending
     - shadow <= shift[103:0], shift <= {142'b0, status snapshot}, the
       request toggles
   * - ring_update high, update pending
     - nothing changes except that update_ignored is set

You send bit 0 first. After 256 shifts the frame sits in the register with
the first bit sent in bit 0. Bits 103:0 of the frame are the settings and
bits 255:104 are not used (send 0). After an update, bits 113:0 hold the
status snapshot and bits 255:114 are 0, and the snapshot comes out on
ring_dout, bit 0 first, while you shift in the next frame.

An update is pending from the edge that accepts it until its acknowledge has
returned into ring_clk. The core takes it at the next accepted index, or at
once while no rotation is in progress (before the first index after rst_n or
after a restart). Leave at least one index period plus 18 valid sample
periods plus 450 ns between updates, or the second is ignored. The index
period is the longest time between the enc_index edges of two accepted
indexes in a row, and the 18 valid sample periods are the 18 in a row that
last longest (Where requests meet defines a valid sample period). At
50 MS/s this is one index period plus 810 ns.

An update loads the snapshot that the core took at the previous update (see
*Sandfish-SSA specification*, section Ring and settings). To read the current
status you send an update, wait until it has been taken, and send another.
Each update also loads the settings, so shift in a full frame before each
one. After rst_n the snapshot register holds 0.

Settings
~~~~~~~~

The settings word is ``settings_t``, with bit 0 = samples_per_bin[0]. Its
default after rst_n is 104'h01_0200_0102_0400_e001_018c_4208. A field
takes effect at the accepted index after the core takes the update, for the
whole rotation that starts there, or at once when the update is taken while
no rotation is in progress. Values outside a range act as given in
*Sandfish-SSA specification*, section Operating range. samples_per_bin sets
the angles that each bin holds, and the chip does not learn again when it
changes, so a change after rotation 1 judges every bin against the
background of other angles and gives records of defects that are not on the
disk. Load it after rst_n, before the first index.

.. list-table::
   :header-rows: 1
   :widths: 20 11 9 14 46

   * - Field
     - Bits
     - Default
     - Range
     - Meaning
   * - samples_per_bin
     - [7:0]
     - 8
     - 8 to 255
     - samples per angle bin
   * - learn_rotations
     - [11:8]
     - 2
     - 1 to 15
     - rotations of learning after rst_n
   * - avg_shift
     - [15:12]
     - 4
     - 1 to 8
     - shift s of the running mean and deviation
   * - k_quarter
     - [19:16]
     - 12
     - 0 to 15
     - threshold in quarters of a deviation
   * - floor
     - [31:20]
     - 24
     - 0 to 4095
     - threshold floor in sample units
   * - gap
     - [35:32]
     - 1
     - 0 to 15
     - unflagged bins bridged inside a run
   * - index_holdoff
     - [51:36]
     - 3584
     - 0 to 65535
     - samples after an accepted index before another index is accepted
   * - scratch_length
     - [61:52]
     - 64
     - 0 to 1023
     - length in bins from which a component is a scratch
   * - scratch_rotations
     - [67:62]
     - 8
     - 0 to 63
     - rotations from which a component is a scratch
   * - pit_area
     - [87:68]
     - 16
     - 0 to 1048575
     - largest area in bins of a pit
   * - ratio_num
     - [95:88]
     - 2
     - 0 to 255
     - particle ratio numerator
   * - ratio_den
     - [103:96]
     - 1
     - 0 to 255
     - particle ratio denominator

Status
~~~~~~

The status word is ``status_t``, with bit 0 = dropped_samples[0]. The
counters are 16 bits wide and stop at 65535.

.. list-table::
   :header-rows: 1
   :widths: 22 11 39 28

   * - Field
     - Bits
     - Counts or shows
     - Cleared by
   * - dropped_samples
     - [15:0]
     - samples that met a full sample FIFO
     - rst_n, adc_rst_n
   * - ignored_indexes
     - [31:16]
     - indexes inside the holdoff
     - rst_n
   * - dropped_segments
     - [47:32]
     - run segments dropped by the merge
     - rst_n
   * - dropped_records
     - [63:48]
     - records that met a full defect FIFO
     - rst_n
   * - discarded_components
     - [79:64]
     - open components discarded at a restart, by adc_rst_n or by a
       dropped sample
     - rst_n
   * - records_written
     - [95:80]
     - records written to the defect FIFO
     - rst_n
   * - track
     - [111:96]
     - track steps since rst_n
     - rst_n
   * - update_ignored
     - [112]
     - an update was ignored since the previous accepted update (taken
       live from the ring at the update that loads it)
     - rst_n, and each accepted update
   * - learning
     - [113]
     - the tracker is learning the background
     - set by rst_n


Defect record
-------------

A record is ``record_t``, 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Value
   * - [63:62]
     - kind
     - 0 other, 1 pit, 2 particle, 3 scratch
   * - [61]
     - saturated
     - scatter, reflectivity or area saturated, or a channel peak reached
       4095
   * - [60:52]
     - start
     - first bin of the component's arc
   * - [51:42]
     - length
     - arc length in bins, 1 to 512
   * - [41:30]
     - first_track
     - (last track - rotations + 1) mod 4096
   * - [29:24]
     - rotations
     - rotations spanned, 1 to 63
   * - [23:14]
     - area
     - min(1023, area in bins)
   * - [13:7]
     - scatter
     - shortened scatter sum
   * - [6:0]
     - reflectivity
     - shortened reflectivity sum

A shortened sum is the 7-bit code {e[4:0], m[1:0]} of a 24-bit value. e is 0
for the value 0 and otherwise the position of the leading one plus 1 (1 to
24). m holds the two bits below the leading one, and a bit that would lie
below bit 0 reads as 0. For e of 3 or more the value lies between
(4 + m) << (e - 3) and ((5 + m) << (e - 3)) - 1.

Records of revision 2 can differ from those of release 1.x in two ways.

* Start and length of a component that spreads over more than 256 bins. The
  merge of revision 2 joins a segment's components while the run is still
  open and the segment's own arc last, so the joins come in another order,
  and the arc rule of *Sandfish-SSA specification* (section Arcs) depends
  on the order only for such components. Every other field, and the arc of
  every component within 256 consecutive bins, is the same.
* The kind, where the classifier settings change at an index and rotations
  are shorter than an index pass. A pass can then still retire components
  after the merge has taken the next index entry, so those are classified
  with the settings of the newer rotation (see Where requests meet).

Revision 3 bounds the label chains inside the merge. The label that a
component keeps can differ from revision 2's, but labels are not seen at the
ports, so a record holds the same fields for the same input and settings.
Three things that you can see can differ from revision 2 (release 2.0).

* The default index_holdoff is 3,584 samples, where revision 2 had 2,048,
  because an index pass can now take longer (see *Sandfish-SSA
  specification*, section Short rotations). With the defaults an index on
  samples 2,048 to 3,583 of a rotation is ignored and counted in
  ignored_indexes. A rotation of 512 bins has at least 4,096 samples.
* The order of records. A pass retires the components that close in the
  order of their labels, so records can leave in another order, which is
  free between components (see Where requests meet).
* In the case of the kind above, which components a late pass retires with
  the newer settings, and, when the label pool is empty, the cycle in which
  a waiting segment gets its label.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Value
     - Code (binary)
     - Code (hex)
   * - 0
     - 000_0000
     - 0x00
   * - 1
     - 000_0100
     - 0x04
   * - 3
     - 000_1010
     - 0x0A
   * - 6
     - 000_1110
     - 0x0E
   * - 100
     - 001_1110
     - 0x1E
   * - 4095
     - 011_0011
     - 0x33
   * - 16777215
     - 110_0011
     - 0x63


Resets at the ports
-------------------

Each reset is released through two synchronizer flops, so a port takes
transfers again a few edges of its own clock after the reset pin rises.
Edges below are rising edges of the port's clock, counted from the rise of
the reset pin. Between the last edge that ignores and the first edge that
takes, either outcome is allowed.

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 16 20

   * - Transfer
     - After
     - Ignored on
     - Taken from
     - Clock
   * - ADC sample, by the edge that launches its first half
     - rst_n or adc_rst_n
     - edges 1 and 2
     - edge 5
     - adc_clk
   * - Ring shift
     - rst_n or ring_rst_n
     - edges 1 and 2
     - edge 4
     - ring_clk
   * - Ring update
     - rst_n
     - edges 1 and 2
     - edge 8
     - ring_clk
   * - Ring update
     - ring_rst_n
     - edges 1 to 4
     - edge 6
     - ring_clk

An update ignored between those edges sets update_ignored only while another
update is pending.

A sample taken after a reset is discarded until the tracker accepts an index,
and the first index is accepted without holdoff. out_valid is low from the
fall of rst_n and stays low until a record has been written after the reset.
When rst_n falls, the ring keeps shifting and may accept an update for up to
two more ring_clk edges, or three when rst_n falls within the setup window of
the first, and that update is cancelled with the others. The status that it
loads into the shift register is not defined. When ring_rst_n falls, the
ring keeps shifting for the same two or three edges and may accept an
update for one edge more, and that update is taken whole. A restart
by adc_rst_n in rotation 1 repeats rotation 1, so learning lasts one
rotation longer, as the status field learning shows.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Read and write of one feature table address in one cycle (F0 to F2,
       port A and port B)
     - Does not happen. The read is not made, and the value comes from
       the adder or write stage by forwarding.
   * - Read and write of one label table address in one cycle (L)
     - Does not happen, by forwarding as above. The merge has priority over
       the index pass, which uses idle cycles.
   * - A rank clear of the index pass and a union on one label (L)
     - A clear is dropped when a loser or rank write to the label comes
       after the pass read it, so the union's parent or rank stands. A
       clear that comes first is replaced by the union's write.
   * - Consecutive operations on one root
     - Each sees the results of those before it, by forwarding.
   * - A union and a closure on one root
     - Does not happen in one cycle. A component that takes part in a union
       has a continuation and does not close.
   * - Two or more closures in one cycle
     - One is retired, the others are held and retired one per cycle in
       the following cycles. Each record is written at most 9 cycles after
       its own retirement.
   * - A closure and a segment operation in one cycle
     - The closure enters the feature pipeline first.
   * - A segment and an empty label pool
     - The segment is dropped and counted in dropped_segments.
   * - A segment during the initialization pass
     - Dropped. A run segment is counted in dropped_segments, an index
       entry is not.
   * - A restart between the end of a run and the merge's take-over of its
       segment
     - The components that the run joined while it was open are counted in
       discarded_components either as separate components or as one. A
       segment or index entry that the restart removes from the segment
       unit, the segment queue or the merge is not counted in
       dropped_segments.
   * - A run that joined nothing ends while the label pool is empty
     - The segment waits while an index pass runs or waits, and takes the
       first label that the pass frees. It is dropped and counted in
       dropped_segments only when no pass runs or waits.
   * - A ring update and an index
     - An update that the ring accepts less than 17 valid sample periods
       plus 60 ns after the index sample is launched at the pins may be
       taken at that index or at the next, or at once when a drop restarts
       the units first. A valid sample period is the time from one valid
       sample's launch to the next: 20 ns at 50 MS/s, which gives 400 ns,
       and longer while adc_frame is low between them.
   * - A ring update and rst_n
     - A pending update is cancelled and the settings return to their
       defaults. Updates are ignored while the core is in reset, and
       update_ignored is not set. You reload the ring after rst_n.
   * - A ring update and adc_rst_n
     - The ring is not affected. A pending update is taken at once, because
       no rotation is in progress after the restart.
   * - A ring update and ring_rst_n
     - A pending update survives and is taken as usual. An update on the
       first three ring_clk edges after ring_rst_n falls (four when it falls
       within the setup window of the first) may be accepted, and is then
       taken whole. A later update during the reset, or one on the edges
       that Resets at the ports gives as ignored after it, is ignored
       without a flag. The snapshot in the shift register is lost.
   * - A second update before the acknowledge
     - Ignored. The shift register, the shadow and the request keep their
       values, and update_ignored is set. It appears in the status loaded
       by the next accepted update.
   * - Status events in the cycle in which a snapshot is taken
     - Each may or may not be included, and one not included appears in the
       next snapshot. dropped_samples reaches the core through a synchronizer
       and can lag by up to four clk cycles.
   * - New classifier settings and a closure in flight
     - A component retired between the accepted index and the merge's
       processing of that index entry is classified with the old or the new
       settings. Earlier ones use the old settings and later ones the new.
       A pass that still runs after the merge has taken the next index
       entry, which only a rotation shorter than a pass allows, retires its
       components with the newer settings.
   * - out_stop at a record boundary
     - A record that starts up to two out_clk periods after out_stop rises
       is sent whole. Whether one starts in that time is free.
   * - A record and a full defect FIFO
     - The record is dropped and counted in dropped_records. If a read frees
       a slot in the same cycle, the record is either written or dropped.
       Each record is counted once in records_written or dropped_records.
   * - A sample and a full sample FIFO
     - The sample is dropped and counted in dropped_samples, and its
       encoder tags wait for the next valid sample. The write side sees a
       read up to three adc_clk cycles late, so it can drop a sample when
       the FIFO has just been read. The drop ends the inspection of its
       rotation (see Short rotations and dropped samples).
   * - Two edges of one encoder input before a valid sample
     - They give one tag.
   * - An index and a step on one sample
     - Both are taken. The step is counted before the index carries the
       track, so the rotation gets the new track.
   * - An index inside the holdoff
     - Ignored and counted in ignored_indexes. The sample is processed as
       part of the current rotation. An index on sample n = index_holdoff
       is accepted.
   * - rst_n and adc_rst_n together
     - The outcome is that of rst_n, plus the asynchronous clear of the
       capture side.
   * - Order of records
     - Free between components. Records leave in the order in which they
       were written, and a testbench compares them as a multiset.
