The frozen RTL to GDS and its ECO
=================================

This run built the frozen RTL (commit 0bab43d, with the change for review
finding R13) from synthesis, with the fitted wire model, the repair margins,
antenna repair after routing and the scan port buffers of
``route-04-wire-model.rst``. Synthesis gave 266,846 um2 of standard cells,
so the outline script sized the core at 2665.0 x 1667.0 um for 52.0%
starting utilization. ``make check-floorplan`` passed on the placed database::

   PASS outline (core 2665.0 x 1667.0 um, starting utilization 52.0%, now 54.4%)
   PASS scan_chains (2976 registers in 8 chains)

The estimates held from stage to stage, and global route had no overflow.
Detailed routing took 30 minutes on 8 threads and ended with no marker and
no antenna net. Read on sign-off's extraction in the ECO's first step, the
routed run was already within a few picoseconds of closing::

   worst slack max -0.00
   worst slack min 0.04

The ECO (``flow/eco.tcl``, ``make eco``) gave one clock net a sink buffer,
inserted 36 buffers and 33 hold buffers, and routed 219 nets again. Its
result, flow variant ``eco``, is the design that is signed off.

=============================  ===============  ===============  ===============
Figure                         Placement        Clock tree       Global route
=============================  ===============  ===============  ===============
Setup WNS, slow (estimate)     -0.04 ns         +0.12 ns         +0.10 ns
Hold WNS, fast (estimate)      not judged       +0.10 ns         +0.10 ns
Overflow                                                         0
=============================  ===============  ===============  ===============

=============================  ===============  ===============
Sign-off figure                Run 1            ECO of this run
=============================  ===============  ===============
Setup WNS, func slow           -0.914 ns        +0.102 ns
Hold WNS, func fast            -0.024 ns        +0.062 ns
Hold WNS, shift fast           -0.017 ns        +0.068 ns
Slew misses                    86               0
Capacitance misses             8                1 (68.6 fF)
Antenna nets                   12               0
Scan ports without buffer      10               0
Standard cells                 25,120, 424,604  25,792, 437,940
                               um2              um2
=============================  ===============  ===============

The capacitance miss that is left is ``u_occ_bank1.u_macro/A_DOUT[15]``, at
68.6 fF against the macro's 64 fF at the slow corner. Its net was short
enough at the ECO's start that the SRAM output check (0.060 pF) left it
alone, and the ECO's routing of a moved neighbour made it longer.

A second ECO round on the first one's extraction (flow variant ``eco2``)
buffered that output, but its hold repair put an ``sg13g2_dlygate4sd3_1`` at
the Q of ``u_loader.process_data[33]``, whose net fans out to the macros, and
a loader path that had slack then missed setup by 0.120 ns::

   fail setup/func/slow_1p08V_125C: -0.12034 ns (at least 0),
   u_loader.process_data[33]$_DFF_PN0_/Q to u_loader.section[2]$_DFF_PN0_/D

The second round was therefore not used, and the flow keeps one round. Hold
repair that places delay cells at a driver with several branches is the
weakness that both misses share. Delay cells beside the macro inputs, as the
plan budgets them, would avoid it and were not tried.
