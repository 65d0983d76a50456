Release 1.0
===========

Release 1.0 is commit 904e8b9. A fresh clone of that commit, with an empty
``build/`` (a link under /var/cache), ran ``make signoff``: the kit copy, the
whole flow to the signed variant ``eco`` on the flow's 8 threads, the
hand-off views and their checks, the whole sign-off and every own script.
It took 144 minutes and ended without an error. The same clone then ran
``signoff run signoff/sls_engine.toml --release`` with no pending list, in
28 minutes.

The two verdicts::

   make signoff:  SIGNOFF PASS sls_engine: 32 passed; not applicable: frozen, levels
   --release:     SIGNOFF PASS sls_engine: 32 passed; not applicable: frozen, levels

Against the signing run (``runs/signoff-05.rst``) this was the first whole
run with the rebuilt check, which held the committed abstract and timing
views equal to the ones just built, and the first with the record check,
which held the main figures to ``runs/signoff.csv``. The block-model check
passed (``block model: every group within 0.20 ns of flat timing``), after
the timing views were given the block's own derates on their input setup
and hold values (commit f52d33c). Before that change the load stream's
input hold read 0.202 ns better through the views than flat at the slow
corner, and the check failed.

=====================  ==========  =====================  ==========
Stage                  Wall time   Stage                  Wall time
=====================  ==========  =====================  ==========
kit and synthesis      0:47        detailed routing       33:15
floorplan              0:48        finish, base           3:26
global placement       2:53        ECO                    about 16
detailed placement     0:48        finish, ECO            3:00
clock tree             1:28        hand-off views         9:12
global route           5:19        sign-off               58:47
own scripts            6:33
=====================  ==========  =====================  ==========

The rebuild from an empty ``build/`` reproduced the signed database. The
hand-off netlist, abstract, three timing views and both SDC files are equal
byte for byte to those built from the signing run's database, and the two
GDS files differ only in the date fields of their library and structure
records. Every figure of the sign-off report equals that of signoff-05.

=================================  ====================================================================
View                               sha256
=================================  ====================================================================
``sls_engine.gds``                 3baa6970125fb92dba46c0c210d6a86d384943467ecf86bc7f25d01e59d1307c
``sls_engine.v``                   169ea2bbde46664d5d307cba2032b89fff5ab075a1cf8284b719a51331ea8228
``sls_engine.lef``                 683df4d1429e56efc8221ba64791895deb052ac6ae72c20f28b66f9fa1c77185
``sls_engine_slow_1p08V_125C.lib`` 8c834c255ac188fc348e0c2cea9697d1765a2efd372f79cca523e9c3067a7d31
``sls_engine_typ_1p20V_25C.lib``   f5fa309ad02c37754fbae4ca3cdeed6fa28ec487532d793a113ecb31fe7ad818
``sls_engine_fast_1p32V_m40C.lib`` 0324256baac527a56b92df1aae66186afd71076163b50353fa23dd64e53469ee
``sls_engine_slow_1p08V_125C.spef`` 3254218ff4fabda699a594fc140e8ca5252d4d88e5f1fb6e1a7f58d96c655cf0
``sls_engine_typ_1p20V_25C.spef``  2ecf47b4121260b0d8ac689d2b6aa9b0a4ab08365f686efe4bc421e1859fa0a9
``sls_engine_fast_1p32V_m40C.spef`` 0d8e1e519515837f3c6d7fc398eb678681fcb258b2a0f5f12ec26c37facf4d26
``sls_engine_func.sdc``            0ecfe76b2cdeb04cb00bd8d055fa843ef3da949696d8bbbfb03c4ef184e39205
``sls_engine_shift.sdc``           5ed5582d7ef2c4e28a0ca7ecbfcebfd4e1bbdd6e455eeed05f129bea64be54c2
``pin_order.rst``                  2f325b9ed833bd667f986f769a5700a215dedf2b619d1e1a00014a810d2cea19
``kit_release.sh``                 ecb6535f2f8c3de94a1920776f0d6fbd57da3a8444efede29d5ea8ca0447aa42
=================================  ====================================================================

Main figures, equal in both runs:

=============================  ==========================
Figure                         Release run
=============================  ==========================
Setup WNS, func slow           +0.290 ns
Setup WNS, shift slow          +4.688 ns
Hold WNS, func and shift fast  +0.069 ns
Static IR drop                 0.14% (1.65 mV, VDD)
Power on the workload          20.2 mW, typical corner
Cells placed, cell area        25,528, 429,414 um2
clk_core insertion, skew       2.49 ns, 0.51 ns
hclk insertion, skew           1.06 ns, 0.11 ns
Mutants caught                 26 of 30
=============================  ==========================

Own scripts in ``make signoff``, all passing: block model and its self-test,
outline (52.0% at the start, 55.7% placed), placed-design check (read
capture farthest 56.57 um, 2,976 registers in 8 chains), scan shift through
every chain with its two self-tests, four-state reset, pin order (176
ports), clock report and the withdrawn macro on the synthesized and final
netlists and the GDS.

Not checked: sign-off's release run left out the kit's extra DRC rules and
the density check, as it does for a release of over 10,000 cells, and LVS
and DRC treat the SRAM macros as the kit's black boxes. The macro clock pins stand 0.05 ns after the registers' mean,
which the specification chooses and gives its reason for, and the static
drop feeds each rail over all of its top straps as ideal sources.
