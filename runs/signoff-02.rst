Whole sign-off of the frozen design
===================================

``signoff run signoff/sls_engine.toml --record`` judged the ECO's result of
the frozen RTL (flow variant ``eco``, ``runs/route-06-frozen-rtl.rst``) in
both modes at every corner. It ran at commit 0bab43d plus the flow changes
that commit 54911b5 landed, with the bench as it stood before commit 6008f1a.
It took 56 minutes on 6 cores, most of it in DRC. The verdict::

   SIGNOFF FAIL sls_engine (not signed off): 27 passed; failed: record;
   open: mutants, electrical

Every layout and timing check passed except one capacitance item::

   fail capacitance/func/slow_1p08V_125C: 1 pins over;
   worst u_occ_bank1.u_macro/A_DOUT[15] 68.64 fF (at most 64)

The mutant check caught 25 of 30 (83.3% against 85%), because survivor 16,
the reset bypass in ``scan_mode``, had no run yet. Commit 6008f1a added that
run to ``reset_bus``, and the same draw then scores 26 of 30. The record
check failed only on its own pending row, which asked for the first record.
This run wrote ``runs/signoff.csv``, and both rows have been removed from the
pending list since.

=================================  ====================  ====================
Figure                             Run 1 (signoff-01)    This run
=================================  ====================  ====================
Setup WNS, func slow               -0.914 ns             +0.102 ns
Setup WNS, shift slow              not recorded          +3.946 ns
Hold WNS, func fast                -0.024 ns             +0.062 ns
Hold WNS, shift fast               -0.017 ns             +0.068 ns
clk_core insertion, skew (own)     2.23 ns, 0.527 ns     2.43 ns, 0.39 ns
Clock-pin slew, typical            passed                91 ps
Slew and capacitance misses        86 and 8              0 and 1
Antenna nets                       12                    0
Router markers, DRC, LVS           0, clean, clean       0, clean, clean
Static IR drop                     0.10%                 0.11% (1.34 mV)
Power on the workload              21.4 mW               21.6 mW
Cells placed, cell area            25,120, 424,604 um2   25,792, 437,940 um2
Cells at synthesis                 18,208                18,287
=================================  ====================  ====================

The power is the workload's activity at the typical corner, 10.9 mW of it in
the clock network and 4.7 mW in the macros. The IR figure feeds each rail
over its 24 pin shapes on TopMetal2 and so models no chip-level feed point.
