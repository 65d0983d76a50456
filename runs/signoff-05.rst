Clean-checkout sign-off, second pass
====================================

After the SRAM input slew fix (commit 1e778ea, ``runs/signoff-04.rst``),
``make signoff SIGNOFF_ARGS=--record`` ran again in the same fresh clone.
Synthesis, floorplan and placement kept their content digests and were not
redone; every stage from the clock tree on was rebuilt at the flow's 8
threads, then the hand-off views, then the whole sign-off in ``func`` and
``shift`` at every corner, with the three block faults. The verdict::

   SIGNOFF PASS sls_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

The block-model check that ``make signoff`` runs next failed by 2 ps, so
make stopped there, and the other own scripts were run by hand on the same
database. All of them passed: outline (52.00%), placed-design check
(read capture farthest 56.6 um), scan shift through all eight chains and its
self-test, four-state reset, pin order, clock report, withdrawn macro on the
netlists and GDS. The block-model miss stands in ``signoff/pending``::

   func   slow_1p08V_125C  load_in   hold       0.514     0.716    +0.202  over the tolerance

=====================  ==========  =====================  ==========
Stage                  Wall time   Stage                  Wall time
=====================  ==========  =====================  ==========
synthesis              0:27        detailed routing       32:40
global placement       3:01        finish, base           1:49
detailed placement     0:37        ECO                    about 12
clock tree             1:05        finish, ECO            1:54
global route           4:47        sign-off               about 55
=====================  ==========  =====================  ==========

Worst setup paths at ``func`` slow, all in the list manager's move of an
inserted clause (lane F insert to the list's slot register, stage M)::

   u_search.g_two.u_lane_false.insert_clause[0] to u_search.u_list.slot_data[0][9]   +0.290 ns
   u_search.g_two.u_lane_false.insert_clause[0] to u_search.u_list.slot_data[0][1]   +0.290 ns
   u_search.g_two.u_lane_false.insert_clause[0] to u_search.u_list.slot_data[0][21]  +0.305 ns

Worst hold paths at ``func`` fast::

   u_search.g_two.u_lane_false.insert_clause[7] to u_search.u_list.pending_clause[3]  +0.069 ns
   u_search.u_break0.queue[29] to u_search.u_break0.queue[27]                         +0.096 ns
   u_search.u_break0.queue[19] to u_search.u_break0.queue[25]                         +0.097 ns

Port groups, flat on the final netlist with sign-off's extraction (setup and
hold slack at slow, in ns): load stream in 1.335 and 0.514, ``ld_ready``
3.523 and 0.918, AHB in 9.394 and 0.347, AHB and ``irq`` out 5.622 and
0.785, scan in 22.133 and 0.471, scan out 22.078 and 0.514.

Clocks on sign-off's slow extraction: ``clk_core`` registers 1.983 to
2.494 ns (mean 2.237), the 15 macro clock pins 2.036 to 2.483 ns (mean
2.285, 0.048 ns after the registers), insertion 2.494 ns, skew 0.511 ns.
``hclk`` insertion 1.056 ns, skew 0.105 ns.

============  =======  ===========
Kind          Cells    Area, um2
============  =======  ===========
logic         17,323   157,980
registers     2,976    189,037
clock gates   42       1,295
clock tree    964      43,705
hold delay    812      12,977
tie           3,226    23,413
antenna       185      1,007
decap         1,903    22,689
============  =======  ===========

=============================  ===================  ===================
Figure                         signoff-03           This run
=============================  ===================  ===================
Setup WNS, func slow           +0.102 ns            +0.290 ns
Setup WNS, shift slow          +3.946 ns            +4.688 ns
Hold WNS, func fast            +0.062 ns            +0.069 ns
Hold WNS, shift fast           +0.068 ns            +0.069 ns
Slew, capacitance misses       0, 0                 0, 0
ECO rounds                     2 (one by hand)      1
Static IR drop                 0.11% (1.34 mV)      0.14% (1.66 mV)
Power on the workload          21.6 mW              20.2 mW
Cells placed, cell area        25,793, 437,954 um2  25,528, 429,414 um2
clk_core insertion, skew       2.43 ns, 0.39 ns     2.49 ns, 0.51 ns
=============================  ===================  ===================

Not run or not met: the run started from the first pass's placement rather
than from an empty ``build/``, the rebuilt check had no committed views to
compare (they were committed after this run), the macro clock pins stand
0.05 ns after the registers' mean rather than ahead of it, and the integration
notes still carry the figures of signoff-03.
