===========================================
Run 13: release 1.3, adapt reset in metal
===========================================

Release 1.3 resets every channel's ``CTRL`` adapt bit to 0 instead of 1, and
builds the change in the metal and via layers of the routed release 1.2
alone. The plan is in ``doc/plan.rst`` (Adapt reset) and its review in
``doc/design_review.rst`` (rows A1 to A5), both written before the ECO script
first ran. The 1.0 to 1.2 sources, patches, scripts and sign-off
configurations are unchanged, and this run's build rebuilt their layouts
byte for byte: the DEFs' SHA-256 equal those of runs 8 and 10
(``dc7c54b7...``, ``7fc11c4c...`` and ``679d6f5b...``). The layout that was
signed off is that of commit 74ebe1b, built with 8 pinned threads for the
earlier releases and 8 for the edits.

The reason
==========

``model/no_host.py`` (in ``eco/adapt_reset.patch``) runs the model on a
channel with no host, the six sideband tones of the bench vectors at
3,000 LSB rms, for the first 4,096 samples after reset::

    No host, first 4096 samples after reset, adapt at step 2^-10 against adapt off
        samples |     sidebands     |  sidebands+noise  |    noise only
                |      res      chg |      res      chg |      res      chg
          0-511 |     -7.0     -1.8 |     -5.3     -2.5 |     -0.4    -12.7
         0-4095 |     -9.8     -0.6 |     -6.9     -1.0 |     -0.9     -6.6

``res`` is residual power against composite power and ``chg`` the power of
what the canceller took out, both in dB. Adapting with no host cancels
9.8 dB of the sidebands, and bypassed the output is ``d[n-32]`` bit for bit,
which the script checks.

Plan and review
===============

The plan traced the cone of the eight ``adapt_q`` flops in the 1.2 netlist,
chose the spare ties, counted the nets and estimated the changed paths from
the 1.2 database before any script was written. A review of it, with the
1.2 layout and the new RTL, timed the edit applied in memory on the 1.2
database and found the logic right and no spare gate needed, and five faults
(rows A1 to A5). All five were taken into the plan and the script before
the script first ran on the database: the ``dont_touch`` of the tie nets
(A1), the checks that prove the change (A2), the two hold cells on the scan
paths of channels 2 and 5 (A3), the basis of the ``nets_rerouted`` ceiling
(A4) and cluster 29's full ties (A5). The first run of the script on a copy
of the database then stopped on its own cone check, at ``hold21507``, which
the check had not yet followed through two hold cells in a row; the check now
follows any chain of buffers and hold cells to scan data pins.

The change
==========

Synthesis had built each ``adapt_q`` of reset value 1 as an
``sg13g2_sdfrbpq_1`` that resets to 0 and holds the inverted bit, between two
inverters. The script ``flow/adapt_eco.tcl`` finds the eight flops by name,
checks that each ``Q`` feeds one inverter and otherwise only scan data, and
that one inverter of the write data feeds every ``D``, directly or through
buffers that feed only these flops. It then moves the pins below, ties the
nine inverters left without a use, and routes the changed nets::

    moved _074834_/B1 from _000879_ to _000020_
    moved _056109_/A2 from _000879_ to _000020_
    removed net _000879_
    ...
    moved u_registers.g_channel[6].g_served.adapt_q$_DFF_PP1_/D from _013032_ to net21525
    moved u_registers.g_channel[7].g_served.adapt_q$_DFF_PP1_/D from _013032_ to net21525
    moved rebuffer15944/A from _013032_ to net21525
    removed net _013032_
    tied _055205_/A to spare_c29_tiehi_0, 42.3 um
    ...
    tied _055211_/A to spare_c29_tielo_4, 118.0 um
    tied _055212_/A to spare_c29_tielo_4, 107.6 um
    tied _067358_/A to spare_c21_tielo_3, 92.3 um
    9 cells without a use tied, 12 nets routed again

=======  ================================  =============  ===============================
Channel  Gate inputs moved to ``Q``        Inverter tied  Tie, distance
=======  ================================  =============  ===============================
0        ``_074834_/B1``, ``_056109_/A2``  ``_055205_``   ``spare_c29_tiehi_0``, 42.3 um
1        ``_074834_/A2``, ``_056109_/B1``  ``_055206_``   ``spare_c29_tiehi_0``, 35.7 um
2        ``_074835_/B1``, ``_056110_/A2``  ``_055207_``   ``spare_c29_tiehi_0``, 79.2 um
3        ``_074835_/A2``, ``_056110_/B1``  ``_055208_``   ``spare_c29_tiehi_0``, 74.9 um
4        ``_074836_/B1``, ``_056111_/B1``  ``_055209_``   ``spare_c29_tiehi_0``, 47.1 um
5        ``_074836_/A1``, ``_056111_/A2``  ``_055210_``   ``spare_c29_tiehi_0``, 40.4 um
6        ``_073259_/A1``, ``_056112_/A1``  ``_055211_``   ``spare_c29_tielo_4``, 118.0 um
7        ``_073259_/B1``, ``_056112_/B1``  ``_055212_``   ``spare_c29_tielo_4``, 107.6 um
write    ``D`` of channels 6 and 7,        ``_067358_``   ``spare_c21_tielo_3``, 92.3 um
data     ``rebuffer15944/A``, to
         ``net21525``
