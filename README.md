# Tralee-ICS

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. For every 64-point bin it multiplies two partitions of
a 4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sends the leakage estimate to the IFFT, and adapts the matrix
by normalized LMS when the error spectra return. It is one flat block in IHP
SG13G2 at 115.2 MHz (8.680 ns), with three multiply-accumulate lanes, about
45,000 logic cells and eight single-port SRAM macros.

![Final block of run 23, the release build 1.1 from a clean checkout of 210a2cc](doc/images/final.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port and register interface (`doc/interface.rst`), the design review
(`doc/design_review.rst`), the skew plan (`doc/skew_plan.rst`) and the
integration notes (`doc/integration.rst`). Flow runs are recorded in `runs/`.

## Status

ECO 1 (the adaptation hold bits `HOLD_RX0` to `HOLD_RX3` of `CONTROL`, "Tralee-ICS ECO 1 plan") is
built and signed off in run 29, with every own check passing, but release 1.2 is not yet made: its release build, one `make signoff` from
a clean checkout with an empty build folder started at the beginning of a session, has not been run
with the present scripts.

![ECO 1's block, run 29 (6076363)](doc/images/eco1.png)

- Run 29 (6076363, signed off at 69b64d9, which changes only `signoff/pending`) built ECO 1 on run
  26's frozen repaired database. Sign-off gave `SIGNOFF PASS tralee_ics_eco1: 30 passed`:
  setup +0.092 ns at slow, hold +0.130 ns at fast, clock-pin slew at typ 142.8 ps (the frozen block's
  own worst; the new registers at most 124.7 ps), power 79.71 mW, IR drop 0.117%, 496 cells added
  and 1,087 nets rerouted against the frozen block. Every own check on the ECO passed (`make
  eco1-checks`: clock-check skew 0.40 ns at slow, 1,760 hold cells or 2.84%, muted power 2.2%,
  density, current, scan shift, reset-x, utilization). It is recorded in "Run 29: ECO 1 with its
  registers sited beside their clock leaves", and `signoff/pending` is empty.
- Run 28 (1de9cdc) ran `make signoff SIGNOFF_RECORD=--record` on run 26's frozen databases, with ECO 1
  beside the frozen sign-off as `make signoff` now orders them. The frozen design gave `SIGNOFF PASS
  tralee_ics: 29 passed` again with every own check passing. ECO 1's sign-off failed only on clock-pin
  slew at typ (166.8 ps on 10 pins against 150 ps), with port buffers passing, and every own check on
  the ECO passed. The slew's cause, read on its database: legalization had put two new registers
  about 115 um from their clock gates (`sg13g2_slgcp_1`), since no row near the gates had room for a
  scan flip-flop. Since 6076363 the patch gives each new register a free span of sites beside its
  leaf's driver before legalization.
- Runs 26 and 27 are recorded in "Run 26: the frozen design rebuilt from a clean checkout" and "Run
  27: ECO 1 on run 26's database".
- `make signoff` orders the frozen flow, then the frozen sign-off and own checks beside ECO 1's rounds
  and sign-off, then ECO 1's own checks. Run 28 ran that order from the frozen repaired database; it
  has not yet run from a clean checkout. On the build machine of runs 26 to 29, about 1.8 times slower
  than run 24's, the frozen flow to its repaired database took 2 h 32 min (run 26), ECO 1's rounds,
  fill and views about 2 h, its sign-off about 1 h 27 min and its own checks about 1 h, so the whole
  build takes about 7 h there, more than a session allows for landing work.

The figures below are those of release 1.1 and the frozen design.

Release 1.1 is signed off. Run 23, a clean checkout of 210a2cc with an empty
build folder (`make signoff SIGNOFF_RECORD=--record`, 2 h 26 min beside a
second build), gave `SIGNOFF PASS tralee_ics: 29 passed`, and the same build
judged with the release bars (`signoff run ... --release`) gave `SIGNOFF
PASS tralee_ics: 30 passed`. Every own check of `make signoff` passed, and
`signoff/pending` is empty. The run is recorded in "Run 23: release build
1.1".

Run 23 closed the two own checks that run 22 missed:

- `make clock-check`: the fourth repair round now brings each macro back to
  its planned offset on sign-off's extraction, and the worst macro is
  0.063 ns off its plan at slow (run 22: 0.205 ns, against 0.15 ns).
- `make density-check`: the final stage fills Metal1 to Metal5 with the
  block's own rules (36.9% to 45.7%), and the stream-out fills Activ in the
  ring and the macro halos (35.53%, against the kit's 35% minimum).
  TopMetal2 is left empty for the chip, so its rule is the chip's.

The clock distribution:

- `core_clk` is distributed by region. A trunk inverter beside the clock mux
  drives a spine of `sg13g2_inv_16` 250 um east of the middle macros, whose
  horizontal level runs on Metal5 to the 16 regions. The region rows end at
  the macro rows, so no vertical clock wire crosses a macro.
- Each region has a copy of the mute gate for each enable found there, with
  branch buffers for gate copies, registers and each macro, and a local tree
  on each. Every branch is delayed to one target, the macros to planned early
  offsets.
- In shift mode the ring tree takes `scan_clk` through delay cells ahead of
  its clock mux's test input, so that chain 0 (the ring registers) ends near
  the mean arrival of the other chains. `ring_clk` does not pass them.
- Clock wire is estimated at extraction's values, `make clock-check-cts`
  reads the spread at the clock stage, and `make clock-routes` compares the
  estimate with the routed wires.

Listed weaknesses:

- Sign-off's mutants check passes with one survivor of 30 in its set `all`:
  the output stage's compare of lane 0's receive index against receive 1
  (`rtl/output_stage.sv`, in the logic of `u_output.filling`), inverted. At
  three lanes lane 1 always delivers receive 1 in the same cycle as lane 0
  delivers receive 0, and overwrites what the mutated compare sets, so no
  stimulus can expose it. `make mutant-proof` proves with SymbiYosys that it
  changes no output at three lanes ("Mutant 7: proof of equivalence at three
  lanes"). Sign-off cannot read that proof and still counts the survivor.
- At the release bars, where extra benches do not count, a second mutant
  survives (runs 22 and 23): the `scan_en` term of `test_mode | scan_en` in
  `rtl/core_clocks.sv` stuck at 0. Only the extra bench of the gates' test
  terms kills it. The main testbench holds `scan_en` low, because its
  gate-level runs on the final netlist see the scan flip-flops, which shift
  while `scan_en` is high, and because it may not look inside the design,
  where the gates are. The mutant changes the gates only while `scan_en` is
  high and `test_mode` low. The check passes at both bars.
- At the release bars sign-off's DRC leaves out the kit's extra rules (a
  release of over 10,000 cells). The ordinary run includes them and passes.
- The flow's first three repair rounds and its stage reports timed the fast
  corner on a SPEF with 0.786 of the nominal wire capacitance, where sign-off
  reads 0.88, because the flow's second `adjust_rc` assumed that the first
  one's scaling stays applied. The fourth and fifth rounds, the views and
  sign-off read their own extraction, so run 23's sign-off figures are not
  affected. The flow has since been corrected (each corner's factor now
  scales the extraction itself), which changes the first three rounds.
  Trial 23b ran the corrected rounds on run 23's routed database, and
  sign-off's slack, clocks and electrical checks passed with setup +0.082 ns
  and hold +0.118 ns. It has not yet been built from a clean checkout.
- Activ fill goes only in the ring between the rows and the die edge and in
  the macro halos, since the rows leave no room under the kit's keep-outs,
  and Activ reaches 35.53% against the 35% minimum.
- `make current-check` bounds every routed signal net's average current by
  its charge at 115.2 MHz (activity 1 on clock nets, 0.5 on data nets, the
  larger of the slow and fast extraction at 1.32 V) and compares it with the
  kit's average limit for its narrowest wire and fewest-cut via. On run 23's
  block every net passes, the worst at 0.286 of its limit
  (`clock_spine_row_2_net`, a spine net at minimum width on Metal4). The
  kit's LEF gives no RMS or peak limit, so neither is checked, and the check
  is not part of `make signoff`.
- Sign-off's equivalence check is not a full proof on either block: 347 of
  about 21,400 compare points (lane product registers such as
  `u_lane[0].unit.product_ii[10]`) rest on 20,000 random cycles (runs 28
  and 29).
- ECO 1's patch copies the cones of 23 changed registers, 8 of which change
  only in the structure of the patched synthesis, not in function. The
  random simulation in `eco/derive_patch.py` that compares cones is weak;
  sign-off's equivalence check is what proves the patched block.
- ECO 1's first round repairs on placement estimates for the new nets before
  they are routed; rounds two and three time sign-off's extraction.
- In ECO 1's bench, the ring test holds receive antenna 0 during part of its
  traffic, and the second case of `hold_ring_reset` accepts either block 13
  or block 14 as the first one after the hold.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 8.680 ns (115.2 MHz) | sign-off setup WNS +0.055 ns at slow, every corner and mode passes | run 23 sign-off |
| Hold, slow and fast corner | no negative slack | sign-off hold WNS +0.115 ns at fast, every corner and mode passes; removal and recovery pass | run 23 sign-off |
| Bin interval | 24 cycles or fewer | 24 at 3 lanes, 24 at 4 and 5 lanes | run 23 `bench`; `make variants` |
| Transmit bin to estimate | 16 cycles or fewer | 15 at 3 lanes | run 23 `bench` |
| Starting utilization | 53% | 53.42% | `make utilization-check` on run 23 |
| Outline | die area at most 3,123,327 um2 | 2091.84 x 1493.10 um, 3,123,326 um2 | run 23 `goals` |
| Core insertion delay | 2.7 ns or less | 2.524 ns latest at slow (`gain_exponent[26]`), 1.177 ns at fast | `make clock-check` on run 23 |
| Skew outside scheduled offsets | 0.6 ns or less | 0.414 ns slow, 0.228 ns fast | `make clock-check` on run 23 |
| Scheduled offsets | within 150 ps of plan | every macro group and register group within 0.068 ns of plan, every macro within 0.066 ns (`u_history_1.macro`), at both corners | `make clock-check` on run 23 |
| Hold buffers | under 8% of cell area | 2.83% (1,747 hold cells, 28,510 um2 of 1,007,643 um2) | `make hold-buffer-check` on run 23 |
| Muted power | 15% of full load or less | 2.2% (1.185 mW against 54.537 mW) with the ungated spine. Zero-delay gate-level activity of the testbench's muted and sustained windows, typical corner and sign-off typical parasitics | `make mute-power-check` on run 23 |
| Static IR drop | 2% per rail | 0.12% (1.40 mV) on the worse rail; total power 79.60 mW, of it clock network 28.27 mW and macros 25.01 mW | sign-off `ir` and `power` on run 23 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss; clock-pin slew at typ 142.7 ps (limit 150 ps); port-register skew 0.199 ns on `core_clk` (limit 0.5 ns) and 0.267 ns on `scan_clk` in shift mode (limit 1.2 ns) | run 23 sign-off |
| Routing | clean | no global-route overflow, 0 detailed-routing violations after routing and after each of the five repair rounds; sign-off routing, antenna and LVS pass | run 23 sign-off |
| DRC | clean | the kit's deck with its extra rules passes sign-off; the kit's density deck, which sign-off leaves out, passes every rule but TopMetal2's, which are the chip's (Activ 35.53%, Metal1 to Metal5 36.9% to 45.7%) | sign-off `drc` and `make density-check` on run 23 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passing; with the release bars, 30 | run 23 `make signoff` at 210a2cc |

## Release

### Release 1.1

Release 1.1 is commit 412c936, which records run 23. It contains the RTL,
testbench, constraints, flow and sign-off configuration from which `make
signoff` rebuilds the routed block, its GDS and the hand-off views of `make
views`, as in 1.0. None of the built files is committed. The skew plan's
routed arrivals and the integration notes' clock, IR and fill figures come
from run 23.

The release build is run 23: a clean checkout of 210a2cc with an empty build
folder, built and signed off by one `make signoff SIGNOFF_RECORD=--record`
in 2 h 26 min (synthesis 1 minute, placement 2, clock tree 4, routing 23,
three repair rounds 29, fourth round 8, fifth round 14, fill, GDS and Activ
fill 7, views 6, sign-off 36, own checks 16), with routing and the repair
rounds on 12 threads and a second build running beside it. The release
commit changes documents, run records, `signoff/pending`,
`runs/signoff.csv` and the layout picture from 210a2cc, and no build input.
The sign-off verdict is `SIGNOFF PASS tralee_ics: 29 passed`, and `SIGNOFF
PASS tralee_ics: 30 passed` at the release bars. Every own check passes and
`signoff/pending` is empty.

Changes from 1.0:

- `core_clk` is distributed by region from a spine, with copies of the mute
  gates in each region, which brought skew outside scheduled offsets from
  1.162 ns to 0.414 ns at slow and insertion delay from 2.781 ns to 2.524 ns.
- Two repair rounds time sign-off's own extraction: the fourth repairs
  hold, slew and port-register skew and brings each macro back to its
  clock offset, and the fifth times the filled block with setup and hold
  margins.
- In shift mode the ring tree takes `scan_clk` through delay cells, so that
  chain 0 ends near the other chains' mean arrival.
- Metal1 to Metal5 are filled with the block's own rules and Activ is filled
  at stream-out, so the kit's density deck passes on every layer but
  TopMetal2, which is the chip's.
- The items open at 1.0 (hold at fast, port-register skew, clock-pin slew
  and data slew, insertion delay and skew) are closed.

The weaknesses listed under Status stand at 1.1.

### Release 1.0

Release 1.0 is commit 6e7b6c6. It contains the RTL, testbench, constraints,
flow and sign-off configuration from which `make signoff` rebuilds the
routed block, its GDS and the hand-off views of `make views` (LEF abstract,
Liberty of both modes at three corners, netlists with and without supplies,
SPEF at three corners and the SDC of both modes), together with the skew
plan's routed arrivals and the integration notes, both from run 15 at the
release. None of the built files is committed.

The release build is run 15: a clean checkout of b702fdd with an empty build
folder built every stage (synthesis 2 minutes, floorplan and placement 7,
clock tree 5, routing 77, three repair rounds 97, fill and GDS 4, views 14,
on eight threads with trials running beside it), and `make signoff
SIGNOFF_RECORD=--record` then ran the sign-off and the own checks at
bcc4010, whose changes from b702fdd are the pending list and run records
only. The release commit is the one that records the run; from b702fdd it changes
documents, run records, `signoff/pending` and `runs/signoff.csv` and no
build input. The sign-off verdict is SIGNOFF OPEN, so the block is released
not signed off, with these items open in `signoff/pending`:

| Item | Figure |
|---|---|
| `tralee_ics:slack` | hold -0.019 ns at fast in func (five `tx_data` inputs), -0.059 ns in shift (`scan_in[1]`) |
| `tralee_ics:clocks` | port-register skew 0.685 ns at slow and 0.568 ns at typ against 0.5 ns; clock-pin slew 222.87 ps at typ on 3 pins against 150 ps |
| `tralee_ics:electrical` | slew 2.566 ns against 2.507 ns at slow on 4 data pins |
| `clock_insertion` (own check) | insertion delay 2.781 ns at slow against 2.7 ns |
| `clock_skew` (own check) | skew outside offsets 1.162 ns at slow and 0.694 ns at fast against 0.6 ns; standing after three attempts |

## Use

The tools are those installed on the project's build machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow platform
in `$FLOW_HOME`. Sign-off is the installed `signoff` command, configured in
`signoff/tralee_ics.toml`; only its `SIGNOFF PASS` counts as signed off.

The test command, as CI runs it:

    bash .ci/run

which installs pytest and runs `make ci`: the reference model's tests, the
Activ fill step's tests on small layouts, the schedule check, `signoff run
--only lock,design,bench`, the lane variants, coverage and mutants, the
mutant proof and its fault run, the flow through global placement with its
floorplan and scan checks, and `signoff run --early` on the placed database.

ECO 1's scripts and patches (`eco/`, `signoff/tralee_ics_eco1.toml`,
`signoff/tralee_ics_eco1_except.toml` and the ECO 1 plan) built the hold bits
into the frozen block's routed database. The block is now laid out with the
hold bits from the RTL, so they are outside the build and CI. They run at
commit 0a7b68c, whose `make signoff` builds the frozen design and ECO 1.

| Command | Result |
|---|---|
| `make bench` | the testbench on the RTL |
| `make synth`, `make place` | synthesized netlist and placed database in `build/tralee_ics/` |
| `make route`, `make eco` | routed database, and the same after three repair rounds, each on the previous one's extracted wires |
| `make eco-signoff` | a fourth repair round timed on sign-off's extraction of the third round's database (`signoff run --only parasitics`) |
| `make eco-close` | a fifth round timed on sign-off's extraction of the fourth round's database, filled, for slew and hold |
| `make final` | filled database, GDS with Activ fill added after stream-out, and a picture of the routed block |
| `make views` | hand-off views in `build/tralee_ics/views/`: GDS, LEF, Liberty of func and shift at slow, typ and fast, netlists with and without supplies, SPEF at three corners and the SDC of both modes, each read back by OpenROAD or KLayout |
| `make views-check-fault` | shows that the view check rejects an empty LEF |
| `make density-check` | the kit's density deck on the final GDS (about 10 minutes), which sign-off leaves out; TopMetal2's rules are left to the chip |
| `make activ-fill-test` | the flow's Activ fill step on small layouts, three of them bad inputs it must reject |
| `make current-check` | every routed signal net's average current, bounded by its charge at 115.2 MHz, against the kit's wire and via limits; `make current-check-fault` shows it failing on limits a hundred times tighter |
| `make clock-check-cts` | the skew plan's limits read on the clock stage's own estimate |
| `make clock-routes` | the clock stage's estimate of every `core_clk` net against its routed wires and extraction: lengths, layers, detours, RC per layer and the causes of growth in skew |
| `make mutant-proof` | the proof that the mutants check's survivor changes no output at three lanes, and `make mutant-proof-fault` shows it failing on a mutant that differs and on a time limit |
| `make signoff` | every stage from a clean checkout, the whole sign-off (`signoff/tralee_ics.toml`) and the project's own checks on the final block |

`build/` is scratch and is never committed.
