# hrc: host-regeneration canceller

`hrc` removes the analog FM host from eight hybrid FM IBOC channels before
the OFDM demodulator. For each channel it demodulates the host from the
composite, remodulates a clean unit-amplitude replica, and subtracts the
output of a 96-tap complex LMS filter driven by that replica. The residual is
both the block's output and the filter's error. It is one flat hard block in
IHP SG13G2 with nine two-port 256x32 SRAMs on an L-shaped outline, clocked at
6.221 ns (216 cycles per OFDM sample).

![Routed layout of release 1.3, run 13](doc/layout_1_3.png)

The picture is the routed layout of release 1.3, the newest signed-off
release, from run 13 (commit 74ebe1b): cells in blue, the nine macros in
green, the soft blockage between the delay lines of lanes 1 and 2 hatched,
`TopMetal1` supply stripes in black, the notch for the demodulator at the
upper right, and in red the 20 cells whose pins the release's metal-only
change moved or tied.

## Targets and results

The figures are those of release 1.3, from run 13 (**SIGNOFF PASS**,
`signoff run signoff/hrc_adapt.toml --record`, and the project's own checks
of `make adapt-checks` on the same layout), unless the source column names
another run.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| Function, bit-exact against the model | every bench run | 12 runs (16 tests) pass on the RTL, and on the synthesized and routed netlists from three random starts and all ones | run 13: sign-off bench, gatesim |
| Stall: ready low 16 cycles in 216, bit-exact, no overflow | on RTL and routed netlist | `+test=stall` passes on both | run 13: sign-off bench, gatesim |
| Throughput, `frame_cycles` | at most 200 | 192 | run 13: sign-off goals |
| Lanes and cells | 2 to 4, about 103,000 | 4 lanes (the most accepted); 63,803 cells at the first synthesis, which is the design's planned size (64,126 in release 1.3's synthesis) | run 1, run 13 |
| Cell area | about 1.85 mm2 | 1.252 mm2 routed with the spare cells, no fill (planned 0.98 mm2 synthesized, about 1.2 mm2 placed) | run 13: sign-off placement; run 1 |
| Macros | nine two-port 256x32 | nine `RM_IHPSG13_2P_256x32_c2_bm_bist`, 0.096 mm2 each | run 13: sign-off macros |
| Placed in total | about 2.5 mm2 | 2.119 mm2 (cells and macros; planned about 2.1 mm2) | run 13: sign-off placement |
| Core clock 6.221 ns, slow corner, 5% OCV, 190 ps | setup slack 0 or more | +0.083 ns | run 13: sign-off slack |
| Hold, 50 ps, fast corner | 0 or more | +0.105 ns (func), +0.105 ns (shift) | run 13: sign-off slack |
| APB clock 20 ns, 600 ps, asynchronous | slack 0 or more | met in both modes, crossings by synchronizer | run 13: sign-off slack, crossings |
| Port budgets: `in_*` 3.1 ns, `out_*` 2.5 ns, APB 9 ns | as stated | as stated, from the mean clock arrival | run 13: sign-off sdc, slack |
| Modes | func, and shift at 25 MHz | both, at slow, typical and fast corners | run 13: sign-off corners |
| Outline | L, about 1.4:1, notch 40% x 45% | 2395 x 1710 um (W/H 1.401), notch 960 x 770 um | run 13: floorplan check |
| Utilization | 62% | 63.1% over the L with the spare cells (62.3% in release 1.0, run 6) | run 13: floorplan check |
| Edges | input left, output at the notch, rest bottom | as stated, in `flow/pin_order.cfg` | run 13: floorplan check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as stated | run 13: sign-off routing, floorplan check |
| Static IR drop per rail | within 3% | 0.094% on VDD, 0.107% (1.29 mV) on VSS at 112.1 mW, fed at the TopMetal2 strap crossings | run 13: sign-off ir, power |
| Flops behind stall clock gates | at least 85% | 94.87% of the functional flops, 94.00% with the spare flops | run 13: `make adapt-checks` |
| Scan | 12 balanced chains | 12 chains of 776 or 777 flops, shift simulated through each | run 13: `make adapt-checks` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% lines, 99.1% branches; 26 of 30, 19 of 20 | run 13: sign-off coverage, mutants |
| DRC, LVS | clean | 0 markers, LVS clean | run 13: sign-off drc, lvs |

