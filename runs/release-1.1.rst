Release 1.1: clock trees built from their loads
===============================================

Release 1.0 built both clock trees with the stock builder at a cluster size
of 8 and a buffer every 100 um. The builder inferred a 16x root buffer and
gave every buffer of every branch that size, so the trees held 963
`sg13g2_buf_16` (43,705 um2 with one buffer of the ECO) and drew 9.41 mW of
the block's 20.14 mW on the workload, as sign-off measured it on the same
tree before its ECO in this session (the signed design's notes give 9.4 and
20.2 mW). The specification's clock-tree plan
now sets the buffer at each level from its load: an 8x root and branch
buffers every 300 um, 4x leaves over clusters of eight within 80 um, macro
clusters of four within 300 um, and a script after the builder
(``flow/clock_balance.tcl``) that splits a buffer over the fanout limit,
gives registers hung early on a branch net a leaf of their own, sizes the
leaves and delays gated branches that arrive early. The RTL, the floorplan,
placement, routing and ECO settings are unchanged.

Attempts at the tree stage
--------------------------

Each attempt started from the placed database of the first release's
netlist and ran the tree stage alone, on 4 threads, as flow variants
``trA`` to ``trJ``. The figures come from ``scripts/clock_tree_report.tcl``
on the database after the flow's post-tree repair, with the flow's wire
model at the slow corner. Clock power here is the estimate with the default
activity, in which every gated branch runs at the full clock rate, so it
reads about a fifth higher than the workload's (11.3 mW for the first
release's tree, whose workload figure is 9.41 mW).

======  ==========================================  =======  =========  =========  ===================  ===================
Run     Change from the first release's settings    Buffers  Area, um2  Clock, mW  Registers, ns        Macro pins, ns
======  ==========================================  =======  =========  =========  ===================  ===================
base    stock: cluster 8, buffer every 100 um       963      43,682     11.3       2.024 to 2.501       2.108 to 2.516
trA     buffer list 4x, 8x, 16x, 16x root, 4x       929      34,724     8.2        2.219 to 2.699       2.322 to 2.779
        leaves within 80 um
trB     trA, buffer every 300 um                    753      26,741     7.0        1.793 to 2.442       1.855 to 2.427
trC     trB, 8x tree buffer                         750      22,402     6.3        1.869 to 2.385       1.931 to 2.438
trD     trC, 8x root                                749      15,499     5.2        1.860 to 2.791       1.879 to 2.711
trE     trC, 4x root                                742      12,539     4.6        2.100 to 3.666       2.270 to 3.735
trF     trC, buffer every 500 um                    736      25,491     6.8        1.870 to 2.440       1.932 to 2.453
trG     trD, macro clusters of 4 within 300 um      762      15,778     5.3        1.899 to 2.405       2.186 to 2.488
trH     trC, macro clusters of 4 within 300 um      757      22,584     6.4        1.929 to 2.277       2.087 to 2.286
trI     trD, macro clusters of 8 within 150 um      741      15,319     5.1        1.815 to 2.521       1.901 to 2.410
trJ     trG, leaves sized, early gated branches     773      14,023     5.2        2.013 to 2.448       2.183 to 2.487
        delayed
======  ==========================================  =======  =========  =========  ===================  ===================

With a 16x root, the builder gave every buffer of each gated branch the
root's size, and the gated branches hold 1,865 of the 2,976 registers, so
trA to trC and trF kept between 316 and 688 16x buffers. The 8x root of trD
removed them, but skew rose to 0.93 ns, because the macro branch grouped the
15 macro clock pins and the 38 gate inputs in fours over clusters up to
1,569 um across, and each gated branch inherited the delay of its cluster.
A 4x root (trE) made the branches slow enough to put a macro clock pin at
3.735 ns, over the 3.0 ns limit. Macro clusters within 300 um (trG) brought
the skew to 0.59 ns, too close to the 0.6 ns limit for routing and
extraction to move it. Clusters of eight within 150 um (trI) did worse, at
0.71 ns. In trG the registers behind each gate arrived within 0.06 ns of
each other, and the spread came from whole gated branches up to 0.31 ns
before the free registers.

