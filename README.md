# Sandfish-SSA

Sandfish-SSA is a disk surface-inspection analyzer in IHP SG13G2. It takes
four 12-bit laser channels (two scatter, two reflectivity) from the scan
head's ADC on a 24-pin DDR bus, learns the background of each of 512 angle
bins, flags the samples that stand out, joins flagged runs across rotations
into defect components, classifies each closed component as a pit, a
particle, a scratch or other, and sends a 64-bit record of it to the host
FPGA on a 16-bit port with a forwarded clock. The core runs at 117.5 MHz.
The chip is one flat level, `sandfish`: about 31,000 cells, ten SRAMs and
a 75-pad ring.

![Layout](runs/images/final_005.png)

**Status: not signed off (SIGNOFF OPEN).** The whole sign-off of run 005
passes 28 checks, and its one open item is a fault of the sign-off command
itself (see Open items). The RTL is frozen at commit b72341a, and the figures
below come from run 005 on that commit, whose record is in
`runs/005-rtl-freeze.rst`. Later commits change no logic: the one RTL
change after it is an assertion, and its synthesis gives the same netlist.

## Targets and results

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 117.5 MHz (8.51 ns), slow corner with 5% OCV, setup uncertainty 0.25 ns | setup slack +0.231 ns over func, shift and capture at every corner | 005, sign-off slack | met |
| Hold with 50 ps uncertainty, slow and fast corners | hold slack +0.064 ns (fast corner) | 005, sign-off slack | met |
| ADC inputs 4.5 ns max, 1.0 ns min per edge; outputs 7.5 ns against out_clk; ring 40 ns | constrained as stated; slack included in the lines above | 005, sign-off sdc and slack | met |
| Insertion from the pad at most 3.5 ns, skew at most 0.6 ns (clk, adc_clk) | clk 2.74 / 0.40 ns; adc_clk 2.27 (rise), 2.40 (fall) / 0.30 ns | 005, own clock check on sign-off's extraction | met |
| Clock trunks at twice minimum width, clk trunk on TopMetal1 | trunk on TopMetal1 (804 um); every trunk wire at twice the minimum width, apart from pin tapers within 1.5 um and patches under 1 um long | 005, own layer check | met |
| Signals on Metal1 to Metal5, TopMetal1 for grid and trunks, TopMetal2 power only | no signal wire above Metal5, no other net on TopMetal1 or TopMetal2 | 005, own layer check | met (sign-off routing open, see below) |
| Square die, 53% utilization | 2691.84 um square, 52.98% | 005, own outline check | met |
| Static IR drop 2% per rail at 1.25 times peak | 0.21% (VDD), 0.19% (VSS); sign-off 0.165% at peak | 005, own grid check and sign-off ir | met |
| Grid current density under 60% of the derated LEF DC limit at 1.25 times peak | worst 46.1% of the derated limit (VSS Metal1 rails) | 005, own grid check | met |
| TopMetal2 spacing 5 um beside lines wider than 5 um over 50 um | no violation | 005, own TopMetal2 check | met |
| Six VDD and six VSS core pads, one of each on every edge; pad order | as planned | 005, own outline check | met |
| Full scan, eight chains shifted at 25 MHz | eight chains of 909 or 910 flops shift | 005, own scan shift check | met |
| No control output unknown after reset | none unknown on RTL and synthesized netlist | 005, own four-state check | met |
| Throughput: no dropped samples, 50 MS/s on the dense-defect disk | dropped_samples 0, scan_rate_msps 50 | 005, sign-off bench | met |
| Testbench, gate-level simulation, coverage (90%) and mutants | 12 runs pass on RTL and both netlists from random starts; lines 99.1%, branches 95.6%; mutants 28 of 30 (26 required), control 17 of 20 | 005, sign-off function groups | met |
| Equivalence of the final netlist with the RTL | proved except 185 of 24,853 compare points, which rest on 20,000 random cycles | 005, sign-off equiv and rtl | met |
| Clock-domain crossings | 13 of 13 items | 005, sign-off crossings | met |
| Power | 22.6 mW on the workload at the typical corner | 005, sign-off power | reported |
| Merge rate: W components per cycle (W = 6) | one previous component per cycle (257 cycles for 256 components) | 003, rate probe | open |
| Sealed, filled GDS passing DRC and LVS | DRC and LVS pass | 005, sign-off drc and lvs | met |
| Cells about 32,000 | 31,428 without buffers and ties (window 6) | 005, synthesis | met |

## Building

You need the installed `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions and the step each one runs),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`,
OpenROAD, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make test` | The CI test, about 5 minutes on 8 threads: the bench, coverage and mutants, placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and the floorplan check (`.ci/run` calls it) |
| `make synth` | Synthesis into `build/synth` |
| `make place` | Floorplan, pad ring, grid, scan flops and placement into `build/flow` |
| `make final` | Clock tree, routing, ECO, fill, seal ring and GDS |
| `make signoff` | Builds through GDS (about 35 minutes, most of it the kit's fill), runs the whole sign-off (about 28 minutes) and then the own checks and their bad inputs |
| `make own-checks` | The project's checks of the targets that sign-off does not measure |
| `make own-checks-bad` | Each own check on a bad input, where it must fail |

Every stage is redone when the content of its inputs changes. `build/` is
never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: pads, ring registers, status, record format and the
  outcome wherever requests meet
- `doc/design_review.rst`: the review table
- `runs/README.rst`: the run table and the records of each run
- `tools/README.rst`: which tool runs each step

## Open items

- Sign-off routing, top layer: the check takes the kit pad cells' own
  bond-pad pins on TopMetal2 for routing (57 nets). This is a fault of the
  sign-off command, listed in `signoff/pending` with a 'tool:' reason. The
  own routing-layer check (`scripts/check_routing_layers.tcl`) stands in for
  it and finds no signal wire above Metal5.
- The merge tests one previous component per cycle, not W per cycle as the
  specification requires (second-review case S1). The list memories of the
  plan hold two entries a word and the label table has one read port, so
  the rate needs a change of the plan's memories.
- Five mutants survive (within the bar); the bench does not drive scan
  shift in RTL.
- The bench's own closure-latency check at the pins is loose (10 us). The
  10-cycle target is held by the core's assertion closure_to_fifo in every
  bench run (four cycles measured by design).

Every open item stands in `signoff/pending` or here with its figure.
