Release 1.5: synchronized reset entry
=====================================

Release 1.5 mends four faults of release 1.4 against the requirements and
the Interface document, and is a new base-layer build of the mended RTL with
release 1.4's ports, pins, outline, power grid and flow.

Faults and their mends
----------------------

A transfer in its data phase when ``hresetn`` fell completed in the reset.
The address-phase capture loaded on ``ahb_ready | (in_reset &
~transfer_in_reset)``, and in reset the slave drove ``ahb_readyout`` from
``~(transfer_valid & transfer_in_reset)``, so a STATUS read that was waiting
when the pin fell got ``ahb_readyout`` high at that instant and completed at
the next edge with OKAY and 0. The capture now loads on HREADY alone, and in
reset the slave holds any captured transfer with ``ahb_readyout`` low. It is
performed once the slave leaves reset. A one-bit register without reset
gives an ERROR whose first cycle ends at the reset edge its second cycle.

Both resets cleared their domains asynchronously from the pins, so
``ahb_readyout``, ``irq`` and ``ld_ready`` moved at the instant of the fall,
and ``constraints/sls_engine.sdc`` carried a false path from both resets and
``scan_mode`` to every output. ``reset_sync`` now samples its pin at both
edges of the reset, so each domain enters reset at the second edge of its
own clock after the fall. The false path is gone from ``func`` and
``shift``. It stays only in the flow's own mode, where the scan bypass of
the reset synchronizers is the one path from a reset pin to an output. The
scan stitcher found ``reset_sync``'s first stage by its tied D, which it no
longer has. It now finds it by a D that comes from a reset port through
buffers.

A header beat that failed the header check and carried ``ld_last`` set the
short bit as well, because the loader took short from the beat for every
section. The header section now clears it when the header check fails
(``LOAD`` 0x001 in place of 0x003).

A START with no problem loaded cleared ``FLIPS``, because the gate of the
flip count opened for every START. The count now has a gate of its own,
opened by a decision or by a START that finds a problem loaded.

The new corner bench (``tb/sls_engine_corner_tb.sv``) holds one run for each
fault. Each failed on release 1.4's RTL and passes on the mended RTL::

   release 1.4  bus_hold        ahb_readyout changed to 1 5.000 ns after hclk edge 379
   release 1.4  reset_edges     ahb_readyout changed to 1 7.300 ns after hclk edge 51
   release 1.4  header_last     header V 0 C 1 E 1 with ld_last: read 00000003 at 030, expected 00000001
   release 1.4  start_unloaded  START with no problem: read 00000000 at 028, expected 00000019

The locked main bench judges ``ld_ready`` from the second ``clk_core`` edge
after ``rst_core_n`` falls. On the mended RTL the sixteen bench runs,
coverage (lines and branches 99.8% by the main bench), mutants (27 of 30
and 17 of 20 by the main bench, bars 26 and 14), the proofs and the
four-state check passed. The workload is unchanged (76,245 cycles, 9 and 6
cycles, 3,575 kflips/s). A review of the change against the requirements
and the plan is in the design review (C1 to C7). It found no fault in the
crossings, and its findings changed the documents only.

Trial A: timed reset terms on two outputs
-----------------------------------------

The first build (commit 44ac62a) also took the domain reset into ``irq``
and ``ld_ready`` as a logic input, so that their fall at the reset would be
a timed path. An empty ``build/`` ran ``make eco handoff`` in 82 minutes on
8 threads. Global routing had no overflow (14.0% of the resources used),
with setup +0.12 ns and hold +0.10 ns. The ECO round on sign-off's extraction
buffered 2 clock nets for sink slew and 7 SRAM inputs, added 6 fanout
buffers, 15 delay cells at SRAM inputs and hold buffers for 39 endpoints,
and rerouted 103 nets. ``make signoff SIGNOFF_ARGS=--record`` then gave::

   SIGNOFF PASS sls_engine: 31 passed; not applicable: frozen, levels, record
   FAIL func slow_1p08V_125C ld_ready hold: model 1.709725 ns against flat 1.158210 ns, more than 0.20 ns apart
   FAIL func slow_1p08V_125C ahb_out setup: model -2.042969 ns against flat 4.511899 ns, more than 0.20 ns apart
   FAIL func slow_1p08V_125C ahb_out hold: model 1.483573 ns against flat 0.769898 ns, more than 0.20 ns apart

