# Sandfish-SSA

Sandfish-SSA is a disk surface-inspection analyzer in IHP SG13G2. It takes
four 12-bit laser channels (two scatter, two reflectivity) from the scan
head's ADC on a 24-pin DDR bus, learns the background of each of 512 angle
bins, flags the samples that stand out, joins flagged runs across rotations
into defect components, classifies each closed component as a pit, a
particle, a scratch or other, and sends a 64-bit record of it to the host
FPGA on a 16-bit port with a forwarded clock. The core runs at 117.5 MHz.
The chip is one flat level, `sandfish`: about 31,600 cells, ten SRAMs and
a 75-pad ring on a 2691.84 um square die.

![Layout](runs/images/final_022.png)

**Release 3.3, commit 9e6d84f: SIGNOFF OPEN with only the routing check's
'tool:' row.** Its figures come from run 022,
one `make signoff` in a clean checkout of 9e6d84f with an empty build folder
(record in `runs/022-release-3.3.rst`): synthesis, the layout to a sealed,
filled GDS, the hand-off views, the whole sign-off of level `sandfish` in
func, shift and capture at every corner, the busiest-window activity and
every own check with its bad input. Commits after 9e6d84f change documents,
run records, maps, pictures, the record file and the maps' caption
default only.

Changed since release 3.2 (commit 22e3614):

- A bin that rotation 1 did not reach, after an adc_rst_n restart in
  rotation 1 or a rotation 1 shorter than later ones, took the state of the
  last bin reached, and with learn_rotations 1 or avg_shift 5 or more the
  chip wrote records of defects that are not on the disk (review row E1).
  Such a bin now takes its state from its own first sample and is judged
  from the next rotation, and an adc_rst_n restart in rotation 1 repeats
  rotation 1 as a drop does. Five bench cases on a background that changes
  from bin to bin failed on release 3.2's RTL and landed before the fix
  (two in the background run, three in `make rotation1-cases`).
- ring_rst_n falling just before a ring_clk edge that accepts an update
  could load a word of frame bits and zeros into the shadow or lose a
  pending update (review row E2). ring_rst_n now passes two flops without a
  clear and acts on the ring only at ring_clk edges. `make reset-keep`
  lists every flop that a reset keeps whose data or clock gate enable
  depends on a flop that the same reset clears asynchronously: none for
  ring_rst_n now, 106 on release 3.2's ring (`make reset-keep-bad`).
- The interface and specification state seven outcomes at the ports that
  were open (encoder tag, a run ending at the index by the gap, the first
  index after each restart, the output's record rate, the bin in progress
  at a restart, update_ignored after a reset, a ring update against an
  index), and the edge counts of an update at ring_rst_n.
- Release 1.1's metal-only ECO scripts are back in the tree (`eco/`,
  `tools/eco.mk`), outside the build and CI. They run at commit f736170.

