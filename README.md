# Tralee-ICS

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. For every 64-point bin it multiplies two partitions of
a 4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sends the leakage estimate to the IFFT, and adapts the matrix
by normalized LMS when the error spectra return. It is one flat block in IHP
SG13G2 at 115.2 MHz (8.680 ns), with three multiply-accumulate lanes, about
45,000 logic cells and eight single-port SRAM macros.

![Final block of run 21, the clean-checkout build of a4c76dd with the regional clock distribution](doc/images/final.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port and register interface (`doc/interface.rst`), the design review
(`doc/design_review.rst`), the skew plan (`doc/skew_plan.rst`) and the
integration notes (`doc/integration.rst`). Flow runs are recorded in `runs/`.

## Status

The block is not signed off. Run 21, a clean-checkout build of a4c76dd
with an empty build folder (`make signoff SIGNOFF_RECORD=--record`, 3 h 42 min),
gave `SIGNOFF FAIL tralee_ics (not signed off): 28 passed; failed: clocks`.
One item missed: the port-register skew of `scan_clk` in shift mode at the
slow corner, 1.288 ns against 1.2 ns. Chain 0's end register is on the ring
tree (0.940 ns) and the other chain ends are on the core tree (mean 2.228 ns,
up from 2.071 ns with the previous tree). The fix, a delay ahead of the ring
clock mux's scan input, has not been built. The item is in `signoff/pending`
(see "Run 21: clean-checkout build of the regional clock distribution").
Release 1.1 has not been made, since its build did not give SIGNOFF PASS.

Every own check passed on run 21. The skew target is met by the regional
clock distribution, the fourth attempt: `make clock-check` reads skew
outside scheduled offsets of 0.344 ns at slow and 0.185 ns at fast (limit
0.6 ns), insertion delay 2.399 ns (limit 2.7 ns), and every macro and group
within 0.107 ns of its planned offset. Run 18, on the previous tree, missed
it at 1.002 ns.

The regional distribution:

- A trunk inverter beside the clock mux drives a spine of `sg13g2_inv_16`
  250 um east of the middle macros, whose horizontal level runs on Metal5 to
  the 16 regions. The region rows end at the macro rows, so no vertical clock
  wire crosses a macro.
- Each region has a copy of the mute gate for each enable found there, with
  branch buffers for gate copies, registers and each macro, and a local tree
  on each. Every branch is delayed to one target, the macros to planned early
  offsets.
- Clock wire is estimated at extraction's values, and `make clock-check-cts`
  reads the spread at the clock stage. Trials 19a to 19k and runs 19 and 20
  are recorded in `runs/`.

Listed weaknesses:

- Sign-off's mutants check passes with one survivor of 30 in its set `all`:
  the output stage's compare of lane 0's receive index against receive 1
  (`rtl/output_stage.sv`, in the logic of `u_output.filling`), inverted. At
  three lanes lane 1 always delivers receive 1 in the same cycle as lane 0
  delivers receive 0, and overwrites what the mutated compare sets, so no
  stimulus can expose it. `make mutant-proof` proves with SymbiYosys that it
  changes no output at three lanes ("Mutant 7: proof of equivalence at three
  lanes"). Sign-off cannot read that proof and still counts the survivor.
- The spine's nets run at minimum width and carry the largest clock currents
  (about 3.7 mA peak). Nothing in the flow or in sign-off checks current
  density on signal wires.
- Sign-off's DRC notes that density was not checked (run 21).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 8.680 ns (115.2 MHz) | sign-off setup WNS +0.023 ns at slow, every corner and mode passes | run 21 sign-off |
| Hold, slow and fast corner | no negative slack | sign-off hold WNS +0.145 ns at fast, every corner and mode passes; removal and recovery pass | run 21 sign-off |
| Bin interval | 24 cycles or fewer | 24 at 3 lanes, 24 at 4 and 5 lanes | run 21 `bench`; `make variants` |
| Transmit bin to estimate | 16 cycles or fewer | 15 at 3 lanes | run 21 `bench` |
| Starting utilization | 53% | 53.42% | `make utilization-check` on run 21 |
| Outline | die area at most 3,123,327 um2 | 2091.84 x 1493.10 um, 3,123,326 um2 | run 21 `goals` |
| Core insertion delay | 2.7 ns or less | 2.399 ns latest at slow (`u_normalization.gain_out_q[5]`), 1.109 ns at fast | `make clock-check` on run 21 |
| Skew outside scheduled offsets | 0.6 ns or less | 0.344 ns slow, 0.185 ns fast (run 18's tree: 1.002 ns slow, missed) | `make clock-check` on run 21 |
| Scheduled offsets | within 150 ps of plan | every macro and group within 0.107 ns at both corners | `make clock-check` on run 21 |
| Hold buffers | under 8% of cell area | 2.86% (1,765 hold cells, 28,804 um2 of 1,008,268 um2) | `make hold-buffer-check` on run 21 |
| Muted power | 15% of full load or less | 2.1% (1.153 mW against 54.501 mW) with the ungated spine. Zero-delay gate-level activity of the testbench's muted and sustained windows, typical corner and sign-off typical parasitics | `make mute-power-check` on run 21 |
| Static IR drop | 2% per rail | 0.13% (1.52 mV) on the worse rail; total power 79.56 mW, of it clock network 28.24 mW and macros 25.01 mW | sign-off `ir` and `power` on run 21 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss; clock-pin slew at typ 136.5 ps (limit 150 ps); port-register skew 0.143 ns on `core_clk` (limit 0.5 ns); `scan_clk` port-register skew in shift mode 1.288 ns at slow against 1.2 ns (missed, pending) | run 21 sign-off |
| Routing | clean | no global-route overflow, 0 detailed-routing violations after each of the five repair rounds; sign-off routing, antenna and LVS pass | run 21 sign-off |
| DRC | clean | the kit's deck with its extra rules passes; sign-off notes that density was not checked | sign-off `drc` on run 21 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 checks passing, `clocks` failing on the shift-mode port skew above (run 18, previous tree: SIGNOFF PASS) | run 21 `make signoff` at a4c76dd |

## Release

Release 1.0 is commit 6e7b6c6. It contains the RTL, testbench, constraints,
flow and sign-off configuration from which `make signoff` rebuilds the
routed block, its GDS and the hand-off views of `make views` (LEF abstract,
Liberty of both modes at three corners, netlists with and without supplies,
SPEF at three corners and the SDC of both modes), together with the skew
plan's routed arrivals and the integration notes, both from run 15 at the
release. None of the built files is committed. Since the release, two further repair
rounds have been added to the flow and the clock tree has been rebuilt as a
distribution by region. The integration notes give run 18's figures, and the
skew plan's routed arrivals run 21's. The clean-checkout build for release
1.1 (run 21) gave SIGNOFF FAIL on one item, so 1.1 has not been made.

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
schedule check, `signoff run --only lock,design,bench`, the lane variants,
coverage and mutants, the mutant proof and its fault run, the flow through
global placement with its floorplan
and scan checks, and `signoff run --early` on the placed database.

| Command | Result |
|---|---|
| `make bench` | the testbench on the RTL |
| `make synth`, `make place` | synthesized netlist and placed database in `build/tralee_ics/` |
| `make route`, `make eco` | routed database, and the same after three repair rounds, each on the previous one's extracted wires |
| `make eco-signoff` | a fourth repair round timed on sign-off's extraction of the third round's database (`signoff run --only parasitics`) |
| `make eco-close` | a fifth round timed on sign-off's extraction of the fourth round's database, filled, for slew and hold |
| `make final` | filled database, GDS and a picture of the routed block |
| `make views` | hand-off views in `build/tralee_ics/views/`: GDS, LEF, Liberty of func and shift at slow, typ and fast, netlists with and without supplies, SPEF at three corners and the SDC of both modes, each read back by OpenROAD or KLayout |
| `make views-check-fault` | shows that the view check rejects an empty LEF |
| `make clock-check-cts` | the skew plan's limits read on the clock stage's own estimate |
| `make clock-routes` | the clock stage's estimate of every `core_clk` net against its routed wires and extraction: lengths, layers, detours, RC per layer and the causes of growth in skew |
| `make mutant-proof` | the proof that the mutants check's survivor changes no output at three lanes, and `make mutant-proof-fault` shows it failing on a mutant that differs and on a time limit |
| `make signoff` | every stage from a clean checkout, the whole sign-off and the project's own checks |

`build/` is scratch and is never committed.
