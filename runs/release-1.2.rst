Release 1.2: registers behind clock gates
=========================================

Release 1.1 gated 1,865 of its 2,976 registers behind 42 clock gates. The
rest ran on free clocks, and sign-off's power list showed most of them
holding their value on nearly every edge while their clock pins drew power.
Release 1.2 puts every register group that holds its value behind a gate
whose enable is its load condition, removes the hold multiplexers under
those gates, and adapts the clock-tree script to the new branches. The
function, the cycle counts and the latencies are unchanged, and so are the
floorplan, the power grid, the routing and ECO settings and the outline.

Activity before the change
--------------------------

``scripts/register_activity.py`` read the per-instance power list and the
activity of a sign-off power run (``--only power``) on release 1.1's own
build (flow variant ``eco``, 15.02 mW). The script had counted every
register on ``hclk`` as gated, because that clock runs at half the rate of
``clk_core``. It now takes bus-side registers at the bus clock's rate, and
the list grew from 1,111 to 1,161 free registers and from 762 to 802 quiet
ones (output changing on under 1% of the clock edges)::

   registers 2976, 4.983 mW
   on gated clocks 1815, 0.399 mW
   on free clocks 1161, 4.583 mW
   free, output changing on under 1% of clock edges: 802, 3.066 mW

The largest quiet groups were the core's copy of the configuration
(``u_ctrl.budget`` and ``noise``, 48 bits, 204 uW), the flip counters (63
bits, 245 uW), the readout word (32 bits, 122 uW), the pick unit's stage
registers (about 300 bits), the list manager's tail cache and refill words,
the init unit's registers, which hold through the whole search, and the
break units' forwarding copies.

Plan and review
---------------

The specification's Clock gates section now holds the gating rules, the
size at which a gate pays, a table of all 83 gates and the reasons for the
101 registers that stay free (synchronizer and reset-synchronizer stages,
the bus transfer capture that must load while ``hresetn`` is asserted,
valid and issue bits that load on every edge, and one- and two-bit control
registers). Pipeline data registers load under their stage's valid. Where
the exact load condition is deep, a registered valid that covers it stands
in, so that no enable holds an SRAM output, an adder or a wide comparator.

A review of the plan against the requirements, by reading and with static
timing of the synthesized netlist, found six faults (G1 to G6 in the design
review). The medium one was the clock-tree plan, which still counted 42
gates, and its failing case came true at the first tree of the gated
netlist, as the trials below show.

RTL
---

The RTL freeze of this release is commit 4835625. It adds 41 gates: the
pick unit's stage registers (seven gates), the random source, the control
unit's configuration copy, flip count, state and latency counters (seven),
the init unit (four), the break units' queue, issue and forwarding copies
(five each), the lanes' walk pointers, the list manager, the readout word
and the flipped variable's own break sum, the loader (three), the bus
slave (two, on ``hclk``) and the core side of the crossings (two). Synthesis gives 17,504 cells
and 275,071 um2 of standard cells, against 18,297 and 280,847 um2 for
release 1.1. The hold multiplexers had been mapped into ``o21ai`` and
``a21oi`` pairs, and those fell by 764 cells. The outline check holds the
locked outline to the new netlist at 51.87% starting utilization.

The bench, the rule bench and coverage passed on the RTL with the same
workload figures (76,245 cycles, latencies 9 and 6, 3,575 kflips/s).
Sign-off's new mutant draw left two survivors. Mutant 91 stops the readout
word from reloading after a flip when a read repeats the selection of the
read before a run, which the main bench never does because it polls
``STATUS`` in between. A readout bench (``tb/sls_engine_gating.sv``), an
extra bench on the ports alone, now catches it::

   BENCH FAIL CURA0 read 00000000 in the first readout after the run, with
   the selection of the readout before it, expected 32bfcc71

Mutant 3 holds bit 13 of the pick's first score at 0. A break score never
exceeds the 2,048 clauses, so no legal problem reaches that bit, and
``tests/proofs/score_width.sh`` proves the mutant equivalent under that
bound, while the same proof without the bound fails on that bit. The two
earlier proofs needed changes for the gated registers: the reset proof
splits register outputs at their drivers, because two gated clocks load
the break queues' array, and the lane proof applies gate enables ahead of
the reset and proves one invariant more. ``make proofs`` keeps its claims,
assumptions and failing controls, and takes 227 s against 125 s. The record
of release 1.1's survivors (``runs/bench-01-survivors.rst``) gives the
proofs' figures on the RTL of that release.

A first CI run of the new RTL failed in the four-state reset check, because
Icarus does not accept a conditional expression of two enumeration
constants assigned to the enumerated state::

   ./rtl/sls_ctrl.sv:182: error: This assignment requires an explicit cast.
   xstate: FAIL, the RTL did not compile

