Release 1.3: the target end as an ECO
=====================================

Release 1.3 adds `TARGET` (0x044) and `STATUS` bit 6. A run also ends at the
flip after which the best unsatisfied count is at or below the core's copy
of `TARGET`, and with `TARGET` at 0 the engine runs as release 1.2, cycle for
cycle. The change is an ECO on release 1.2's signed database (flow variant
``eco`` of commit 5325d34): ``rtl/``, ``tb/``, ``tests/cases/`` and the flow
scripts stay as they were, the RTL and model change is ``eco/target.patch``
on a copy, and ``signoff/sls_engine_target.toml`` signs the result off with
the same locked limits, a ``[frozen]`` table and its own goals. The
specification's section ECO of release 1.3 describes the method.

Function on the copy
--------------------

The specification, the Interface document and the model describe the
change. A reader with no part in it reviewed it (findings T1 to T3 of the
design review), and a bench of its own, written from the Interface document
by another hand than the RTL, checks the target end on eight runs from two
generated problems against the model (``eco/tb/sls_engine_target_tb.sv``,
``tests/cases/target``). The locked bench, the rule bench and the readout
bench run unchanged on the patched RTL and give the workload figures of
release 1.2 (76,245 cycles, latencies 9 and 6, 3,575 kflips/s).

The new block fault, ``target_budget_precedence``, lets the budget win where
it runs out at the flip that reaches the target. Sign-off's fault check
judges only the runs of the design's own bench, so the fault is named there
by the locked ``budget`` run, which it fails because solved and spent are
then set together. The target bench fails on it too (``STATUS read
00000012, the model gives 00000042``), which the fault check cannot show.

``make target-proofs`` and ``make target-xstate`` run the three mutant
proofs and the four-state reset check on the patched copy with the same
claims. The lane proof's task file named its models under
``build/proofs``, and its first run on the copy failed with
``FileNotFoundError`` in every task, so the script now writes the task file
into its own work folder.

Netlist difference
------------------

A first comparison by structure alone found 1,559 of 9,548 endpoints
changed, nearly all in logic that the patch does not touch, because ABC
maps unchanged logic anew. ``eco/difference.py`` now proves each endpoint of
different structure equal, or not, by random words and z3::

   endpoints compared 9548, changed 96, removed 0, proved equal 2026 of 2042
   new registers 26
   cells copied 167: sg13g2_a21o 4, sg13g2_a21oi 17, sg13g2_a221oi 9, ...
   old nets reused 58

The 96 changed endpoints are the 78 pins of the 26 new registers and gates
and 18 endpoints of the old logic, which the specification lists. Sign-off's
equivalence check then compared the ECO's layout with the resynthesized
patched RTL and passed in every trial.

Trials
------

Each trial was judged at global route and then taken through detailed
routing and the ECO round, because the netlist stage's global route showed
no overflow and no new path within 0.16 ns of its margin in any of them.

Trial A placed every new cell at the mean of its pins. The new bus
registers took ``ahb_wdata`` from the port net, ahead of the hold delay that
release 1.2's configuration registers share, and the ECO round added twelve
delay cells for them. One copy register stretched a leaf of
``u_config_gate``, and the round buffered that leaf for sink slew, which
moved six release 1.2 registers behind a new buffer and broke hold on six
scan links (eight more delay cells). Sign-off: 30 checks passed, ``frozen``
failed (no table yet), the committed views were missing and the record had
no rows.

Trial B joins port references behind their delay cells and places each
register on an existing clock among its leaf's registers. The round added
six delay cells and no clock buffer, and ``frozen``, ``equiv``, ``slack``
and ``electrical`` passed. ``make check-clocks`` then failed::

   FAIL hclk/skew 0.602 ns (0.901 ns at u_ahb.seed[15]$_DFF_PN0_/CLK to 1.504 ns at u_ahb.target[5]$_DFF_PN0_/CLK) against 0.60 ns

The new gate had joined a register leaf at the end of the ``hclk`` delay
chain, so its registers came 0.47 ns after the latest of release 1.2. Trial
C hangs a new gate only on a net that drives other gates. Trials C and D
(the leaf chosen by its clock edge at the estimate) both left six copy
registers 220 to 270 um from their leaf, because the decap cells beside the
clock buffers leave few gaps wide enough for a scan flop, and the round
buffered one leaf for sink slew again. Trial E legalized the registers on
existing leaves before the other new cells and gave those still more than
100 um away a leaf buffer of their own, and the round buffered the leaf
that fed it, with two more registers beside it, at eight loads.

Added counts are sign-off's for A and F and a count of the netlists for B,
and were not counted (n.c.) for C to E, whose sign-off was not run once the
round's clock buffer showed in its log.

Trial F gives every group of three or more new registers on one branch 4x
leaf buffers of their own, each fed from the leaf with the fewest loads, so
that no leaf of release 1.2 takes more than one new load::

   [INFO FLW-0986] 6 registers of u_search.u_ctrl.u_config_gate.u_cell share a leaf buffer on clknet_3_1__leaf_u_search.u_ctrl.config_clock
   [INFO FLW-0986] 6 registers of u_search.u_ctrl.u_config_gate.u_cell share a leaf buffer on clknet_3_0__leaf_u_search.u_ctrl.config_clock
   [INFO FLW-0981] 10 nets past the fanout limit, 19 buffers
   [INFO FLW-0980] chains before: 402 403 403 402 403 403 403 160, after: 404 405 405 405 405 404 404 172

