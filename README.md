# Sandfish-SSA

Sandfish-SSA is a disk surface-inspection analyzer in IHP SG13G2. It takes
four 12-bit laser channels (two scatter, two reflectivity) from the scan
head's ADC on a 24-pin DDR bus, learns the background of each of 512 angle
bins, flags the samples that stand out, joins flagged runs across rotations
into defect components, classifies each closed component as a pit, a
particle, a scratch or other, and sends a 64-bit record of it to the host
FPGA on a 16-bit port with a forwarded clock. The core runs at 117.5 MHz.
The chip is one flat level, `sandfish`: about 31,800 cells, ten SRAMs and
a 75-pad ring on a 2691.84 um square die.

![Layout](runs/images/final_020.png)

**Release 3.2, commit 22e3614: SIGNOFF OPEN with only the routing check's
'tool:' row.** Its figures come from run 020,
one `make signoff` in a clean checkout of 22e3614 with an empty build folder
(record in `runs/020-release-3.2.rst`): synthesis, the layout to a sealed,
filled GDS, the hand-off views, the whole sign-off of level `sandfish` in
func, shift and capture at every corner, the busiest-window activity and
every own check with its bad input. Commits after 22e3614 change documents,
run records, maps, pictures, the record file and the maps' caption default only.

Changed since release 3.1 (commit 760b8a4):

- Short rotations in a row could fill the segment queue and make the sample
  FIFO drop samples. The tracker then took every later sample of the
  rotation for the one before it and wrote records of defects that are not
  on the disk (review row B2). A dropped sample now marks the next written
  one, ends the inspection of its rotation and restarts the units behind
  the sample FIFO, which discard the open components and count them, and a
  rotation 1 cut short is learned again. The two short rotation cases and
  the dropped sample in rotation 1 failed on release 3.1's RTL and landed
  before the fix.
- `make short-search` runs 1 to 24 blank short rotations in a row at
  index_holdoff 0 to 300 and finds no wrong record; on release 3.1's RTL
  (`make short-search-bad`) it finds one after 12 rotations of one sample.
- The merge window bench follows every list entry, label write, closure and
  join beside the merge, and checks that no sample after a drop enters a
  bin. The list check fails on a planted merge fault whose records still
  match (`make merge-window-bad`); the position check fails on release
  3.1's RTL.
- The bench builds each rotation's samples once per bin instead of once per
  defect and bin, which cut the twelve runs from 44.6 s in run 018 to
  30.7 s in run 020 without changing a line that they print.

