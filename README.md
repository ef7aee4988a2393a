# Sandfish-SSA

Sandfish-SSA is a disk surface-inspection analyzer in IHP SG13G2. It takes
four 12-bit laser channels (two scatter, two reflectivity) from the scan
head's ADC on a 24-pin DDR bus, learns the background of each of 512 angle
bins, flags the samples that stand out, joins flagged runs across rotations
into defect components, classifies each closed component as a pit, a
particle, a scratch or other, and sends a 64-bit record of it to the host
FPGA on a 16-bit port with a forwarded clock. The core runs at 117.5 MHz.
The chip is one flat level, `sandfish`: about 33,600 cells, ten SRAMs and
a 75-pad ring on a 2691.84 um square die.

![Layout](runs/images/final_011.png)

**Release 2.0, commit 75a059c. SIGNOFF OPEN: not signed off.** Release 2.0
is revision 2 of the chip. The figures below come from the release run
011, one `make signoff` from a clean checkout of commit 75a059c with an
empty build folder (record in `runs/011-release-2.0.rst`). The sign-off
passes 29 checks. One item stays open in `signoff/pending`: the sign-off
routing check's reading of the pad cells' bond pads, a fault of the sign-off
command, with the project's own layer check standing in. Every own check
passes. Commits after 75a059c change documents, run records, the drop and
density maps (drawn from run 011 with `make power-maps`) and that target's
default run label, and fold a repeated loop of the testbench into one
function, with the same stimulus (its twelve runs pass).
Release 1.1 and its metal-only ECO are rebuilt and signed off from their
own commit: check out f736170 and run `make signoff`.

Changed since release 1.1:

- The merge joins previous-rotation components while the run is still open
  (specification, section Merge), so a segment over n previous entries
  keeps the window for ceil(n / W) cycles for every n: 86 cycles for 256
  components at W = 3, against 252 in release 1.1. The rule is checked in
  three forms by the merge window bench on every case, and forms 1 and 3
  by RTL assertions in every testbench run. The RTL is frozen again at
  commit d0429d3 (33,639 cells).
- The index entry no longer waits for the index pass, an open run's losers
  are counted at take-over, and the arc of a component over more than 256
  bins can differ from release 1.x (see `doc/interface.rst`).
- The router draws every clock trunk wire at twice the minimum width, with
  Metal5 blockages over the memories' grid via rows; the ECO of release
  1.1 is no longer needed.
- The TopMetal1 straps of each net are 75.6 um apart, down from 100.8 um,
  so the Metal1 rails stay under their current density limit.
- Hand-off views, maps and integration notes are those of release 2.0.

## Targets and results

| Target (specification) | Measured | Run 011 check | State |
|---|---|---|---|
| Core clock 117.5 MHz (8.51 ns), slow corner with 5% OCV, setup uncertainty 0.25 ns | setup slack +0.243 ns over func, shift and capture at every corner | sign-off slack | met |
| Hold with 50 ps uncertainty, every corner | hold slack +0.048 ns (fast corner) | sign-off slack | met |
| ADC inputs 4.5 ns max, 1.0 ns min per edge; outputs 7.5 ns against out_clk; ring 40 ns | constrained as stated; slack included above | sign-off sdc and slack | met |
| Insertion from the pad at most 3.5 ns, skew at most 0.6 ns (clk, adc_clk) | clk 2.56 / 0.29 ns; adc_clk 2.29 (rise), 2.36 (fall) / 0.28 ns | own clock check on sign-off's extraction | met |
| Clock trunks at twice minimum width, clk trunk on TopMetal1 | clk trunk on TopMetal1 (812 um); 8,047 of 8,047 trunk wires at twice the minimum width away from their pins, drawn by the router | own layer check | met |
| Signals on Metal1 to Metal5, TopMetal1 for grid and trunks, TopMetal2 power only | no signal wire above Metal5, no other net on TopMetal1 or TopMetal2 | own layer check | met (sign-off routing open, see below) |
| Square die fixed at RTL freeze, 2691.84 um | 2691.84 um, utilization 59.6% (sign-off) | sign-off goals, own outline check | met |
| Static IR drop 2% per rail at 1.25 times peak | 0.39% (VDD), 0.31% (VSS) at the fast corner | own grid check (sign-off ir 0.18% at typical) | met |
| Grid current density under 60% of the derated LEF DC limit at 1.25 times peak | worst 91.9% of the allowed density (VSS Metal1 rails) | own grid check | met |
| TopMetal2 spacing 5 um beside lines wider than 5 um over 50 um | no violation | own TopMetal2 check | met |
| Six VDD and six VSS core pads, one of each on every edge; pad order; pinout | as planned; layout equals `doc/pinout.rst` | own outline check | met |
| Full scan, eight chains shifted at 25 MHz | five chains of 961 flops and three of 960 shift | own scan shift check | met |
| No control output unknown after reset | none unknown on RTL and synthesized netlist | own four-state check | met |
| Throughput: no dropped samples, 50 MS/s on the dense-defect disk | dropped_samples 0, scan_rate_msps 50 | sign-off bench | met |
| Merge: a segment over up to W previous entries in one window cycle, each further W one more (W = 3) | ceil(n / 3) for n = 0 to 24, the four-step chains and 256 entries (86 cycles); forms 2 and 3 hold on every case | merge window bench, RTL assertions | met |
| Closure to defect FIFO within 10 cycles | four cycles, asserted in every bench run | core assertion | met |
| Testbench, gate-level simulation, coverage (90%) and mutants | 12 runs pass on RTL and both netlists from random starts; lines 98.2%, branches 96.1%; mutants 29 of 30 (26 required), control 19 of 20 | sign-off function groups | met |
| Equivalence of the final netlist with the RTL | sign-off equiv passes 6 of 6 items and rtl 7 of 7 on the final netlist | sign-off equiv and rtl | met |
| Clock-domain crossings | 13 of 13 items | sign-off crossings | met |
| Power | 26.2 mW at typical (21.4 slow, 31.9 fast); peak core current 29.5 mA (fast corner, busiest microsecond) | sign-off power, own grid check | reported |
| Sealed, filled GDS passing DRC and LVS | DRC and LVS pass | sign-off drc and lvs | met |
| Hand-off views | LEF and Liberty at three corners equal to the committed ones | sign-off rebuilt | met |
| Reset checks of the bench seen to fail | six planted faults, each caught by its bench run and message | sign-off faults | met |
| Cells about 32,000 | 33,639 cells, 32,546 without buffers and ties (W = 3) | synthesis | met |