Release 3.2 stays buildable from commit 22e3614: check it out into a folder
of its own, give it an empty `build/` and run `make signoff` there, as its
release run 020 did (it was not rebuilt in release 3.3's work). The
releases, their commits and what each changed are listed in
`runs/README.rst`.

## Targets and results

Figures of release 3.3 from run 022, with release 3.2's (run 020) where
they moved.

| Target (specification) | Measured in run 022 | Check | State |
|---|---|---|---|
| Core clock 117.5 MHz (8.51 ns), slow corner with 5% OCV, setup uncertainty 0.25 ns | setup slack +0.246 ns over func, shift and capture at every corner (release 3.2 +0.201) | sign-off slack | met |
| Hold with 50 ps uncertainty, every corner | hold slack +0.065 ns at the fast corner, the ring's shadow to the active settings in the test modes (release 3.2 +0.067) | sign-off slack | met |
| ADC inputs 4.5 ns max, 1.0 ns min per edge; outputs 7.5 ns against out_clk; ring 40 ns | constrained as stated; output setup +3.57 ns, hold +1.10 ns | sign-off sdc and slack | met |
| Insertion from the pad at most 3.5 ns, skew at most 0.6 ns (clk, adc_clk) | clk 2.56 / 0.25 ns (release 3.2 2.40 / 0.40); adc_clk 2.20 (rise), 2.34 (fall) / 0.27 ns | own clock check on sign-off's extraction | met |
| Clock trunks at twice minimum width, clk trunk on TopMetal1 | clk trunk on TopMetal1 (813 um); 0 of 7,667 trunk wires narrow | own layer check | met |
| Signals on Metal1 to Metal5, TopMetal1 for grid and trunks, TopMetal2 power only | no signal wire above Metal5; no wire of another net on TopMetal1 or TopMetal2 | own layer check | met |
| Square die fixed at RTL freeze, 2691.84 um | 2691.84 um; utilization 53.08% of the core by the own outline check, 58.7% by sign-off | own outline check, sign-off goals | met |
| Static IR drop 2% per rail at 1.25 times peak | 0.85% (VDD), 0.61% (VSS) with each instance's power in the busiest microsecond, fast corner; 0.42% and 0.34% by the scaled average map (release 3.2 0.85%, 0.61% and 0.41%, 0.35%) | own grid check (sign-off ir at typical) | met |
| Grid current density under 60% of the derated LEF DC limit at 1.25 times peak | worst 93.3% of the allowed density (VDD Metal1) in the busiest microsecond (release 3.2 82.8%) | own grid check | met |
| IO supplies (same bars) | IOVDD 0.059%, IOVSS 0.052% drop along the pad ring, 5.0% of the allowed rail density, busiest IO supply pad 22.7 mA | own pad ring check | met (pad rating assumed) |
| TopMetal2 spacing 5 um beside lines wider than 5 um over 50 um | no violation | own TopMetal2 check | met |
| Six VDD and six VSS core pads, one of each on every edge; pad order; pinout | as planned; layout equals `doc/pinout.rst` | own outline check | met |
| Full scan, eight chains shifted at 25 MHz | eight chains of 942 or 943 flops shift | own scan shift check | met |
| No control output unknown after reset | none unknown on RTL and synthesized netlist | own four-state check | met |
| Throughput: no dropped samples, 50 MS/s on the dense-defect disk | dropped_samples 0, scan_rate_msps 50; no sample dropped in the staircases, the emptied pool, the model's deepest cases and the rank clear case | sign-off bench | met |
| No record from samples at wrong positions, for every pattern of indexes | short rotation cases pass with 6 samples dropped (1,897 and phantom records on release 3.1); no wrong record up to 24 short rotations in a row at index_holdoff 0 to 300; no sample after a drop enters a bin in any run | sign-off bench, `make short-search`, merge window bench | met |
| No bin judged against another bin's background | five rotation 1 cases (adc_rst_n in rotation 1, short rotation 1) pass on a background that changes from bin to bin; on release 3.2 they give records or open components of defects that are not on the disk | sign-off bench, `make rotation1-cases` | met |
| A ring reset keeps the shadow, request and update_ignored whole | no flop that ring_rst_n keeps loads from one that it clears asynchronously (106 on release 3.2) | `make reset-keep` | met |
| Merge: a segment over up to W previous entries in one window cycle, each further W one more (W = 2) | ceil(n / 2) for n = 0 to 24, 256 entries in 128 cycles; no resolve beyond 3 steps against the bound of 16 | merge window bench, RTL assertions | met |
| Closure to defect FIFO within 10 cycles | asserted in every bench run | core assertion | met |
| Testbench, gate-level simulation, coverage (90%) and mutants | 12 runs pass on RTL and both netlists in 59 s on this machine, with a note over the 40 s guide (release 3.2's bench takes 54 s here, 30.7 s in run 020); lines 98.9%, branches 97.0%; mutants 28 of 30, control 19 of 20 | sign-off function groups | met |
| Equivalence of the final netlist with the RTL | equiv 6 of 6 and rtl 7 of 7 | sign-off equiv and rtl | met |
| Clock-domain crossings | 15 of 15, the ring reset's synchronizer included | sign-off crossings | met |
| Power | 26.5 mW at typical; 43.8 mW in the busiest microsecond at the fast corner | sign-off power, own grid check | reported |
| Sealed, filled GDS passing DRC, LVS and the antenna rules | DRC 3 of 3, LVS 26 of 26, 0 antenna nets | sign-off drc, lvs, antenna | met |
| Hand-off views | the committed LEF and three Liberty files equal the rebuilt ones (4 of 4) | sign-off rebuilt | met |
| Reset checks of the bench seen to fail | six planted faults, each failing first on its own direct check | sign-off faults | met |
| Sign-off routing | 5 of 6 items; the top-layer item is the 'tool:' row | sign-off routing | open (tool) |
| Cells about 32,000 | 31,611 cells, 30,442 without buffers and ties (W = 2) | synthesis | met |

## Building

You need the installed `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions and the step each one runs),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`,
OpenROAD, Verilator, SymbiYosys and KLayout.

| Command | What it does |
|---|---|
| `make test` | The CI test (`.ci/run` calls it): the bench, coverage and mutants, the rotation 1 cases, the reset keep check and its run on release 3.2's RTL, the merge window bench over all twelve runs and on a planted merge fault, the short rotation search and its run on release 3.1's RTL, the label model's search, the mutant proofs, placement, the placed timing of the label-resolve loop and the feature pipeline, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and the floorplan check, each with its bad input where it has one |
| `make synth` | Synthesis into `build/synth` |
| `make place` | Floorplan, pad ring, grid, scan flops and placement into `build/flow` |
| `make final` | Clock tree, routing, repair on the routed design, fill, seal ring and GDS |
| `make views` | The hand-off views into `build/views` (GDS, LEF, Liberty, netlists, SPEF, SDC) |
| `make signoff` | Builds the chip through GDS and its views, runs the whole sign-off of `signoff/sandfish.toml` with `--record`, then the busiest-window activity and every own check and its bad input (168 minutes in run 022, on a slower machine with CI beside it for 47 minutes) |
| `make placed-timing` | Placed setup slack of the label-resolve loop, the feature pipeline and the chip against 5% of the period |
| `make merge-window` | The merge window bench, with its list and sample position checks |
| `make merge-window-bad` | The merge window bench on a merge that frees a child label a rotation early, where the list check must fail |
| `make rotation1-cases` | The three rotation 1 cases that the bench's background run leaves out for time |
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
  1.6d in run 022. This is a fault of the sign-off command, listed in
  `signoff/pending` with a 'tool:' reason, and the own routing-layer check
  (`scripts/check_routing_layers.tcl`) stands in for it and passes.
- Three mutants survive, two of 30 in the sign-off's draw over all modules
  and one of 20 in control: the sample FIFO clock gate's test pin, one bit
  of a prefetch entry's broadcast match and the index pass's drain flag.
  `make proofs` proves the first equal to the RTL while scan_en is 0, and
  run 020's record gives why no bench input reaches the other two. The
  same draw in run 022 leaves the same three.
- The closure-latency check at the pins stays at 10 us, because the bench
  sees the index but not the cycle in which a pass closes a component. The
  core's assertion `closure_to_fifo` holds the 10-cycle target from closure
  to the defect FIFO in every run.
- The short rotation search runs blank short rotations, because which
  components a drop's restart discards depends on the clock crossing and
  the model cannot follow it. Short rotations that carry defects are
  checked by the merge window bench's position and list checks, not record
  by record.
- Two step edges inside one burst of drops give one track step, as two
  edges between valid samples do (found by reasoning, not in a run).
- A change of samples_per_bin after rotation 1 judges every bin against the
  background of other angles, and nothing relearns (review row E4, found by
  review). The interface tells you to load it after rst_n, before the first
  index.
- After an adc_rst_n restart the first index is accepted during the merge's
  initialization pass, so a defect that starts near angle 0 in that
  rotation loses its first track, counted in dropped_segments (review row
  E5). No bench run places a defect there.
- The reset keep check reads the synthesized netlist, not the routed one,
  and allows rst_n's findings module by module with one reason each
  (`scripts/reset_keep_allow.txt`), not flop by flop. No simulation with
  delays shows the ring reset race; the check shows its structure.
- The interface's window for a ring update against an index and its
  spacing between updates are derived by reasoning (specification, Update
  timing against an index). No bench run measures them at a low sample
  rate.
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
- The worst Metal1 rail density in the busiest microsecond rose to 93.3%
  of the allowed density (VDD) in run 022, from 82.8% in run 020. It
  passes, with less margin.
- The bench's twelve runs take 59 s on this machine, over the sign-off's
  40 s guide (a note, not a failure); release 3.2's bench takes 54 s here.
- Release 1.1 (commit f736170) was not rebuilt since run 009, release 3.0
  since run 016, release 3.1 since run 018 and release 3.2 since run 020.
