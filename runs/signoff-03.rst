Whole sign-off of the signed design
===================================

``signoff run signoff/sls_engine.toml --record`` judged the second ECO round
of the frozen RTL (flow variant ``eco2``, ``runs/route-06-frozen-rtl.rst``)
in both modes at every corner, with the sources, configuration and pending
list of commit 8b8d399. It took 55 minutes on 12
cores, most of it in DRC (54 minutes) and LVS (25 minutes), and wrote its
figures to ``runs/signoff.csv``. The verdict::

   SIGNOFF PASS sls_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check had nothing to compare, because this run wrote the first
figures that it keeps. The mutant check caught 26 of 30 in all logic and 18
of 20 in control logic. The survivors 7, 8, 13 and 30 were probed in the
bench by hand: each one changes nothing that the ports show (a clock gate
that only stays open, a field that the specification leaves undefined, a
read whose data is never used, and a flag that every START rebuilds).

=================================  ====================  ====================
Figure                             First ECO round       Second ECO round
                                   (signoff-02)          (this run)
=================================  ====================  ====================
Setup WNS, func slow               +0.102 ns             +0.102 ns
Setup WNS, shift slow              +3.946 ns             +3.946 ns
Hold WNS, func fast                +0.062 ns             +0.062 ns
Hold WNS, shift fast               +0.068 ns             +0.068 ns
Capacitance misses                 1 (68.6 fF)           0
Clock-pin slew, typical            91 ps                 91 ps
Antenna nets, router markers       0, 0                  0, 0
DRC, LVS                           clean, clean          clean, clean
Static IR drop                     0.11% (1.34 mV)       0.11% (1.34 mV)
Power on the workload              21.6 mW               21.6 mW
Cells placed, cell area            25,792, 437,940 um2   25,793, 437,954 um2
Mutants caught, all logic          25 of 30              26 of 30
=================================  ====================  ====================

The own scripts passed on the same database: scan shift through all eight
chains of its netlist, the four-state reset check, the pin order, the
withdrawn-macro check on the netlists and the GDS, and the clock report
(``clk_core`` 2.425 ns and 0.385 ns of skew, ``hclk`` 1.056 ns and 0.102 ns,
on sign-off's slow extraction).

Three things were not judged. The IR figure feeds each rail over its 24 pin
shapes on TopMetal2, so it models no chip-level feed point. The second ECO
round was run by hand with 12 threads, while ``make eco`` runs it with the
flow's 8. ``make signoff`` was not run from a clean checkout, and
``make handoff`` was not run.
