# Tralee-ICS

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. For every 64-point bin it multiplies two partitions of
a 4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sends the leakage estimate to the IFFT, and adapts the matrix
by normalized LMS when the error spectra return. It is one flat block in IHP
SG13G2 at 115.2 MHz (8.680 ns), with three multiply-accumulate lanes, about
44,000 logic cells and eight single-port SRAM macros.

![Placed block](doc/images/placed.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port and register interface (`doc/interface.rst`), the design review
(`doc/design_review.rst`), the skew plan (`doc/skew_plan.rst`) and the
integration notes (`doc/integration.rst`). Flow runs are recorded in `runs/`.

## Status

The block is not signed off: no whole `signoff` run has been made on a
routed database yet, and the clock insertion delay misses its target. The
table gives each target against the latest measurement, with the run that
made it (runs are recorded in `runs/`, bench figures come from
`signoff run --only design,bench` on the commit named).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 8.680 ns (115.2 MHz) | placed slow setup WNS +0.243 ns, TNS 0; after the clock tree +0.065 ns (placement parasitics); routed -0.687 ns, TNS -34.5 ns (flow's extraction) | run 6, RTL of 34617ea; **missed** after routing |
| Hold, slow and fast corner | no negative slack | after the clock tree +0.054 ns slow, +0.050 ns fast; routed -0.410 ns slow, -0.199 ns fast | run 6; **missed** after routing |
| Bin interval | 24 cycles or fewer | 24 at 3, 4 and 5 lanes | bench `test=saturated`, b332c2b |
| Transmit bin to estimate | 16 cycles or fewer | 15 at 3 lanes, 11 at 4 and 5 | bench, b332c2b |
| Starting utilization | 53% | 53.05% | `make utilization-check`, CI run of b332c2b |
| Core insertion delay | 2.7 ns or less | 3.11 ns mean at slow (run 6); 2.62 ns mean with the current clock script, latest arrival 3.26 ns | run 6 and its clock tree rerun; **missed** |
| Skew outside scheduled offsets | 0.6 ns or less | 0.59 ns slow, 0.41 ns fast (placement parasitics) | clock tree rerun on run 6 |
| Scheduled offsets | within 150 ps of plan | read registers +0.162 ns at slow; **missed** | clock tree rerun on run 6 |
| Hold buffers | under 8% of cell area | 2.2% (trial tree on an earlier placement) | `make hold-buffer-check`, not yet on run 6 |
| Muted power | 15% of full load or less | 2.9% (1.43 mW against 49.4 mW, gate-level activity, trial tree) | `make mute-power-check`, not yet on run 6 |
| Static IR drop | 2% per rail | not measured | needs a whole sign-off run |
| Routing | clean | 0 detailed-routing violations, no global-route overflow | run 6 |
| Sign-off | SIGNOFF PASS | not run whole; on run 6 `--only timing,placement,macros,grid` fails slack, clocks and electrical (listed in `signoff/pending`); `--early` passes | run 6, CI |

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
| `make final` | routed database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout, the whole sign-off and the project's own checks |

`build/` is scratch and is never committed.
