# Sandfish-SSA

Sandfish-SSA is a disk surface-inspection analyzer in IHP SG13G2. It takes
four 12-bit laser channels (two scatter, two reflectivity) from the scan
head's ADC on a 24-pin DDR bus, learns the background of each of 512 angle
bins, flags the samples that stand out, joins flagged runs across rotations
into defect components, classifies each closed component as a pit, a
particle, a scratch or other, and sends a 64-bit record of it to the host
FPGA on a 16-bit port with a forwarded clock. The core runs at 117.5 MHz.
The chip is one flat level, `sandfish`: about 31,700 cells, ten SRAMs and
a 75-pad ring on a 2691.84 um square die.

![Layout](runs/images/final_016.png)

**Release 3.0, commit 3cdc025: SIGNOFF OPEN with only the routing check's
'tool:' row.** Release 3.0 is revision 3 of the chip (RTL frozen at commit
a2a7d98), whose merge bounds every label tree by union by rank, so no
resolve follows more than 16 steps (specification, section Label bound).
Its figures come from run 016, one `make signoff` in a clean checkout of
3cdc025 with an empty build folder (record in
`runs/016-release-3.0.rst`): synthesis, the layout to a sealed, filled GDS,
the hand-off views, the whole sign-off of level `sandfish` in func, shift
and capture at every corner (29 checks pass, the committed views equal the
rebuilt ones), the busiest-window power factor and every own check with its
bad input. Commits after 3cdc025 change documents, run records, maps,
pictures, the record file and the maps' caption only.

Release 2.0 stays buildable from commit 75a059c: check it out into a folder
of its own, link or create an empty `build/` there, and run `make signoff`,
which rebuilds its layout, views and sign-off. That was done once in this
revision's work (78 minutes, SIGNOFF OPEN with the same 29 checks and
figures as its release run 011; see `runs/016-release-3.0.rst`). Release
1.1 is at commit f736170 and was not rebuilt since its release run 009.

Changed since release 2.0:

- Union by rank bounds the label trees (review row V4 and rows C1 to C3):
  each root keeps a rank of the current rotation's unions with a rotation
  tag in its label entry, the resolve loop compares rank and label, and the
  index pass clears ranks two rotations old. On release 2.0's RTL the
  staircase of row V4 drops 71 samples with resolves of 80 steps (run 012);
  on revision 3 it drops none and resolves in 0 steps, and no bench run
  follows more than 3 steps. The label model's search finds at most 4.
- The resolver reads no label twice for one step, the pool is refilled as
  soon as the list holds a label (the emptied-pool case dropped 15 samples
  on release 2.0), and the default index_holdoff is 3,584 samples, for the
  longest index pass of 7,203 cycles (see `doc/interface.rst`).
- W is 2, the count nearest 32,000 by all cells (31,725 at W = 2, 35,603 at
  W = 3): a segment over n previous entries keeps the window for ceil(n / 2)
  cycles.
- The bench gains the staircase, the emptied label pool and the label
  model's deepest cases; `make label-search` runs the model's search and its
  bad input (the lowest-label rule of release 2.0 fails with 127 steps).
- Layout closure (run 015): TopMetal1 is closed to the router outside the
  clk trunk's corridor, antennas that no diode mends get jumpers on the
  layer above, and the repair on the routed design routes the tie nets at
  router markers off Metal1. The first full pass of revision 3 (run 013)
  failed on 17 antenna nets, one Metal2 spacing marker and three TopMetal1
  wires of a signal net; run 016 has none.

## Targets and results

Figures of release 3.0 from run 016. The last column gives the state in
that run; release 2.0's figure (run 011) follows where a margin moved.

