# hrc: host-regeneration canceller

`hrc` removes the analog FM host from eight hybrid FM IBOC channels before
the OFDM demodulator. For each channel it demodulates the host from the
composite, remodulates a clean unit-amplitude replica, and subtracts the
output of a 96-tap complex LMS filter driven by that replica. The residual is
both the block's output and the filter's error. It is one flat hard block in
IHP SG13G2 with nine two-port 256x32 SRAMs on an L-shaped outline, clocked at
6.221 ns (216 cycles per OFDM sample).

![Routed layout, run 6](doc/layout.png)

The picture is the routed layout of run 6 (commit fd0da0c): standard cells in
blue, the nine macros in green, the soft blockage over the channel between
lane 1's and lane 2's delay lines hatched, the vertical `TopMetal1` supply
stripes in black, and the notch for the demodulator at the upper right.

## Targets and results

The whole sign-off (`signoff run signoff/hrc.toml --record`) gave **SIGNOFF
PASS** on commit fd0da0c: 29 checks passed and 5 did not apply (frozen,
rebuilt, levels, faults, record). The project's own checks pass on the same
layout. The figures below come from that run (run 6 in `runs/`) unless the
source column names another.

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

The design is signed off at every target above. The RTL is frozen as of
commit b7ebaeb. The outline, 2395 x 1710 um, was derived from the routed area
of that RTL and the specification's W/H (`doc/plan.rst`, Floorplan). After
detailed routing a scripted ECO stage repairs setup and hold against the
extracted parasitics of both corners (`flow/eco.tcl`). On run 6 it took the
fast corner's hold from -0.032 ns to +0.116 ns with 1,728 buffers. The block
is one flat level, so flat timing across a hierarchy does not apply.
`signoff/pending` is empty.

The design's own planned size is that of the first synthesis: 63,800 cells,
0.98 mm2 of synthesized cells, about 1.2 mm2 placed and about 2.1 mm2 in total
with the macros. The specification's 103,000 cells is an estimate, and four
lanes are the most it accepts.

What was left out or is thin:

- The whole sign-off leaves out the kit deck's extra DRC rules, as a release
  does above 10,000 cells, and does not ask for its density rules.
  `make decks-extra` runs both on the 1.0 layout (`signoff/hrc_decks.toml`);
  in run 9 it ended SIGNOFF FAIL because the latch-up part (LU.c, LU.c1) had
  not finished after 180 minutes. The configuration now gives each part eight
  hours, which has not been run. The other extra parts left no marker. The density rules left
  93 markers, all minimum densities: the block has no metal or active fill,
  which `doc/integration.rst` leaves to the chip's fill step.
- Five mutants survive, in reset and enable logic. Each has a directed bench
  run aimed at it, and the reason it still survives is in
  `runs/r06_outline_eco.rst`; that reason comes from probe runs, not a proof.
- Setup at the slow corner has 84 ps of margin, on a multiply-accumulate
  path.
- The unserved-tag drop can only occur below four lanes; the bench provokes
  it in the two- and three-lane builds only.
- Power leaves out glitches, because the workload's activity comes from a
  simulation without cell delays.

Since release 1.0 the timing ECO stage fails on a negative slack after its own
routing (`flow/eco_check.py`, review row V4) and the floorplan check wants the
soft blockage over the channel between lane 1's and lane 2's delay lines on
the placed DEF (row V5); `make check-eco-case` and `make check-channel-case`
show each failing on a bad input.

## Release 1.0

Release 1.0 is commit 1a03158. Its figures are those of the whole
sign-off of run 6 (commit fd0da0c, `runs/r06_outline_eco.rst`). From a clean
clone of commit 1a03158 with an empty `HOME`, `make signoff` rebuilt a
byte-identical layout, the ECO and every hand-off view, and gave SIGNOFF PASS
with the `rebuilt` and `record` checks passing; the view checks passed after
it, `signoff run signoff/hrc.toml --release` gave SIGNOFF PASS, and
`.ci/run` passed (`runs/r07_release.rst`). Later commits leave its sources,
constraints and layout scripts as they are and rebuild its layout byte for
byte; they add checks beside it and the release 1.1 ECO.

The views for chip integration, described in `doc/integration.rst`, are:

| View | File | Committed |
|---|---|---|
| Layout | `hrc.gds` | no, built by `make handoff` |
| Abstract | `hrc.lef` | `handoff/hrc.lef` |
| Timing models, slow and fast corner | `hrc_slow.lib`, `hrc_fast.lib` | `handoff/` |
| Constraints of `func` and `shift` at each corner | `hrc_func_slow.sdc` and three more | `handoff/` |
| Routed netlist | `hrc.v` | no |
| Parasitics, slow and fast corner | `hrc_slow.spef`, `hrc_fast.spef` | no |
| Pin order | `pin_order.cfg` | `flow/pin_order.cfg` |

Sign-off's `rebuilt` check holds the committed views equal to the ones that
`make handoff` builds, and `make handoff` checks the constraints, the abstract
and the timing models against the layout and against sign-off's report.

Open or left out in this release, each for the reason given under Status: the
kit's extra DRC rules (latch-up unfinished in run 9) and the density rules
(93 markers, no fill), the five surviving mutants,
glitch power, the unserved-tag drop at four lanes, the ECO's missing stop on a
negative slack, and the unchecked soft blockage. The fast timing model
pairs the cells' -40 C view with the SRAM's -55 C view, the only fast view the
kit has for it.

## Release 1.1

Release 1.1 adds the per-channel saturation flags of `STATUS` bits 31:24
(`doc/interface.rst`) as a functional ECO on the routed database of release
1.0, after its timing ECO. The RTL, model and bench change is
`eco/sat_flags.patch`, which make applies to a copy of the sources under
`build/sat`; the 1.0 sources, constraints, layout scripts and
`signoff/hrc.toml` are those of release 1.0, which still rebuilds byte for
byte. `flow/functional_eco.tcl` copies the cones of the new and changed
registers from the patched synthesis into the database with every start cell
locked, and `signoff/hrc_sat.toml` signs the result off with its own
`[frozen]` table (pins, pin order, outline and placement kept, with the
removed and moved cells listed) and goals on the ECO's figures. Release 1.1 is
commit c60753c; the figures are those of its whole sign-off
(`runs/r08_saturation_eco.rst`).

![Release 1.1, the ECO's added cells in red](doc/layout_1_1.png)

The picture is the routed layout of release 1.1 with the 461 cells that
the functional and the timing ECO added marked in red, drawn 4 um larger:
the clipping test and flags beside the subtractor, the read-data cones and
held write data beside the bridge, and repair and hold buffers along the
scan and clock wiring.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS (run 6) | SIGNOFF PASS, with `--record` |
| Synthesized cells | 63,794 | 64,087 |
| Cell area, routed, no fill | 1.225 mm2 | 1.230 mm2 |
| Setup, `func`, slow corner | +0.084 ns | +0.083 ns |
| Setup, `shift`, slow corner | +17.290 ns | +17.289 ns |
| Hold, `func` and `shift`, fast corner | +0.104 ns, +0.104 ns | +0.105 ns, +0.105 ns |
| Power at the workload | 111.9 mW | 112.1 mW |
| Static drop, `VDD` and `VSS` | 0.093%, 0.107% | 0.094%, 0.107% |
| DRC, LVS | 0 markers, clean | 0 markers, clean |
| ECO: cells added, removed, resized, moved | | 461 (goal at most 600), 56, 31, 3 (goal at most 60) |
| ECO: nets routed again | | 1,079 (goal at most 1,500) |
| Frozen against 1.0 | | pins, pin order, outline and placement kept, 59 listed changes (56 removed, 3 moved) |
| Netlist against the patched RTL | | sign-off `equiv` and `rtl` pass |
| Scan chains | 12 of 775 or 776 flops | 12 of 776 or 777 flops, shift simulated through each |
| Flops behind stall clock gates | 95.0% | 94.9% |

Sign-off ran on commit 41c899e with `--record` (`signoff run signoff/hrc_sat.toml
--record`): 31 checks passed and `levels`, `faults` and `record` did not apply.
The project's own checks pass on the ECO layout (`make sat-checks`: scan shift,
four-state reset on the patched RTL and the ECO netlist, clock-gating share,
the floorplan check and the frozen exceptions), and the 1.1 abstract equals
the 1.0 one but for the antenna figures of `pwdata[31:24]`
(`make check-lef-frozen`). `make handoff` builds and checks the views of both
releases; those of 1.1 are committed in `handoff/1.1/`, and their checks pass
(each timing model within 2.6 ps of the flat layout and 23.7 ps of sign-off,
the constraints within 1 ps).

