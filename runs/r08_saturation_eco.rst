======================================================
Run 8: release 1.1, the saturation flags as an ECO
======================================================

Release 1.1 adds the per-channel saturation flags of ``STATUS`` bits 31:24
(``doc/interface.rst``) as a functional ECO on the routed database of release
1.0, after its timing ECO. The 1.0 sources stay as they are and still rebuild
the 1.0 layout byte for byte; the change is ``eco/sat_flags.patch``, applied to
a copy under ``build/sat``. The layout that was signed off is that of commit
af9d532, built with 8 pinned threads; the sign-off with ``--record`` ran on
commit 41c899e, which changes only a picture, a make alias and the README.
Commit c60753c, release 1.1, rebuilds that layout's DEF byte for byte.

The patch and its synthesis
===========================

The patched RTL synthesized to 64,087 cells (1.0: 63,794), with 17 new flops: the flag bit in the subtractor, the eight flags
and eight ``pclk`` flops that hold ``pwdata[31:24]`` for the W1C, which the
1.0 synthesis had removed as never read. The plan did not foresee the last
eight. ``flow/eco_cones.py`` then took the fan-in cones of the 17 new flops and
of ``answer_read_data_q[31:24]``, whose next state changed, up to the
registers and ports that both netlists share:

======================================================  =======
Item                                                    Count
======================================================  =======
Registers, new / with a new next state                  17 / 8
Gates copied from the patched netlist                   275
Gates found in the routed netlist and used as they are  24
Input buffers for ports that 1.0 left unread            8
======================================================  =======

We set the goals of ``signoff/hrc_sat.toml`` from these counts before the
first layout run: at most 600 cells added, 60 moved and 1,500 nets routed
again.

The ECO
=======

``flow/functional_eco.tcl`` placed the new cells with every start cell locked,
took each new load from the nearest net of its signal with room under the
fanout limit of 8 (a clock or reset from a leaf of its tree), removed the 56
gates of the old read-data cones that then drove nothing, repaired the ECO's
own nets and routed the changed nets incrementally. The repair added 28
buffers and resized 6 cells on the ECO's nets, mostly for the long wires to
the chain ends. It also made 13 changes on nets away from the ECO, which the
placement estimate alone found wanting, and the script took them back. Scan:
the eight ``pclk`` flops went to the head of chain 0 ahead of its lockup
latch, chain 0's last eight ``clk`` flops moved to the ends of other chains,
and the nine new ``clk`` flops were appended to the shortest chains. The
chains went from 775 and 776 flops to 776 and 777.

The new ``clk`` flops go in just ahead of each chain's last flop, so that
the chain ends keep their 1.0 flops and the clock arrival that the port
budgets count from. The short scan paths into those last flops then missed
hold at the fast corner by a few ps of the stage's 0.1 ns margin, and the
timing ECO stage added 130 delay cells::

    before the ECO, extracted at each corner
      slow        setup   0.026 ns   hold   0.214 ns
      fast        setup   2.416 ns   hold   0.010 ns
      shift_slow  setup  17.267 ns   hold   0.214 ns
      shift_fast  setup  18.912 ns   hold   0.010 ns

    after the ECO, extracted at each corner
      slow        setup   0.026 ns   hold   0.350 ns
      fast        setup   2.416 ns   hold   0.116 ns
      shift_slow  setup  17.268 ns   hold   0.350 ns
      shift_fast  setup  18.912 ns   hold   0.116 ns

The whole ECO, from the patched synthesis to the GDS, took about 3 minutes.

Five layout runs came before this one; each failed a check that then got a
fix in the script, not in the design:

- New ``pclk`` flops appended at the ends of ``clk`` chains failed
  ``make scan-check``, which wants a lockup latch at every change of clock in
  a chain.
- Ports and a clock gate's output were taken from the root of their trees,
  which gave a hold miss of 1.6 ns on chain 0's head; witnesses at the pins of
  registers now name them, so clocks and resets come from leaves.
