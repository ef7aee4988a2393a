Sandfish-SSA design review
==========================

The plan was reviewed before design work by working concrete cases through
it: pin and area counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. Rows R1 to R14 come from that review, and rows S1 to S6 from
a second review of the fixed plan, which took the merge, the tracker and the
resets through further cases.

A third review took the merge's new design, made after the RTL freeze for
the merge rate of case S1, through concrete cases. It worked from the
design's description in the specification while the RTL was being written,
and the RTL and the description were changed for each row before the RTL was
committed. Rows M1 to M7 come from it.

Revision 2, in which the merge joins while the run is open, was reviewed
twice before its RTL was written. Rows V1 to V3 come from the review of the
plan. Rows V4 to V13 come from a review of the revised Merge section of the
specification by a reviewer who had no part in the change, who worked
concrete cases through it by hand. The specification was changed for each
row before the RTL was written, except V4, which is stated as a limit.

Revision 3, which bounds every label tree by union by rank, was also reviewed
twice before its RTL was written. Rows C1 to C3 come from the review of the
plan, and rows L1 to L5 from a review of the restated Merge section of the
specification by a reviewer who had no part in the change, who worked
concrete cases through it by hand and recomputed its figures. The
specification was changed for each row before the RTL was written. Row V4
is fixed by revision 3.

Row B1 comes from a bench case of release 3.1, written from the interface
after revision 3's RTL freeze. The case failed on the frozen RTL and was
committed before the fix.

Row B2 comes from the short rotation cases and search of release 3.2, which
failed on release 3.1's RTL and were committed before the fix. Rows D1 to D9
come from three reviews of the changed sections of the specification, each
by a reviewer who had no part in the change and got only the requirements
and the section. The first draft refused indexes while the merge was behind
and was dropped after its review (D1). The second stopped inspecting the
rest of a rotation after a drop, and the third, which restarts the units
behind the sample FIFO, is the one built. The specification was changed for
each row before the RTL was written.

