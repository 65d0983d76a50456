#!/usr/bin/env python3
"""deliberate test bug: puts the withdrawn 2048x64 macro back into a built
netlist, as the master of the first literal bank, in place."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
text, count = re.subn(r"^(\s*)RM_IHPSG13_1P_1024x64_c2_bm_bist(\s+\\u_lit_bank0\.u_macro\s)",
                      r"\1RM_IHPSG13_1P_2048x64_c2_bm_bist\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"withdrawn_netlist: no u_lit_bank0.u_macro in {path}")
path.write_text(text)
print(f"withdrawn_netlist: u_lit_bank0.u_macro is now RM_IHPSG13_1P_2048x64_c2_bm_bist in {path}")