On commit c60753c, `signoff run signoff/hrc_sat.toml --release` gave SIGNOFF
PASS (32 passed, with `rebuilt` 7 of 7 and `record` 16 of 16). A clean clone
of commit af9d532 with an empty `HOME` ran `make signoff`: release 1.0 rebuilt
its routed DEF byte for byte and gave SIGNOFF PASS with `rebuilt` and `record`
passing, and the view checks passed. Its ECO step then failed the frozen
exceptions' check, which found the seed-dependent gate choice described in
the run record; the clone was brought to c60753c (make files, the cone
extraction and the record only) and ran the release 1.1 steps of
`make signoff`: the ECO's DEF equalled the signed-off one byte for byte, the
own checks passed, sign-off gave SIGNOFF PASS (31 passed, `lock` not
applicable in a clone) and the view checks passed. `.ci/run` passed on a
clean clone of commit ad06348 with an empty `HOME` in 22 minutes, the ECO's
build and checks included.

A single clean clone of commit f562610 (the code of c60753c, with CI's
two-lane and three-lane runs of the patched bench and `make decks-extra`
added) with an empty `HOME` then ran `make signoff` end to end in 80 minutes
on a fresh machine, exit 0: release 1.0 gave SIGNOFF PASS (30 passed,
`rebuilt` 7 of 7, `record` 16 of 16), its view checks passed, the ECO was
built and its own checks passed, release 1.1 gave SIGNOFF PASS (31 passed,
`rebuilt` 7 of 7, `record` 16 of 16; `lock` not applicable in a clone) and
its view checks passed. The DEFs of the earlier runs were not on that
machine, so the DEFs were not compared byte for byte; the rebuilt views and
recorded figures equalled the committed ones. `.ci/run` on a second clean
clone of f562610 with an empty `HOME` passed in 30 minutes 15 seconds, while
`make decks-extra` held seven other cores; its 1.0 and ECO DEFs equal those
of the `make signoff` clone byte for byte.

Open in release 1.1, besides what stays open from release 1.0 (Status):

- The same-cycle priority of a saturation over its W1C is checked exactly
  by the register file's unit bench; the top bench cannot see that cycle
  from the ports and accepts either order there.
- The flags' flops are not behind a stall clock gate, like the drop flags.

## Using the repository

`make test` is the test command, and CI runs it through `.ci/run`. It runs the
model's tests, the unit benches, the top bench at two and three lanes and in
the four-state simulator, sign-off's function checks (lock, design, bench,
coverage, mutants), the layout flow at full size through detailed routing with
its own checks, sign-off's early run on the placed design, the equivalence
proof of the routed netlist, and the project's own checks (scan shift,
four-state reset, clock-gating share), each of which is also shown to fail on
a bad input. For release 1.1 it applies the patch to a copy of the sources,
runs the patched model's tests, the register file's unit bench, the patched
top bench at two and three lanes (every run, `satflags` included) and sign-off's
lock, design and bench checks of `signoff/hrc_sat.toml`, builds the ECO on the
routed 1.0 database and runs the own checks on it. `make signoff` rebuilds
the layout, the ECO and the hand-off views from a clean checkout, runs the
whole sign-off and then checks the views against its report, first for
release 1.0 and then for release 1.1. `make handoff` writes the hand-off views (GDS, LEF,
Liberty at the slow and fast corners, netlist, SPEF, SDC, pin order) into
`build/flow/handoff/` and checks them, and those of release 1.1 into
`build/sat/handoff/`; `make handoff-commit` and `make sat-handoff-commit` copy
the committed ones into `handoff/` and `handoff/1.1/`. From a clean clone with
an empty `HOME`, `.ci/run` took 20 minutes at commit 1a03158 and 22 minutes at
commit ad06348 on an idle machine, and 30 minutes at commit f562610 beside a
DRC run on seven other cores.

The project needs:

- `signoff`, the machine's sign-off command, which is the project's sign-off;
  only SIGNOFF PASS is signed off;
- the synthesis, layout, equivalence and simulation tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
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
| `tools/` | everything that names the flow's tools |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `runs/` | table of runs and a record of each run that decided something |