## Hand-off

The hand-off is release 2.0.

- `views/`: the abstract LEF with bond pads and the Liberty models of the
  slow, typical and fast corners in func mode. `make views` rebuilds them
  with the GDS, the netlists with and without supply pins, SPEF and the SDC
  of each mode in `build/views`.
- `doc/pinout.rst`: the 75 pads around the die, generated from the layout.
- `doc/images/`: the IR drop of each rail and the grid current density at
  1.25 times peak, from run 011.
- `doc/integration.rst`: notes for the board and chip integration.

## Building

You need the installed `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions and the step each one runs),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`,
OpenROAD, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make test` | The CI test, about 10 minutes on 8 threads: the bench, coverage and mutants, the merge window bench over all twelve runs, placement, the placed timing of the label-resolve loop and the feature pipeline with its bad input, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and the floorplan check (`.ci/run` calls it) |
| `make synth` | Synthesis into `build/synth` |
| `make place` | Floorplan, pad ring, grid, scan flops and placement into `build/flow` |
| `make final` | Clock tree, routing, repair on the routed design, fill, seal ring and GDS |
| `make views` | The hand-off views into `build/views` |
| `make signoff` | Builds the chip through GDS and its views, runs the whole sign-off of `signoff/sandfish.toml` with `--record`, then measures the busiest-window power factor and runs every own check and its bad input (78 minutes in run 011) |
| `make placed-timing` | Placed setup slack of the label-resolve loop, the feature pipeline and the chip against 5% of the period |
| `make merge-window` | The merge window bench |
| `make own-checks` | The project's checks of the targets that sign-off does not measure |
| `make own-checks-bad` | Each own check on a bad input, where it must fail |
| `make power-maps` | The drop and current density maps |

Every stage is redone when the content of its inputs changes. `build/` is
never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: pads, ring registers, status, record format and the
  outcome wherever requests meet
- `doc/integration.rst`: integration notes
- `doc/pinout.rst`: the pinout
- `doc/design_review.rst`: the review table
- `runs/README.rst`: the run table and the records of each run
- `tools/README.rst`: which tool runs each step

## Closed since release 1.1

- Merge rate for every n (review S1 and rows V1 to V13): the merge joins
  while the run is open, and every case of the merge window bench meets all
  three forms of the rule. `merge:rate` has left `signoff/pending`.
- Clock trunk width from the flow itself, with no repair after routing.
- The view-slot mutant that survived release 1.1 is caught by the RTL's
  window assertions.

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
  1.6d. This is a fault of the sign-off command, listed in `signoff/pending`
  with a 'tool:' reason. The own routing-layer check
  (`scripts/check_routing_layers.tcl`) stands in for it and finds no signal
  wire above Metal5.
- Label chains are not bounded (review row V4): with falling labels, a
  staircase of segments that each join two neighbours makes the next
  rotation resolve through thousands of chain steps, so the merge can fall
  behind and drop samples. Found by the review's hand analysis, not by a
  testbench run; release 1.x has the same chains. Writing the root back
  into each label on the path would bound them.
- Two mutants survive the sign-off's mutation check (within its bar): a
  clock gate's test pin (acts only with scan_en at 1, and the gate-level
  runs put every flop on its scan input then) and the index pass's drain
  flag. The drain flag is no longer equivalent: a segment waiting, with the
  label pool empty, for the last label that the pass frees would be
  dropped. No bench run reaches that case, because it needs a free-list
  order that the specification leaves open.
- Form 2 of the rate rule is asserted in the RTL only for segments taken
  over from their open run with their entries in view and resolved; the
  specification lists the cases that may miss it by design. The window
  bench checks it on every requested case, and the two-short-rotation case
  did not show an index entry's wait at take-over.
- The grid check scales the average current map, so the memories' burst in
  the index pass was solved once by hand (run 005); the busiest-window
  factor comes from register activity of the RTL, which reads power about
  10% higher than gate-level activity. IOVDD and IOVSS are not analysed.
- Setup slack is 38 ps below release 1.1 (+0.243 ns, an ADC input path
  whose slack follows the falling adc_clk insertion), and the worst current
  density 2.5 points above it (91.9%); both are inside their targets.
- The bench's own closure-latency check at the pins is loose (10 us); the
  10-cycle target is held by the core's assertion closure_to_fifo.
- Some reset checks are caught by their planted faults only indirectly: the
  samples on the first edges after rst_n are discarded by the tracker, so
  only a tag that survives into a later sample is seen; the adc_rst_n case
  is caught through the sample of the subtest before it; the ring_rst_n
  frame and update checks only through the records at the end of the run.
  Several fault messages name a record or a time that depends on the
  bench's earlier stimulus.
