# Tralee-ICS

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. For every 64-point bin it multiplies two partitions of
a 4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sends the leakage estimate to the IFFT, and adapts the matrix
by normalized LMS when the error spectra return. It is one flat block in IHP
SG13G2 at 115.2 MHz (8.680 ns), with three multiply-accumulate lanes, about
46,000 logic cells and eight single-port SRAM macros.

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port and register interface (`doc/interface.rst`), the design review
(`doc/design_review.rst`), the skew plan (`doc/skew_plan.rst`) and the
integration notes (`doc/integration.rst`). Flow runs are recorded in `runs/`.

## Status

Release 1.2 is signed off. Run 30, a clean checkout with an empty build
folder, moved from 9a47c67 to 839ed30 during the third repair round (see
Release 1.2), gave `SIGNOFF PASS tralee_ics: 29 passed`,
from one `make signoff SIGNOFF_RECORD=--record` in 2 h 43 min, and the
same build judged with the release bars (`signoff run ... --release`) gave `SIGNOFF PASS tralee_ics: 30 passed`. Every own check of `make signoff` passed,
and `signoff/pending` is empty. The run is recorded in "Run 30: release
build 1.2".

Since release 1.2 the sign-off configuration's reasons for two qualified
crossings (the ring's request words and the core end's snapshot) state the
repeated capture after a core reset. The change is text only, but the
configuration is an input of the `eco_signoff` and `eco_close` stages, so
run 31 rebuilt the block from a clean checkout with empty build and home
folders: `SIGNOFF PASS tralee_ics: 30 passed` (the `record` check passing
against run 30's record), every own check of `make signoff` passing, and
every sign-off figure and the layout picture equal to run 30's. It is
recorded in "Run 31: rebuild after the crossing reasons changed".

Release 1.2's block breaks the kit's antenna rule on nets at the SRAM
macros, which sign-off's antenna check passes (see Listed weaknesses). The
flow now places a diode beside every macro signal pin and near every gate on
an input port's net, and `make antenna-check` runs a strict copy of the kit's
antenna deck on the final GDS. The fourth and fifth repair rounds now bring
planned register clock leaves back to the skew plan from both sides, at both
corners. Run 33, a clean checkout of 56b87e9 with empty build and home
folders, built by one `make signoff SIGNOFF_RECORD=--record`, gave
`SIGNOFF PASS tralee_ics: 28 passed` (`lock` has nothing to compare
outside the project's folder, and passes inside it), and every own check of
`make signoff` passed:
the strict antenna deck finds no gate over the limit, and every planned
clock pin is within 0.15 ns of its plan at both corners. `signoff/pending`
holds only the `tool:` row for sign-off's antenna check. The run is recorded
in "Run 33: late register leaves and input port diodes". Trial 33a, on run
32's rounds, is recorded in "Trial 33a: late register leaves and input port
diodes on run 32's rounds".

![Final block of run 33](doc/images/final.png)

Release 1.2 lays out the adaptation hold bits (`HOLD_RX0` to `HOLD_RX3` of
`CONTROL`) from the RTL, with two mends:

- The error stage holds `err_ready` low until the expected error bin has
  opened (the cycle after transmit bin k of block m-1 is accepted), so an
  error bin of block m+4 can no longer reach an empty entry and be applied
  in the slot of block m+3 as block m's. The testbench's `tag_alias` fails
  on the RTL before the mend (20 errors, the first "error bin 1 of block 9
  taken in bin 4 of block 7") and passes after it.
- The ring's core end keeps its acknowledge and request synchronizer out of
  the core reset, so a core reset never captures an acknowledged read
  again, and the snapshot holds while the ring node may sample it. The
  bound checker of `core_reset_read` fails on the RTL before the mend
  ("ring snapshot changed to 0x0000 ... while the ring node copies it",
  `signoff run --only coverage`) and passes after it.

`make clock-check` now judges every clock pin of every planned group of the
skew plan on its own, and the repair rounds correct clock leaves whose
planned register pins routing left off their plan. Trial 30a, the RTL with the hold
bits before these changes, had ten read register pins 0.153 ns early at
slow ("Trials 30a and 30b: the folded RTL, and early register leaves").

The hold bits were first built as ECO 1 on the frozen block of release 1.1
(runs 25 to 29); those scripts now stand outside the build (see Use).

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
- The fourth repair round brings each macro back to its planned offset. The
  fourth and the fifth round delay each clock leaf whose planned register
  pins average more than 0.10 ns early, and feed the planned pins of a leaf
  whose latest one is more than 0.08 ns late from higher up their clock
  path, at either corner (two taps for sixteen read registers and 13 delayed
  leaves in run 33).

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
  survives (runs 22, 23 and 30): the `scan_en` term of `test_mode | scan_en` in
  `rtl/core_clocks.sv` stuck at 0. Only the extra bench of the gates' test
  terms kills it. The main testbench holds `scan_en` low, because its
  gate-level runs on the final netlist see the scan flip-flops, which shift
  while `scan_en` is high, and because it may not look inside the design,
  where the gates are. The mutant changes the gates only while `scan_en` is
  high and `test_mode` low. The check passes at both bars.
- At the release bars sign-off's DRC leaves out the kit's extra rules (a
  release of over 10,000 cells). The ordinary run includes them and passes.
- Activ fill goes only in the ring between the rows and the die edge and in
  the macro halos, since the rows leave no room under the kit's keep-outs,
  and Activ reaches 35.63% against the 35% minimum (run 33).
- `make current-check` is not part of `make signoff`. Its script, run on run
  30's final block with sign-off's extraction, passed every routed signal net,
  the worst at 0.255 of its limit (`clock_spine_row_2_net`). It bounds each
  net's average current by its charge at 115.2 MHz against the kit's average
  limit for its narrowest wire and fewest-cut via. The kit's LEF gives no RMS
  or peak limit, so neither is checked.
- Sign-off's RTL comparison is not a full proof: 347 of 21,428 compare points (lane product registers such as
  `u_lane[0].unit.product_ii[10]`) rest on 20,000 random cycles (runs 30, 32 and 33).
- `core_reset_read` shows the old snapshot fault only through its bound
  checker, which runs in sign-off's extra bench (coverage and mutants). At
  the ports, zero-delay simulation gives only the old value or zero. The
  checker watches read copies only, not settings handshakes, and names
  signals inside the ring node.
- The random case of `tag_alias` does not expose the old aliasing with its
  seed. Its two fixed cases do.
- The error stage's bound checker does not compare the new `opened_next` and
  `opened_first` flags with their direct judgement. `tag_alias` checks the
  outcome at the ports.
- While entry 0 is empty, `err_ready` also waits for bin 0 of the next error
  block to open, since the next bin can carry `err_first` and the port has no
  combinational path from `err_first` to `err_ready`. Normal traffic never
  meets this wait. The opening compares cost about 1,200 logic cells. A
  16-bit compare for the bin 0 opening would be cheaper and was not tried.
- The core end's acknowledge and request synchronizer have no reset. A power-up
  with `core_clk` stopped leaves acknowledge unknown in simulation until the
  clock runs (the testbench and `make reset-x` clock during reset). A core
  reset asserted within a flip-flop's setup window of the edge on which
  acknowledge rises is an ordinary metastability hazard, which no check
  judges.
- The reason given for the request words' crossing assumes that `core_clk`
  runs. If `core_clk` stops on the edge at which the core end's synchronized
  request rises, and a ring reset and a new request follow, the synchronizer
  still reads high when the clock starts again, and the first edge captures
  the words at once. A restart within a flip-flop's setup window of the ring
  node's load of new words could capture a mix of old and new words. No
  check judges this case, and no test stops `core_clk`.
- Sign-off's `antenna` check runs `check_antennas` on the database. It
  passed four nets at the SRAM macros of release 1.2's block that the GDS
  breaks when a diode or driver counts only where it joins the gate on that
  layer or below, and the input port net `err_data[61]` of run 32's block,
  which the kit's unmodified deck fails at 202.7. `make antenna-check`
  stands in. Its run on the full GDS is not part of CI, and took 15 minutes
  on eight threads on run 33's GDS.
- The router decides the metal by which a diode joins its net. Only the GDS
  check shows whether it joins low enough. A diode beside a macro output
  guards the register that placement pulls to that pin, and a gate that
  repair later puts on the output gets a diode of its own within 25 um
  where legalization finds room. Input port gates get theirs on the nearest
  free sites within 80 um, since placement packs the input buffers along the
  west edge (farthest 82.8 um in run 33).
- `make clock-check-fault`'s late-pin case proves the per-pin judgement at
  the slow corner only, and needs an accumulator group with no pin over the
  limit in its baseline. `make clock-check` uses its own extraction, with a
  note, when sign-off's parasitics are older than the database.
- The repair rounds predict a late leaf's new arrival from the delay of the
  buffer levels that its tap skips, and leave out the load that the taps add
  to the net that feeds them. The fifth round's clock changes are timed on
  placement estimates of the nets they touch, and only `make clock-check`
  judges the result.
- In the testbench, the ring test holds receive antenna 0 during part of its
  traffic, and the second case of `hold_ring_reset` accepts either block 13
  or block 14 as the first one after the hold.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 8.680 ns (115.2 MHz) | sign-off setup WNS +0.055 ns at slow (`tx_valid` to the gate input of a clock gate copy), every corner and mode passes | run 33 sign-off |
| Hold, slow and fast corner | no negative slack | sign-off hold WNS +0.130 ns at fast (shift mode; +0.145 ns in func), every corner and mode passes; removal and recovery pass | run 33 sign-off |
| Bin interval | 24 cycles or fewer | 24 at 3 lanes, 24 at 4 and 5 lanes | run 33 `bench`; `make variants` in CI at 56b87e9 |
| Transmit bin to estimate | 16 cycles or fewer | 15 at 3 lanes | run 33 `bench` |
| Starting utilization | 53% | 53.48% | `make utilization-check` on run 33 |
| Outline | die area at most 3,123,327 um2 | 2091.84 x 1493.10 um, 3,123,326 um2 | run 33 `goals` |
| Core insertion delay | 2.7 ns or less | 2.411 ns latest at slow (`gain_q[6]`), 1.121 ns at fast | `make clock-check` on run 33 |
| Skew outside scheduled offsets | 0.6 ns or less | 0.395 ns slow, 0.223 ns fast | `make clock-check` on run 33 |
| Scheduled offsets | within 150 ps of plan | every pin of every planned group within plan at both corners: worst 0.099 ns at slow (`estimate_q[23]`, early) and 0.062 ns at fast; worst macro 0.080 ns (`u_history_1`, slow) | `make clock-check` on run 33 |
| Hold buffers | under 8% of cell area | 2.98% (1,866 hold cells, 30,455 um2 of 1,021,054 um2) | `make hold-buffer-check` on run 33 |
| Muted power | 15% of full load or less | 2.1% (1.168 mW against 54.471 mW) with the ungated spine. Zero-delay gate-level activity of the testbench's muted and sustained windows, typical corner and sign-off typical parasitics | `make mute-power-check` on run 33 |
| Static IR drop | 2% per rail | 0.12% (1.44 mV) on the worse rail; total power 79.54 mW, of it clock network 28.17 mW and macros 25.01 mW | sign-off `ir` and `power` on run 33 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss; clock-pin slew at typ 139.3 ps (limit 150 ps); port-register skew 0.185 ns on `core_clk` (limit 0.5 ns) and 0.179 ns on `scan_clk` in shift mode (limit 1.2 ns) | run 33 sign-off |
| Routing | clean | no global-route overflow, 0 detailed-routing violations after routing and after each of the five repair rounds; sign-off routing, antenna and LVS pass | run 33 sign-off |
| Antennas in the GDS | the kit's cumulative ratio of 200, macros' own metal and gates included | no gate over 200 on the strict copy of the kit's deck | `make antenna-check` on run 33 |
| DRC | clean | the kit's deck with its extra rules passes sign-off; the kit's density deck, which sign-off leaves out, passes every rule but TopMetal2's, which are the chip's (Activ 35.63%, Metal1 to Metal5 36.9% to 45.4%) | sign-off `drc` and `make density-check` on run 33 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passing, `lock` passing in the project's folder; the release bars were not run | run 33 `make signoff` |

## Release

### Release 1.2

Release 1.2 is the commit that records run 30. It contains the RTL,
testbench, constraints, flow and sign-off configuration from which `make
signoff` rebuilds the routed block, its GDS and the hand-off views of `make
views`, as in 1.1. None of the built files is committed. The skew plan's
routed arrivals and the integration notes' clock, IR, fill and scan figures
come from run 30.

The release build is run 30: a clean checkout of 9a47c67 with an empty build
folder and an empty home folder, built and signed off by one `make signoff
SIGNOFF_RECORD=--record` in 2 h 43 min, with routing and the repair rounds on 12
threads. During the third repair round the checkout was moved to 839ed30,
which changes only the testbench and the skew plan's prose, neither an input
of any flow stage, and every stage digest of the build matches 839ed30's
files. The release commit changes documents, run records,
`runs/signoff.csv` and the layout picture from 839ed30, and no other build
input. The sign-off verdict is `SIGNOFF PASS tralee_ics: 29 passed`, and
`SIGNOFF PASS tralee_ics: 30 passed` at the release bars. Every own check passes and
`signoff/pending` is empty.

Changes from 1.1:

- The adaptation hold bits `HOLD_RX0` to `HOLD_RX3` of `CONTROL` are in the
  RTL and laid out with the block. Release 1.1's block had them only as
  ECO 1 on its routed database (runs 25 to 29).
- `err_ready` waits until the expected error bin has opened, so the 2-bit
  block tag of an error entry never aliases, whatever the framing sequence
  (interface, "Normal operation" and "Framing").
- A core reset no longer captures an acknowledged ring request again, so the
  snapshot holds while the ring node samples it, and a core reset during a
  status read is allowed (integration notes, "Resets").
- `make clock-check` judges every clock pin of every planned group, and the
  fourth repair round delays early register leaves.
- The interface states the accept spacing, the latency edges, back-pressure,
  framing, the mute edges and `STATUS.MUTED`, write responses, the ring's
  bound, `BLOCK_COUNT`, when the counters count and the ring reset's
  defaults exactly.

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

The weaknesses listed under Status at 1.1 are recorded in that commit.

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
Activ fill step's tests on small layouts, the GDS antenna check's fault run,
the schedule check, `signoff run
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
| `make antenna-check` | a strict copy of the kit's antenna deck, made at run time, on the final GDS (over half an hour); a gate's metal counts on each layer unless a diode or driver joins it on that layer or below, and the macros' own metal and gates count too. `make antenna-check-fault` shows it rejecting a gate whose driver joins only on Metal5 and passing the same gate with a diode beside it |
| `make activ-fill-test` | the flow's Activ fill step on small layouts, three of them bad inputs it must reject |
| `make current-check` | every routed signal net's average current, bounded by its charge at 115.2 MHz, against the kit's wire and via limits; `make current-check-fault` shows it failing on limits a hundred times tighter |
| `make clock-check-fault` | shows the clock check rejecting a skew plan with one offset moved by 200 ps and a block with one accumulator clock pin behind a delay cell while its group's mean meets the plan |
| `make clock-check-cts` | the skew plan's limits read on the clock stage's own estimate |
| `make clock-routes` | the clock stage's estimate of every `core_clk` net against its routed wires and extraction: lengths, layers, detours, RC per layer and the causes of growth in skew |
| `make mutant-proof` | the proof that the mutants check's survivor changes no output at three lanes, and `make mutant-proof-fault` shows it failing on a mutant that differs and on a time limit |
| `make signoff` | every stage from a clean checkout, the whole sign-off (`signoff/tralee_ics.toml`) and the project's own checks on the final block; the checks that read only the layout run beside sign-off, and `make clock-check` and `make mute-power-check`, which read its extraction, after it |

`build/` is scratch and is never committed.