A first version of ``flow/clock_balance.tcl`` sized every clock buffer
below the root by its load, branch buffers included. It turned 397 buffers
into 4x ones, added 0.5 ns of insertion, needed 77 delay buffers to balance
the gated branches, and put a macro clock pin at 3.200 ns. The second
version sized only the leaves (212 of them became 4x) and delayed each gated
branch more than 0.1 ns early with 4x buffers in front of its gate (11
buffers). That is trJ. At global route it had no overflow, setup +0.07 ns
and hold +0.10 ns in the flow's estimate, and 4.46 mW of clock power
estimated on the workload's activity from the first release's sign-off.

Attempts through routing
------------------------

The first whole run of trJ's settings, in a fresh clone of 76b7e71, was
stopped after its ECO. Sign-off's timing, electrical, clock and power checks
on that database (``--only``) passed power (15.00 mW, clock 4.30 mW) and
clocks, and failed two items::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_loader.process_clock/X 16 (at most 8)
   fail setup/func/slow_1p08V_125C: -0.036723 ns (at least 0), u_search.u_init.evaluate_clause[0]$_DFF_PN0_/Q
        to u_search.u_init.chosen_word[14]$_DFFE_PP_/D; 1 of 6640 endpoints miss

With buffers 300 um apart, the H-tree of the loader's process-clock branch
had segments too short for a buffer, so its root drove all 16 branch ends.
The setup miss came from the clock. The builder had hung
``chosen_word[14]`` on a level-5 branch net, where its clock arrived at
1.52 ns (2.08 ns for the launching register at a leaf), and the path lost
the difference. The ECO started from -0.50 ns on sign-off's extraction and
ended 0.04 ns short. The fix in commit 34eaa2d splits such a buffer into
copies on the same input net, and commit 2fe4b79 gives registers on a
branch net a leaf buffer of their own when they arrive more than 0.1 ns
before the registers below that net's buffers (11 groups). A first
placement of the split copy at its loads' centroid made the process-clock
branch 0.19 ns late behind the weak clock gate, so the copy now stands
beside the buffer that it copies. A second clone, started at 34eaa2d with
the split alone, was stopped during placement when the setup cause was
found.

The run at 2fe4b79 started its ECO at +0.21 ns of setup on sign-off's
extraction (against -0.50 ns), and its probe passed all four checks:
setup +0.334 ns, hold +0.100 ns, power 15.02 mW, clock 4.34 mW. Its whole
sign-off with ``--record`` then passed too (31 checks), but a second fresh
clone, at 20fd306, built a different tree database from the same inputs.
The step that delays early gated branches took the gates in the order of
their object handles, which changes from run to run, so two delay buffers
swapped names and every later stage diverged. Commit 6fb53f8 takes the gates
by name, and the views and the record of the run at 2fe4b79 were dropped.

Signing run and release run
---------------------------

Two fresh clones of 6fb53f8, each with an empty ``build/`` under
/var/cache, ran the flow to the ECO database and ``make handoff`` on the
flow's 8 threads, partly side by side. Their tree databases had the same
checksum, and their hand-off netlists, LEF, Liberty views and SDC files
were equal byte for byte (the SPEF files differ in their date line). The
Liberty views were committed (21e9651). The first clone was then moved to
21e9651, which adds only those views, and ran ``make signoff
SIGNOFF_ARGS=--record``: the flow and the views were up to date, so it ran
the whole sign-off and every own script::

   SIGNOFF PASS sls_engine: 31 passed; not applicable: frozen, levels, record
   block model: every group within 0.20 ns of flat timing
   clock report: every check passed
   check_withdrawn: PASS

