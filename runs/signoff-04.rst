Clean-checkout sign-off, first pass
===================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
b171b5b with an empty ``build/`` (a link under /var/cache). This was the first
build with the outline fixed in the flow settings, the capture registers
moved to their SRAM pins, delay cells beside the macro inputs, decap before
detailed routing, timing-driven global placement and one ECO round. It took
111 minutes on the flow's 8 threads, from the kit copy to the sign-off
verdict, of which detailed routing took 19 minutes and sign-off 56.

The verdict::

   SIGNOFF FAIL sls_engine (not signed off): 28 passed; failed: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The one failure was the input slew of ten SRAM data pins::

   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_occ_bank0.u_macro/A_DIN[25]
   0.683 ns (at most 0.5952), u_occ_bank0.u_macro/A_DIN[13] 0.6818 ns (at most 0.5952)

Each of them sits at the end of a loader net that a single ``sg13g2_buf_8``
drives over 1.2 to 1.3 mm to both occurrence banks. The flow had estimated
these pins under the 0.55 ns target of its SRAM slew buffers, and
repair_design does not judge a macro's input limit. The decap cells were
clean: KLayout DRC passed, and detailed routing ended with no marker and no
antenna net. Because ``make signoff`` stops at the failing verdict, the own
scripts did not run in this pass.

A first fix ran the SRAM slew buffers after every hold repair and in the ECO
on sign-off's extraction, with a target of 0.48 ns. A trial of it (flow
variant ``eco`` in a second work tree, ``signoff run --only
electrical,slack,antenna,routing``) still failed three pins, worst
``u_occ_bank1.u_macro/A_DIN[38]`` at 0.639 ns. The ECO had buffered the
bank 0 pin of that net, and the estimate of the shortened net then read the
bank 1 pin under target. The fix that followed (commit 1e778ea) buffers every
SRAM input whose driver lies more than 400 um away or whose estimated slew
passes 0.40 ns, ahead of setup repair, and again behind the hold repair's
delay cells. The second pass is ``runs/signoff-05.rst``.

=============================  ===================  ===================
Figure                         signoff-03           This pass
=============================  ===================  ===================
Setup WNS, func slow           +0.102 ns            +0.398 ns
Setup WNS, shift slow          +3.946 ns            +4.664 ns
Hold WNS, func fast            +0.062 ns            +0.088 ns
Hold WNS, shift fast           +0.068 ns            +0.088 ns
SRAM input slew misses         0                    10 (0.683 ns)
Capacitance misses             0                    0
DRC, LVS                       clean, clean         clean, clean
Static IR drop                 0.11% (1.34 mV)      0.14% (1.66 mV)
Power on the workload          21.6 mW              20.1 mW
Cells placed, cell area        25,793, 437,954 um2  25,216, 424,816 um2
Decap cells                    0                    2,052 (24,353 um2)
=============================  ===================  ===================

The figures of this pass were written to ``runs/signoff.csv`` by the failing
run and were not kept.
