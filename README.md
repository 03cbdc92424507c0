# Tralee-ICS

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. For every 64-point bin it multiplies two partitions of
a 4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sends the leakage estimate to the IFFT, and adapts the matrix
by normalized LMS when the error spectra return. It is one flat block in IHP
SG13G2 at 115.2 MHz (8.680 ns), with three multiply-accumulate lanes, about
45,000 logic cells and eight single-port SRAM macros.

![Routed block, run 17, signed off in run 18](doc/images/final.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port and register interface (`doc/interface.rst`), the design review
(`doc/design_review.rst`), the skew plan (`doc/skew_plan.rst`) and the
integration notes (`doc/integration.rst`). Flow runs are recorded in `runs/`.

## Status

The block is not signed off. `make signoff` gives `SIGNOFF PASS
tralee_ics: 29 passed` (run 18, at fb98cef), with every sign-off check
passing, drc, lvs, power and ir included. Of the project's own checks that
it runs afterwards, all pass but `make clock-check`, which misses skew
outside scheduled offsets at the slow corner (1.002 ns against 0.6 ns;
0.536 ns at fast meets). That skew is the one row of `signoff/pending`, a
listed miss standing after three different attempts (run 14's tree from the latency budget, a repair of the routed
tree, and trial 15a's subtree balancing with far loads moved); its cause is
the tree builder's last levels on the die-wide branches, which leave loads
500 to 1,100 um from their buffers.

Run 18 ran in the main build folder, whose stages make found equal by
content to the committed files: run 16's clean rebuild through the third
repair round, then the committed fourth (`make eco-signoff`) and fifth
(`make eco-close`) rounds and the fill. It redid only the views. A build
from an empty folder of the same commit has not been run with sign-off
(about five hours of flow and one and a half of sign-off on eight threads).

The repair rounds after release 1.0 (run 15, SIGNOFF OPEN):

- The fourth (`make eco-signoff`, run 16) is timed on sign-off's own
  extraction: it counts input hold from the fast corner's mean, as sign-off
  does, and feeds the late port registers from higher up their own clock
  paths. Run 16's whole sign-off left one hold miss at fast (-0.029 ns),
  clock-pin slew at typical on three pins and data slew at slow on four.
- The fifth (`make eco-close`, run 17) buffers the data and clock nets whose
  slew is over the limit or near it, and repairs hold to 0.15 ns. Run 18 is
  the whole sign-off on its database.

The records are in `runs/`: "Run 18: the whole sign-off on the fifth-round
database", "Run 17: a fifth repair round for slew and hold", "Run 16: a
fourth repair round on sign-off's extraction", "Run 15: clean-checkout
release build" and "Trials 15a and 15b: balancing the clock tree below the
branches".

Listed weaknesses:

- Sign-off's mutants check passes with one survivor of 30 in its set
  `all`: the output stage's compare of a lane's receive index
  (`rtl/output_stage.sv`, in the logic of `u_output.filling`), inverted.
  The extra bench's output-stage check does not catch it, and no stimulus
  that exposes it at three lanes has been found (run 18).
- Sign-off's DRC notes that density was not checked (run 18).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 8.680 ns (115.2 MHz) | sign-off setup WNS +0.027 ns at slow, every corner and mode passes | run 18 sign-off |
| Hold, slow and fast corner | no negative slack | sign-off hold WNS +0.091 ns, every corner and mode passes (run 16: -0.029 ns at fast on one endpoint); removal and recovery pass | run 18 sign-off |
| Bin interval | 24 cycles or fewer | 24 at 3 lanes, 24 at 4 and 5 lanes | run 15 `bench`; `make variants` |
| Transmit bin to estimate | 16 cycles or fewer | 15 at 3 lanes | run 15 `bench` |
| Starting utilization | 53% | 53.42% | `make utilization-check` on run 15 |
| Outline | die area at most 3,123,327 um2 | 2091.84 x 1493.10 um, 3,123,326 um2 | run 15 `goals` |
| Core insertion delay | 2.7 ns or less | 2.617 ns latest at slow (`slot_parity`), 1.302 ns at fast; mean flip-flop arrival 1.957 ns (run 15: 2.781 ns, missed) | `make clock-check` on run 18 |
| Skew outside scheduled offsets | 0.6 ns or less | 1.002 ns slow, 0.536 ns fast (`u_output.write_index` to `slot_parity`); best attempt 0.888 ns at slow (repair of run 14's routed tree, flow extraction) | `make clock-check` on run 18; **missed** at slow, standing after three attempts |
| Scheduled offsets | within 150 ps of plan | every group within 0.073 ns at both corners | `make clock-check` on run 18 |
| Hold buffers | under 8% of cell area | 4.26% (2,669 hold cells, 43,584 um2 of 1,022,888 um2) | `make hold-buffer-check` on run 18 |
| Muted power | 15% of full load or less | 1.1% (0.649 mW against 56.705 mW, zero-delay gate-level activity of the testbench's muted and sustained windows, typical corner and sign-off typical parasitics) | `make mute-power-check` on run 18 |
| Static IR drop | 2% per rail | 0.13% on VDD (1.59 mV), 0.12% on VSS (1.46 mV); total power 81.77 mW (run 15: 81.7 mW, of it clock network 30.2 mW, macros 25.0 mW) | sign-off `ir` and `power` on run 18 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss; clock-pin slew at typ within 150 ps; port-register skew within 0.5 ns (run 15: 0.685 ns; run 16: 2.566 ns data slew on 4 pins, 234.13 ps clock-pin slew on 3) | run 18 sign-off |
| Routing | clean | no global-route overflow, 0 detailed-routing violations after each of the five repair rounds; sign-off routing, antenna and LVS pass | run 18 sign-off |
| DRC | clean | the kit's deck with its extra rules passes; sign-off notes that density was not checked | sign-off `drc` on run 18 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passing (run 16: SIGNOFF OPEN with slack, clocks and electrical open) | run 18 `make signoff` at fb98cef |

## Release

Release 1.0 is commit 6e7b6c6. It contains the RTL, testbench, constraints,
flow and sign-off configuration from which `make signoff` rebuilds the
routed block, its GDS and the hand-off views of `make views` (LEF abstract,
Liberty of both modes at three corners, netlists with and without supplies,
SPEF at three corners and the SDC of both modes), together with the skew
plan's routed arrivals and the integration notes, both from run 15 at the
release. None of the built files is committed. Since the release, the two
further repair rounds have been added to the flow, and the skew plan's
routed arrivals and the integration notes give run 18's figures.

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
coverage and mutants, the flow through global placement with its floorplan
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
| `make signoff` | every stage from a clean checkout, the whole sign-off and the project's own checks |

`build/` is scratch and is never committed.
