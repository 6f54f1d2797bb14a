# hrc: host-regeneration canceller

`hrc` removes the analog FM host from eight hybrid FM IBOC channels before
the OFDM demodulator. For each channel it demodulates the host from the
composite, remodulates a clean unit-amplitude replica, and subtracts the
output of a 96-tap complex LMS filter driven by that replica. The residual is
both the block's output and the filter's error. It is one flat hard block in
IHP SG13G2 with nine two-port 256x32 SRAMs on an L-shaped outline, clocked at
6.221 ns (216 cycles per OFDM sample).

![Routed layout of release 1.4, run 20](doc/layout.png)

The picture is the routed layout of release 1.4, the newest release, from run
20 (commit 7afbfe3): cells in blue, the nine macros in green, the soft
blockage between the delay lines of lanes 1 and 2 hatched, `TopMetal1`
supply stripes in black and the notch for the demodulator at the upper
right.

## Targets and results

The figures are those of release 1.4, from run 20 (commit 7afbfe3,
`signoff run signoff/hrc.toml --record`, and the project's own checks of
`make flow-ci checks` on the same layout), unless the source column names
another run.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| Function, bit-exact against the model | every bench run | 12 runs (17 tests) pass on the RTL, and on the synthesized and routed netlists from three random starts and all ones | run 20: sign-off bench, gatesim |
| Stall: ready low 16 cycles in 216, bit-exact, no overflow | on RTL and routed netlist | `+test=stall` passes on both | run 20: sign-off bench, gatesim |
| Throughput, `frame_cycles` | at most 200 | 192 | run 20: sign-off goals |
| Lanes and cells | 2 to 4, about 103,000 | 4 lanes (the most accepted); 64,039 cells at synthesis | run 20: sign-off size |
| Cell area | about 1.85 mm2 | 1.263 mm2 routed with the spare cells, no fill (planned 0.98 mm2 synthesized, about 1.2 mm2 placed) | run 20: sign-off placement; run 1 |
| Macros | nine two-port 256x32 | nine `RM_IHPSG13_2P_256x32_c2_bm_bist`, 0.096 mm2 each | run 20: sign-off macros |
| Placed in total | about 2.5 mm2 | 2.129 mm2 (cells and macros; planned about 2.1 mm2) | run 20: floorplan check |
| Core clock 6.221 ns, slow corner, 5% OCV, 190 ps | setup slack 0 or more | +0.114 ns | run 20: sign-off slack |
| Hold, 50 ps, fast corner | 0 or more | +0.114 ns (func), +0.114 ns (shift) | run 20: sign-off slack |
| APB clock 20 ns, 600 ps, asynchronous | slack 0 or more | met in both modes, crossings by synchronizer | run 20: sign-off slack, crossings |
| Port budgets: `in_*` 3.1 ns, `out_*` 2.5 ns, APB 9 ns | as stated | as stated, from the mean clock arrival | run 20: sign-off sdc, slack |
| Modes | func, and shift at 25 MHz | both, at slow, typical and fast corners | run 20: sign-off corners |
| Outline | L, about 1.4:1, notch 40% x 45% | 2395 x 1710 um (W/H 1.401), notch 960 x 770 um | run 20: floorplan check |
| Utilization | 62% | 63.5% over the L with the spare cells | run 20: floorplan check |
| Edges | input left, output at the notch, rest bottom | as stated, in `flow/pin_order.cfg` | run 20: floorplan check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as stated | run 20: sign-off routing, floorplan check |
| Static IR drop per rail | within 3% | 0.125% on VDD, 0.129% (1.54 mV) on VSS at 115.5 mW, fed at the TopMetal2 strap crossings | run 20: sign-off ir, power |
| Flops behind stall clock gates | at least 85% | 94.82% of the functional flops, 93.98% with the spare flops | run 20: `make checks` |
| Scan | 12 balanced chains | 12 chains of 777 or 778 flops, shift simulated through each | run 20: `make checks` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% lines, 99.2% branches; 25 of 30 (open), 19 of 20 | run 20: sign-off coverage, mutants |
| DRC, LVS | clean | 0 markers, LVS clean | run 20: sign-off drc, lvs |

## Status

Release 1.4 is **not signed off**. Run 20 passed every check of the whole sign-off but the mutants, 25 of 30 caught where 26 are needed, which stand in `signoff/pending` with the probes of the survivors. The row was listed after run 20 had started, so that run ends SIGNOFF FAIL rather than OPEN. Releases 1.0 to 1.3 were signed off at their own commits
(table below). What was left out or is thin:

- The whole sign-off leaves out the kit deck's extra DRC and density rules at
  this size. On the layouts of releases 1.0 to 1.3 every extra rule, latch-up
  included, gave no marker (runs 11, 12 and 14, over an hour a layout on one
  core), and the density rules 92 or 93 markers, as fill is left to the chip
  (`doc/integration.rst`). `make decks-extra` runs them on the current layout;
  it has not been run on release 1.4.
- Five mutants survive, in reset, enable and handshake logic (6, 10, 12, 14
  and 17). The bench now checks the wait states of every APB access, which
  catches a hand-planted variant of 12 but not the form that sign-off
  plants. The reasons given in `runs/r17_bridge_reset.rst` come from probe
  runs, not a proof.
- The unserved-tag drop cannot occur at four lanes, so it is tested in the
  two- and three-lane builds only.
- Power leaves out glitches, as its activity comes from a zero-delay simulation.
- The bridge's reset handling rests on two-flop synchronizers. The four-state
  bridge run models a metastable first stage as a random bit resolved within
  the cycle. The bound of eleven wait states after `presetn` comes from
  reasoning with every synchronizer late; simulation saw at most nine.