The record check is not applicable in a run that writes the record. Its
figures went into ``runs/signoff.csv`` in the release commit, together with
these documents, and the release run below holds the same build to them.

=====================  ==========  =====================  ==========
Stage                  Wall time   Stage                  Wall time
=====================  ==========  =====================  ==========
kit and synthesis      0:28        detailed routing       11:40
floorplan              0:06        finish, base           1:21
global placement       1:16        ECO and its            11:00
                                   extraction
detailed placement     0:25        finish, ECO            1:20
clock tree             1:25        hand-off views         5:00
global route           2:12        sign-off               28:38
own scripts            4:07
=====================  ==========  =====================  ==========

After the tree and again at global route the flow's estimate read setup
+0.12 ns and hold +0.10 ns, and global routing had no overflow on any layer
(14.5% of the resources used, 2.44 m of wire). The ECO started from
+0.23 ns of setup on sign-off's extraction. The flow to the ECO database
took 33 minutes, and detailed routing ran beside the second clone's, so it
took 11:40 against 8:35 alone. Sign-off took half of release 1.0's 59
minutes on this machine.

Release 1.1 is commit 591126b, which adds to 21e9651 only this record, the
sign-off record, the run table and the documents. The first clone, moved to
591126b, then ran ``signoff run signoff/sls_engine.toml --release`` with no
pending list, in 18 minutes. The second clone, moved to 591126b as well,
ran a plain ``make signoff``: the flow and the views were up to date, so it
ran the whole sign-off, with the record check against the committed
figures, and every own script. The verdicts::

   --release:     SIGNOFF PASS sls_engine: 32 passed; not applicable: frozen, levels
   make signoff:  SIGNOFF PASS sls_engine: 32 passed; not applicable: frozen, levels

In both runs the rebuilt check held the committed views equal to the built
ones and the record check held every main figure to ``runs/signoff.csv``.
The release run leaves out the kit's extra DRC rules and the density check
for a design of over 10,000 cells, and DRC and LVS take the four SRAM
macros as the kit's black boxes, as in release 1.0.

Before and after
----------------

=================================  ========================  ========================
Figure                             Release 1.0               Release 1.1
=================================  ========================  ========================
Clock buffers                      963 16x, one 8x (ECO)     505 4x, 278 8x
Levels from the pin, deepest       17 (clk_core), 7 (hclk)   14, 6
Clock-tree cell area               43,705 um2                13,887 um2
Clock gates                        42                        42
clk_core registers                 1.983 to 2.494 ns         1.992 to 2.474 ns
clk_core macro clock pins          2.036 to 2.483 ns         2.071 to 2.320 ns
clk_core insertion, skew           2.494 ns, 0.511 ns        2.474 ns, 0.482 ns
hclk insertion, skew               1.056 ns, 0.105 ns        0.934 ns, 0.063 ns
Clock-pin slew, typical            not recorded              112 ps (limit 150)
Port-register skew, clk_core       not recorded              0.328 ns (limit 0.5)
Hold delay cells                   812                       713
Decap cells                        1,903                     2,078
``clock_power_mw``                 9.41                      4.33 (goal 5.0)
``sequential_power_mw``            5.03                      4.98
``power_mw``                       20.14                     15.02 (goal 16.0)
Setup WNS, func slow               +0.290 ns                 +0.246 ns
Setup WNS, shift slow              +4.688 ns                 +4.784 ns
Hold WNS, func fast                +0.069 ns                 +0.105 ns
Hold WNS, shift fast               +0.069 ns                 +0.106 ns
Static IR drop, VDD                0.14% (1.65 mV)           0.063% (0.76 mV)
Cell area                          429,414 um2               396,753 um2
=================================  ========================  ========================

