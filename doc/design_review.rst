Design review
=============

The plan was reviewed against the requirements before design work began, by
reading only. Each finding below was shown with a concrete failing case, and
the specification carries the fix. A second reading of the plan added
findings S1 to S6, and the specification and RTL work added R12 and R13. The last column
names the bench run or layout run that covers the case.

================  ========  ==============================================  ==============================================  ===================================
Finding           Severity  Failing case                                    Fix                                             Covered by
================  ========  ==============================================  ==============================================  ===================================
R1 two list       high      List [4, 12, 7]. Lane T removes clause 4 and    An insertion in the same issued step as a       bench ``directed``, case
writes in one               lane F inserts clause 9 in the same M cycle.    removal takes the removed clause's slot, with   ``r1_remove_insert``
step                        The single write port loses one of the two      one write and no tail move.
                            list writes.
R2 moved          high      The tail clause moved by a removal is the next  A pending-move register, compared by every      bench ``directed``, case
position lands              step's clause, and port B of its bank is busy   step from the move until two cycles after the   ``r2_tail_move``
late                        for three cycles, so that step reads its old    position write.
                            position.
R3 two break      high      Clauses 100 and 201 are paired and both change  Two break operations on one bank in one cycle   bench ``directed``, case
updates of one              break(20) in one cycle, so one update is lost.  serialize, and the second forwards from the     ``r3_break_pair``
score                                                                       first.
R4 list order     high      List [4, 12, 7], lane T removes 4 and 7, lane   The specification gives both orders and the     bench ``directed``, case
by lane count               F inserts 9. Two lanes end with [9, 12], one    `ID` register reports ``LANES``.                ``r4_lane_order``
                            lane with [12, 9].
R5 tail cache     medium    Back-to-back removals across a word boundary    Two cached words, refilled once the tail        bench ``directed``, case
of one word                 need a word that is not yet read.               crosses a word, and writes to cached words      ``r5_cache_boundary``
                                                                            update the cache.
R6 reset during   high      ``rst_core_n`` clears both ends of a readout    The slave ends a waiting readout with ERROR     bench ``reset_core``
a readout                   handshake while the bus waits, so it hangs or   while its copy of ``rst_core_n`` is asserted.
                            returns 0 with OKAY.
R7 bus status     high      A budget write right after START is accepted    A bus-side busy bit with ERROR for START and    bench ``bus``, ``reset_bus``
lags the core               while the core samples it.                      configuration writes while it is set.
R8 channels too   high      A 90 um channel held half the row length that   Channels of 120 um with 10 um halos on pin      placement run, capacitance on
narrow                      its capture registers and ties need.            edges, pairs spread along the north edge.       macro outputs
R9 hold at        medium    Registers 100 um from a macro input miss the    Macro clock pins up to 0.3 ns early and one     hold after the clock tree at both
macro inputs                1 ns slow-corner hold requirement.              delay cell per used input in the channels.      corners
R10 sustained     medium    Half the steps split on a shared bank, so the   Two per cycle is stated as the peak.            bench ``workload``,
walk rate                   walk averages about 1.25 occurrences a cycle.                                                   ``FIGURE occurrences_per_cycle``
R11 state banks   medium    A clause-state bank and a break bank lay        Clause-state pair at the north centre, break    placed timing of the M-stage paths
far from lanes              2.67 mm apart in one M-stage path.              banks in the south row by the pin span.
R12 clause        low       A clause holds each variable once, so no flip   Clause-state forwarding is left out. Only the   bench ``directed``; mutants
forwarding                  updates one clause twice, and the planned       position field, which a move can change, is
never used                  clause-state forwarding between lanes could     compared, by the rule of R2 and S1.
                            never act.
S1 stalled        high      Steps 1 to 3 of lane T all remove, and step     Each step compares its clause with every move   bench ``directed``, case
removal uses an             3's clause is the tail. Step 2's move           from the move until its position write, and     ``r2_tail_move``
old position                overwrites the only pending-move register       keeps a match with itself.
                            before step 3 reaches M.
S2 busy bit       high      The busy bit clears one ``hclk`` cycle after    Busy clears only on a completion toggle from    bench ``bus``, ``reset_bus``
clears early                START, because the synchronized status still    the core.
                            reads stopped.
S3 reset          high      ``rst_core_n`` asserts into live ``hclk``       The other domain's reset is synchronized on     crossings check; bench resets in
asserts into                logic during a readout and can leave the        both edges and used as a synchronous clear,     each cycle of a transfer
the other                   slave's state flops metastable.                 toggles pass one stage more and are gated.
domain
S4 write during   high      A removal writes into a word whose refill read  A word counts as cached from its read issue,    bench ``directed``, case
a cache refill              is in flight, and the refill returns the old    and writes to it merge into the returned data.  ``cache_refill_write``
                            word.