- The walk from ``scan_out[6]`` back to its chain's last flop passed a slew
  buffer that also fed functional loads, and appending a flop behind it moved
  those loads onto the wrong signal. The four-state reset check caught it on
  the ECO netlist (9 unknown output words). The walk now stops at a buffer
  whose output has other loads.
- Sign-off found ``psel``, ``penable`` and ``pwdata[31:24]`` read by logic
  without an input buffer, and 64 nets whose parasitics did not meet the
  netlist's pins, because the new instances' names were not escaped as the
  netlist reader escapes the old ones. Both were mended in the script.
- With the flags appended at chain ends, a flag flop became a port register
  of ``scan_out`` with its early, ungated clock, 0.502 ns from the mean
  arrival of the port registers against sign-off's 0.5 ns. The chain ends
  now keep their 1.0 flops. The same run's frozen check found three resized
  cells listed as exceptions that had not moved, so ``eco/frozen_except.py``
  now lists a resized cell only where the final DEF places it elsewhere.

A clean clone of af9d532 built an ECO layout that differed from this one in
two gates that the cone extraction reused: among several gates of the routed
netlist with the same function on the same signals it took the first of a
Python set, whose order follows the hash seed. It now takes them in sorted
order, which gives the signed-off run's choices, and the same edits under
another hash seed.

The hand-off rules of release 1.1 run again with ``FINAL_ODB`` pointing at
the ECO's layout, and until commit cd9c5aa the functional ECO named its start
by that variable: ``make sat-handoff-checks`` then found a loop and removed the
ECO's results. From the same start the ECO was rebuilt, and gave a DEF and a
netlist byte for byte equal to the signed-off ones. The start now has names
of its own.

Results against release 1.0
===========================

