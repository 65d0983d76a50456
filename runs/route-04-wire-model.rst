Wire model fitted to sign-off's extraction
==========================================

The first routed run read +0.06 ns of setup slack at global route and
-0.914 ns at sign-off, with 86 slew and 8 capacitance misses. Most of the
misses sat on long nets driven by small cells, such as an ``sg13g2_inv_1``
on 368 fF. The flow had judged those nets short, because the kit's wire
model differs from the extraction that sign-off runs (the kit's OpenRCX
rules, capacitance scaled by 1.12 at the slow corner and 20 ohm a cut).

``scripts/layer_rc_data.tcl`` tabulated each routed net of that run with its
extracted capacitance and resistance and its length on each layer, and
``scripts/fit_layer_rc.py`` fitted values per layer by least squares over the
11,341 nets longer than 20 um (``make layer-rc``). The result is
``flow/layer_rc.tcl``, which the flow reads in place of the kit's file.

==========  ====================  ====================  ==================  ==================
Layer       Kit model (fF/um)     Fitted, slow (fF/um)  Kit model (ohm/um)  Fitted (ohm/um)
==========  ====================  ====================  ==================  ==================
Metal2      0.169                 0.139                 2.54                0.438
Metal3      0.183                 0.164                 1.54                0.443
Metal4      0.166                 0.175                 0.63                0.436
Metal5      0.086                 0.213                 0.68                0.441
Via1 to 4   2 ohm a cut                                 20 ohm a cut
==========  ====================  ====================  ==================  ==================

The kit's model gave Metal5, which carries the long nets, two fifths of the
extracted capacitance. Three other changes went into the same run. Slew and
capacitance are repaired with 20% margins and setup and hold with 0.1 ns.
Fill cells now go in after detailed routing, so that the stock antenna repair
after routing finds room for diodes. The scan ports get their own buffers
after the chains are stitched, because the flow's port buffers go in before
the chains exist.

The run (``exp1``) started from the floorplan of the first run, with the RTL
before the change for review finding R13, and went to GDS. Global route had
no overflow, the router ended with no marker, and no antenna net was left::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off's timing, electrical and antenna checks on that GDS:

=============================  ======================  ======================
Figure                         Run 1 (kit model)       exp1 (fitted model)
=============================  ======================  ======================
Setup WNS at global route      +0.06 ns (estimate)     +0.10 ns (estimate)
Setup WNS, func slow           -0.914 ns, 138 ends     -0.554 ns, 2 ends
Hold WNS, fast                 -0.024 ns               +0.054 ns
Slew misses                    86                      0
Capacitance misses             8                       1 (626.7 fF on a flop)
Clock-pin slew, typical        passed                  180 ps at 2 pins
Antenna nets                   12                      0
Scan ports without buffer      10                      0
=============================  ======================  ======================

The two setup misses end at ``u_brk_bank1`` port A's write enable, behind
``u_search.u_pick.clause_bank``, whose own Q drives 218 fF. The two clock
pins hang on a trunk net of the tree, 500 um from its driver. Both kinds are
left to the ECO stage, which now also gives such clock sinks a buffer of
their own. The model was fitted on one run, so it is an estimate for the
next; the per-net error of the capacitance fit is 20% (one standard
deviation), mostly on short nets.