| Target (specification) | Measured in run 016 | Check | State |
|---|---|---|---|
| Core clock 117.5 MHz (8.51 ns), slow corner with 5% OCV, setup uncertainty 0.25 ns | setup slack +0.261 ns over func, shift and capture at every corner (release 2.0 +0.243) | sign-off slack | met |
| Hold with 50 ps uncertainty, every corner | hold slack +0.046 ns at the fast corner, the tracker's state register into an SRAM data input (release 2.0 +0.048) | sign-off slack | met |
| ADC inputs 4.5 ns max, 1.0 ns min per edge; outputs 7.5 ns against out_clk; ring 40 ns | constrained as stated; slack included above | sign-off sdc and slack | met |
| Insertion from the pad at most 3.5 ns, skew at most 0.6 ns (clk, adc_clk) | clk 2.79 / 0.33 ns (release 2.0 2.56 / 0.29); adc_clk 2.26 (rise), 2.36 (fall) / 0.28 ns (release 2.0 2.29, 2.36 / 0.28) | own clock check on sign-off's extraction | met |
| Clock trunks at twice minimum width, clk trunk on TopMetal1 | clk trunk on TopMetal1 (799 um); 0 of 8,924 trunk wires narrow, drawn by the router | own layer check | met |
| Signals on Metal1 to Metal5, TopMetal1 for grid and trunks, TopMetal2 power only | no signal wire above Metal5; no wire of another net on TopMetal1 or TopMetal2 | own layer check | met |
| Square die fixed at RTL freeze, 2691.84 um | 2691.84 um; utilization 53.15% of the core by the own outline check (cells 603,390 um2 and memories 1,442,142 um2 in a 1961.8 um core), 59.1% by sign-off | own outline check, sign-off goals | met |
| Static IR drop 2% per rail at 1.25 times peak | 0.41% (VDD), 0.33% (VSS) at the fast corner (release 2.0 0.39%, 0.31%) | own grid check (sign-off ir 0.19% at typical) | met |
| Grid current density under 60% of the derated LEF DC limit at 1.25 times peak | worst 77.8% of the allowed density (VSS Metal1 rails; release 2.0 91.9%) | own grid check | met |
| TopMetal2 spacing 5 um beside lines wider than 5 um over 50 um | no violation | own TopMetal2 check | met |
| Six VDD and six VSS core pads, one of each on every edge; pad order; pinout | as planned; layout equals `doc/pinout.rst` | own outline check | met |
| Full scan, eight chains shifted at 25 MHz | one chain of 956 flops and seven of 955 shift | own scan shift check | met |
| No control output unknown after reset | none unknown on RTL and synthesized netlist | own four-state check | met |
| Throughput: no dropped samples, 50 MS/s on the dense-defect disk | dropped_samples 0, scan_rate_msps 50; no sample dropped in the staircases (both ways), the emptied pool and the model's deepest cases | sign-off bench | met |
| Merge: a segment over up to W previous entries in one window cycle, each further W one more (W = 2) | ceil(n / 2) for n = 0 to 24, 256 entries in 128 cycles; forms 2 and 3 hold on every case; no resolve beyond 3 steps against the bound of 16, asserted in every bench run | merge window bench, RTL assertions | met |
| Closure to defect FIFO within 10 cycles | four cycles, asserted in every bench run | core assertion | met |
| Testbench, gate-level simulation, coverage (90%) and mutants | 12 runs pass on RTL and both netlists from random starts; lines 98.6%, branches 96.4%; mutants 26 of 30 (26 required), control 18 of 20 | sign-off function groups | met |
| Equivalence of the final netlist with the RTL | sign-off equiv 6 of 6 items and rtl 7 of 7 | sign-off equiv and rtl | met |
| Clock-domain crossings | 13 of 13 items | sign-off crossings | met |
| Power | 26.2 mW at typical; busiest-microsecond factor 1.70 of the workload | sign-off power, own grid check | reported |
| Sealed, filled GDS passing DRC, LVS and the antenna rules | DRC 3 of 3, LVS 26 of 26, 0 antenna nets | sign-off drc, lvs, antenna | met |
| Hand-off views | the committed LEF and three Liberty files equal the rebuilt ones (4 of 4) | sign-off rebuilt | met |
| Reset checks of the bench seen to fail | six planted faults caught (6 of 6) | sign-off faults | met |
| Sign-off routing | 5 of 6 items; the top-layer item is the 'tool:' row (see Open items) | sign-off routing | open (tool) |
| Cells about 32,000 | 31,725 cells, 30,781 without buffers and ties (W = 2) | synthesis | met |