Arrivals are late arrivals at the slow corner on sign-off's extraction
(``make check-clocks``). Release 1.0's figures come from
``runs/signoff-05.rst`` and ``runs/release-1.0.rst``. Its power figures
come from sign-off's power check in this session on the same tree before
the ECO (flow variant ``base``), since the signed design's record gives
only rounded ones (9.4, 5.0 and 20.2 mW). Its clock-pin slew was not
recorded. The same tree before its ECO read 266 ps
on one register, which the ECO mended. The clock network now draws under
half of its former power and the tree takes under a third of its area.
Setup at func slow is 0.044 ns lower, on the list manager's paths as
before, and hold is 0.036 ns better.

Clock gating from the power list
--------------------------------

``scripts/register_activity.py`` reads sign-off's per-instance power list
(``power/instances.tsv``) and the activity of the same run. On the first
release's tree (flow variant ``base`` of this session, 20.14 mW), the 2,976
registers drew 5.03 mW. The 1,865 behind clock gates drew 0.50 mW, and the
1,111 on free clocks drew 4.53 mW. Of those, 762 registers changed their
output on fewer than 1% of the clock edges and drew 3.02 mW, about 4 uW
each, nearly all of it clock-pin power.

==========================================  =====  ========  =====================
Register group                              Bits   uW        Output edges/s a bit
==========================================  =====  ========  =====================
``u_search.u_ctrl.budget``                  32     138.0     192
``u_search.u_pick.literal_variable``        36     132.2     1.13e6
``u_search.u_ctrl.flips``                   31     123.6     9.9e4
``u_search.u_ctrl.flips_ahead``             31     123.5     9.9e4
``u_search.u_assign.read_data``             32     122.8     6.0e5
``u_search.u_list.slot_data``               33     111.2     1.08e6
``u_search.u_pick.offset0``, ``offset1``    56     196.0     1.4e6
``u_search.u_pick.product_high``            21     88.5      1.1e5
``u_search.u_list.wait_word``               20     78.8      3.4e4
``u_search.u_ctrl.noise``                   16     68.2      538
==========================================  =====  ========  =====================

The clearest case is the core's copy of the configuration
(``u_ctrl.budget`` and ``u_ctrl.noise``, 48 bits, 0.21 mW), which is written
once at START and is not behind a clock gate, although the plan gates the
configuration registers. The pick unit's stage registers with an enable
(about 250 bits, up to 1 mW) come next. No RTL enable was changed in this
release. The power goals are met without it, and a change would reopen the
frozen RTL with its equivalence, coverage and mutant draw, which this
release keeps as released. The list above stands as open in the README.

The two surviving mutants that cost power were priced with
``make clock-tree-report`` on the tree-stage databases and the workload's
activity, with the gate's output held at the full clock rate
(``SLS_OPEN_GATES``). Mutant 7 holds ``u_search.u_state_gate0`` open, and
its 23 registers' branch then adds 0.28 mW to the clock network on the first
release's tree and 0.31 mW on the new one, so the new tree does not change
what it costs. The registers' own clock-pin power (about 0.09 mW) comes on
top, and that estimate does not count it. Mutant 13 reads ``u_cst_bank1``
on every write, which costs SRAM power, and neither the tree nor the
gating touches it.

Not run or not met
------------------

Neither clone started ``make signoff`` at the release commit itself. Both
built the flow and the views from an empty ``build/`` at 6fb53f8 and were
moved to later commits before their sign-off stage. The flow inputs of
6fb53f8, 21e9651 and 591126b are equal, so no stage was built again, and
the two clones' databases and views were equal. The signing run's record
check judged nothing, because that run wrote the record.

Not met or left open: no clock-gate enable was changed (see above), the
macro clock pins stand 0.084 ns after the registers' mean by choice, and the
static drop feeds each rail over all its top straps. The clock-pin slew and
port-register skew of release 1.0 were not recorded, so that table has no
before figure for them. The 4x leaf limit of 0.065 pF was met on the
flow's estimate, and sign-off's extraction put some leaf nets up to 20%
above it (72.6 fF at most in the run at 76b7e71), which the 150 ps slew
limit still covers with 38 ps to spare.
