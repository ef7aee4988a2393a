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

![Layout](runs/images/final_018.png)

**Release 3.1, commit 760b8a4: SIGNOFF OPEN with only the routing check's
'tool:' row.** Its figures come from run 018, one `make signoff` in a clean
checkout of 760b8a4 with an empty build folder (record in
`runs/018-release-3.1.rst`): synthesis, the layout to a sealed, filled GDS,
the hand-off views, the whole sign-off of level `sandfish` in func, shift
and capture at every corner, the busiest-window activity and every own
check with its bad input. Commits after 760b8a4 change documents, run
records, maps, pictures, the record file, the maps' caption default and
the CI's tool check only.

Changed since release 3.0 (commit 3cdc025):

- The grid check solves the grid with each cell's and memory's own power in
  the workload's busiest microsecond. On release 3.0's layout it found the
  Metal1 rails beside the west supply pads at 127.5% of the allowed current
  density, because they joined the core ring to the first straps; the rails
  now stop at the core edge (run 017). The scaled average map stays as
  `make check-grid-scaled`.
- `make check-io-supply` analyses IOVDD and IOVSS along the pad ring at 1.25
  times the output drivers' peak with the 10 pF board load; the integration
  notes give the board decoupling that follows.
- The ring drops an update inside ring_rst_n, or on the two ring_clk edges
  after it, without setting update_ignored, as the interface gives it
  (review row B1). The bench case that found it failed on revision 3's RTL
  and landed before the fix, which is the only RTL change.
- The rank clear's cancel path runs in the labels run, with an input found
  by the label model at the default settings. The empty-pool label wait is
  derived for every way the pool empties (at most 231 cycles) and checked in
  every merge window run.
- Bench cases catch three survivors of release 3.0's mutation check, and
  `make proofs` proves a fourth equal to the RTL while scan_en is 0. Each
  planted reset fault now fails first on a direct check at the track
  counter or on ring_dout.