The next state is now chosen by ``if`` and ``else`` (commit 4835625), and
the full signing run was restarted from an empty build on that commit.

Trials at the tree stage and global route
-----------------------------------------

Each trial ran the whole flow up to global routing from the gated netlist
on 8 threads, with ``make clock-tree-report`` read on the tree database.

The first trial used release 1.1's tree script. The builder hung the 77
``clk_core`` gates on the macro branch with the 15 SRAM clock pins, in
clusters of four, and the gates at the end of a cluster chain put their
registers late. Small gated groups and the 69 free registers, which lie far
apart, left nine leaves over an 8x buffer's load, and the leaf sizing gave
them 16x buffers::

   clock buffers resized: sg13g2_buf_4 427 sg13g2_buf_16 9 sg13g2_buf_8 2
   clk_core registers 2.144 to 2.550 ns, mean 2.273
   clk_core macro pins 1.958 to 2.384 ns, mean 2.173
   clk_core u_search.u_init.u_chosen_gate.u_cell    55  2.489 to 2.550 ns

That is a skew of 0.59 ns against the 0.6 ns limit, and the issue asked for
no 16x buffer. The script now splits such a leaf in two, and moves a late
gate up to the input net of the buffer that clocks it while that makes its
branch earlier (commit 2809455). On the same placement this gave no 16x
buffer and a skew of 0.475 ns, and global routing had no overflow, with
setup +0.11 ns and hold +0.10 ns in the flow's estimate. That database was
routed clean and measured by sign-off's power check at 10.03 mW (clock
network 2.88 mW) with 53 quiet free registers, but its clock check failed::

   fail slew/func/typ_1p20V_25C: 225.6 ps (at most 150),
        u_search.u_list.pending_clause[8]$_DFF_P_/CLK; 2 of 2979 pins over

The split had cut that leaf at its middle pin and left one register 480 um
from its buffer. A leaf is now split at the widest gap along its longer
side, and also when its pins lie more than 300 um apart (commit 10d4642).
The placement of the first trial also left each gate by the logic of its
enable, up to 717 um from its registers (median 186 um), because the SRAM
capture registers move to their pin edges after global placement. The flow
now moves each gate to its registers' centroid after that step, and
legalization leaves it within 33 um (median 14 um).

The second trial, with the gates at their centroids, stopped in the tree
script::

   [ERROR EST-0104] inconsistent parasitics state

It had removed a buffer that a moved gate left without loads inside the
loop that measures arrivals. Such buffers are now removed after all moves.
The trial then gave 21 split leaves, 19 gate moves, 38 delay buffers for
early branches, no 16x buffer, registers 2.135 to 2.408 ns and macro pins
1.961 to 2.343 ns (skew 0.447 ns), setup +0.21 ns and hold +0.10 ns after
the tree, and no overflow at global route.

Signing runs
------------

The first signing run started from an empty build folder at 4835625 and ran
the flow, the hand-off views and ``make signoff --record`` on 8 threads. Its
flow took 36 minutes to the ECO database and its global route had no
overflow. Sign-off failed two checks::

   fail fanout/func/slow_1p08V_125C: 4 pins over; worst
        clkbuf_0_u_search.u_assign.g_word[3].u_gate.gated_clock/X 9 (at most 8)
   error walk_start_late: patch exited with 1: 1 out of 2 hunks FAILED

Each leaf split adds a load to its parent net, and four gated-branch roots
had eight loads before. The split of buffers over the fanout limit now
repeats until none is over and runs again after the leaf splits (commit
d46225d). The fault patch that delays the walk start was written against
the ungated pick unit, and it now makes the same change to the gated stage
chain (commit 264caf7). That run measured 10.22 mW and setup +0.293 ns.

The second run, at fbbc43d, rebuilt the flow from the tree stage in the same
folder (the stages before it had the same inputs) and ran ``make signoff
SIGNOFF_ARGS=--record``::

   SIGNOFF PASS sls_engine: 31 passed; not applicable: frozen, levels, record
   block model: every group within 0.20 ns of flat timing
   FAIL clk_core/skew 0.647 ns (2.043 ns at u_occ_bank0.u_macro/A_CLK to
        2.691 ns at u_search.u_list.pending_clause[10]$_DFF_P_/CLK) against 0.60 ns

Every other own script passed before the clock report stopped the make:
scan shift through the eight chains, the four-state reset check, pin order,
outline, placed-design check and block model. The withdrawn-macro check
passed on every hand-off view. The recorded figures are in
``runs/signoff.csv``.