Figures from the whole sign-off of each release (run 6 for 1.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Sign-off
     - SIGNOFF PASS, run 6
     - SIGNOFF PASS, ``--record``, 31 checks passed
   * - Cells added, removed, resized, moved
     - 
     - 461, 56, 31, 3 (goals: at most 600 added, 60 moved)
   * - Nets routed again
     - 
     - 1,079 (goal: at most 1,500)
   * - Frozen: pins, pin order, outline, placement
     - 
     - kept; placement with 59 listed changes (56 removed, 3 moved)
   * - Setup, ``func``, slow and fast corner
     - +0.084 ns, +2.397 ns
     - +0.083 ns, +2.397 ns
   * - Setup, ``shift``, slow and fast corner
     - +17.290 ns, +18.945 ns
     - +17.289 ns, +18.944 ns
   * - Hold, ``func``, slow and fast corner
     - +0.322 ns, +0.104 ns
     - +0.346 ns, +0.105 ns
   * - Hold, ``shift``, slow and fast corner
     - +0.364 ns, +0.104 ns
     - +0.346 ns, +0.105 ns
   * - Power at the workload (typical corner)
     - 111.9 mW
     - 112.1 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 0.093%, 0.107%
     - 0.094%, 0.107%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Netlist against the patched RTL
     - 
     - ``equiv`` proved; ``rtl`` proved but for 975 of 30,805 points in the
       multipliers, which rest on 20,000 random cycles
   * - Cell area, wire length
     - 1.225 mm2, 3.368 m
     - 1.230 mm2, 3.427 m
   * - Scan chains, stall-gated flops
     - 775 or 776 flops, 95.0%
     - 776 or 777 flops, 94.9%

The hand-off views of release 1.1 pass their checks: each timing model
within 2.6 ps of the flat layout and 23.7 ps of sign-off (limits 5 and 30),
the self-contained constraints within 1 ps of the project's, and the abstract
equal to release 1.0's but for the antenna figures of ``pwdata[31:24]``.

Release
=======

On commit c60753c ``signoff run signoff/hrc_sat.toml --release`` gave SIGNOFF
PASS with nothing open (32 passed; ``rebuilt`` 7 of 7, ``record`` 16 of 16).

A clean clone of af9d532 with an empty ``HOME`` ran ``make signoff``. Release
1.0 rebuilt its routed DEF byte for byte and gave SIGNOFF PASS with ``rebuilt``
and ``record`` passing, and its view checks passed, as in run 7. The ECO step
then failed the frozen exceptions' check on the seed-dependent gate choice
above. The clone was brought to c60753c, whose code differs from af9d532 only
in the make files, the cone extraction and the frozen exceptions' script, and
ran the release 1.1 steps of ``make signoff``. Its ECO DEF equalled the
signed-off one byte for byte, the own checks and the view checks passed, and
sign-off gave SIGNOFF PASS (31 passed, ``lock`` not applicable in a clone).

``.ci/run`` passed on a clean clone of fa53b25 in 35 minutes beside two
sign-off runs, and on a clean clone of ad06348 with an empty ``HOME`` in 22
minutes on an idle machine, the ECO's build and checks included.

A single clean clone of f562610 (c60753c's code, with CI's two- and
three-lane runs of the patched bench and ``make decks-extra`` added) with an
empty ``HOME`` ran ``make signoff`` end to end on a fresh machine in 80
minutes (00:38 to 01:58 UTC) and exited 0. Release 1.0 gave SIGNOFF PASS
(30 passed; ``rebuilt`` 7 of 7, ``record`` 16 of 16) and its view checks
passed; the ECO was built and ``make sat-checks`` passed; release 1.1 gave
SIGNOFF PASS (31 passed; ``rebuilt`` 7 of 7, ``record`` 16 of 16; ``lock``
not applicable in a clone) and its view checks passed, each failing on its
bad input as it must. The earlier runs' DEFs were not on that machine, so no
DEF was compared byte for byte, but the rebuilt views and the recorded
figures equalled the committed ones. The SHA-256 sums of the DEFs that this
clone built, for the next rebuild to compare against::

    dc7c54b76a6aeceb5a8d8c114ed30a034adc115e4ca7e5f2b862a50713473c08  build/flow/final/hrc.def
    7fc11c4c1178a55933840936442d4b5b045e9508833667db8b36811d3d95556e  build/sat/final/hrc.def

``.ci/run`` on a second clean clone of f562610 with an empty ``HOME`` passed
in 30 minutes 15 seconds (01:58 to 02:29 UTC), beside ``make decks-extra``
pinned to seven other cores; the 1.0 and ECO DEFs that it built have the
same sums, so the two clones built the same layouts byte for byte. On an idle
machine CI took 22 minutes (ad06348, above); beside other runs it can pass
30 minutes.

Lines from the sign-off report::

    PASS  equiv        6 of 6 items passed, 372 s
    PASS  frozen       5 of 5 items passed, 713 s
            note: placement: frozen.except allows 59 changes
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS hrc-sat: 31 passed; not applicable: levels, faults, record

.. image:: ../doc/layout_1_1.png

The picture is the routed layout of release 1.1 with the 461 cells that the
functional and the timing ECO added marked in red, drawn 4 um larger
(``make sat-final`` writes it as ``build/sat/final/hrc_added.png``). They are
the clipping test and flags beside the subtractor, the read-data cones and
held write data beside the bridge, and repair and hold buffers along the scan
and clock wiring.

Not run or left open
====================

- The kit deck's extra DRC rules and the density rules, as in release 1.0;
  run 9 ran them on the 1.0 layout only (latch-up unfinished, 93 density
  markers for want of fill). Run 12 ran them later on this layout: no marker
  but 92 density markers.
- The top bench sets a flag and clears it in one cycle only through a sweep
  whose outcome either order explains; the register file's unit bench hits
  that cycle exactly and checks that the set wins.
- The same five mutants survive as in release 1.0; the draw over the patched
  RTL gave no new survivor.