S5 first          high      A transfer in the first ``hclk`` cycle after    The address phase is captured in flip-flops     bench ``reset_bus``
transfer after              ``hresetn`` is accepted by the bus while the    that no reset holds and completes after the
``hresetn``                 slave is still in reset.                        slave's reset releases.
S6 rest of an     medium    After ``hresetn`` aborts a load, the next beat  After an abort or an error the loader           bench ``reset_bus``,
aborted image               of the old image is taken as a header.          discards every beat through ``ld_last``.        ``malformed``
R13 refill        medium    A removal writes half of word 9 through port B  The refill read issues only in a cycle without  bench ``directed``, case
read and a                  on the same edge as the refill read of word 9   a list write, in its request cycle when that    ``r13_refill_wait``; assertions
write meet on               through port A. The macro has no conflict       has none, and the merge covers every list       ``same_word`` and ``tail_ready`` in
one word                    handling, so the unwritten half that the read   write after the request. The stall after each   every run; the bench's pin monitor,
                            returns is not guaranteed. The kit's model of   move bounds the wait to three cycles, so no     which spoils a read that meets a
                            the macro returns it intact, so the comparison  removal waits for its word and no stall is      write
                            with the model did not show the fault. It       added.
                            occurred 5 to 14 times in 3,000 flips of the
                            workload.
================  ========  ==============================================  ==============================================  ===================================

The plan also counted fourteen macro clock pins. There are fifteen.

Review of the clock-gating plan
-------------------------------

Release 1.2 moved every register group that holds its value behind a clock
gate, 83 gates over 2,878 of 2,979 registers. The plan (the Clock gates and
Registers on free clocks sections of the specification, and its clock
trees) was reviewed against the requirements by reading, with synthesis and
static timing of the gated RTL before placement. Areas worked through with
no fault shown: enables fed by SRAM outputs (none), lost updates under the
wider enables and the registered stand-ins, enables high in reset, scan
shift and capture, and the crossing sources and qualified data behind gates.

================  ========  ==============================================  ==============================================  ===================================
Finding           Severity  Failing case                                    Fix                                             Covered by
================  ========  ==============================================  ==============================================  ===================================
G1 clock-tree     medium    The tree plan still counted 42 gates and        The tree plan is renewed for 83 gates. Wide     ``make check-clocks`` and sign-off
plan not                    groups of 16 registers or more. With 92 clock   leaves are split in two instead of taking a     ``clocks`` on the signed database
renewed                     pins on the macro branch, gates hung last in a  16x buffer, late gates move up the tree, and
                            cluster chain put their registers up to 0.28    gates stand at their registers' centroid.
                            ns after the free ones, a skew of 0.59 ns
                            against the early macro pins.
G2 bus state      low       With ``rst_core_n`` held, or during readout     None. The group is ten ``hclk`` registers, and  sign-off ``power`` on the workload
gate open in                wait states, ``u_ahb.u_state_gate`` is open in  the workload keeps the gate shut in most
long waits                  nearly every cycle and saves nothing.           cycles.
G3 comparator     low       ``u_best_gate``'s enable holds the 12-bit       Stated as an exception in the gating rules.     sign-off ``slack``, gating checks
in an enable                comparison of the unsatisfied and best counts,
                            against the rule. Its path had 6.6 ns of slack
                            before placement.
G4 deep lane      low       Each lane's ``u_a_gate`` enable is the issue    Stated as an exception in the gating rules.     sign-off ``slack``, gating checks
A-stage enable              decision, eleven cells deep, with 3.3 ns of
                            slack before placement.
G5 hold between   low       728 paths run without logic between registers   The flow's hold repair at both corners after    sign-off ``slack``, hold at the
gated branches              behind different gates (512 from the current    the tree, at global route and in the ECO.       fast corner in both modes
                            assignment to the best copy), so a late
                            capture branch costs hold there.
G6 break-even     low       The rule that a gate pays from three registers  The rule now counts the branch buffer and       sign-off ``power`` on the workload
leaves out the              left out the 8x buffer behind each gate and     wire, and gives the duty up to which small
branch buffer               its wire, about 120 fJ in each open cycle.      groups pay.
================  ========  ==============================================  ==============================================  ===================================


Review of the target end
------------------------

Release 1.3 adds the `TARGET` register and the run end at a target best
count. The change (the specification's Run, Pipeline and fixed latencies and
Clock gates sections, the Interface document and the RTL and model patch) was
reviewed against the requirements by a reader who had no part in it. The
reader built the patched and the release 1.2 RTL with the kit's SRAM and cell
models and drove both from the ports on the workload, the small and the
largest cases. Areas worked through with no fault shown: every decision of
those runs at the same cycle and state in both designs with `TARGET` at 0,
targets from 4095 down to one below the reachable minimum against the model,
the count test one cycle ahead of the decision, `TARGET` written while busy,
right after START and right before it, the crossing of `TARGET` with START and
either reset, the new registers' resets, gates and scan enables, and the
added loads on the new paths.