The skew miss has two ends. The clock pin of ``u_occ_bank0`` arrives at
2.043 ns, 0.18 ns before any other sink, because the builder's macro
clusters give it a short branch. The list manager's pending-move registers
arrive at 2.691 ns behind a leaf buffer that the leaf split placed at its
registers' centroid, 580 um from the branch buffer that drives it, whose
net then also drives four other split leaves across the die. The flow's
wire model read that branch much faster than sign-off's extraction (2.408
ns at most after the tree). Delaying the early macro pin alone would bring
the skew to about 0.46 ns. The ECO stage now gives a macro clock pin more than 0.3 ns
before the registers' mean a 4x buffer in front of it (one pin, u_occ_bank0,
in this build). A second build from an empty folder at fbbc43d, with that
step, ran ``make signoff --record``::

   SIGNOFF PASS sls_engine: 31 passed; not applicable: frozen, levels, record
   PASS clk_core/skew 0.508 ns (2.169 ns at u_occ_bank0.u_macro/A_CLK to
        2.678 ns at u_search.u_list.pending_clause[10]$_DFF_P_/CLK) against 0.60 ns
   clock report: every check passed

with 10.22 mW, setup +0.232 ns and hold +0.098 ns, and every own script
passed. Its views were committed with commit 38cdf60, which adds that ECO
step to fbbc43d.

Signing run
-----------

Two fresh clones of 38cdf60, each with an empty ``build/`` folder under
/var/cache, built the flow on its 8 threads, the second starting 14 minutes
after the first. The first ran ``make signoff SIGNOFF_ARGS=--record`` and
the second ``make eco`` and ``make handoff``. Their tree, routed and ECO
databases had the same checksums as each other and as the build above from
fbbc43d with the ECO step, and their hand-off netlists, LEF, Liberty views,
SDC files and pin order were equal byte for byte (the SPEF and GDS files
differ only in their date). The built LEF and Liberty views equal the
committed ones, so ``views/`` is unchanged. The first clone's run::

   [INFO FLW-0966] delayed 1 early macro clock pins, registers' mean 2.413 ns
   [INFO FLW-0955] delay cells at 7 SRAM inputs, 0 left to the stock hold repair
   SIGNOFF PASS sls_engine: 31 passed; not applicable: frozen, levels, record
   block model: every group within 0.20 ns of flat timing
   PASS scan_chains (2979 registers in 8 chains)
   xstate: PASS
   clock report: every check passed
   check_withdrawn: PASS

The record check is not applicable in a run that writes the record. The
figures that it wrote equal those already in ``runs/signoff.csv``, which is
therefore unchanged. The release commit adds this record, the run table,
the specification's tree estimate from this build and the README to
38cdf60, and no input of the flow.

=====================  ==========  =====================  ==========
Stage                  Wall time   Stage                  Wall time
=====================  ==========  =====================  ==========
kit and synthesis      0:53        detailed routing       14:27
floorplan              0:39        finish, base           2:21
global placement       2:06        ECO and its            10:00
                                   extraction
detailed placement     0:28        finish, ECO            2:18
clock tree             4:33        hand-off views         6:00
global route           4:32        sign-off               31:30
own scripts            5:00        in all                 84:19
=====================  ==========  =====================  ==========

The second clone's flow overlapped the first one's detailed routing and
sign-off, so both read long. DRC, at 1,857 s, set the length of sign-off.

Release run
-----------

Release 1.2 is commit 5325d34, which adds to 38cdf60 only this record, the
run table, the specification's tree estimate, the integration notes and
the README. Both clones were moved to it. The first ran ``signoff run
signoff/sls_engine.toml --release`` with no pending list, in 18 minutes on
7 cores. The second ran a plain ``make signoff`` with 7 cores for sign-off:
the flow and the views were up to date, so it ran the whole sign-off, with
the record check against the committed figures, and every own script. The
verdicts::

   --release:     SIGNOFF PASS sls_engine: 32 passed; not applicable: frozen, levels
   make signoff:  SIGNOFF PASS sls_engine: 32 passed; not applicable: frozen, levels
   block model: every group within 0.20 ns of flat timing
   clock report: every check passed
   check_withdrawn: PASS

In both runs the rebuilt check held the committed views equal to the built
ones and the record check held all 21 figures to ``runs/signoff.csv``. The
release run counts mutants by the locked bench alone and draws the control
set again, with 27 of 30 caught (90%) and 18 of 20 (90%, two more proved
equivalent and two set aside), against bars of 85% and 70%. The signing
run's own-bench figures were 90% and 80%. It leaves out the kit's extra DRC
rules and the density check for a design of over 10,000 cells, and DRC and
LVS take the four SRAM macros as the kit's black boxes, as in the releases
before.