with setup +0.599 ns, hold +0.082 ns, 9.999 mW, and the clock report's
``clk_core`` skew at 0.426 ns and estimate within 0.079 ns. The block model
check stopped ``make signoff`` before the other own scripts.

The views are written in the flow's own mode, with ``scan_mode`` free, so
they held arcs from the reset pins to the outputs through the scan bypass.
With no false path left in ``func``, the model way timed them (``ahb_out``
setup at -2.04 ns). The views are now written with ``scan_mode`` at 0, which
mended setup. Hold stayed apart, because the views give each output a single
arc, from its latest path. The reset terms made that path run through the
reset tree::

   irq       latest 2.427 ns from u_bus_reset.stage[1]   earliest 1.700 ns from u_ahb.irq_pending
   ld_ready  latest 3.868 ns from u_core_reset.stage[1]  earliest 3.054 ns from u_loader.ready

A second arc with the earlier delay does not help, because OpenSTA reads
only the first arc between two pins, and it ignores ``retaining_rise`` and
``retaining_fall`` tables. The reset terms were taken out again (commit
f4c5c82), so ``irq`` and ``ld_ready`` are plain register outputs as in
release 1.4, and their fall at the reset passes the clear arcs of their
registers, which no static timing follows.

Trial B: the signing build
--------------------------

The build of commit f4c5c82 ran from synthesis in the same ``build/``. The
tree script moved three early macro branches (``u_brk_bank0``,
``u_occ_bank0`` and ``u_occ_bank1``, from about 1.85 ns to 2.00 to 2.06 ns
against a registers' mean of 2.09 ns) and put 434 clock nets on the spacing
rule. Global routing had no overflow (14.05% of the resources used), with
setup +0.05 ns and hold +0.09 ns, and sign-off's extraction of the routed
design read the same. The block model check then passed in every group.

Sign-off failed on one pin::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_search.g_two.u_lane_true.a_valid$_DFF_PN0_/Q 316.7 fF (at most 300)

The ECO round had seen it on the extraction before its repairs, and
repair_design reported the net repaired while it added no buffer and resized
nothing. A second round on the round's own result did the same. The round
now lists the drivers that the extraction still reads over their limit
after repair_design, and gives the farther half of each one's loads to a new
buffer at their centre (``flow/eco.tcl``, commit b026007)::

   [INFO RSZ-0038] Inserted 3 buffers in 5 nets.
   [INFO FLW-0989] split the loads of 1 drivers over their load limit
   [INFO FLW-0955] delay cells at 4 SRAM inputs, 0 left to the stock hold repair
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO FLW-0989] split the loads of 0 drivers over their load limit
   rerouting 83 nets

The hand-off views were committed with that fix (b026007), and ``make
signoff SIGNOFF_ARGS=--record`` then ran in about 72 minutes, most of it in
DRC (3,590 s)::

   PASS  electrical   19 of 19 items passed, 171 s
   PASS  drc          3 of 3 items passed, 3590 s
   SIGNOFF PASS sls_engine: 31 passed; not applicable: frozen, levels, record
   block model: every group within 0.20 ns of flat timing
   PASS scan_chains (3004 registers in 8 chains)
   xstate: PASS
   check_pin_order: PASS (176 ports, south span 340.00 um about x = 1352.64)
   check_floorplan: PASS
   PASS spare_area (97 groups, 9250 um2, 2.49% of 371827 um2 of other cells)
   PASS tie_count (588: 230 tiehi, 188 tielo, 170 in spare groups)
   compare_lef: PASS build/handoff/sls_engine.lef against views/release-1.3/sls_engine.lef, 178 pins and SIZE equal
   check_withdrawn: PASS
   PASS clk_core/skew 0.406 ns (1.996 ns at u_occ_bank1.u_macro/A_CLK to
        2.402 ns at u_search.u_list.pending_clause[5]$_DFF_P_/CLK) against 0.50 ns
   PASS clk_core/estimate 0.098 ns at most between the flow's estimate and the
        extraction, against 0.10 ns (0 sinks over, mean -0.042 ns)