================  ========  ==============================================  ==============================================  ===================================
Finding           Severity  Failing case                                    Fix                                             Covered by
================  ========  ==============================================  ==============================================  ===================================
T1 no run with    high      The locked bench never writes 0x044, so every   A bench of its own for the target end, with     target bench ``test=target``;
a target above              run leaves the core's copy at 0. The target     expected readouts from the model, on the        fault
zero                        end and its precedence over the budget would    outcomes of the Interface document.             ``target_budget_precedence``
                            pass untested.
T2 stop beside    low       With `TARGET` at 100 the end is decided at      The rows say bit 5 if the core has seen the     target bench, STOP swept over the
the target end              core cycle 14,386. A STOP or ``hresetn`` at     stop by the deciding cycle, else bit 6, with    last 100 cycles of a run
                            14,385 still gives bit 6 and one at 14,383      the same flip count either way.
                            bit 5, while the Interface document said bit 5
                            in both cases.
T3 core reset     low       After ``rst_core_n`` alone `TARGET` still       The row says that `TARGET` keeps its value      target bench, ``rst_core_n`` in
and `TARGET`                reads 100 and the next START copies it, while   and the next START copies it again.             mid-run, then a run to the target
                            the Interface document said the copy reads 0.
================  ========  ==============================================  ==============================================  ===================================

The reviewer also expected the core's copy to need two more clock buffers
under ``u_search.u_ctrl.u_config_gate``. The branch's eight leaf buffers held
six registers each, so the twelve new registers joined them within the fanout
limit of 8. Setup and hold on the new paths in the routed layout are given in
the record of the ECO.

Review of the base-layer respin
-------------------------------

Release 1.4 is a new base-layer build that adds spare-cell groups, shares
tie cells, places every pin from release 1.3's abstract and mends the
flow's estimate of the clock nets. Its plan and the specification's Pins,
Wire estimate of the clock nets, Tie cells, Spare cells and ECOs sections
were reviewed against the requirements by a reader who had no part in them.
The reader counted the tied pins of release 1.3's netlist, clustered them
and covered its placement with spare groups by the planned rules, and timed
release 1.3's database with the flow's estimate and with sign-off's
extraction. Areas worked through with no fault shown: pins held by the
floorplan and not moved by the pin placer, spare cells before the
structure, constraint, crossing, equivalence and LVS checks, shared ties on
SRAM inputs (antenna ratio, fanout and load) and on scan paths, the order of
scan stitching, spare placement and tie sharing, and the power goals.

================  ========  ==============================================  ==============================================  ===================================
Finding           Severity  Failing case                                    Fix                                             Covered by
================  ========  ==============================================  ==============================================  ===================================
B1 estimate       high      On release 1.3's database 329 of 2,847          A spacing rule on the clock nets above the      ``make check-clocks`` on the
apart from the              `clk_core` sinks differ by more than 0.1 ns.    leaves, clock values fitted on those nets       signed database with sign-off's
extraction                  ``u_search.u_list.pending_clause[6]`` reads     with their vias, and buffers at the channel     extraction
                            2.339 ns estimated and 2.640 ns extracted,      mouth for loads behind a macro (Wire
                            behind a wire routed 1,289 um round             estimate of the clock nets).
                            ``u_cst_bank1`` and estimated at 683 um.
B2 skew without   high      Without the ECO's buffer in front of            The tree script moves the branch above an       ``make check-clocks`` on the
the macro delay             ``u_occ_bank0``, its clock pin arrives at       early macro pin onto a later net, adding no     tree and signed databases
                            about 2.05 ns and the latest registers at       cell, and the check fails on any cell outside
                            2.64 ns, a skew of 0.59 ns against 0.50 ns.     the tree in front of an SRAM clock pin. The
                                                                            builder's own delay buffers of the macro
                                                                            branch are taken as part of the tree.
B3 ties of the    medium    N = 8 needs at least 404 ties for the design's  At most sixteen tied inputs in a group, two     ``make check-spares``
spare groups                3,226 tied pins and about 430 at 60 um. A       ties, and one tie in the remote kind.
                            group of 25 tied inputs takes four ties, and
                            65 such groups take the total past 650.
B4 no tie-high    medium    A taken spare register without reset needs      A spare inverter of the group with its input    Spare cells and ECOs sections
for a taken                 `RESET_B` high, and only 12 of 65 group sites   on the tie supplies the 1.
spare                       had a tie-high with room within 40 um.
B5 size of        medium    One register a group puts the 25 registers of   The specification states the mix and what it    ``doc/spare_cells.rst``
change served               release 1.3's change up to 614 um from their    serves. Buffers come from inverter pairs, and
                            logic, and the mix holds no buffer.             a change that needs more registers near one
                                                                            unit than its groups hold is not metal-only.
