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

![Layout](runs/images/final.png)

**Status: not signed off.** The figures below come from commit
06f4879 (layout flow, with the RTL of 644b7d7) and the runs named in each row. What is open is listed under
Open items and in `signoff/pending`.

## Targets and results

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 117.5 MHz (8.51 ns), slow corner with 5% OCV, setup uncertainty 0.25 ns | setup slack +0.207 ns over func, shift and capture at every corner | 004, sign-off slack | met |
| Hold with 50 ps uncertainty, slow and fast corners | hold slack +0.074 ns | 004, sign-off slack | met |
| ADC inputs 4.5 ns max, 1.0 ns min per edge; outputs 7.5 ns against out_clk; ring 40 ns | constrained as stated; slack included in the line above | 004, sign-off sdc and slack | met |
| Insertion from the pad at most 3.5 ns, skew at most 0.6 ns (clk, adc_clk) | clk 2.67 / 0.47 ns; adc_clk 2.06 (rise), 2.19 (fall) / 0.26 ns | 004, own clock check on sign-off's extraction | met |
| Clock trunks at twice minimum width, clk trunk on TopMetal1 | trunk on TopMetal1 (791 um); 157 of 9,969 trunk wires narrower | 004, own layer check | open |
| Signals on Metal1 to Metal5, TopMetal2 power only | no signal wire above Metal5; 4 TopMetal1 wires of other nets; bond-pad pins on TopMetal2 | 004, own layer check and sign-off routing | open |
| Square die, 53% utilization | 2688.96 um square, 52.94% | 004, own outline check | met |
| Static IR drop 2% per rail at 1.25 times peak | 0.18% (VDD), 0.16% (VSS); sign-off 0.144% at peak | 004, own grid check and sign-off ir | met |
| Grid current density under 60% of the derated LEF DC limit at 1.25 times peak | worst 36.2% of the derated limit (Metal1 rails) | 004, own grid check | met |
| Six VDD and six VSS core pads, one of each on every edge; pad order | as planned | 004, own outline check | met |
| Full scan, eight chains shifted at 25 MHz | eight chains of 878 or 879 flops shift | 004, own scan shift check | met |
| No control output unknown after reset | none unknown on RTL and synthesized netlist | own four-state check | met |
| Throughput: no dropped samples, 50 MS/s on the dense-defect disk | dropped_samples 0, scan_rate_msps 50 | bench workload run | met |
| Testbench, coverage and mutants | 12 of 12 runs pass; line and branch coverage at its bar; 22 of 30 mutants caught (26 required) | sign-off function groups on the latest RTL | open |
| Merge rate: W components per cycle (W = 6) | one previous component per cycle (257 cycles for 256 components) | 003, rate probe | open |
| Sealed, filled GDS passing DRC and LVS | LVS passes; DRC fails 4 fill rules (Metal2 to Metal4 window density at 2 windows, TopMetal1 fill spacing) | 004, sign-off lvs and drc | open |
| Cells about 32,000 | 30,525 without buffers and ties (window 6) | 004, synthesis | met |

## Building

You need the installed `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions and the step each one runs),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`,
OpenROAD, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make test` | The CI test, about 5 minutes on 8 threads: the bench and its mutants, placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and the floorplan check (`.ci/run` calls it) |
| `make synth` | Synthesis into `build/synth` |
| `make place` | Floorplan, pad ring, grid, scan flops and placement into `build/flow` |
| `make final` | Clock tree, routing, ECO, fill, seal ring and GDS |
| `make signoff` | Builds through GDS and runs the whole sign-off |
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

- The RTL after run 004 (commit of the index-pass change) has not been laid
  out again: the layout figures above are from run 004's RTL. The CI
  placement of the newer RTL has a slow-corner WNS of +0.39 ns with ideal
  clocks.
- Mutants: 22 of 30 caught against 26; the survivors are listed in
  `signoff/pending` and need better tests.
- The merge tests one previous component per cycle, not W per cycle as the
  specification requires (second-review case 1).
- One clock-domain crossing item (the adc_clk drop counter's clear) is not
  yet accepted by the crossing check.
- Clock trunk width and four TopMetal1 wires (own layer check).
- DRC of the final GDS: the fill leaves Metal2 to Metal4 under 25% in the
  800 um windows over the dense logic, and TopMetal1 fill shapes too close.
- A whole sign-off run with `--record`, and gate-level simulation.
- The routing and fill changes committed after run 004 (diode-only antenna
  repair, signal nets held below TopMetal1, top-metal fill left to the kit)
  have not yet been taken through `make final` and the DRC deck.
- The RTL is not frozen.

Every open item stands in `signoff/pending` with its figure.
