# Tralee-ICS

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. For every 64-point bin it multiplies two partitions of
a 4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sends the leakage estimate to the IFFT, and adapts the matrix
by normalized LMS when the error spectra return. It is one flat block in IHP
SG13G2 at 115.2 MHz (8.680 ns), with three multiply-accumulate lanes, about
44,000 logic cells and eight single-port SRAM macros.

![Routed block, run 9](doc/images/final.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port and register interface (`doc/interface.rst`), the design review
(`doc/design_review.rst`), the skew plan (`doc/skew_plan.rst`) and the
integration notes (`doc/integration.rst`). Flow runs are recorded in `runs/`.

## Status

The block is not signed off. A whole `signoff` run was started on run 9's
routed block before its repair stage (`build/run9r`, the route stage's
database with fill and GDS added). Lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, lvs, corners, parasitics, sdc, constrained and exceptions
pass. Slack, electrical and clocks fail, each listed in `signoff/pending`.
Power and ir stopped on a fault of the configuration (the workload was named
without its seed) and pass on the same database when run again with the
corrected name. The kit's DRC deck with its extra rules passes (drc, 80
minutes). The run ended SIGNOFF FAIL, on power and ir, and its figures are
in `runs/signoff.csv` (power and ir figures missing). Run 9's final database, after
the repair stage, was judged with `signoff run --only timing,layout`. The
table gives each target against the latest measurement, with the run that
made it (runs are recorded in `runs/`, bench figures come from `signoff run
--only design,bench` on the commit named).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 8.680 ns (115.2 MHz) | sign-off setup WNS -1.818 ns at slow before repair; -1.045 ns after the repair stage (12 endpoints, TNS -2.92 ns); worst path a clock-gate enable (`u_error_stage.bin` to `_151211_/GATE`) | run 9; **missed** |
| Hold, slow and fast corner | no negative slack | sign-off -0.067 ns slow, -0.060 ns fast before repair; -0.038 ns fast after it (one endpoint), met at slow | run 9 |
| Bin interval | 24 cycles or fewer | 24 at 3, 4 and 5 lanes | bench `test=saturated`, b332c2b |
| Transmit bin to estimate | 16 cycles or fewer | 15 at 3 lanes, 11 at 4 and 5 | bench, b332c2b |
| Starting utilization | 53% | 53.05% | `make utilization-check`, CI run of b332c2b |
| Core insertion delay | 2.7 ns or less | 3.11 ns latest late arrival at slow, mean 2.55 ns; **missed** after three tree builds | `make clock-check` on run 9 before repair |
| Skew outside scheduled offsets | 0.6 ns or less | 0.73 ns slow, 0.49 ns fast; **missed** at slow | `make clock-check` on run 9 before repair |
| Scheduled offsets | within 150 ps of plan | coefficient banks +0.153 ns, gate-enable registers -0.304 ns at slow; **missed** | `make clock-check` on run 9 before repair |
| Hold buffers | under 8% of cell area | 2.28% (1,349 hold cells, 21,931 um2) | `make hold-buffer-check` on run 9 before repair |
| Muted power | 15% of full load or less | 1.0% (0.459 mW against 44.461 mW, gate-level activity, sign-off parasitics) | `make mute-power-check` on run 9 before repair |
| Static IR drop | 2% per rail | 0.21% (2.57 mV), total power 69.5 mW | sign-off `ir` and `power` on run 9 after repair |
| Routing | clean | no global-route overflow, 0 detailed-routing violations, sign-off routing, antenna and LVS pass | run 9 |
| DRC | clean | the kit's deck with its extra rules passes | sign-off `drc` on run 9 before repair |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical and clocks fail (`signoff/pending`), power and ir stopped on the configuration fault | run 9 |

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
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout, the whole sign-off and the project's own checks |

`build/` is scratch and is never committed.
