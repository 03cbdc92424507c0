# Tralee-ICS

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. For every 64-point bin it multiplies two partitions of
a 4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sends the leakage estimate to the IFFT, and adapts the matrix
by normalized LMS when the error spectra return. It is one flat block in IHP
SG13G2 at 115.2 MHz (8.680 ns), with three multiply-accumulate lanes, about
42,000 logic cells and eight single-port SRAM macros.

![Placed block](doc/images/placed.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port and register interface (`doc/interface.rst`), the design review
(`doc/design_review.rst`), the skew plan (`doc/skew_plan.rst`) and the
integration notes (`doc/integration.rst`). Flow runs are recorded in `runs/`.

## Status

The block is not signed off. RESULTS_STATUS

| Target | Required | Measured | Run |
|---|---|---|---|
RESULTS_TABLE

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
