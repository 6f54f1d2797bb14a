# hrc: host-regeneration canceller

`hrc` removes the analog FM host from eight hybrid FM IBOC channels before
the OFDM demodulator. For each channel it demodulates the host from the
composite, remodulates a clean unit-amplitude replica, and subtracts the
output of a 96-tap complex LMS filter driven by that replica. The residual is
both the block's output and the filter's error. It is one flat hard block in
IHP SG13G2 with nine two-port 256x32 SRAMs on an L-shaped outline, clocked at
6.221 ns (216 cycles per OFDM sample).

![Routed layout, run 6](doc/layout.png)

The picture is the routed layout of run 6 (commit fd0da0c): cells in blue,
the nine macros in green, the soft blockage between the delay lines of lanes
1 and 2 hatched, `TopMetal1` supply stripes in black, and the notch for the
demodulator at the upper right.

## Targets and results

The figures come from run 6 (**SIGNOFF PASS**, `signoff run signoff/hrc.toml
--record`) unless the source column names another run.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| Function, bit-exact against the model | every bench run | 12 runs (14 tests) pass on the RTL, and on the synthesized and routed netlists from three random starts and all ones | sign-off bench, gatesim |
| Stall: ready low 16 cycles in 216, bit-exact, no overflow | on RTL and routed netlist | `+test=stall` passes on both | sign-off bench, gatesim |
| Throughput, `frame_cycles` | at most 200 | 192 | sign-off goals |
| Lanes and cells | 2 to 4, about 103,000 | 4 lanes (the most accepted); 63,803 cells at the first synthesis, which is the design's planned size | run 1 |
| Cell area | about 1.85 mm2 | 1.225 mm2 routed, no fill (planned 0.98 mm2 synthesized, about 1.2 mm2 placed) | sign-off placement, run 1 |
| Macros | nine two-port 256x32 | nine `RM_IHPSG13_2P_256x32_c2_bm_bist`, 0.096 mm2 each | sign-off macros |
| Placed in total | about 2.5 mm2 | 2.091 mm2 (cells and macros; planned about 2.1 mm2) | sign-off placement |
| Core clock 6.221 ns, slow corner, 5% OCV, 190 ps | setup slack 0 or more | +0.084 ns | sign-off slack |
| Hold, 50 ps, fast corner | 0 or more | +0.104 ns (func), +0.104 ns (shift) | sign-off slack |
| APB clock 20 ns, 600 ps, asynchronous | slack 0 or more | met in both modes, crossings by synchronizer | sign-off slack, crossings |
| Port budgets: `in_*` 3.1 ns, `out_*` 2.5 ns, APB 9 ns | as stated | as stated, from the mean clock arrival | sign-off sdc, slack |
| Modes | func, and shift at 25 MHz | both, at slow, typical and fast corners | sign-off corners |
| Outline | L, about 1.4:1, notch 40% x 45% | 2395 x 1710 um (W/H 1.401), notch 960 x 770 um | floorplan check, run 6 |
| Utilization | 62% | 62.3% over the L | floorplan check, run 6 |
| Edges | input left, output at the notch, rest bottom | as stated, in `flow/pin_order.cfg` | floorplan check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as stated | sign-off routing, floorplan check |
| Static IR drop per rail | within 3% | 0.093% on VDD, 0.107% (1.29 mV) on VSS at 111.9 mW, fed at the TopMetal2 strap crossings | sign-off ir, power |
| Flops behind stall clock gates | at least 85% | 95.0% | `make gating-check` |
| Scan | 12 balanced chains | 12 chains of 775 or 776 flops, shift simulated through each | `make scan-check` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% lines, 99.1% branches; 26 of 30, 19 of 20 | sign-off coverage, mutants |
| DRC, LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |

## Status

Releases 1.0, 1.1 and 1.2 are signed off. Each gave SIGNOFF PASS against the
limits above, and `signoff/pending` is empty. The RTL has been frozen since
commit b7ebaeb. What was left out or is thin:

- The whole sign-off leaves out the kit deck's extra DRC and density rules at
  this size. `make decks-extra`, `decks-extra-sat` and `decks-extra-spare`
  run them on releases 1.0, 1.1 and 1.2: every extra rule, latch-up
  included, gave no marker on each (runs 11 and 12, over three hours a layout
  on one core). The density rules give 93, 92 and 92 markers, as fill is left
  to the chip (`doc/integration.rst`), so those runs end FAIL.