What moved against release 2.0, and why:

- clk insertion rose by 0.23 ns and its skew by 0.04 ns, inside the 3.5 ns
  and 0.6 ns targets. The latest sink is now in the merge's queue, behind
  the clock gate of the current-segment registers: 10 buffer stages from
  the pad to the gate's clock pin, which the tree builder reaches with a
  `sg13g2_buf_1` leaf, and four more below the gate. The tree builder
  balances gated branches coarsely; the setup slack of the core's own paths
  is not at the limit (the worst setup path is an ADC input).
- Hold slack fell by 2 ps (+0.046 against +0.048 ns): the worst path is now
  an SRAM data input at the fast corner. The repair on the routed design
  pads hold to 30 ps on its own extraction; sign-off reads 46 ps.
- The drop rose by 0.02 points on each rail (5.38 and 4.37 mV at 1.25 times
  peak), with the same workload and a new placement; the worst current
  density fell from 91.9% to 77.8%.
- Setup slack rose by 18 ps. The other margins of release 2.0 hold: no
  narrow trunk wire, the TopMetal2 spacing, the trunk layers.

## Hand-off

Release 3.0 is the hand-off.

- `views/`: the abstract LEF with bond pads and the Liberty models of the
  slow, typical and fast corners in func mode, from run 015's layout and
  equal to run 016's. `make views` rebuilds them with the GDS, the netlists
  with and without supply pins, SPEF and the SDC of each mode in
  `build/views`.