=======  ================================  =============  ===============================

The edits, both extractions and the routing took 21 s on 4 threads. The router
left no violation and no antenna, and wrote 300 um of new wire: 47 um on
``Metal2``, 126 um on ``Metal3``, 113 um on ``Metal4`` and 14 um on ``Metal5``,
and one via more (the router's totals before and after). The script is
allowed no repair, and none was needed.

The first sign-off of this layout failed ``frozen``, on 16 to 21 changes on
each of ``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4``: the configuration
had listed those layers under ``layers``, which sign-off reads as the layers
that must stay as they were. The list now names ``TopVia1``, ``TopMetal1``,
``TopVia2`` and ``TopMetal2``, the layers above the change, and the run was
stopped and started again with it.

Timing of the changed paths
===========================

From the script's own extraction (the kit's rules, capacitance 12% up at the
slow corner and 12% down at the fast corner), worst over the eight channels.
Sign-off's timer reports only the worst path of each mode and corner, which
lies elsewhere.

==========================================  ==========  ========  ========
Paths                                       Scene       1.2 (ns)  1.3 (ns)
==========================================  ==========  ========  ========
adapt to the read and select gates, setup   func slow   4.209     4.231
adapt to the read and select gates, hold    func fast   0.232     0.217
adapt to the read and select gates, hold    shift fast  0.232     0.217
adapt to scan data, hold                    shift fast  0.163     0.179
write data to the adapt flops, setup        func slow   4.375     4.414
write data to the adapt flops, hold         shift fast  0.454     0.457
==========================================  ==========  ========  ========

The plan expected 0.20 to 0.23 ns for the hold into ``pass_adapt`` and at
least 0.17 ns on the scan path. The write data path has no hold check in
``func``, as it crosses from ``pclk``.

The same paths on sign-off's own parasitics (its ``slow_1p08V_125C`` and
``fast_1p32V_m40C`` extractions of the 1.2 and 1.3 layouts, from the clean-clone
``make signoff`` of commit cc32dce below) and in its timer, one session a
layout, mode and corner, by ``make adapt-changed-paths`` of commit a9c79cc
(``flow/changed_paths.tcl``, ``flow/changed_paths_table.py``). It times every
path out of the eight registers, split by endpoint into the read and select
gates and the next scan data pin, and every path into their ``D``, worst over
the channels; 352 rows, no negative slack::

    group            mode   corner check   1.2 (ns)  1.3 (ns)  change
    read_and_select  func   slow   setup      4.246     4.267  +0.021
    read_and_select  func   fast   setup      5.361     5.370  +0.010
    read_and_select  func   slow   hold       0.657     0.624  -0.033
    read_and_select  func   fast   hold       0.197     0.183  -0.015
    scan_data        shift  slow   setup     38.308    38.246  -0.062
    scan_data        shift  fast   setup     39.254    39.231  -0.022
    scan_data        shift  slow   hold       0.473     0.523  +0.050
    scan_data        shift  fast   hold       0.162     0.179  +0.016
    write_data       func   slow   setup      4.385     4.423  +0.038
    write_data       func   fast   setup      5.486     5.501  +0.015
    write_data       shift  slow   hold       1.038     1.059  +0.020
    write_data       shift  fast   hold       0.371     0.374  +0.003

(``shift`` gives the same hold on the read and select gates as ``func``, and
the full table, with the worst channel and endpoint of each row, has 22
rows.) On sign-off's parasitics the hold into ``pass_adapt`` at the fast
corner reads 0.183 ns in 1.3, 15 ps below 1.2's 0.197 ns and below the
0.20 to 0.23 ns that the plan expected from the script's extraction, which
gives this hold 34 to 35 ps more slack in both releases. It is still 78 ps above the
block's worst hold (0.105 ns, elsewhere). The project's constraints leave the
scan enable free, so this timer also times scan data in ``func``, which
sign-off holds at 0 there. ``make check-changed-paths-case`` shows the table
failing on a 1.3 table without channel 3's rows.

Results against release 1.2
===========================

