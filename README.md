# Tralee-ICS

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. For every 64-point bin it multiplies two partitions of
a 4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sends the leakage estimate to the IFFT, and adapts the matrix
by normalized LMS when the error spectra return. It is one flat block in IHP
SG13G2 at 115.2 MHz (8.680 ns), with three multiply-accumulate lanes, about
45,000 logic cells and eight single-port SRAM macros.

![Routed block, run 13](doc/images/final.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port and register interface (`doc/interface.rst`), the design review
(`doc/design_review.rst`), the skew plan (`doc/skew_plan.rst`) and the
integration notes (`doc/integration.rst`). Flow runs are recorded in `runs/`.

## Status

The block is not signed off. A whole `signoff` run on run 13's final
database (after the repair stage, with fill and GDS) ended SIGNOFF OPEN: 25
checks pass, and slack, clocks and electrical fail with every miss listed in
`signoff/pending`. The passing checks are design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc (the kit's deck with its extra rules, 81
minutes), lvs, corners, parasitics, sdc, constrained, exceptions and goals.
Lock was not applicable because the run was made from a second work tree
outside the project's folder (the lock passes in every CI run), and frozen,
rebuilt, levels and faults have nothing to judge. Its figures are recorded in
`runs/signoff.csv`. The project's own checks on the same database pass
except `make clock-check` (reset-x, utilization, scan shift on the placed and
final netlists, hold buffers, muted power).

The table gives each target against its latest measurement, with the run
and commit that made it. Run 13 is the flow of commit 72e7870 (the RTL with
the error stage's deadlines judged a cycle ahead, the clock tree from the
centre of the sinks, and repair on the real detours of the routed wires),
recorded in `runs/runs11_13_clock_from_centre.rst`. Bench figures come from
the same run's `bench` check.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 8.680 ns (115.2 MHz) | sign-off setup WNS -0.094 ns at slow (3 endpoints, TNS -0.18 ns), write-data registers of the bank and power macros; run 9 was -1.045 ns | run 13, 72e7870; **missed** |
| Hold, slow and fast corner | no negative slack | removal -0.126 ns at slow on `slot_block[13:15]`, hold -0.059 ns at fast from the `err_first` port | run 13, 72e7870; **missed** |
| Bin interval | 24 cycles or fewer | 24 at 3, 4 and 5 lanes | run 13 `bench`, 72e7870; `make variants` |
| Transmit bin to estimate | 16 cycles or fewer | 15 at 3 lanes | run 13 `bench`, 72e7870 |
| Starting utilization | 53% | 53.42% | `make utilization-check` on run 13 |
| Outline | die area at most 3,123,327 um2 | 2091.84 x 1493.10 um, 3,123,326 um2 | run 13 `goals` |
| Core insertion delay | 2.7 ns or less | 3.971 ns latest at slow (one outlying register, `slot_parity`), mean flip-flop arrival 1.979 ns; 2.235 ns latest at the clock stage of run 14 | `make clock-check` on run 13; run 14 not routed; **missed** |
| Skew outside scheduled offsets | 0.6 ns or less | 2.283 ns slow, 0.877 ns fast, both to `slot_parity` | `make clock-check` on run 13; **missed** |
| Scheduled offsets | within 150 ps of plan | every group within 0.11 ns at both corners, against offsets planned from what the structure gives (macros -0.20 ns, gate-enable registers -0.25 ns at slow) | `make clock-check` on run 13 |
| Hold buffers | under 8% of cell area | 2.56% (1,495 hold cells, 24,413 um2) | `make hold-buffer-check` on run 13 |
| Muted power | 15% of full load or less | 1.1% (0.516 mW against 44.833 mW, gate-level activity, sign-off parasitics) | `make mute-power-check` on run 13 |
| Static IR drop | 2% per rail | 0.13% on VDD (1.55 mV), 0.11% on VSS; total power 69.9 mW | sign-off `ir` and `power` on run 13 |
| Slew, capacitance, fanout | Liberty and SDC limits | no slew or fanout miss (run 9: 89 slew), 2 capacitance misses, `scan_clk` unbuffered, clock-pin slew over 150 ps at typ on 3,659 pins | run 13; **missed** |
| Routing | clean | no global-route overflow, 0 detailed-routing violations, sign-off routing, antenna and LVS pass | run 13 |
| DRC | clean | the kit's deck with its extra rules passes | sign-off `drc` on run 13 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack, clocks and electrical fail, each listed in `signoff/pending` | run 13 |

## Release

Release 1.0 has not been made. It is to be tagged `v1.0` on the commit whose
clean checkout gives the recorded `make signoff` run, and the block has not
yet had such a run: a clean `make signoff` rebuilds every stage, about four
hours on eight threads, and run 13 was built stage by stage from the
committed scripts of 72e7870. What a release would contain is already built
by `make`: the GDS and the hand-off views of `make views` (LEF abstract,
Liberty of both modes at three corners, netlists with and without supplies,
SPEF and SDC), the integration notes, and the items that stay open in
`signoff/pending` with their figures.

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
| `make route`, `make eco` | routed database, and the same after timing repair on its extracted wires |
| `make final` | filled database, GDS and a picture of the routed block |
| `make views` | hand-off views in `build/tralee_ics/views/`: GDS, LEF, Liberty of func and shift at slow, typ and fast, netlists with and without supplies, SPEF at three corners and the SDC of both modes, each read back by OpenROAD or KLayout |
| `make views-check-fault` | shows that the view check rejects an empty LEF |
| `make signoff` | every stage from a clean checkout, the whole sign-off and the project's own checks |

`build/` is scratch and is never committed.