Sign-off's equivalence proves 11,584 of 11,585 compare points and leaves one
to 64 random runs of 20,000 cycles, with no difference:
``u_search.u_list.wait_word[0][0]``. Its next state holds inside the list
gate under a refill condition that compares the write position with tail
words computed from the count, and the proof does not relate that
condition in the netlist to the RTL's without the list's invariants.

Registers left on free clocks
-----------------------------

The power list of the second run gives 101 free registers, 0.374 mW, and 53
quiet ones, 0.160 mW, against 802 and 3.07 mW before::

   registers 2979, 1.439 mW
   on gated clocks 2878, 1.065 mW
   on free clocks 101, 0.374 mW
   free, output changing on under 1% of clock edges: 53, 0.160 mW

==========================================================  ====  ==============================================
Quiet free registers                                        Bits  Reason
==========================================================  ====  ==============================================
``sync_2ff`` and ``sync_pulse`` stages of the START, STOP,  19    synchronizer stages are never gated
request, completion, bus-reset and core-reset crossings
``u_core_reset.stage``, ``u_bus_reset.stage``               4     reset-synchronizer stages
``u_ahb.transfer_*``                                        16    must load while ``hresetn`` is asserted
``u_break0/1.b_read_issued``                                2     enables of the break capture gates
``u_list.wait_live``, ``u_ctrl.stop_flag``, ``run_done``,   12    one or two bits, too small for a gate
``room``, ``unsat_left``, ``u_pick.clause_bank``,
``index_half``, ``u_loader.ld_ready``,
``u_bridge.reset_owed``, ``u_ahb.busy``, ``run_requested``
==========================================================  ====  ==============================================

Before and after
----------------

=================================  ========================  ========================
Figure                             Release 1.1               Release 1.2
=================================  ========================  ========================
``power_mw``                       15.02 (goal 16.0)         10.22 (goal 13.5)
``clock_power_mw``                 4.33 (goal 5.0)           3.12 (goal 4.5)
``sequential_power_mw``            4.98                      1.44
Registers gated                    1,865 of 2,976            2,878 of 2,979
Clock gates                        42                        83
Free registers, quiet              802 (3.07 mW)             53 (0.16 mW)
Cells at synthesis                 18,287                    17,494
Standard-cell area at synthesis    280,847 um2               275,071 um2
Cell area, signed database         396,753 um2               394,002 um2
Clock buffers                      505 4x, 278 8x            616 4x, 358 8x, no 16x
Setup WNS, func slow               +0.246 ns                 +0.232 ns
Hold WNS, fast, both modes         +0.105 ns                 +0.098 ns
clk_core insertion, skew           2.474 ns, 0.482 ns        2.678 ns, 0.508 ns (ECO)
hclk insertion, skew               0.934 ns, 0.063 ns        1.036 ns, 0.145 ns
Static IR drop, VDD                0.063% (0.76 mV)          0.056% (0.68 mV)
Mutants caught, all and control    28 of 30, 20 of 20        29 of 30, 20 of 20
Mutants proved by make proofs      2 (8 and 30)              1 (3)
Coverage, lines and branches       100%, 100%                100%, 100%
CI in a fresh clone, empty HOME    647 s                     1,000 s
=================================  ========================  ========================

Insertion and skew are ``make check-clocks`` on sign-off's slow extraction.
The CI time of release 1.2 was measured at 4835625 while a signing run used
8 of the 15 cores, so it reads high. Power is sign-off's on the workload at
the typical corner.

After the release
-----------------

Two changes after 5325d34 touch only the tests. The proof scripts share
their setup, verdict and failure steps (``tests/proofs/common.sh``), and a
control whose expected failure was turned into an expected pass still
failed the script. On an idle machine the lane proof alone took 479 s, of
which the k-induction task took 281 s and the control without lane T's
compare 160 s, against 227 s for all three proofs in the earlier
measurement; the cause of that difference was not looked into. Its four
tasks now run side by side (374 s), and ``make check`` runs the proofs
beside the function checks. ``.ci/run`` in a fresh clone with an empty HOME
took 757 s with the first change and 760 s with both, at 58fabc9, against
1,000 s measured at 4835625 beside a signing run. Contention moved the
function checks from 424 s to 510 s, so the second change shortened the
proofs but not CI.

Not run or not met
------------------

The late list-manager leaf (2.678 ns) is left as built. Sign-off still
counts mutant 3 as a survivor, which ``make proofs`` shows equivalent under
the specification's bound on break scores, and that bound is assumed there,
not proved. The readout and rule benches are extra benches, so the release
run leaves survivors 3, 11 and 14 of all logic and 91 and 100 of the
control logic, which those benches catch or ``make proofs`` proves. Equivalence leaves one compare point to random
cycles, as above.
