# Sandfish-SSA

Sandfish-SSA is a disk surface-inspection analyzer in IHP SG13G2. It takes
four 12-bit laser channels (two scatter, two reflectivity) from the scan
head's ADC on a 24-pin DDR bus, learns the background of each of 512 angle
bins, flags the samples that stand out, joins flagged runs across rotations
into defect components, classifies each closed component as a pit, a
particle, a scratch or other, and sends a 64-bit record of it to the host
FPGA on a 16-bit port with a forwarded clock. The core runs at 117.5 MHz.
The chip is one flat level, `sandfish`: about 33,000 cells, ten SRAMs and
a 75-pad ring on a 2691.84 um square die.

![Layout](runs/images/final_009.png)

**Release 1.1, commit f736170. SIGNOFF OPEN: not signed off.** Release 1.1
is release 1.0 (commit 8eb7660) with one clock trunk jog redrawn by a
metal-only ECO on its routed database, signed off as the level
`sandfish_eco1`; no cell was added, removed, moved or resized. The figures
below come from the release run 009, one `make signoff` from a clean
checkout of commit f736170 (record in `runs/009-release-1.1.rst`), which
rebuilt release 1.0, signed off both levels and ran every own check on the
ECO's layout. The sign-off of `sandfish_eco1` passes 30 checks (release
1.0 as released, 29). Two items stay open in `signoff/pending`: the sign-off routing check's reading of the pad
cells' bond pads (a fault of the sign-off command, with the project's own
layer check standing in), and the merge rate beyond 4W components. Every own
check passes. Commits after f736170 change documents and run records, and add a make
target for the maps of the ECO's layout, which the run drew by hand with the
same command.

Main now carries revision 2 of the chip, in which the merge joins while the
run is open (work in progress, not yet frozen). The metal-only ECO level
`sandfish_eco1` and its make targets have left main, so release 1.1 and its
ECO are rebuilt and signed off from their own commit: check out f736170 and
run `make signoff`. The figures and states below are still those of run 009.

Changed in release 1.1 since release 1.0:

- The clock trunk jog that release 1.0 left at the default width is redrawn
  at twice the minimum width by `eco/trunk_width.tcl` (one net rerouted, on
  Metal5 only), so every clock trunk wire now meets the width target.
- The hand-off views, the drop and density maps and the integration notes
  are those of the ECO level.
- Every reset check of the bench is seen to fail on a planted fault
  (`tests/faults`, six `[[fault]]` entries); the fourth-edge frame check
  needed an odd setting in its frame to be able to fail.

## Targets and results

| Target (specification) | Measured | Run 009 check | State |
|---|---|---|---|
| Core clock 117.5 MHz (8.51 ns), slow corner with 5% OCV, setup uncertainty 0.25 ns | setup slack +0.281 ns over func, shift and capture at every corner | sign-off slack | met |
| Hold with 50 ps uncertainty, every corner | hold slack +0.044 ns (fast corner) | sign-off slack | met |
| ADC inputs 4.5 ns max, 1.0 ns min per edge; outputs 7.5 ns against out_clk; ring 40 ns | constrained as stated; slack included above | sign-off sdc and slack | met |
| Insertion from the pad at most 3.5 ns, skew at most 0.6 ns (clk, adc_clk) | clk 2.39 / 0.27 ns; adc_clk 2.07 (rise), 2.21 (fall) / 0.24 ns | own clock check on sign-off's extraction | met |
| Clock trunks at twice minimum width, clk trunk on TopMetal1 | clk trunk on TopMetal1 (786 um); 9,145 of 9,145 trunk wires at twice the minimum width away from their pins (release 1.0: one 3 um Metal5 jog at the default width) | own layer check | met |
| Signals on Metal1 to Metal5, TopMetal1 for grid and trunks, TopMetal2 power only | no signal wire above Metal5, no other net on TopMetal1 or TopMetal2 | own layer check | met (sign-off routing open, see below) |
| Square die fixed at RTL freeze, 2691.84 um | 2691.84 um, utilization 53.6% | sign-off goals, own outline check | met |
| Static IR drop 2% per rail at 1.25 times peak | 0.45% (VDD), 0.34% (VSS) at the fast corner | own grid check (sign-off ir 0.206% at typical) | met |
| Grid current density under 60% of the derated LEF DC limit at 1.25 times peak | worst 89.4% of the allowed density (VDD Metal1 rails) | own grid check | met |
| TopMetal2 spacing 5 um beside lines wider than 5 um over 50 um | no violation | own TopMetal2 check | met |
| Six VDD and six VSS core pads, one of each on every edge; pad order; pinout | as planned; layout equals `doc/pinout.rst` | own outline check | met |
| Full scan, eight chains shifted at 25 MHz | seven chains of 959 flops and one of 958 shift | own scan shift check | met |
| No control output unknown after reset | none unknown on RTL and synthesized netlist | own four-state check | met |
| Throughput: no dropped samples, 50 MS/s on the dense-defect disk | dropped_samples 0, scan_rate_msps 50 | sign-off bench | met |
| Merge: a segment over up to W components in one cycle, each further W one more (W = 3) | ceil(n / 3) for n up to 12; beyond, about one cycle per component (252 cycles for 256 components, against 86) | merge window bench | met up to 4W, open beyond |
| Closure to defect FIFO within 10 cycles | four cycles, asserted in every bench run | core assertion | met |
| Testbench, gate-level simulation, coverage (90%) and mutants | 12 runs pass on RTL and both netlists from random starts; lines 98.5%, branches 96.5%; mutants 28 of 30 (26 required), control 19 of 20 | sign-off function groups | met |
| Equivalence of the final netlist with the RTL | synthesized netlist proved; RTL: 7,516 of 7,671 registers proved, nothing listed as retimed, the rest (25,757 of 25,912 points proved) on 20,000 random cycles | sign-off equiv and rtl | met |
| Clock-domain crossings | 13 of 13 items | sign-off crossings | met |
| Power | 26.0 mW at typical (21.2 slow, 31.7 fast); peak core current 29.4 mA (fast corner, busiest microsecond) | sign-off power, own grid check | reported |
| Sealed, filled GDS passing DRC and LVS | DRC and LVS pass | sign-off drc and lvs | met |
| Hand-off views | LEF and Liberty at three corners of the ECO level equal to the committed ones, on both levels | sign-off rebuilt | met |
| Metal-only ECO of release 1.0 | 0 cells added, removed, resized or moved, 1 net rerouted (plan: 1); netlist, clock tree, placement, base layers, pins, pin order, outline and every layer but Metal5 unchanged | sign-off frozen and goals | met |
| Reset checks of the bench seen to fail | six planted faults, each caught by its bench run and message | sign-off faults | met |
| Cells about 32,000 | 33,399 cells, 32,227 without buffers and ties (W = 3) | synthesis | met |