B6 no metal-only  medium    The netlist stage of release 1.3 creates and    A spare mode that takes spares, keeps the old   Netlist stage on a stand-in
path in the                 removes cells, which a base-layer frozen        logic in place and adds no cell when every      database with spare groups:
ECO tools                   check fails.                                    function is found.                              three cells, none added
B7 distance of    low       With a cover drawn in straight lines, 915       The rule is stated as a straight-line distance  ``make check-spares``
the spare rule              cells lie more than 150 um from a group along   from the cell's centre to the group's centre.
unstated                    both axes.
B8 spare          low       The chain and clock checks skip a register by   Not changed. A spare flop whose clock tie is    none
exclusions by               its ``spare_`` name alone, so a spare flop      lost would still be caught by sign-off's
name                        that lost its clock tie would pass them.        constrained check, which skips only constant
                                                                            clock pins.
================  ========  ==============================================  ==============================================  ===================================

Review of the synchronized reset entry
--------------------------------------

Release 1.5 samples each reset pin for assertion as well as release, holds a
bus transfer that is in its data phase when the slave enters reset, and
completes an ERROR response whose first cycle ends at that edge. The
change, as the specification's Clocks, resets and crossings section and the
Interface document's Resets, Load stream, Bus slave and Requests sections
state it, was reviewed against the requirements and the plan by a reader who
had no part in it and did not read the RTL. The reader worked each reset
edge by edge against both clock phases: the shortest reset, a reset in each
cycle of a readout, of a START crossing and of the completion toggle, both
resets with different sampling delays, toggles that a far reset changes
before the near domain sees it, transfers that complete at the reset edge,
ERROR timing, power-up, and the scan bypass. No fault was shown in the
crossings.

================  ========  ==============================================  ==============================================  ===================================
Finding           Severity  Failing case                                    Fix                                             Covered by
================  ========  ==============================================  ==============================================  ===================================
C1 bus held       high      A master that ``hresetn`` does not reset        Kept, because a transfer in its data phase      bench ``sls_engine_corner_tb``
through the                 releases ``hresetn`` by a write on the same     must be held until the reset ends. The          ``bus_hold``
reset                       bus. Its next access, captured before the       Integration notes forbid releasing
                            slave enters reset, is held with HREADY low,    ``hresetn`` only through the same bus, and the
                            so the write that would end the reset never     Interface gives the wait-state bound as one
                            comes.                                          outside a reset.
C2 capture at     medium    With HREADY fed back from `ahb_readyout` and    The Interface and Integration notes require     none; the four-state check drives
power-up                    a capture register powering up valid, the       HREADY high at one `hclk` edge during the       HREADY high
                            slave holds HREADY low through the whole        power-up reset. The design is not changed.
                            reset and then performs a random transfer.
C3 outputs        medium    With the clocks stopped during a power-on       Stated: both clocks run during every reset,     none
before the                  reset, the synchronizer stages keep their       and the outputs are defined from the second
clocks run                  power-up values and `irq` can be high.          edge of their clock.
C4 edge count     low       The first stage sees the clock up to 3 ns       The Interface states the window in port         bench ``sls_engine_corner_tb``
near an edge                after the port edge, so a fall 0.4 ns after     terms: a change from 1 ns before to 3 ns        ``reset_edges`` (falls 2 ns or more
                            an `hclk` edge is taken at that edge, one       after an edge may be sampled at that edge or    after an edge)
                            edge before the stated second.                  at the next.
C5 completion     low       ``rst_core_n`` ends 3 ns before ``hresetn``.    The specification states that the core sends    bench ``sweep`` with both resets
while the core              The core is out of reset and stopped while it   an owed completion only once it is out of
sees hresetn                still sees ``hresetn``, and the text let its    reset, stopped and no longer sees
                            clear drop the completion toggle.               ``hresetn``, as it does.
C6 configuration  low       A START taken by the core one cycle before the  The specification says such a run takes old,    none
copy at                     bus side clears the configuration copies a      reset or mixed values, and ends with stopped
``hresetn``                 mix of old and reset values, where the text     set at the end of initialization or of its
                            said the reset values.                          current flip.
C7 scan mode      low       In `scan_mode` the pins reach `ahb_readyout`    The Integration notes limit the statement to    sign-off's ``shift`` mode
                            and `ahb_resp` through logic, against "no       functional mode and say that ``shift`` leaves
                            exception from a reset pin to an output".       every output out.
================  ========  ==============================================  ==============================================  ===================================
