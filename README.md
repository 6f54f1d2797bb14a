# hrc: host-regeneration canceller

`hrc` removes the analog FM host from eight hybrid FM IBOC channels before
the OFDM demodulator. For each channel it demodulates the host from the
composite, remodulates a clean unit-amplitude replica, and subtracts the
output of a 96-tap complex LMS filter driven by that replica. The residual is
both the block's output and the filter's error. It is one flat hard block in
IHP SG13G2 with nine two-port 256x32 SRAMs on an L-shaped outline, clocked at
6.221 ns (216 cycles per OFDM sample).

![Routed layout](doc/layout.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Using the repository

`make test` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the unit benches, the top bench at two and three lanes and in
the four-state simulator, the sign-off checks of the function, and the layout
flow at full size. `make signoff` rebuilds the layout from a clean checkout and
runs the whole sign-off. `make handoff` writes the hand-off views into
`build/flow/handoff/`.

The project needs:

- `signoff`, the machine's sign-off command, which is the project's sign-off
  (only SIGNOFF PASS is signed off);
- the synthesis, layout, equivalence and simulation tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
  Verilator, KLayout and Python 3.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `model/` | bit-exact Python model and its tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top bench, unit benches, own checks, test inputs in `tests/cases/` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan, clock and report scripts, flow settings |
| `tools/` | everything that names the flow's tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