Release 3.0 stays buildable from commit 3cdc025: check it out into a folder
of its own, give it an empty `build/` and run `make signoff` there, as its
release run 016 did (it was not rebuilt again in release 3.1's work). The
releases, their commits and what each changed are listed in
`runs/README.rst`.

## Targets and results

Figures of release 3.1 from run 018, with release 3.0's (run 016) where
they moved.

| Target (specification) | Measured in run 018 | Check | State |
|---|---|---|---|
| Core clock 117.5 MHz (8.51 ns), slow corner with 5% OCV, setup uncertainty 0.25 ns | setup slack +0.254 ns over func, shift and capture at every corner (release 3.0 +0.261) | sign-off slack | met |
| Hold with 50 ps uncertainty, every corner | hold slack +0.069 ns at the fast corner, the ring's shadow into the core's settings in the test modes (release 3.0 +0.046) | sign-off slack | met |
| ADC inputs 4.5 ns max, 1.0 ns min per edge; outputs 7.5 ns against out_clk; ring 40 ns | constrained as stated; output setup +3.88 ns, hold +1.03 ns | sign-off sdc and slack | met |
| Insertion from the pad at most 3.5 ns, skew at most 0.6 ns (clk, adc_clk) | clk 2.64 / 0.33 ns (release 3.0 2.79 / 0.33); adc_clk 2.25 (rise), 2.30 (fall) / 0.24 ns | own clock check on sign-off's extraction | met |
| Clock trunks at twice minimum width, clk trunk on TopMetal1 | clk trunk on TopMetal1 (797 um); 0 of 8,309 trunk wires narrow | own layer check | met |
| Signals on Metal1 to Metal5, TopMetal1 for grid and trunks, TopMetal2 power only | no signal wire above Metal5; no wire of another net on TopMetal1 or TopMetal2 | own layer check | met |
| Square die fixed at RTL freeze, 2691.84 um | 2691.84 um; utilization 53.17% of the core by the own outline check, 59.0% by sign-off | own outline check, sign-off goals | met |
| Static IR drop 2% per rail at 1.25 times peak | 0.82% (VDD), 0.61% (VSS) with each instance's power in the busiest microsecond, fast corner; 0.42% and 0.35% by the scaled average map (release 3.0 0.41%, 0.33%) | own grid check (sign-off ir at typical) | met |
| Grid current density under 60% of the derated LEF DC limit at 1.25 times peak | worst 77.8% of the allowed density (VDD Metal1) in the busiest microsecond; release 3.0's layout read 127.5% there | own grid check | met |
| IO supplies (same bars) | IOVDD 0.059%, IOVSS 0.052% drop along the pad ring, 5.0% of the allowed rail density, busiest IO supply pad 22.7 mA | own pad ring check | met (pad rating assumed) |
| TopMetal2 spacing 5 um beside lines wider than 5 um over 50 um | no violation | own TopMetal2 check | met |
| Six VDD and six VSS core pads, one of each on every edge; pad order; pinout | as planned; layout equals `doc/pinout.rst` | own outline check | met |
| Full scan, eight chains shifted at 25 MHz | one chain of 956 flops and seven of 955 shift | own scan shift check | met |
| No control output unknown after reset | none unknown on RTL and synthesized netlist | own four-state check | met |
| Throughput: no dropped samples, 50 MS/s on the dense-defect disk | dropped_samples 0, scan_rate_msps 50; no sample dropped in the staircases, the emptied pool, the model's deepest cases and the rank clear case | sign-off bench | met |
| Merge: a segment over up to W previous entries in one window cycle, each further W one more (W = 2) | ceil(n / 2) for n = 0 to 24, 256 entries in 128 cycles; no resolve beyond 3 steps against the bound of 16 | merge window bench, RTL assertions | met |
| Closure to defect FIFO within 10 cycles | asserted in every bench run | core assertion | met |
| Testbench, gate-level simulation, coverage (90%) and mutants | 12 runs pass on RTL and both netlists; lines 98.7%, branches 96.6%; mutants 28 of 30, control 19 of 20 (release 3.0 26 and 18) | sign-off function groups | met |
| Equivalence of the final netlist with the RTL | equiv 6 of 6 and rtl 7 of 7 | sign-off equiv and rtl | met |
| Clock-domain crossings | 13 of 13 | sign-off crossings | met |
| Power | 26.5 mW at typical; 43.0 mW in the busiest microsecond at the fast corner | sign-off power, own grid check | reported |
| Sealed, filled GDS passing DRC, LVS and the antenna rules | DRC 3 of 3, LVS 26 of 26, 0 antenna nets | sign-off drc, lvs, antenna | met |
| Hand-off views | the committed LEF and three Liberty files equal the rebuilt ones (4 of 4) | sign-off rebuilt | met |
| Reset checks of the bench seen to fail | six planted faults, each failing first on its own direct check | sign-off faults | met |
| Sign-off routing | 5 of 6 items; the top-layer item is the 'tool:' row | sign-off routing | open (tool) |
| Cells about 32,000 | 31,769 cells, 30,714 without buffers and ties (W = 2) | synthesis | met |

## Building

You need the installed `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions and the step each one runs),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`,
OpenROAD, Verilator, SymbiYosys and KLayout.

| Command | What it does |
|---|---|
| `make test` | The CI test (`.ci/run` calls it): the bench, coverage and mutants, the merge window bench over all twelve runs, the label model's search, the mutant proofs, placement, the placed timing of the label-resolve loop and the feature pipeline, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and the floorplan check, each with its bad input where it has one |
| `make synth` | Synthesis into `build/synth` |
| `make place` | Floorplan, pad ring, grid, scan flops and placement into `build/flow` |
| `make final` | Clock tree, routing, repair on the routed design, fill, seal ring and GDS |
| `make views` | The hand-off views into `build/views` (GDS, LEF, Liberty, netlists, SPEF, SDC) |
| `make signoff` | Builds the chip through GDS and its views, runs the whole sign-off of `signoff/sandfish.toml` with `--record`, then the busiest-window activity and every own check and its bad input (101 minutes in run 018) |
| `make placed-timing` | Placed setup slack of the label-resolve loop, the feature pipeline and the chip against 5% of the period |
| `make merge-window` | The merge window bench |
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
  1.6d in run 018. This is a fault of the sign-off command, listed in
  `signoff/pending` with a 'tool:' reason. The own routing-layer check
  (`scripts/check_routing_layers.tcl`) stands in for it and passes.
- Two mutants survive the sign-off's mutation check (28 of 30, bar 26) and
  one its control draw (19 of 20). The clock gate's test pin (SCE of the
  sample FIFO's entry 6 gate stuck low) acts only while scan_en is 1, in
  shift mode, where the RTL has no scan chains. `make proofs` proves the
  FIFO with that pin stuck low equal to the RTL while scan_en is 0 (func
  and capture) by k-induction, with every register of both copies equal as
  the invariant; the proof fails with scan_en free and stays undecided
  without the invariant. The sign-off still counts it. One bit of queue
  entry 2's broadcast match acts only on the head register's label in the
  cycle after a segment's last window cycle at bin 511 or with open_end,
  and the next item the merge takes is that rotation's index entry, which
  empties the prefetch queue before any window reads an entry again; no
  bench run even makes the mismatch. It is not proved, because a proof
  needs the segment unit's order as an invariant over the segment unit, the
  segment queue and the merge. In the control draw, the index pass's drain
  flag that ignores its last check matters only for a segment that waits
  for a label with the pool empty while that check frees the last one. No
  input was found: a pass that starts with the pool empty frees at least
  255 labels about one a cycle, against one new segment every 37.6 cycles.
- The bench's closure-latency check at the pins stays at 10 us and is off
  in the label pool and the model's deepest cases. The bench sees the index
  at the pins but not the cycle in which the index pass closes a component,
  and a pass may run 7,203 cycles after its index entry (about 63 us), so
  no bound counted from the index is tighter than 10 us for every input.
  A tighter check needs the pass's timing for each component in the bench's
  model. The 10-cycle target from closure to the defect FIFO is held by the
  core's assertion `closure_to_fifo` in every bench run.
- The twelve bench runs took 44.6 s together in run 018, over the 40 s
  that sign-off asks for (36.6 s in run 016), which makes its gate-level
  and mutant runs slower. The new cases added about 1 to 2 s of simulated
  time per run that carries them.
- The cover `rank_clear_dropped` prints its count only in the merge window
  bench, which runs every bench run in the simulator: the sign-off's
  Verilator builds leave covers out. The label wait with an empty pool is
  derived for every way the pool empties, but below an index_holdoff of
  3,107 samples only by reasoning, not by a bench run.
- A weakness found while writing the mutant cases: with about four
  rotations in a row shorter than an index pass (index_holdoff 16 samples),
  the merge joined a later rotation's segment to an older component and
  wrote wrong records without dropping a sample. That input lies outside the
  specification's limit on short rotations, but the specification says the
  failure there would be dropped samples. The cause was not found.
- The adc_rst_n reset fault fails first on its own direct check, but the
  message carries track numbers that follow from the run's earlier steps.
- Form 2 of the rate rule is asserted in the RTL only for segments taken
  over from their open run with their entries in view and resolved; the
  specification lists the cases that may miss it by design.
- The grid check solves windows of 1 us, so a shorter burst is averaged,
  and takes its activity from the RTL's registers, which reads power about
  10% high. The pad cells' own core-side current is left out. The kit gives
  no current rating for its IO supply pads, no wiring inside the pad cells
  and no package inductance, so the pad ring check assumes the pad's
  TopMetal2 pin at the allowed density and no on-chip IO decoupling
  (integration notes, Open items).
- The tie-net lift in the repair on the routed design acts only on tie nets
  at a router marker; a memory edge that crowds its Metal1 tracks in
  another layout is mended there, not prevented at placement.
- Release 1.1 (commit f736170) was not rebuilt since its release run 009.