- `doc/pinout.rst`: the 75 pads around the die, generated from the layout
  (unchanged since release 2.0; the own outline check compares it with run
  016's layout).
- `doc/images/`: the IR drop of each rail and the grid current density at
  1.25 times peak, from run 016.
- `doc/integration.rst`: notes for the board and chip integration, with
  run 016's figures.

## Building

You need the installed `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions and the step each one runs),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`,
OpenROAD, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make test` | The CI test, about 15 minutes on 8 threads: the bench, coverage and mutants, the merge window bench over all twelve runs, the label model's search and its bad input, placement, the placed timing of the label-resolve loop and the feature pipeline with its bad input, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and the floorplan check (`.ci/run` calls it) |
| `make synth` | Synthesis into `build/synth` |
| `make place` | Floorplan, pad ring, grid, scan flops and placement into `build/flow` |
| `make final` | Clock tree, routing, repair on the routed design, fill, seal ring and GDS |
| `make views` | The hand-off views into `build/views` |
| `make signoff` | Builds the chip through GDS and its views, runs the whole sign-off of `signoff/sandfish.toml` with `--record`, then measures the busiest-window power factor and runs every own check and its bad input (91 minutes in run 016) |
| `make placed-timing` | Placed setup slack of the label-resolve loop, the feature pipeline and the chip against 5% of the period |
| `make merge-window` | The merge window bench |
| `make label-search` | The label model's search for the deepest label trees, and the replay of its worst cases |
| `make own-checks` | The project's checks of the targets that sign-off does not measure |
| `make own-checks-bad` | Each own check on a bad input, where it must fail |
| `make power-maps` | The drop and current density maps |

Every stage is redone when the content of its inputs changes: synthesis
on its sources and constraints, every layout stage on a new netlist or a
changed layout hook or setting, and the seal ring and fill on the final DEF
or the fill settings. `build/` is never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: pads, ring registers, status, record format and the
  outcome wherever requests meet
- `doc/integration.rst`: integration notes
- `doc/pinout.rst`: the pinout
- `doc/design_review.rst`: the review table
- `runs/README.rst`: the run table and the records of each run
- `tools/README.rst`: which tool runs each step

## Closed since release 2.0

- Label chains (review row V4, rows C1 to C3 and L1 to L5): every label tree
  is bounded by rank. In run 016 the RTL's step-bound assertion (at most 16
  steps) held in every bench run, the staircases both ways, the emptied
  label pool and the model's deepest cases for W = 2 and 3 ran without a
  dropped sample, and the label model's search finds no resolve beyond 4
  steps.
- The count that chooses W is stated (all cells).
- Antennas, the Metal2 marker at feature table F2's address pins and the
  TopMetal1 wires of signal nets, which failed revision 3's first full pass
  (run 013), are fixed at their causes in the layout hooks (run 015) and
  pass in run 016.

## Closed since release 1.1

- Merge rate for every n (review S1 and rows V1 to V13): the merge joins
  while the run is open, and every case of the merge window bench meets all
  three forms of the rule. `merge:rate` has left `signoff/pending`.
- Clock trunk width from the flow itself, with no repair after routing.

## Closed before release 1.1

- Reset checks: every reset check of the bench fails on a planted fault.
- Every merge register is proved against the RTL; no register is listed as
  retimed.
- The grid is judged at the fast corner and in the workload's busiest
  microsecond, with maps.
- Hand-off views, pinout and integration notes; resets of the requirements
  tested alone, at minimum length and in each cycle of the clock crossings.

## Open items

- Sign-off routing, top layer: the check takes the kit pad cells' own
  bond-pad pins on TopMetal2 for routing (57 nets), retried on sign-off
  1.6d in run 016. This is a fault of the sign-off command, listed in
  `signoff/pending` with a 'tool:' reason. The own routing-layer check
  (`scripts/check_routing_layers.tcl`) stands in for it and passes.
- Four mutants survive the sign-off's mutation check (26 of 30, at its bar):
  a clock gate's test pin (acts only with scan_en at 1), and three in the
  merge of revision 3: a view slot's resolved flag, one bit of the
  broadcast match of a queue entry, and the union set read of the resolve
  mapping. A merge subtest (a split run resolved behind the union of its
  tail register) fails on a copy with that read inverted for every set, but
  the mutation check's own variant, which changes the read of one set,
  still survives. The view slot flag only holds the open run's window back,
  and the broadcast bit acts on a queue entry that an index entry always
  empties before it is read, so no port shows either in the bench runs.
  Two survive in its control draw (18 of 20): the prefetch entries'
  resolved flag at an index entry, and the index pass's drain flag. The
  bench's emptied-pool case makes segments wait for labels that a pass
  frees, but not for the last one: a pass that starts with the pool empty
  frees at least 255 labels about one a cycle, while segments take at most
  one every 37.6 cycles, so no bench run reaches the cycle in which the
  drain flag matters.
- The rank clear's cancel path (a clear dropped because a union wrote the
  label after the pass read it) did not run in any bench run.
- The label wait with an empty pool is derived for the densest case only
  (specification, Backlog and queue depths); inputs that empty the pool
  with fewer labels to free are not derived.
- Form 2 of the rate rule is asserted in the RTL only for segments taken
  over from their open run with their entries in view and resolved; the
  specification lists the cases that may miss it by design.
- The grid check scales the average current map, so the memories' burst in
  the index pass was solved once by hand (run 005); the busiest-window
  factor comes from register activity of the RTL, which reads power about
  10% higher than gate-level activity. IOVDD and IOVSS are not analysed.
- The bench's own closure-latency check at the pins is loose (10 us), and
  the label pool and the model's deepest cases switch it off while a pass
  closes over a hundred components at once; the 10-cycle target is held by
  the core's assertion closure_to_fifo.
- Some reset checks are caught by their planted faults only indirectly: the
  samples on the first edges after rst_n are discarded by the tracker, so
  only a tag that survives into a later sample is seen; the adc_rst_n case
  is caught through the sample of the subtest before it; the ring_rst_n
  frame and update checks only through the records at the end of the run.
  Several fault messages name a record or a time that depends on the
  bench's earlier stimulus.
- The tie-net lift in the repair on the routed design acts only on tie nets
  at a router marker; a memory edge that crowds its Metal1 tracks in
  another layout is mended there, not prevented at placement.