## Hand-off

The hand-off is release 1.1, the ECO level `sandfish_eco1`.

- `views/`: the abstract LEF with bond pads and the Liberty models of the
  slow, typical and fast corners in func mode, of the ECO level of release
  1.1 (rebuilt from commit f736170). `make views` builds the views of main's
  layout, with the GDS, the netlists with and without supply pins, SPEF and
  the SDC of each mode, in `build/views`.
- `doc/pinout.rst`: the 75 pads around the die, generated from the layout.
- `doc/images/`: the IR drop of each rail and the grid current density at
  1.25 times peak, from run 009 (the ECO's layout).
- `doc/integration.rst`: notes for the board and chip integration.

## Building

You need the installed `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions and the step each one runs),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`,
OpenROAD, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make test` | The CI test, about 7 minutes on 8 threads: the bench, coverage and mutants, the merge window bench, placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and the floorplan check (`.ci/run` calls it) |
| `make synth` | Synthesis into `build/synth` |
| `make place` | Floorplan, pad ring, grid, scan flops and placement into `build/flow` |
| `make final` | Clock tree, routing, repair on the routed design, fill, seal ring and GDS |
| `make views` | The hand-off views into `build/views` |
| `make signoff` | Builds the chip through GDS and its views, runs the whole sign-off of `signoff/sandfish.toml` with `--record`, then measures the busiest-window power factor and runs every own check and its bad input |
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

## Closed since release 1.0

- Clock trunk width: the one narrow jog is redrawn by the ECO, and the own
  layer check passes on the released layout.
- Reset checks: the four checks that release 1.0 listed as never seen to
  fail each fail on a planted fault.

## Closed before release 1.0

- Merge rate up to 4W components (review S1), with a window bench that
  asserts it, and review rows M1 to M7 of the new merge.
- Every merge register is proved against the RTL; no register is listed as
  retimed.
- The grid is judged at the fast corner and in the workload's busiest
  microsecond, with maps.
- Hand-off views, pinout and integration notes; resets of the requirements
  tested alone, at minimum length and in each cycle of the clock crossings.

## Open items

- The frozen flow would draw the narrow jog again in a full rebuild; the
  changes that would stop it are written in the run record for the next
  revision and not made, so that make still rebuilds release 1.0.
- Merge rate beyond 4W components: a segment over more components takes
  about one cycle per component (252 cycles for 256 at W = 3, against 86),
  because the list read, the label reads, the label write and the feature
  read each serve one component per cycle. Listed in `signoff/pending` as
  `merge:rate`; the designs tried are in `runs/006-merge-rate.rst`. Only two
  of them were built; the third was analysed.
- Sign-off routing, top layer: the check takes the kit pad cells' own
  bond-pad pins on TopMetal2 for routing (57 nets), retried on sign-off
  1.6d. This is a fault of the sign-off command, listed in `signoff/pending`
  with a 'tool:' reason. The own routing-layer check
  (`scripts/check_routing_layers.tcl`) stands in for it and finds no signal
  wire above Metal5.
- Three mutants survive the sign-off's mutation check (within its bar): a
  view slot that costs the merge a cycle (caught by the merge window bench,
  which the mutation check does not run), a clock gate's test pin (acts
  only with scan_en at 1), and the index pass's drain flag (an index one
  cycle earlier, with the same results).
- The grid check scales the average current map, so the memories' burst in
  the index pass was solved once by hand (run 005); the busiest-window
  factor comes from register activity of the RTL, which reads power about
  10% higher than gate-level activity.
- The bench's own closure-latency check at the pins is loose (10 us); the
  10-cycle target is held by the core's assertion closure_to_fifo.
- Some reset checks are caught by their planted faults only indirectly: the
  samples on the first edges after rst_n are discarded by the tracker, so
  only a tag that survives into a later sample is seen; the adc_rst_n case
  is caught through the sample of the subtest before it; the ring_rst_n
  frame and update checks only through the records at the end of the run.
  Several fault messages name a record or a time that depends on the
  bench's earlier stimulus.