Figures of the whole sign-off with ``--record`` of the layout of commit
74ebe1b (its recorded figures are committed in 5ab32e3), and of run 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Sign-off
     - SIGNOFF PASS, run 10
     - SIGNOFF PASS, ``--record``, 31 checks passed
   * - Cells added, removed, resized, moved
     - 1,773, 0, 0, 0
     - 0, 0, 0, 0 (goals: none)
   * - Nets routed again
     - 736
     - 21: the 12 routed nets and the 9 removed ones, no neighbour moved
       (goal: at most 50)
   * - Frozen against 1.2: base layers, pins, pin order, outline,
       placement, clock tree, ``TopVia1`` to ``TopMetal2``
     -
     - all kept, 0 changes each
   * - Setup, ``func``, slow and fast corner
     - +0.0825 ns, +2.397 ns
     - +0.0825 ns, +2.397 ns
   * - Setup, ``shift``, slow and fast corner
     - +17.289 ns, +18.944 ns
     - +17.290 ns, +18.945 ns
   * - Hold, ``func``, slow and fast corner
     - +0.346 ns, +0.105 ns
     - +0.346 ns, +0.105 ns
   * - Hold, ``shift``, slow and fast corner
     - +0.346 ns, +0.105 ns
     - +0.346 ns, +0.105 ns
   * - Power at the workload, typical corner
     - 112.10 mW
     - 112.10 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 0.094%, 0.107%
     - 0.094%, 0.107% (1.29 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (391,359 instances, 80,086 nets)
   * - Cell area, wire length
     - 1.252 mm2, 3.443 m
     - 1.252 mm2, 3.443 m
   * - Equivalence with a synthesis of the patched RTL
     - passed (1.1 RTL)
     - passed (1.3 RTL)
   * - Bench on the routed netlist
     - passed (1.1 bench)
     - 24 of 24 items (1.3 bench, ``adapt_reset`` included)

The worst setup slack went from 0.08253 to 0.082528 ns and the worst hold
slack from 0.105174 to 0.105164 ns (``runs/signoff.csv``), far inside the
5 ps that the release allows. The worst paths of every mode and corner are
the same as in release 1.2 and lie away from the changed nets.

The bench
=========

``+test=adapt_reset`` passes on the patched RTL at two, three and four lanes
(``make adapt-test``, sign-off's ``bench``) and in sign-off's gate
simulation of the routed 1.3 netlist from three random starts and all ones.
``make check-adapt-bench-case`` runs the same simulation on the routed 1.2
netlist, which fails in four runs, ``adapt_reset`` among them::

    ERROR at 72954.7 ns, cycle 11725: CTRL 0 reads 0000010a in the first access served after rst_n, expected 0000000a
    ERROR at 121867.2 ns, cycle 19586: bypass: channel 2 sample 34 gives (12803, -6552), d[n-32] is (13421, -6657)

The other runs pass on the 1.2 netlist too, since each writes adapt before
its traffic, except ``core_reset``, ``reset_edges`` and ``registers,drops``,
which read ``CTRL`` after a reset.

Mask list
=========

``make adapt-mask-list`` compares the 1.2 and 1.3 GDS layer by layer
(``flow/mask_list.py``)::

    Mask           GDS layers                   Result
    Activ          1/0                          equal
    GatPoly        5/0                          equal
    Cont           6/0                          equal
    Metal1         8/0 8/2 8/25 8/29            changed
    Metal2         10/0 10/2 10/25 10/29        changed
    pSD            14/0                         equal
    Via1           19/0                         changed
    Via2           29/0                         changed
    Metal3         30/0 30/2 30/25 30/29        changed
    NWell          31/0                         equal
    Via3           49/0                         changed
    Metal4         50/0 50/2 50/25              changed
    Via4           66/0                         changed
    Metal5         67/0                         changed
    TopVia1        125/0                        equal
    TopMetal1      126/0 126/2 126/25           equal
    PASS only masks among Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 differ

The chip therefore needs new ``Metal1`` to ``Metal5`` and ``Via1`` to
``Via4`` masks and keeps every other one. ``Metal1`` changes only inside the
via cells that the new ``Via1`` cuts use, where the drawn ``Metal1``
enclosure lies. The comparison fails on the 1.2 layout with one inverter
moved by one site (``make check-mask-case``).

Own checks and views
====================

``make adapt-checks`` passes on the 1.3 layout. The scan check traces and
shifts twelve chains of 776 or 777 flops, unchanged. The four-state reset
check reads ``CTRL`` of every channel as 0x0000000A after reset, on the
patched RTL and on the 1.3 netlist, and fails on the 1.2 netlist, where all
eight read 0x0000010A (``make check-adapt-reset-case``). The clock-gating
share is 94.87% over the functional registers and 94.00% with the spare
flops, both against 85%. The floorplan check finds no spare logic cell
taken, so no cluster is left incomplete and the worst register distance to a
complete cluster stays at 145.0 um. It lists the nine tie slots that hold
the unused inverters, each with its output open, and fails when one of them
drives a net (``make check-tie-case``). Cluster 29 has no free tie slot left,
low or high.

The 1.3 abstract equals the 1.2 one byte for byte (``make check-lef-adapt``).
The timing models and constraints are rebuilt from the 1.3 layout and held
by ``[[rebuilt]]`` entries. Their clock arrivals moved by 0.1 to 0.2 ps
against release 1.2's.

The spares left
===============

Release 1.3 uses no spare gate or flop, only nine of the 714 free tie slots.
All 1,312 spare logic cells of release 1.2 remain, in 78 complete clusters,
and 705 tie slots remain free.

What was not run
================

- Sign-off's own report gives the worst path of each mode and corner only.
  The changed paths' slacks come from the script's extraction and from
  ``make adapt-changed-paths``, which reads sign-off's parasitics in its timer
  but runs outside sign-off, after it.
- The kit deck's extra rules and density rules are not part of this run.
  Run 14 ran them on the 1.3 layout after it: no marker but the 92 density
  markers of release 1.2.
- A scan pattern set for the new capture logic of the eight flops was not
  generated; the project has none for any release.
- The APB bridge's unit bench does not build against the register file of
  release 1.1 and later (a port was added), so it runs on the 1.0 sources
  only, and it still expects adapt 1.
- The repository's duplicate search finds the 1.3 make rules, the name
  helpers of the ECO script and the main function of the new case script
  alike in shape to those of releases 1.1 and 1.2, and the eight lines with
  which ``flow/changed_paths.tcl`` reads the layout and its parasitics equal
  to those of two hand-off timing scripts. They are kept apart, so that the
  files of the earlier releases stay as they were built.

Release
=======

On commit 5b63fd2, whose layout code is that of 74ebe1b (the commits since
changed only the sign-off configuration's file paths, which now take a
variable, records and documents), ``signoff run signoff/hrc_adapt.toml
--release`` gave SIGNOFF PASS with nothing open: 32 checks passed, the seven
committed views equal the rebuilt ones, the 16 recorded figures agree and the
seven goals are met.

The first ``make signoff`` from a clean clone of 5b63fd2 with an empty
``HOME`` rebuilt and signed off releases 1.0, 1.1 and 1.2 (SIGNOFF PASS each)
and then stopped in the 1.3 reset check, which found no patched copy of the
sources: in CI the 1.3 tests build it first, in ``make signoff`` nothing did,
and nothing built the synthesis of the patched sources that sign-off's
equivalence check reads either. Commit 24a992c makes ``adapt-final`` and
``adapt-checks`` depend on both.

A second ``make signoff``, of 24a992c, had given SIGNOFF PASS on ``hrc`` and
``hrc-sat`` when the machine was replaced, which ended it. The third ran on
the new machine from a clean clone of cc32dce, whose build files are those of 24a992c (the two commits between
changed documents only), with an empty ``HOME``. It rebuilt the four releases
and gave SIGNOFF PASS on each: ``hrc`` with 30 checks passed, ``hrc-sat``,
``hrc-spare`` and ``hrc-adapt`` with 31 each, and every hand-off check and
case of the four passed, the 1.3 abstract equal to 1.2's byte for byte. It
took 84 minutes 14 seconds, the first 24 beside the CI run below and the rest
beside the kit deck's extra rules on the 1.3 layout, on one core. Its four
DEFs equal those of the record byte for byte, and its 1.3 figures equal the
record's: worst setup 0.082528 ns, worst hold 0.105164 ns, 21 nets routed
again, no cell changed.

``.ci/run`` passed on clean clones with an empty ``HOME``: on 5b63fd2 in
28 minutes 18 seconds beside the first ``make signoff``, on 24a992c in 22
minutes 16 seconds beside the second, on cc32dce in 23 minutes 48 seconds
beside the third, and on a9c79cc in 28 minutes 26 seconds with only the kit
deck's extra rules running beside it, on two cores. It builds the 1.3 layout
and runs its own checks and cases, the 1.3 model and bench tests at two and
three lanes and sign-off's lock, design and bench checks of the 1.3
configuration. The 1.0, 1.1, 1.2 and 1.3 DEFs of the runs on 24a992c, cc32dce
and a9c79cc equal those of this run byte for byte.

The SHA-256 of the 1.3 DEF, for the next rebuild to compare against::

    d87aebba515e201050b9ca970d1a14a2e4377299ce45c7d1056de1727405b5d6  build/adapt/final/hrc.def

.. image:: ../doc/layout_1_3.png

The routed layout of release 1.3 with the 20 cells whose pins the ECO moved
or tied in red, drawn 4 um larger (``make adapt-final``, commit 74ebe1b).
