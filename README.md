# Tralee-ICS

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. For every 64-point bin it multiplies two partitions of
a 4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sends the leakage estimate to the IFFT, and adapts the matrix
by normalized LMS when the error spectra return. It is one flat block in IHP
SG13G2 at 115.2 MHz (8.680 ns), with three multiply-accumulate lanes, about
45,000 logic cells and eight single-port SRAM macros.

![Routed block, run 14](doc/images/final.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port and register interface (`doc/interface.rst`), the design review
(`doc/design_review.rst`), the skew plan (`doc/skew_plan.rst`) and the
integration notes (`doc/integration.rst`). Flow runs are recorded in `runs/`.

## Status

The block is not signed off. A whole `signoff` run on run 14's final
database (commit 147f10f's flow, after both repair rounds, with fill and GDS)
ended SIGNOFF FAIL: 25 checks pass, slack, clocks and electrical are open
with each miss in `signoff/pending`, and two checks fail. Antenna failed on
one net that the repair stage's antenna rounds left (ratio 466.51 against 200
on Metal3), which the stage reported and did not stop on. Record failed
because the run was made without `--record` and its main figures moved from
run 13's, which `runs/signoff.csv` still holds (cell area +5%, power 81.3
against 69.9 mW, wire length +3%). The passing checks are lock, design, size,
structure, placement, grid, equiv, bench, parasitics, crossings, corners,
coverage, constrained, exceptions, sdc, routing, macros, power, gatesim, ir,
mutants, lvs, rtl, drc (93 minutes) and goals. Frozen, rebuilt, levels and
faults have nothing to judge.
The project's own checks on the same database pass except `make clock-check`,
whose slow-corner skew misses (reset-x, utilization, scan shift on the placed
and final netlists, hold buffers, muted power pass).

Run 14 is recorded in the run record "Run 14: gate copies of six, repair in
two rounds" (in `runs/`). It was started as
the release run, a clean-checkout `make signoff` of 9232ae7, which stopped in
the repair stage's second round (RSZ-0074); the committed fix (147f10f) was
then run on the same databases, stage by stage. Bench figures come from the
same sign-off run's `bench` check. Commit c9a6026 also splits clock buffers
with more than eight group buffers, which fixes run 14's fanout misses at the
clock stage and has not been routed. The repair stage now ends with a third
round that routes antenna failures again, mends the clock's fanout and leaf
slew and repairs hold to 0.12 ns. Tried on run 14's repaired database (trial
14c in the record), a sign-off run of the timing, antenna, routing and LVS
checks alone found no slack, fanout or antenna miss and 3 clock pins over the
slew limit at typ; its whole sign-off has not been run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 8.680 ns (115.2 MHz) | sign-off setup WNS +0.050 ns at slow, every corner and mode passes (run 13: -0.094 ns, run 9: -1.045 ns) | run 14, 147f10f |
| Hold, slow and fast corner | no negative slack | hold -0.035 ns at fast on one pin, `bank_address[34]` to `u_bank_3.macro/A_ADDR[7]`, in both modes; removal and recovery pass | run 14, 147f10f; **missed** |
| Bin interval | 24 cycles or fewer | 24 at 3, 4 and 5 lanes | run 14 `bench`; `make variants` |
| Transmit bin to estimate | 16 cycles or fewer | 15 at 3 lanes | run 14 `bench` |
| Starting utilization | 53% | 53.42% | `make utilization-check` on run 14 |
| Outline | die area at most 3,123,327 um2 | 2091.84 x 1493.10 um, 3,123,326 um2 | run 14 `goals` |
| Core insertion delay | 2.7 ns or less | 2.600 ns latest at slow (`init_address[4]`), 1.294 ns at fast; mean flip-flop arrival 1.900 ns | `make clock-check` on run 14 |
| Skew outside scheduled offsets | 0.6 ns or less | 0.999 ns slow, 0.535 ns fast (`u_output.write_index` to `init_address[4]`) | `make clock-check` on run 14; **missed** at slow |
| Scheduled offsets | within 150 ps of plan | every group within 0.06 ns at both corners | `make clock-check` on run 14 |
| Hold buffers | under 8% of cell area | 2.34% (1,437 hold cells, 23,466 um2) | `make hold-buffer-check` on run 14 |
| Muted power | 15% of full load or less | 1.1% (0.646 mW against 56.243 mW, gate-level activity, sign-off parasitics) | `make mute-power-check` on run 14 |
| Static IR drop | 2% per rail | 0.13% on VDD (1.54 mV), 0.12% on VSS (1.48 mV); total power 81.3 mW (clock network 29.9 mW, macros 25.0 mW) | sign-off `ir` and `power` on run 14 |
| Slew, capacitance, fanout | Liberty and SDC limits | no slew or capacitance miss; fanout 12 to 15 on three clock tree buffers; clock-pin slew over 150 ps at typ on 10 of 6,351 pins (worst 233 ps) | run 14; **missed** |
| Routing | clean | no global-route overflow, 0 detailed-routing violations, sign-off routing and LVS pass; antenna fails on one net | run 14; **missed** |
| DRC | clean | the kit's deck with its extra rules passes | sign-off `drc` on run 14 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: antenna and record fail; slack, clocks and electrical open, each listed in `signoff/pending` | run 14 |

## Release

Release 1.0 has not been made. It is to be tagged `v1.0` on the commit whose
clean checkout, with an empty build folder, gives the recorded `make signoff`
run. The one such attempt, of 9232ae7 (run 14), stopped after about two hours
in the repair stage's second round (RSZ-0074, fixed in 147f10f), so no
release run exists yet. A clean `make signoff` takes about three and a half
hours on eight threads (routing 72 minutes, the two repair rounds about 50,
sign-off about 85). What a release would contain is built by `make`: the GDS
and the hand-off views of `make views` (LEF abstract, Liberty of both modes
at three corners, netlists with and without supplies, SPEF and SDC), the
integration notes, and the items that stay open in `signoff/pending` with
their figures. The views and the integration notes' figures were last built
from run 13; run 14 was not taken through `make views`.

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
| `make final` | filled database, GDS and a picture of the routed block |
| `make views` | hand-off views in `build/tralee_ics/views/`: GDS, LEF, Liberty of func and shift at slow, typ and fast, netlists with and without supplies, SPEF at three corners and the SDC of both modes, each read back by OpenROAD or KLayout |
| `make views-check-fault` | shows that the view check rejects an empty LEF |
| `make signoff` | every stage from a clean checkout, the whole sign-off and the project's own checks |

`build/` is scratch and is never committed.
