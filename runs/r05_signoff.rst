=========================
Run 5: the whole sign-off
=========================

``signoff run signoff/hrc.toml -j 10 --record`` on commit c037baa, reading the
layout of run 4 (2500 x 1640 um, RTL of commit b7ebaeb). It took 32 minutes;
DRC and LVS were the last to finish. The verdict::

    SIGNOFF PASS hrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed on the first whole run, so there was nothing to diagnose.
The figures went into ``runs/signoff.csv``. ``make signoff`` on a clean clone
of commit 8b17a35 then rebuilt the layout from the RTL and passed again in 39
minutes, its ``record`` check holding every figure within 2% of that file;
its ``lock`` check did not apply there, because the clone had no locked
limits beside it.

Timing
======

=====  ======================  ===========  ==========
Mode   Corner                  Setup (ns)   Hold (ns)
=====  ======================  ===========  ==========
func   slow 1.08 V, 125 C      +0.139       +0.108
func   typical 1.2 V, 25 C     +2.129       +0.125
func   fast 1.32 V, -40 C      +2.419       +0.011
shift  slow                    +17.205      +0.102
shift  typical                 +18.319      +0.075
shift  fast                    +18.936      +0.054
=====  ======================  ===========  ==========

The flow's clock report of the same layout (``build/flow/6_final_clock.txt``)
for R9 and R10::

    macro clock lead at the slow corner from 0.256 to 0.386 ns, target 0.3
    macro read registers, slow setup:   +0.24 ns (lane 2 delay line)
    macro data inputs, fast hold:       +0.03 ns (lane 0 coefficient B_DIN)
    ready_bottom_q   59 enables, latest 1.828 ns
    ready_corner_q   22 enables, latest 1.873 ns
    ready_upper_q    73 enables, latest 2.296 ns   (limit 3.0)

Other figures
=============

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Power, workload run         113.8 mW (macros 49.8, clock 15.7,
                            leakage 0.02)
Static drop                 0.11% (1.27 mV) on VDD, 0.11% on VSS, fed
                            at 245 and 212 TopMetal2 crossings
Wire                        3.40 m, 552,032 vias, no router violation
Coverage                    99.7% of lines, 99.1% of branches
Mutants                     26 of 30, 19 of 20 in control logic
Placed cells                74,400, 1.210 mm2
==========================  ==========================================

Sign-off's own ``utilisation_pct`` (51.0%) is taken over the core's bounding
box; the specification's 62% is over the L, 61.7% (run 4).

Surviving mutants
=================

Five mutants survived, which the bars allow. We found no test at the
specification's clocks that can tell any of them apart from the design, for
the reasons below. This is reasoning, not a proof; sign-off's own proof did
not finish within its minute for any of them.

===  ==================================================  ==============================================
No.  Mutant                                              Why no run shows it
===  ==================================================  ==============================================
7    ``u_output.ready_upper_q`` loses its reset          The flop loads ``out_ready`` on every edge; in
                                                         the first cycle after reset the upper region
                                                         may advance once, from reset values, with
                                                         nothing to do.
12   the core half's acknowledge resets to 1             The pclk side's handshake stays in reset until
                                                         two pclk edges after the core's, by when the
                                                         acknowledge has fallen again (the core needs two
                                                         clk edges).
14   the phase accumulator's capture enable inverted     The captured base is the same channel's
                                                         accumulator, which does not change between the
                                                         capture and its use, so capturing in every other
                                                         cycle gives the same value.
17   the request synchronizer's first stage loses its    The request it samples is reset with the core,
     reset                                               and the synchronized reset lasts at least two
                                                         edges, so the stage holds 0 when reset ends.
103  lane 3's hand-off valid loses its reset             A hand-off in the first cycle after reset writes
                                                         one word of the replica ring, which the memory
                                                         clearing that follows overwrites.
===  ==================================================  ==============================================

Left out
========

- The kit deck's extra DRC rules (``[decks] extra_rules = false``, as a
  release does above 10,000 cells).
- Glitch power: the workload's activity comes from a simulation without cell
  delays.
- Flat timing across a hierarchy: the block is one flat level.