Release 3.1 stays buildable from commit 760b8a4: check it out into a folder
of its own, give it an empty `build/` and run `make signoff` there, as its
release run 018 did (it was not rebuilt in release 3.2's work). The
releases, their commits and what each changed are listed in
`runs/README.rst`.

## Targets and results

Figures of release 3.2 from run 020, with release 3.1's (run 018) where
they moved.

| Target (specification) | Measured in run 020 | Check | State |
|---|---|---|---|
| Core clock 117.5 MHz (8.51 ns), slow corner with 5% OCV, setup uncertainty 0.25 ns | setup slack +0.201 ns over func, shift and capture at every corner (release 3.1 +0.254) | sign-off slack | met |
| Hold with 50 ps uncertainty, every corner | hold slack +0.067 ns at the fast corner, the sample FIFO's read pointer into its synchronizer in the test modes (release 3.1 +0.069) | sign-off slack | met |
| ADC inputs 4.5 ns max, 1.0 ns min per edge; outputs 7.5 ns against out_clk; ring 40 ns | constrained as stated; output setup +3.57 ns, hold +1.10 ns | sign-off sdc and slack | met |
| Insertion from the pad at most 3.5 ns, skew at most 0.6 ns (clk, adc_clk) | clk 2.40 / 0.40 ns (release 3.1 2.64 / 0.33); adc_clk 2.15 (rise), 2.26 (fall) / 0.28 ns | own clock check on sign-off's extraction | met |
| Clock trunks at twice minimum width, clk trunk on TopMetal1 | clk trunk on TopMetal1 (803 um); 0 of 7,416 trunk wires narrow | own layer check | met |
| Signals on Metal1 to Metal5, TopMetal1 for grid and trunks, TopMetal2 power only | no signal wire above Metal5; no wire of another net on TopMetal1 or TopMetal2 | own layer check | met |
| Square die fixed at RTL freeze, 2691.84 um | 2691.84 um; utilization 53.14% of the core by the own outline check, 59.0% by sign-off | own outline check, sign-off goals | met |
| Static IR drop 2% per rail at 1.25 times peak | 0.85% (VDD), 0.61% (VSS) with each instance's power in the busiest microsecond, fast corner; 0.41% and 0.35% by the scaled average map (release 3.1 0.82%, 0.61% and 0.42%, 0.35%) | own grid check (sign-off ir at typical) | met |
| Grid current density under 60% of the derated LEF DC limit at 1.25 times peak | worst 82.8% of the allowed density (VDD Metal1) in the busiest microsecond (release 3.1 77.8%) | own grid check | met |
| IO supplies (same bars) | IOVDD 0.059%, IOVSS 0.052% drop along the pad ring, 5.0% of the allowed rail density, busiest IO supply pad 22.7 mA | own pad ring check | met (pad rating assumed) |
| TopMetal2 spacing 5 um beside lines wider than 5 um over 50 um | no violation | own TopMetal2 check | met |
| Six VDD and six VSS core pads, one of each on every edge; pad order; pinout | as planned; layout equals `doc/pinout.rst` | own outline check | met |
| Full scan, eight chains shifted at 25 MHz | eight chains of 958 or 959 flops shift | own scan shift check | met |
| No control output unknown after reset | none unknown on RTL and synthesized netlist | own four-state check | met |
| Throughput: no dropped samples, 50 MS/s on the dense-defect disk | dropped_samples 0, scan_rate_msps 50; no sample dropped in the staircases, the emptied pool, the model's deepest cases and the rank clear case | sign-off bench | met |
| No record from samples at wrong positions, for every pattern of indexes | short rotation cases pass with 6 samples dropped (1,897 and phantom records on release 3.1); no wrong record up to 24 short rotations in a row at index_holdoff 0 to 300; no sample after a drop enters a bin in any run | sign-off bench, `make short-search`, merge window bench | met |
| Merge: a segment over up to W previous entries in one window cycle, each further W one more (W = 2) | ceil(n / 2) for n = 0 to 24, 256 entries in 128 cycles; no resolve beyond 3 steps against the bound of 16 | merge window bench, RTL assertions | met |
| Closure to defect FIFO within 10 cycles | asserted in every bench run | core assertion | met |
| Testbench, gate-level simulation, coverage (90%) and mutants | 12 runs pass on RTL and both netlists in 30.7 s (release 3.1 44.6 s); lines 98.9%, branches 97.0%; mutants 28 of 30, control 19 of 20 | sign-off function groups | met |
| Equivalence of the final netlist with the RTL | equiv 6 of 6 and rtl 7 of 7 | sign-off equiv and rtl | met |
| Clock-domain crossings | 14 of 14, the drop mark's synchronizer included | sign-off crossings | met |
| Power | 26.4 mW at typical; 43.3 mW in the busiest microsecond at the fast corner | sign-off power, own grid check | reported |
| Sealed, filled GDS passing DRC, LVS and the antenna rules | DRC 3 of 3, LVS 26 of 26, 0 antenna nets | sign-off drc, lvs, antenna | met |
| Hand-off views | the committed LEF and three Liberty files equal the rebuilt ones (4 of 4) | sign-off rebuilt | met |
| Reset checks of the bench seen to fail | six planted faults, each failing first on its own direct check | sign-off faults | met |
| Sign-off routing | 5 of 6 items; the top-layer item is the 'tool:' row | sign-off routing | open (tool) |
| Cells about 32,000 | 31,690 cells, 30,810 without buffers and ties (W = 2) | synthesis | met |

## Building

You need the installed `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions and the step each one runs),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`,
OpenROAD, Verilator, SymbiYosys and KLayout.

| Command | What it does |
|---|---|
| `make test` | The CI test (`.ci/run` calls it): the bench, coverage and mutants, the merge window bench over all twelve runs and on a planted merge fault, the short rotation search and its run on release 3.1's RTL, the label model's search, the mutant proofs, placement, the placed timing of the label-resolve loop and the feature pipeline, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and the floorplan check, each with its bad input where it has one |
| `make synth` | Synthesis into `build/synth` |
| `make place` | Floorplan, pad ring, grid, scan flops and placement into `build/flow` |
| `make final` | Clock tree, routing, repair on the routed design, fill, seal ring and GDS |
| `make views` | The hand-off views into `build/views` (GDS, LEF, Liberty, netlists, SPEF, SDC) |
| `make signoff` | Builds the chip through GDS and its views, runs the whole sign-off of `signoff/sandfish.toml` with `--record`, then the busiest-window activity and every own check and its bad input (102 minutes in run 020) |
| `make placed-timing` | Placed setup slack of the label-resolve loop, the feature pipeline and the chip against 5% of the period |
| `make merge-window` | The merge window bench, with its list and sample position checks |
| `make merge-window-bad` | The merge window bench on a merge that frees a child label a rotation early, where the list check must fail |
| `make short-search`, `make short-search-bad` | The short rotation search, and the same search on release 3.1's RTL, where it must find wrong records |
| `make reset-keep`, `make reset-keep-bad` | The reset keep check on the synthesized netlist, which lists every flop or memory kept by a reset whose D input or clock gate enable depends on a flop that the same reset clears asynchronously, with the allowed findings and their reasons in `scripts/reset_keep_allow.txt`, and the same check on release 3.2's RTL, where it must fail on the ring's request, update_ignored and shadow |
| `make label-search` | The label model's search for the deepest label trees and the rank clear case, and the replay of its cases |
| `make proofs`, `make proofs-bad` | The mutant proofs, and each on the input where it must fail or stay undecided |
| `make own-checks` | The project's checks of the targets that sign-off does not measure |
| `make own-checks-bad` | Each own check on a bad input, where it must fail |
| `make power-maps` | The drop and current density maps of the busiest window |

Every stage is redone when the content of its inputs changes. `build/` is
never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: pads, ring registers, status, record format and the
  outcome wherever requests meet
- `doc/integration.rst`: integration notes, the hand-off views and the
  measured figures
- `doc/pinout.rst`: the pinout
- `doc/design_review.rst`: the review table
- `runs/README.rst`: the runs, the releases and what each changed
- `tools/README.rst`: which tool runs each step

## Open items

- Sign-off routing, top layer: the check takes the kit pad cells' own
  bond-pad pins on TopMetal2 for routing (57 nets), retried on sign-off
  1.6d in run 020. This is a fault of the sign-off command, listed in
  `signoff/pending` with a 'tool:' reason, and the own routing-layer check
  (`scripts/check_routing_layers.tcl`) stands in for it and passes.
- Three mutants survive, two of 30 in the sign-off's draw over all modules
  and one of 20 in control: the sample FIFO clock gate's test pin, one bit
  of a prefetch entry's broadcast match and the index pass's drain flag.
  `make proofs` proves the first equal to the RTL while scan_en is 0, and
  run 020's record gives why no bench input reaches the other two.
- The closure-latency check at the pins stays at 10 us, because the bench
  sees the index but not the cycle in which a pass closes a component. The
  core's assertion `closure_to_fifo` holds the 10-cycle target from closure
  to the defect FIFO in every run.
- The short rotation search runs blank short rotations, because which
  components a drop's restart discards depends on the clock crossing and
  the model cannot follow it. Short rotations that carry defects are
  checked by the merge window bench's position and list checks, not record
  by record.
- A restart by adc_rst_n in rotation 1 does not learn rotation 1 again, as a
  drop does, so the bins after it start from the state of the last bin
  reached (found by reasoning, not in a run). Two step edges inside one
  burst of drops give one track step, as two edges between valid samples
  do.
- The cover `rank_clear_dropped` prints its count only in the merge window
  bench, since the sign-off's Verilator builds leave covers out. The label
  wait with an empty pool is derived below an index_holdoff of 3,107
  samples by reasoning only.
- The adc_rst_n reset fault fails first on its own direct check, but its
  message carries track numbers that follow from the run's earlier steps.
- Form 2 of the rate rule is asserted in the RTL only for segments taken
  over with their entries in view and resolved; the specification lists
  the cases that may miss it.
- The grid check averages each 1 us window, takes its activity from the
  RTL's registers and leaves the pad cells' core-side current out. The pad
  ring check assumes the IO supply pads' rating and no package inductance
  (integration notes, Open items).
- The tie-net lift in the repair on the routed design acts only on tie nets
  at a router marker.
- Release 1.1 (commit f736170) was not rebuilt since run 009, release 3.0
  since run 016 and release 3.1 since run 018.
