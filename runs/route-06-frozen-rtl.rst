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

The first ECO round (``flow/eco.tcl``, ``make eco``, flow variant ``eco``)
gave one clock net a sink buffer, inserted 36 buffers and 33 hold buffers,
and routed 219 nets again.

=============================  ===============  ===============  ===============
Figure                         Placement        Clock tree       Global route
=============================  ===============  ===============  ===============
Setup WNS, slow (estimate)     -0.04 ns         +0.12 ns         +0.10 ns
Hold WNS, fast (estimate)      not judged       +0.10 ns         +0.10 ns
Overflow                                                         0
=============================  ===============  ===============  ===============

=============================  ===============  ===============
Sign-off figure                Run 1            First ECO round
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

The first round left one capacitance miss, ``u_occ_bank1.u_macro/A_DOUT[15]``
at 68.6 fF against the macro's 64 fF at the slow corner. Its net was short
enough at the round's start that the SRAM output check (0.060 pF) left it
alone, and the round's routing of a moved neighbour made it longer.

A second round with every repair (variant ``eco2``, first attempt) buffered
that output, but its hold repair put an ``sg13g2_dlygate4sd3_1`` at the Q of
``u_loader.process_data[33]``, whose net fans out to the macros, and a loader
path that had slack then missed setup by 0.120 ns::

   fail setup/func/slow_1p08V_125C: -0.12034 ns (at least 0),
   u_loader.process_data[33]$_DFF_PN0_/Q to u_loader.section[2]$_DFF_PN0_/D

The second round now runs with ``SLS_ECO_SCOPE`` = ``sram_outputs``, which
keeps only the SRAM output buffers. It buffered the one output and routed
two nets again, with no router marker or antenna net left::

   buffered 1 SRAM outputs for capacitance
   rerouting 2 nets
   [INFO DRT-0199]   Number of violations = 0.

Sign-off's timing, electrical, antenna and clock checks then passed on it,
and its result (variant ``eco2``) is the design that is signed off
(``runs/signoff-03.rst``). That round was run by hand with 12 threads, and
``make eco`` runs it with the flow's 8, so a rebuild may route the two nets
differently. Hold repair that places delay cells at a driver with several
branches is a weakness of the flow. Delay cells beside the macro inputs, as
the plan budgets them, would avoid it and were not tried.