## Status

Releases 1.0, 1.1, 1.2 and 1.3 are signed off. Each gave SIGNOFF PASS against
the limits above. `signoff/pending` holds only a row of `hrc4`, below. The RTL of release 1.0 has
been frozen since commit b7ebaeb, and each later release changes it only
through its patch in `eco/`. What was left out or is thin:

- The whole sign-off leaves out the kit deck's extra DRC and density rules at
  this size. `make decks-extra`, `decks-extra-sat`, `decks-extra-spare` and
  `decks-extra-adapt` run them on releases 1.0 to 1.3: every extra rule,
  latch-up included, gave no marker on each (runs 11, 12 and 14; over three
  hours a layout on one core in runs 11 and 12, 92 minutes in run 14). The
  density rules give 93, 92, 92 and 92 markers, as fill is left to the chip
  (`doc/integration.rst`), so those runs end FAIL.
- Five mutants survive in reset and enable logic. The reasons given in
  `runs/r06_outline_eco.rst` come from probe runs, not a proof.
- Setup at the slow corner has 83 ps of margin, on a multiply-accumulate path.
- The unserved-tag drop cannot occur at four lanes, so it is tested in the
  two- and three-lane builds only.
- Power leaves out glitches, as its activity comes from a zero-delay simulation.
- The APB bridge of every release and of `hrc4` carries out an access twice
  in the core when its access phase begins within the two `pclk` edges of
  the `presetn` synchronizer: the request is raised while the bus side is
  still held in reset, and raised again once it leaves. Reads have no side
  effect and the repeated write lands within the same access, so no port
  shows it, but the plan's claim that no access is repeated does not hold
  there (a probe bench in run 18's record). The released RTL stays as it is.

## hrc4, the four-channel derivative

`hrc4` is release 1.3's function at two lanes (four channels, five macros) as
a block of its own, on a 1805 x 1290 um L, with its sources, settings and
checks in `hrc4/` and its sign-off in `signoff/hrc4.toml`. It is in progress
and **not signed off**: its passes (runs 16 to 18,
`runs/r15_hrc4_first_pass.rst` and `runs/r16_hrc4_margin.rst`) end on the
mutants check alone, 25 of 30 caught, which stands in `signoff/pending`, so
run 18 gives SIGNOFF OPEN. The kit deck's extra rules, which the whole
sign-off leaves out, gave no marker on run 18's layout (`make
hrc4-decks-extra`, run 19), and its density rules 63 markers, as fill is left
to the chip. Its hand-off views are not built yet.

![Routed layout of hrc4, run 18](doc/layout_hrc4.png)

| Figure, run 18 (commit ca690c4) | Limit | Measured |
|---|---|---|
| Cells at the first synthesis (run 15) | 78,000 | 35,470 |
| Setup, func, slow corner | 0 or more | +0.226 ns |
| Hold, fast corner, func and shift | 0 or more | +0.078 ns |
| `frame_cycles` at two lanes | at most 200 | 192 |
| Utilization over the L | 62% | 61.8% |
| Static drop, four-channel workload | within 3% | 0.110% at 57.1 mW |
| Flops behind stall clock gates | at least 85% | 94.09% |
| Mutants | 26 of 30 | 25 of 30 (open) |

## Releases

| Release | Commit | Change | Sign-off run | Record |
|---|---|---|---|---|
| 1.0 | 1a03158 | the block as designed | SIGNOFF PASS: run 6 (`--record`) on fd0da0c, run 7 (`--release`) on 1a03158 | `runs/r06_outline_eco.rst`, `runs/r07_release.rst` |
| 1.1 | c60753c | saturation flags (`STATUS` bits 31:24) as a functional ECO on the 1.0 routed database, `eco/sat_flags.patch` | SIGNOFF PASS: run 8, `--record` on 41c899e and `--release` on c60753c | `runs/r08_saturation_eco.rst` |
| 1.2 | b7e67c8 | 78 clusters of spare cells (1,773 cells, 1.83% of the cell area) in the base layers of the 1.1 layout, as an ECO, `flow/spare_eco.tcl` | SIGNOFF PASS: run 10, `--record` on f85b1ad and `--release` on b7e67c8 | `runs/r10_spare_cells.rst` |
| 1.3 | 5b63fd2 | `CTRL` adapt resets to 0, so every channel leaves reset bypassed, built in the metal and via layers of the 1.2 layout, `eco/adapt_reset.patch` and `flow/adapt_eco.tcl` | SIGNOFF PASS: run 13, `--record` on 74ebe1b and `--release` on 5b63fd2 | `runs/r13_adapt_reset.rst` |

Open in each release, besides the items under Status:

- 1.0: the timing ECO lacks a stop on a negative slack, and the soft blockage
  between lanes 1 and 2 is unchecked on the placed DEF. Both are checked since
  (`make check-eco-case`, `make check-channel-case`). The fast timing model
  pairs the cells' -40 C view with the SRAM's -55 C view, the kit's only one.
- 1.1: what stays open from 1.0. The flags' flops are not behind a stall clock
  gate, and the same-cycle priority of a saturation over its W1C is checked
  only by the register file's unit bench. The APB bridge's unit bench does
  not build against the 1.1 register file and runs on the 1.0 sources only.
- 1.2: what stays open from 1.1. A bus-wide pipeline stage across the inner
  corner cannot be built from the spares (review row P1).
- 1.3: what stays open from 1.2. The change took no spare gate, only nine tie
  slots, so the rules for taking a spare gate or flop are still worked
  through by review only. Cluster 29, next to the register file, has no free
  tie slot left (review row A5). Sign-off reports only the worst path of each
  mode and corner: the changed paths' slacks come from `make
  adapt-changed-paths`, on sign-off's parasitics but outside sign-off, where
  the hold into the channel select reads 0.183 ns, below the plan's 0.20 to
  0.23 ns. Scan patterns for the eight changed flops must be generated from
  the 1.3 netlist.

The hand-off views are described in `doc/integration.rst`. Those of releases
1.1, 1.2 and 1.3 are committed in `handoff/1.1/`, `handoff/1.2/` and
`handoff/1.3/`.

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
four releases and `hrc4`: model and bench runs, sign-off's function checks and early
run, the flow at full size through detailed routing, the equivalence proof,
the 1.1, 1.2 and 1.3 layouts, the `hrc4` layout and the own checks of each,
in 28 minutes on a clean clone of commit a2ce91c beside a one-core deck
run (run 18). The build takes about 14 GB, and `.ci/run` stops at the
start when `build/` has less than 20 GB free. `make signoff` rebuilds the four releases and `hrc4` from a clean checkout,
signs them off, checks the releases' views and then times `hrc4` against its
sign-off (`make hrc4-slack-gap`). On a clean clone of commit 4612795 with an
empty HOME it took 95 minutes: SIGNOFF PASS for the four releases with their
run 13 DEFs, and SIGNOFF OPEN for `hrc4` with run 17's DEF, open on the
mutants row alone. After it, `make adapt-changed-paths` times the paths that release 1.3
changed on sign-off's parasitics of the 1.2 and 1.3 layouts.
`make handoff` builds and checks the views of all four releases, and `make
handoff-commit`, `make sat-handoff-commit`, `make spare-handoff-commit` and
`make adapt-handoff-commit` copy them into `handoff/`, `handoff/1.1/`,
`handoff/1.2/` and `handoff/1.3/`. The project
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
| `hrc4/` | patches, outline, settings, spare placement and checks of `hrc4` |
| `tools/` | everything that names the flow's tools |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `runs/` | table of runs and a record of each run that decided something |