Rows E1 and E2 come from two cases worked through release 3.2's RTL after
its sign-off. Their tests failed on that RTL and were committed before the
fix. Rows E3 to E6 come from a review of the changed sections of the
specification and interface, after the RTL was written, by a reviewer who
had no part in the change and got only the requirements and the sections.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Label 4 points to 2, and a segment of this rotation joins 2 into 1.
       A previous entry labelled 4 then resolves to 2, which is no longer a
       root, and its continuation goes to a dead feature entry.
     - serious
     - Resolve to the root one read per step, forwarding unions in flight at
       each step. The root is not written back, and the index pass frees
       non-root labels instead of rewriting chains.
     - +test=merge, union chain inside one rotation
   * - R2
     - A scratch over bins 500 to 511 and 0 to 10 gets start 0 and end 511
       from min and max, a full circle, so its class and record are wrong.
     - serious
     - Store a start and a 10-bit length, and combine arcs modulo 512 as
       the shortest arc that covers both.
     - +test=wrap, components across bin 0 including a three-bin pit
   * - R3
     - The queue fills from the head of the previous list, so a current
       segment at bins 0 to 10 does not meet the previous one at bins 500 to
       511, and one scratch gives two records.
     - serious
     - Read the tail and head words into wrap registers at each index, test
       segments at bin 0 and bin 511 against them, and close those
       components after both ends are tested.
     - +test=wrap, scratch across the index in both directions
   * - R4
     - A union with a closure between its operations reads only the loser.
       The winner's new value is neither in the SRAM nor forwarded, or is
       read in the cycle in which port B writes it.
     - serious
     - Forward from the adder and write stages, read both winner and loser,
       and count a union as two operations.
     - +test=merge, back-to-back operations on one root with a
       closure and a union between them
   * - R5
     - Four one-track pits leave the window in one cycle, and the feature
       pipeline, taking one per cycle, writes the fourth record late.
     - serious
     - The window retires one closing component per cycle, and closure to
       FIFO write takes at most 9 cycles.
     - latency assertion in every bench run, +test=merge with a row
       of pits that close together
   * - R6
     - L powers up random, a restart leaves open components that do not
       close, and a doubled index overwrites held components, so labels
       leak until all segments are dropped.
     - serious
     - Initialization pass after rst_n and adc_rst_n, index holdoff, and
       wrap components closed before their list is reused.
     - +test=resets_ring from a random start state with adc_rst_n repeated in
       mid-traffic, +test=overflow with a doubled index
   * - R7
     - ring_rst_n alone after an odd number of loads makes a request that
       nobody sent, and rst_n alone leaves settings that depend on earlier
       loads.
     - serious
     - rst_n restores the defaults and cancels a pending update, and the
       host reloads after it. The toggle rule was changed again by S6.
     - +test=ring and +test=resets_adc, each reset alone after odd and even
       loads and in each cycle of the handshake
   * - R8
     - A bright particle's scatter sum wraps to a small value, so the ratio
       calls it a pit. The planned fields also did not fit 96 bits.
     - serious
     - Saturating accumulators with a flag in the record, fields of 24, 24,
       20, 9, 10, 6 and 1 bits, and the first track derived at closure.
     - +test=merge, a saturating particle and a component over more
       than 63 rotations
   * - R9
     - A scratch crossing 64 previous components keeps the merge busy far
       longer than the 33 cycles that 16 FIFO entries cover at 0.43
       samples per cycle, and samples are dropped at full scan rate.
     - serious
     - Bound the busy time per segment, add an 8-entry segment queue, and
       set the operating range at 8 or more samples per bin.
     - +test=workload, dense-defect disk with the 64-component scratch and
       no dropped sample
   * - R10
     - The SRAM supply pins are Metal4 bars that run parallel to Metal5 on
       a rotated macro, so eight of the ten macros get no supply.
     - serious
     - Vertical TopMetal1 straps per rotated macro inside the short-bar
       band, with stacked vias to Metal4. S0 and S1 keep Metal5 straps.
     - floorplan run, supply connection and power grid checks
   * - R11
     - SRAM inputs need 0.76 to 1.05 ns of hold, about 0.7 ns more than a
       flop gives, and the read margin is about 1.0 ns, not 1.2 ns.
     - minor
     - Delay cells on the SRAM inputs, counted in the cell estimate, and
       SRAM clock pins balanced with the flops.
     - routed run, hold at the slow and fast corners
   * - R12
     - A stop raised just before a record boundary is seen two or three
       edges later, and one more record starts.
     - minor
     - The specification allows a record to start up to two out_clk
       periods after out_stop rises.
     - +test=output, out_stop at each phase of the boundary
   * - R13
     - rst_n in mid-record leaves a record of fewer than four beats,
       against the framing rule.
     - minor
     - The specification states that a cut record is short and that the
       host drops it.
     - +test=output and +test=resets_adc, rst_n during each beat
   * - R14
     - The output registers run on clk and the host captures on out_clk, so
       a single-cycle check leaves about 1 ns.
     - minor
     - Output registers enabled on every second clk edge, with a two-cycle
       exception backed by a testbench assertion.
     - assertion in every bench run, routed run with output timing at both
       corners
   * - S1
     - 256 one-bin previous components lie under one segment. At two
       cycles per union and one per entry beyond the queue the merge takes
       754 cycles, the queues fill and samples are dropped, against 64
       cycles required at W = 4.
     - serious
     - Partly fixed after the RTL freeze: the window joins up to W
       components a cycle (W = 3) and queues unions and feature operations,
       so the rule holds up to 4W (rows M1 to M7). Beyond that the list
       read, the label reads, the label write and the feature read each
       serve one component a cycle: 256 components take 252 cycles against
       86, with the segment queue at 6 of 8 and no sample dropped (run
       006). The rest is listed in signoff/pending.
     - +test=merge with the 256-component case, the merge window bench
   * - S2
     - Labels of joined components stay taken until the whole component
       closes, so a long scratch that joins many components empties the
       label pool.
     - serious
     - The index pass frees each label that was already a non-root at the
       previous pass.
     - +test=labels, about 100 short rotations with a long scratch and
       specks joined to it
   * - S3
     - Flagged samples did not update the background, so a step larger
       than the threshold is not learned and the bin stays flagged.
     - serious
     - Flagged samples update the background with their value clamped to
       the threshold.
     - +test=background, a step of +60 after learning
   * - S4
     - When a rotation ends before bin 511, the half of a defect before the
       index does not contain bin 511 and is not joined to the half after
       it.
     - serious
     - A run open at the index carries open_end, which counts as containing
       bin 511.
     - +test=wrap, short rotation
   * - S5
     - adc_rst_n cleared flops in the clk domain asynchronously while they
       fed the running core, which could corrupt its state.
     - serious
     - A reset's assertion into another domain passes two flops and clears
       that logic synchronously.
     - +test=resets_adc, adc_rst_n alone in mid-traffic and in each cycle of a
       FIFO transfer, and the sign-off clock-domain crossing check
   * - S6
     - ring_rst_n alone cleared the request toggle, which created or lost an
       update.
     - serious
     - The request toggle is cleared by rst_n through two flops in ring_clk
       and not by ring_rst_n.
     - +test=ring and +test=resets_adc, ring_rst_n alone after odd and even
       loads
   * - M1
     - A segment over 13 to 16 one-bin components at W = 4 stalls on the
       union queue. Its first three cycles queue 3, 4 and 4 losers while
       one is written each cycle, so 4 of the 12 entries are free in the
       fourth cycle, and the window waits two cycles for the six it needs.
       It takes 6 cycles instead of 4 (10 instead of 4 at W = 8), although
       the busy-time rule is stated for n up to 4W.
     - minor
     - Both queues hold whole window cycles (four sets) instead of single
       entries, so four cycles of any number of losers and operations fit,
       and the rule holds for n up to 4W.
     - Merge window bench (``make merge-window``): segments over n = 0 to 24
       components, ceil(n / W) window cycles asserted up to 3W and
       measured up to 4W
   * - M2
     - One segment over 256 one-bin components at W = 4 keeps the window
       about 246 cycles, and the union and operation queues need 11 more
       before the index entry can leave, 257 in all against 64 required and
       no better than the frozen merge. A scratch over 64 components takes
       54 cycles against 16. Beyond 4W each component costs one cycle on
       each of four single ports: the list read, a resolve read on port A
       of L, a union write on port B of L and a feature read on port A of
       F0 to F2. The busy-time section names only the first two.
     - serious
     - Open, listed in signoff/pending. The window now joins W components a
       cycle and queues unions and feature operations, which meets the rule
       up to 4W, but beyond the queues the four ports bind at about one
       cycle a component. The specification's Merge busy time gives the
       limit, and runs/006-merge-rate.rst the designs tried with their
       figures. No sample is dropped in this case.
     - +test=merge, the second review's case: dropped_samples 0; the merge
       window bench reports 252 window cycles and a segment queue peak of
       6 of 8
   * - M3
     - The previous rotation holds 256 one-bin components, and the first
       segment of the current rotation is one bin at bin 480, over a single
       component. Entries are passed only while a segment is in the window,
       so this segment passes 240 entries, 16 from the prefetch queue and
       the rest at one per cycle, and keeps the window about 230 cycles
       against 1 required.
     - serious
     - Fixed as proposed: while no segment is in the merge, in the segment
       queue or leaving the segment unit, the window passes entries that end
       below the segment unit's horizon (the open run's first bin, or the
       bin of the last sample taken).
     - Merge window bench, +test=merge_rate: 0 to 23 untouched one-bin
       components ahead of the segment, ceil(n / W) cycles asserted
   * - M4
     - Early in the index pass, while the operation queue holds the
       operations of a segment over 12 components, a segment that touches
       nothing takes label 41, just above the pass's position. Its root
       write is made at once, but its end operation waits in the queue. The
       pass reads 41 as a root, and its check, which goes ahead of the
       queue, finds in F the tag of the component that last held label 41,
       or power-up contents, and that tag can lie two rotations back. It
       closes 41, writes a stale record and frees the label while the
       segment's list entry and operation still name it. A new label's
       queued operation has no segment in the previous rotation, unlike
       the other queued roots.
     - serious
     - Fixed another way: a new label is written as a root into L only when
       its segment's last operation leaves the operation queue, so the pass
       reads it as free until its features are on their way. Every other
       root that a queued operation names has a segment in the previous
       rotation and cannot close.
     - Assertion closure_not_queued in the merge, in every bench run, and
       +test=merge with an index that waits for a pass whose last checks
       close components
   * - M5
     - A resolve read of label 9 is issued in cycle 20, in which the window
       joins 9 to 5. Cycle 21 joins 5 to 2, and the two unions are written
       to L in cycles 21 and 22. The read returns in cycle 22 with 9 a
       root, and one look-up in the union queue and the last three written
       unions maps 9 to 5, which is no longer a root. A union set decided in
       cycle 22 itself is in neither place. The entry keeps 5, and the
       next segment that joins it adds the dead feature entry of 5 and
       leaves 2 as a separate component, so one defect gives two records
       and part of its sum is counted twice.
     - serious
     - The RTL maps a returning result through the queued union sets and the
       unions written in the last two cycles, whose winners follow every
       later union set, and then through the union set of the cycle in which
       it is stored, which covers this case.
     - +test=labels (label_chains): four-step chains behind 4 to 24
       components, checked against the model, with the window bench's
       cycle counts
   * - M6
     - adc_rst_n arrives while the union queue holds losers behind the
       256-component segment. Port B serves the initialization pass first
       and the union queue after it, so after the 512 free links a queued
       union 12 to 3 makes label 12 a child. The free list then runs from
       11 into 12 and on to 3, labels 3 to 11 are handed out twice, and
       two components share a label. The description does not say that a
       restart empties the queues.
     - serious
     - Fixed: a restart empties the prefetch, union and operation queues and
       the feature pipeline before the initialization pass, and the losers
       of each cycle leave the count of open components when they are
       decided.
     - +test=resets_adc: restart while the previous list is fetched and at
       each clk phase of 62 ns in mid-traffic; the discarded count is
       compared with the model
   * - M7
     - A segment is dropped because the free list is empty, so it puts no
       operation into the operation queue. The next segment may enter the
       window only after the first operation of the one before has left
       the queue, and read literally it waits for an operation that never
       comes, so the merge stops.
     - minor
     - No change needed in the RTL: only a segment's first operation waits,
       and only while the first operation of the segment before is still
       queued. A dropped segment puts no operation and does not wait. The
       specification now says so.
     - No test empties the free list while the operation queue holds a
       segment's first operation; the argument in the fix column stands
       alone
   * - V1
     - The rule as first measured counted only the cycles after hand-over.
       In merge_n6 at W = 3 the six pits become decidable 37.6 cycles apart
       and are joined one by one, so the segment is released one cycle
       after hand-over whatever W is, and a window that decides one entry a
       cycle passes too.
     - serious
     - Fixed: the window decides the open run's entries only in whole
       windows (W + 1 decidable, W taken), and the rule is asserted in three
       forms: exactly ceil(n / W) window cycles, release within ceil(m / W)
       cycles of take-over, W decided in every window cycle with more than
       W decidable.
     - Merge window bench, all three forms on every requested case; RTL
       assertions of forms 1 and 3 on every segment in every bench run
   * - V2
     - After 256 even pits, odd pits and a 12-bin rotation, the index entry
       waits at least 515 cycles for the pass. A run over pits at 1, 3, 5,
       7 and 9 behind it is never joined while open and is released at
       least 91 cycles after hand-over, against 2.
     - serious
     - Fixed: the index entry swaps the lists, loads the wrap registers and
       starts the prefetch at once, and only the next pass waits for the
       one before it. The index_holdoff bound (1,536 samples, four-step
       chains) is derived, and what waits below it is stated.
     - +test=merge: short_rotation cases at the bound and below it, and two
       short rotations in a row
   * - V3
     - A run opening at bin 19 over 13 pits at bins 20 to 44 joins all of
       them, and adc_rst_n at bin 46 reports one discarded component where
       the model gives 13.
     - minor
     - Fixed: an open run's losers are counted out only at take-over, and
       a restart during the run counts each joined component.
     - +test=resets_core, +test=resets_adc, +test=resets_all: rst_n,
       adc_rst_n (with the samples stopped and with them still flowing) and
       all resets together at bin 46 of that run, against the model's
       discarded_components
   * - V4
     - Label chains have no bound. With falling labels, 128 entries and a
       staircase of segments each joining two neighbours, the next rotation
       resolves through 8,001 steps (about 24,000 cycles) against a
       rotation of 9,626, so the segment queue fills and samples are
       dropped at the default settings.
     - serious
     - Open in revision 2, whose falling staircases of 82 components drop
       71 samples with resolves of 80 steps. Fixed in revision 3: union by
       rank, a rank counting only the current rotation's unions, bounds a
       resolve to 16 steps.
     - +test=staircase (three rising and three falling staircases, no
       dropped sample); the RTL assertion of the step bound in every bench
       run; the label model's search
   * - V5
     - Form 2 was asserted for a short run at bin 2 taken over while the
       tail, head and first entry still resolve through eight-step chains
       at the start of a rotation; it is released in about cycle 27
       against 1. The stated 16 cycles of margin are 8.
     - serious
     - Fixed: form 2 is stated and asserted only for a segment taken over
       from its open run with its remaining entries and its end in view and
       resolved; entries still being resolved at take-over are a listed
       exemption. The margin reads 8 samples and 8 cycles.
     - RTL assertion of form 2; merge window bench
   * - V6
     - 256 even pits, then 256 odd pits, repeated, leave the label pool
       empty when the first runs of every second rotation end, because the
       index entry no longer waits for the pass that frees their labels.
       Six runs are dropped, and the count depends on an order that the
       specification did not give.
     - serious
     - Fixed: a segment that needs a label while the pool is empty waits
       while an index pass runs or waits and takes the first label freed;
       it is dropped only when no pass runs or waits.
     - +test=merge: the short-rotation cases after 256 even and 256 odd
       pits, checked against the model's records and dropped_segments
   * - V7
     - The two window cases overlap when the segment's end is an entry
       that reaches beyond it at view position W + 1: one reading loses
       the join, another decides four entries in one cycle.
     - serious
     - Fixed: the end case takes precedence and applies to an entry that
       starts beyond the segment or the end of the list within the first
       W + 1, or an entry that reaches beyond it within the first W.
     - RTL assertions of forms 1 and 3; the model's records in every run
   * - V8
     - Pits at bins 0, 200 and 400 under one segment over bins 0 to 400
       give a full-circle arc in the stated order, where release 1.x gives
       length 401; the class can change.
     - minor
     - Order kept, and the case is stated in the specification's Arcs
       section and in the interface notes on records that can differ from
       release 1.x (components over more than 256 bins).
     - +test=merge: pits at 0, 200 and 400 under a segment over bins 0 to
       400 give the arc (0, 512), checked against the model
   * - V9
     - "A segment with open_end counts as containing bin 511" made segments
       touch that the window never joins.
     - minor
     - Fixed in the wording: one contains bin 0 and the other contains bin
       511 or has open_end.
     - +test=wrap
   * - V10
     - A restart one cycle before or after take-over gives 13 or 1
       discarded components, and whether a flushed segment is counted in
       dropped_segments was unclear.
     - minor
     - Both counts are allowed between a run's end and its take-over, and
       segments removed by a restart are not counted (interface, Where
       requests meet).
     - +test=resets_adc
   * - V11
     - The V2 row could not be built at the bound, and two short rotations
       in a row, which do wait, were neither tested nor described.
     - minor
     - Fixed: the case table has a rotation at the bound after a long pass,
       one short rotation and two in a row, and the specification states
       that short rotations in a row can fill the segment queue.
     - +test=merge: short_rotation cases
   * - V12
     - The queue depths were derived only for W of 3 or more.
     - minor
     - The derivation is stated at W = 3 with the W = 2 burst figures, and
       at W = 2, the built value, since revision 3.
     - Merge window bench at W = 2 (revision 3): the gap-15 bursts
   * - V13
     - Wording that read as a stall: an index entry waiting for a dropped
       segment, idle passing during the open run, and figures that
       disagreed.
     - minor
     - Fixed in the wording: released means written or dropped, idle
       passing runs while the merge works on the open run, and each figure
       is stated once.
     - None beyond the bench runs
   * - C1
     - Ranks that count labels already freed grow without bound: roots of
       ranks 0 to 10 kept over a few hundred rotations give a 10-step
       resolve, and past rank 15 the field overflows.
     - serious
     - Fixed: a rank counts only the unions of the current rotation, by a
       2-bit rank tag in the root's entry that the index pass clears when
       it is one or two rotations old. A path then has at most 8 steps of
       each of two rotations.
     - The label model's long-lived-roots and pair-tree searches over
       hundreds of rotations; the RTL assertion of the step bound
   * - C2
     - A rank written to a queued winner that was mapped to a later root
       overwrites that root's higher rank, and the history of written
       unions matches only losers.
     - serious
     - Fixed: the rank is written to the set's own winner, a later loser
       write replaces it, and ranks travel with the queued sets, the
       history and the broadcast, which match winners as well as losers.
     - The label model's burst search; bench bursts at gap 15 with the
       RTL assertion of the step bound
   * - C3
     - One root met through two entries in one window cycle counts as a tie
       and raises its own rank.
     - minor
     - Fixed: a rank rises only when a different root has the winner's
       rank.
     - The label model's double-entry search and its rank check
   * - L1
     - After 256 even and 255 odd pits have taken every label, the pits of
       the next rotation wait for a refill that the pool holds back while
       the pass has freed labels to write, so the wait lasts to the last of
       them. The segment queue fills and samples are dropped.
     - serious
     - Fixed: a used ready register is refilled as soon as the list holds a
       label, and the pass's next free waits for that read. The label wait
       is in the backlog table, derived for every way the pool can empty
       (at most 231 cycles), and the segment queue's depth is checked
       against it.
     - +test=label_pool (on release 2.0's RTL the segment queue fills and
       15 samples are dropped); the merge window probe's segment queue
       check and its label wait check (231 cycles) in every run
   * - L2
     - The model check was stated against the height over two rotations,
       which every union followed by an index breaks.
     - minor
     - Fixed in the wording: the rank covers the height through the current
       rotation's unions, and a path has at most 8 steps of each rotation.
     - The label model
   * - L3
     - The rank's range was given as 0 to 9 and, in the bound, as at most 8.
     - minor
     - Fixed: 0 to 8.
     - The label model's rank check
   * - L4
     - The resolver rule did not say how the wrap labels are resolved nor
       the priority of port A.
     - minor
     - Fixed: the tail and head labels are resolved first, tail first, and
       port A serves the resolver, the refill and the pass in that order.
     - +test=wrap
   * - L5
     - The list of cases in which one root met twice does not raise its
       rank left out the wrap registers.
     - minor
     - Fixed in the wording.
     - The label model's wrap search
   * - B1
     - An update inside ring_rst_n, or on the first ring_clk edge after it,
       is ignored, but it sets update_ignored, so the status loaded at the
       next accepted update shows an ignored update that the interface
       says is dropped without the flag.
     - minor
     - Fixed in the ring: only an update behind a pending request, once the
       acknowledge synchronizer has refilled, sets the flag.
     - +test=resets_ring, the status loaded at the first accepted update
       after ring_rst_n (both cases fail on revision 3's frozen RTL)
   * - B2
     - Short rotations in a row fill the segment queue, the tracker stalls
       and the sample FIFO drops samples. The tracker takes each later
       sample of the rotation for the one before it, flags samples that are
       not defects and moves the wrong bins' background, so records of
       defects that are not on the disk are written, and a drop in
       rotation 1 leaves bins with another position's background.
     - serious
     - Fixed: a drop ends the inspection of its rotation and restarts the
       units behind the sample FIFO, which discard the open components and
       count them. The tracker waits for an index on a sample after the
       drop, and a rotation 1 cut short is run again.
     - +test=overflow, the short rotation cases and the dropped sample in
       rotation 1; make short-search; the merge window bench's position
       check in every run (all fail on release 3.1's RTL, and
       make short-search-bad runs the search there)
   * - D1
     - Refusing an index while the merge is behind puts the next
       revolution's samples into bin 511, so records carry wrong angles and
       bin 511's background takes samples of other angles. Whether an index
       is refused depends on pass lengths that you cannot see.
     - serious
     - Draft dropped. The chip keeps every index and stops inspecting after
       a drop instead.
     - None (not built)
   * - D2
     - A rotation cut short after a drop still closed the components that
       it would have continued, so a scratch across the cut came out as two
       shorter records with other classes.
     - serious
     - Fixed: the drop restarts the merge, which discards the open
       components and counts them in discarded_components.
     - +test=overflow, short rotation cases
   * - D3
     - A drop just before the index that ends rotation 1 left rotation 1
       counted as complete, and the repeated rotation 1 was not defined
       for its fill or for a repeat that is cut again.
     - serious
     - Fixed: every restart by a drop in rotation 1, a marked index sample
       included, repeats rotation 1, which takes every bin it reaches from
       its own samples and fills again at its end.
     - +test=overflow, the dropped sample in rotation 1
   * - D4
     - Learning can be extended again and again without the host seeing
       it.
     - serious
     - Fixed in the wording: the status field learning shows it, and the
       interface gives the outcome.
     - None (wording)
   * - D5
     - An index taken during the merge's initialization pass after the
       restart starts a rotation whose first segments the pass drops, so
       its components come out truncated.
     - serious
     - Fixed: after a drop the tracker takes no index before the pass ends.
     - +test=overflow, short rotation cases; make short-search
   * - D6
     - A restart driven by the rising dropped_samples count stops after the
       counter saturates, and the count's clear by adc_rst_n can look like
       a rise.
     - serious
     - Fixed: the drop mark itself crosses into clk through a two-flop
       synchronizer, and only its rising edge restarts.
     - +test=overflow, the resets while samples are dropped
   * - D7
     - The restart lands where the synchronizer puts it, so which closures
       complete and what discarded_components counts cannot be predicted.
     - serious
     - Fixed in the wording: the range is stated and the outcome in it is
       free.
     - None (wording)
   * - D8
     - Step tags of discarded samples and two step edges inside one burst
       of drops were not covered.
     - serious
     - Fixed in the wording: every taken sample's step counts, and two edges
       in one burst give one tag, as between two valid samples. The
       restart ends a burst within a few samples.
     - +test=overflow, the track in each status check
   * - D9
     - The short rotation figure of 12 rotations looked too small for the
       FIFO to fill, and counters, learning and ring updates after the
       restart were not all stated.
     - minor
     - Fixed in the wording: the figure is the run that leaves a backlog
       the next rotations overflow, and each counter and the ring update
       are stated.
     - make short-search
   * - E1
     - A bin that rotation 1 did not reach, because an adc_rst_n restart cut
       rotation 1 short or rotation 1 was shorter than later rotations,
       takes the state of the last bin reached. Learning moves it only part
       of the way to its own background, so with learn_rotations 1, or
       avg_shift 5 or more, the difference between the two bins' backgrounds
       is flagged once learning ends, and records of defects that are not on
       the disk are written.
     - serious
     - Fixed: such a bin takes its state from its own first sample in the
       rotation that first reaches it, which flags nothing in it, and an
       adc_rst_n restart in rotation 1 repeats rotation 1 as a drop does.
     - +test=background (cases restart_rotation1 and short_rotation1) and
       make rotation1-cases, on a background that changes from bin to bin
       (all five cases fail on release 3.2's RTL)
   * - E2
     - ring_rst_n falling a few hundred picoseconds before a ring_clk edge
       that accepts an update clears the shift register, the settle count
       and the acknowledge synchronizer asynchronously while accept still
       stands. The shadow takes a word of frame bits and zeros and the
       request toggles, or a pending update is lost, and update_ignored
       stays 0.
     - serious
     - Fixed: ring_rst_n passes two flops without a clear and acts on the
       ring only at ring_clk edges, so an update at the reset is ignored or
       taken whole.
     - make reset-keep, which lists every flop that a reset keeps whose
       data or clock gate enable depends on a flop that the reset clears
       asynchronously (make reset-keep-bad fails on release 3.2's RTL)
   * - E3
     - The ring keeps running for up to three ring_clk edges after
       ring_rst_n falls, not two, and the hold-off lets an update through
       on one edge more. After ring_rst_n rises, updates are ignored on
       edges 1 to 4, which the shared row for rst_n and ring_rst_n did not
       show.
     - minor
     - Fixed in the wording: the edges of each reset are given apart.
     - None (wording)
   * - E4
     - A change of samples_per_bin after rotation 1 judges every bin against
       the background of other angles, and nothing relearns.
     - serious
     - Not fixed in the RTL, since release 3.3 takes no new function. The
       interface tells you to load samples_per_bin after rst_n, before the
       first index, and the README lists it as open.
     - None
   * - E5
     - After an adc_rst_n restart the first index is accepted during the
       merge's initialization pass, so a defect that starts near angle 0
       in that rotation loses its first track.
     - minor
     - No change: the segments are counted in dropped_segments, as the
       interface gives for a segment during the initialization pass.
     - None
   * - E6
     - When a bin counts as reached at a restart, whether the first sample's
       replacement leaves the bin's later samples to update the state, what
       adc_rst_n does with the marks, and "a whole frame" were open to two
       readings.
     - minor
     - Fixed in the wording.
     - None (wording)

The first review also recomputed the pads per edge, the DDR and output
windows, the clk insertion, the floorplan at a 2.0 mm core, the insertion of
the falling adc_clk edge, and the IR and EM margins at the estimated peak
current, and found them within their targets, so they were left unchanged.