- No spare gate or flop has been used yet, so the rules for taking one
  (`doc/plan.rst`, Spare cells) are worked through by review only. 17 of the
  76 clusters have no free low tie slot.

## hrc4, the four-channel derivative

`hrc4` is `hrc`'s function at two lanes (four channels, five macros) as a
block of its own, on a 1805 x 1290 um L, with its sources, settings and
checks in `hrc4/` and its sign-off in `signoff/hrc4.toml`. Its sources are
`hrc`'s with `hrc4/top.patch` and `hrc4/bench.patch`, so it carries the same
bridge. It is **not signed off**: run 21 (commit f053be3) gives SIGNOFF OPEN, open on the mutants check alone, 25 of 30 caught with the same five survivors as `hrc`, which stands in `signoff/pending`. The kit deck's extra rules,
which the whole sign-off leaves out, gave no marker on run 18's layout (`make
hrc4-decks-extra`, run 19), and its density rules 63 markers, as fill is left
to the chip; they have not been run on run 21's layout. Its hand-off views
are not built yet.

![Routed layout of hrc4, run 21](doc/layout_hrc4.png)

| Figure, run 21 (commit f053be3) | Limit | Measured |
|---|---|---|
| Cells at synthesis | 78,000 | 35,761 |
| Setup, func, slow corner | 0 or more | +0.319 ns |
| Hold, fast corner, func and shift | 0 or more | +0.080 ns |
| `frame_cycles` at two lanes | at most 200 | 192 |
| Utilization over the L | 62% | 62.0% |
| Static drop, four-channel workload | within 3% | 0.111% at 58.3 mW |
| Flops behind stall clock gates | at least 85% | 94.00% |
| Mutants | 26 of 30 | 25 of 30 (open) |

## Releases

| Release | Commit | Change | Sign-off run | Record |
|---|---|---|---|---|
| 1.0 | 1a03158 | the block as designed | SIGNOFF PASS: run 6 (`--record`) on fd0da0c, run 7 (`--release`) on 1a03158 | `runs/r06_outline_eco.rst`, `runs/r07_release.rst` |
| 1.1 | c60753c | saturation flags (`STATUS` bits 31:24) as a functional ECO on the 1.0 routed database | SIGNOFF PASS: run 8, `--record` on 41c899e and `--release` on c60753c | `runs/r08_saturation_eco.rst` |
| 1.2 | b7e67c8 | 78 clusters of spare cells in the base layers of the 1.1 layout, as an ECO | SIGNOFF PASS: run 10, `--record` on f85b1ad and `--release` on b7e67c8 | `runs/r10_spare_cells.rst` |
| 1.3 | 5b63fd2 | `CTRL` adapt resets to 0, built in the metal and via layers of the 1.2 layout | SIGNOFF PASS: run 13, `--record` on 74ebe1b and `--release` on 5b63fd2 | `runs/r13_adapt_reset.rst` |
| 1.4 | 7afbfe3 | a new layout of the whole design from the RTL, which now holds the changes of 1.1 and 1.3, with the spare clusters placed by the flow; the APB bridge's bus side decides only on `pclk` edges and raises a request only out of its own reset | not signed off: run 20 (`--record` on 7afbfe3, views in 32a3b94) FAIL on the mutants alone, now listed in `signoff/pending` | `runs/r17_bridge_reset.rst` |

Releases 1.1 to 1.3 were ECOs on the 1.0 layout. Their patches and scripts
(`eco/`, `flow/functional_eco.tcl`, `flow/eco_cones.py`, `flow/spare_eco.tcl`,
`flow/adapt_eco.tcl`, `flow/changed_paths.tcl`, `flow/mask_list.py`,
`tools/sat.mk`, `tools/spare.mk`, `tools/adapt.mk`), their sign-off
configurations (`signoff/hrc_sat.toml`, `hrc_sat_frozen.toml`,
`hrc_spare.toml`, `hrc_adapt.toml`, `hrc_decks_eco.toml`) and their views
(`handoff/1.1/` to `handoff/1.3/`) stay in the tree, but release 1.4 no longer
needs them, so they are outside the build and CI. They run at commit
86f3d6c, where `make signoff` rebuilds and signs off releases 1.0 to 1.3.

The hand-off views are described in `doc/integration.rst`. Those of release
1.4 are committed in `handoff/`, and sign-off holds them equal to the ones
that `make handoff-views` rebuilds.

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

`make test` is the test command, and CI runs it through `.ci/run`: model,
unit and bench runs (the bench at two, three and four lanes, and in four
states), the bridge's four-state run with its case on the old bridge,
sign-off's function checks and early run, the flow at full size through
detailed routing, the equivalence proof, the own checks with their failing
cases, and the `hrc4` layout with its checks, in 34 minutes on a clean clone
of commit f053be3 with an empty HOME, which rebuilt the DEFs of runs 20 and
21 byte for byte (SHA-256 `bd6af00f...` and `ab4cba42...`). The build takes about
8 GB, and `.ci/run` stops at the start when `build/` has less than 20 GB
free. `make signoff` rebuilds `hrc` and `hrc4` from a clean checkout, signs
them off, checks the views of `hrc` and then times `hrc4` against its
sign-off (`make hrc4-slack-gap`). `make handoff` builds and checks the views,
and `make handoff-commit` copies them into `handoff/`. The project needs:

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
| `eco/` | patches and rules of the ECO releases 1.1 to 1.3, run at commit 86f3d6c |
| `hrc4/` | patches, outline, settings and checks of `hrc4` |
| `tools/` | everything that names the flow's tools |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `runs/` | table of runs and a record of each run that decided something |