- Five mutants survive in reset and enable logic. The reasons given in
  `runs/r06_outline_eco.rst` come from probe runs, not a proof.
- Setup at the slow corner has 84 ps of margin, on a multiply-accumulate path.
- The unserved-tag drop cannot occur at four lanes, so it is tested in the
  two- and three-lane builds only.
- Power leaves out glitches, as its activity comes from a zero-delay simulation.

## Releases

| Release | Commit | Change | Sign-off run | Record |
|---|---|---|---|---|
| 1.0 | 1a03158 | the block as designed | SIGNOFF PASS: run 6 (`--record`) on fd0da0c, run 7 (`--release`) on 1a03158 | `runs/r06_outline_eco.rst`, `runs/r07_release.rst` |
| 1.1 | c60753c | saturation flags (`STATUS` bits 31:24) as a functional ECO on the 1.0 routed database, `eco/sat_flags.patch` | SIGNOFF PASS: run 8, `--record` on 41c899e and `--release` on c60753c | `runs/r08_saturation_eco.rst` |
| 1.2 | b7e67c8 | 78 clusters of spare cells (1,773 cells, 1.83% of the cell area) in the base layers of the 1.1 layout, as an ECO, `flow/spare_eco.tcl` | SIGNOFF PASS: run 10, `--record` on f85b1ad and `--release` on b7e67c8 | `runs/r10_spare_cells.rst` |

Open in each release, besides the items under Status:

- 1.0: the timing ECO lacks a stop on a negative slack, and the soft blockage
  between lanes 1 and 2 is unchecked on the placed DEF. Both are checked since
  (`make check-eco-case`, `make check-channel-case`). The fast timing model
  pairs the cells' -40 C view with the SRAM's -55 C view, the kit's only one.
- 1.1: what stays open from 1.0. The flags' flops are not behind a stall clock
  gate, and the same-cycle priority of a saturation over its W1C is checked
  only by the register file's unit bench.
- 1.2: what stays open from 1.1. No fix has used the spares yet, so the
  metal-only path of the plan has been worked through by review only, and a
  bus-wide pipeline stage across the inner corner cannot be built from them
  (review row P1).

The hand-off views are described in `doc/integration.rst`. Those of releases
1.1 and 1.2 are committed in `handoff/1.1/` and `handoff/1.2/`.

| View | File | Committed |
|---|---|---|
| Layout | `hrc.gds` | no, built by `make handoff` |
| Abstract | `hrc.lef` | `handoff/hrc.lef` |
| Timing models, slow and fast corner | `hrc_slow.lib`, `hrc_fast.lib` | `handoff/` |
| Constraints of `func` and `shift` at each corner | `hrc_func_slow.sdc` and three more | `handoff/` |
| Routed netlist | `hrc.v` | no |
| Parasitics, slow and fast corner | `hrc_slow.spef`, `hrc_fast.spef` | no |
| Pin order | `pin_order.cfg` | `flow/pin_order.cfg` |

## Using the repository

`make test` is the test command, and CI runs it through `.ci/run` for all
three releases: model and bench runs, sign-off's function checks and early
run, the flow at full size through detailed routing, the equivalence proof,
the 1.1 and 1.2 layouts and the own checks of each, in about 15 minutes
on an idle machine (run 10). `make signoff` rebuilds the three releases from
a clean checkout, signs them off and checks their views (53 minutes, run 10).
`make handoff` builds and checks the views of all three releases, and `make
handoff-commit`, `make sat-handoff-commit` and `make spare-handoff-commit`
copy them into `handoff/`, `handoff/1.1/` and `handoff/1.2/`. The project
needs:

- `signoff`, the machine's sign-off command (only SIGNOFF PASS is signed off);
- the synthesis, layout, equivalence and simulation tools, whose versions and
  steps are listed in [tools/README.rst](tools/README.rst);
- OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
  Verilator, KLayout and Python 3.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `model/` | bit-exact Python model, its tests and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top bench, unit benches, own checks, test inputs in `tests/cases/` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan, clock and report scripts, flow settings |
| `eco/` | patches and scripts of the ECO releases |
| `tools/` | everything that names the flow's tools |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `runs/` | table of runs and a record of each run that decided something |
