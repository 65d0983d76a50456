ECO on sign-off's extraction
============================

The first ECO (``route-03-eco-attempt.rst``) failed in the router, with
DRT-1010 and then 217,486 markers. Its script ran the flow's
``extract_parasitics`` on the routed database before routing it again, and
that command drops the router's patches from the database, so the router
met broken wires. The script now takes parasitics only from sign-off's own
extraction of the routed run, one file a corner, read over the global-route
estimate. Nets that the repairs leave alone keep their extracted values, and
a net that a repair changes is estimated again from its global route.

A second cause showed in a trial on the first routed run: with the extracted
values alone, new nets had no wire estimate, and ``repair_design`` chose
``sg13g2_buf_1`` for nets that routed to 290 fF. Setup then stayed at
-0.72 ns after the ECO. Reading the extraction over the global-route
estimate cured that.

Two further changes came from the same trials. ``insert_buffer`` stops with a
floating-point exception in the detailed placer unless ``check_placement``
has built its grid first. The tree builder had hung two registers on a trunk
net 500 um from its driver (180 ps at the clock pins at the typical corner),
and ``flow/clock_sinks.tcl`` now gives such sinks a buffer of their own after
the tree and in the ECO.

On run ``exp1`` (``route-04-wire-model.rst``) the ECO resized two cells,
inserted 17 buffers, one clock buffer and 9 hold buffers, and routed 227
nets again, with three rounds of antenna repair::

   [INFO FLW-0945] buffered 1 clock nets for sink slew
   [INFO RSZ-0038] Inserted 17 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off's timing, electrical, antenna and clock checks on its GDS:

=============================  ======================  ======================
Figure                         exp1 as routed          exp1 after the ECO
=============================  ======================  ======================
Setup WNS, func slow           -0.554 ns, 2 ends       +0.040 ns
Hold WNS, fast                 +0.054 ns               +0.060 ns
Slew misses                    0                       0
Capacitance misses             1                       1 (315 fF)
Clock-pin slew, typical        180 ps at 2 pins        66 ps worst
Antenna nets                   0                       0
=============================  ======================  ======================

The capacitance miss that is left is an ``sg13g2_dlygate4sd3_1`` that hold
repair put at the driver of a loader write-data net, so that it drives the
whole net to the macros. The ECO now runs ``repair_design`` once more after
hold repair. The trial ran on the RTL from before the change for review
finding R13, so its figures are not the design's. DRC, LVS, IR drop and the
other checks were not run on it.