Every own script passed, the clock report's self-test failed each bad case
as it should, and release 1.4's two clock targets are met, so their rows
left ``signoff/pending``. The estimate passes by 2 ps at its worst sink, so
a later build can miss it again. Setup is +0.230 ns (release 1.4: +0.189
ns) and hold +0.071 ns at the fast corner (release 1.4: +0.103 ns). The
mutant draw of this release's RTL takes control mutant 99, a lost reset of
``u_search.u_break0.a_read_issued``, which no bench catches.

Release run
-----------

Release 1.5 is commit c43e58d (tag release-1.5), which adds only documents,
records, the spare table, the picture and a Makefile comment to b026007. In
the same ``build/``, ``signoff run signoff/sls_engine.toml --release`` ran in
27 minutes::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sls_engine: 32 passed; not applicable: frozen, levels

Its own mutant draw caught 27 of 30 and 18 of 20 with the main bench alone,
against bars of 26 and 14.

Release 1.4 against release 1.5
-------------------------------

====================================  =================================  =================================
Figure                                Release 1.4 (0bac03e)              Release 1.5 (trial B)
====================================  =================================  =================================
reset entry                           at the pin, false path to the      second edge of the domain's
                                      outputs                            clock, no false path
synthesis cells, registers, gates     17,620, 3,004, 84                  17,693, 3,004, 85
cell area                             381,421 um2                        381,077 um2
setup, func slow                      +0.189 ns                          +0.230 ns
hold, fast                            +0.103 ns                          +0.071 ns
clk_core insertion, skew              2.596 ns, 0.545 ns                 2.402 ns, 0.406 ns
hclk insertion, skew                  0.931 ns, 0.081 ns                 0.946 ns, 0.099 ns
estimate against extraction, worst    0.120 ns (155 sinks over 0.1 ns)   0.098 ns (none over)
power, clock network                  9.96 mW, 2.89 mW                   10.04 mW, 2.93 mW
static IR drop, worst rail            0.044% (0.53 mV)                   0.048% (0.57 mV)
tie cells, spare groups               580, 94 (2.33%)                    588, 97 (2.49%)
DRC, LVS, antennas                    clean                              clean
mutants, all and control              29 of 30, 20 of 20                 29 of 30, 19 of 20
workload                              76,245 cycles, 9 and 6, 3,575      76,245 cycles, 9 and 6, 3,575
                                      kflips/s                           kflips/s
====================================  =================================  =================================

Mutants count the extra benches. By the main bench alone release 1.5
caught 27 of 30 and 17 of 20.

What failed or was not checked
------------------------------

The fall of ``irq`` and ``ld_ready`` at the reset edge passes the clear arcs
of their registers, which neither the flow nor sign-off times. Trial A,
which timed that change through logic, had 2.5 ns of setup slack at
``ld_ready`` and more at ``irq``. The views carry one arc an output, so
``ahb_readyout``, ``ahb_resp`` and ``ahb_rdata``, whose earliest paths are
much shorter than their latest, read hold from flat timing only (the
integration notes say so). The four-state check drives HREADY high, so it
does not show the power-up case of finding C2, which the documents answer
with an integration rule. The corner bench repeats the port wiring and
register map of the locked benches, which ``duplicates`` shows and which the
locked files cannot share.