Its ECO round added no clock buffer, seven hold delay cells and one buffer
on a net that the flow's estimate has read over its capacitance limit since
release 1.2's own round (sign-off's extraction does not)::

   [INFO FLW-0945] buffered 0 clock nets for sink slew
   [INFO RSZ-0038] Inserted 1 buffers in 8 nets.
   [INFO RSZ-0032] Inserted 7 hold buffers.

================  =======  =========  =======================  =====================================
Trial             Added    Removed    Clock buffers in round   Result
================  =======  =========  =======================  =====================================
A                 232      59         1                        frozen clock tree and placement fail
B                 217      59         0                        ``hclk`` skew 0.602 ns
C, D              n.c.     59         1                        a leaf buffered by the round
E                 n.c.     59         1                        a leaf buffered by the round
F                 220      59         0                        all checks pass
================  =======  =========  =======================  =====================================

Sign-off
--------

The signing run began in a fresh clone of c6b90ed with an empty
``build/``. Its ``make signoff SIGNOFF_ARGS=--record`` built release 1.2's
database, which sign-off passed again (SIGNOFF PASS, 31 checks), and every
own script of release 1.2 passed. The run was stopped in its ECO stage once
trial E had shown the round's clock buffer, the clone was moved to aff99a7,
whose changes after c6b90ed touch only ``eco/``, the ECO's configuration and
views and the lane proof's script, none of which release 1.2's part reads,
and ``make signoff-target SIGNOFF_ARGS=--record`` built the ECO from the
netlist stage on (57 minutes)::

   PASS  frozen       7 of 7 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       3 of 3 items passed, 49 s
   SIGNOFF PASS sls_engine_target: 32 passed; not applicable: levels, record
   block model: every group within 0.20 ns of flat timing
   scan_shift: PASS
   xstate: PASS
   check_withdrawn: PASS

Its netlist and every sign-off figure but the simulation time equal those of
trial F in the working build. The record check was not applicable in that
run, which wrote the rows for ``sls_engine_target`` in ``runs/signoff.csv``.

At commit b35ba51, which adds the record and documents to aff99a7,
``signoff run signoff/sls_engine_target.toml --release`` in the same clone
ended SIGNOFF PASS in 17 minutes::

   PASS  mutants      2 of 2 items passed, 710 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sls_engine_target: 33 passed; not applicable: levels

The release draw of mutants, judged by the locked bench alone, left
survivors 3, 11 and 14, the same as release 1.2's (27 of 30 and 18 of 20).
Coverage by the locked bench alone is 99.8% of lines and branches, the
`TARGET` register's load being reached only by the target bench.

Sign-off's ``frozen`` check compares the ECO's final layout with release
1.2's signed database and keeps ports, pins, pin order, outline, placement
and clock tree. Its exceptions are the 59 removed cells, the 25 new
registers with the new gate, and the four new leaf buffers, each listed by
name in ``signoff/sls_engine_target.frozen.toml``, which
``eco/frozen_table.py`` writes from the netlist stage's report. No cell of
release 1.2 moved or changed size.

=================================  ========================  ========================
Figure                             Release 1.2               Release 1.3
=================================  ========================  ========================
``power_mw``                       10.22 (goal 13.5)         10.23 (goal 13.5)
``clock_power_mw``                 3.12 (goal 4.5)           3.13 (goal 4.5)
Setup WNS, func slow               +0.232 ns                 +0.232 ns
Hold WNS, fast, both modes         +0.098 ns                 +0.100 ns
clk_core insertion, skew           2.678 ns, 0.508 ns        2.713 ns, 0.536 ns
hclk insertion, skew               1.036 ns, 0.145 ns        1.049 ns, 0.147 ns
Static IR drop, VDD                0.056% (0.68 mV)          0.056% (0.68 mV)
Registers, clock gates             2,979, 83                 3,004, 84
Cells at synthesis                 17,494                    17,620
Cell area, signed database         394,002 um2               396,880 um2
Cells added, removed, resized      (start)                   220, 59, 0 (goals 250, 70)
Nets rerouted                      (start)                   816 (goal 1,000)
DRC, LVS, router, antennas         clean                     clean
Mutants caught, all and control    29 of 30, 20 of 20        29 of 30, 20 of 20
Coverage, lines and branches       100%, 100%                100%, 100%
CI in a fresh clone, empty HOME    760 s                     754 s, beside an ECO run
=================================  ========================  ========================

Insertion and skew are ``make check-clocks`` on sign-off's slow extraction.
The latest `clk_core` sinks are now the core's copy of `TARGET` behind its
leaf buffers (2.713 ns), so the skew margin fell from 92 ps to 64 ps. The
CI time was measured at commit 631ea38 while an ECO run used 8 of the 15
cores, so it reads high.

Not run or not met
------------------

Sign-off's fault check judges only the design's own bench, so the target
bench's catch of the new fault is shown by hand, not by sign-off. Mutants
and coverage count the extra benches except at a release, where only the
locked bench counts, and that bench never writes `TARGET`, so mutants in the
target logic that only the target bench catches are survivors there. The
flow's estimate still reads eight nets over their capacitance limit, as in
release 1.2, and the round buffered one of them again, a net that the
change does not touch. The open items of release 1.2 stand.
