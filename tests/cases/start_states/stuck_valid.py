#!/usr/bin/env python3
# ==========================================================================
# stuck_valid.py  Netlist with bb_valid's input tied high
# ==========================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: stuck_valid.py NETLIST OUT")
text = Path(sys.argv[1]).read_text()

# The flip-flop's own clear pin is on a tie-high cell, which gives the net
pattern = re.compile(r"(\\u_bb_output\.bb_valid\$_DFF_P_\s+\(.*?\.RESET_B\((\w+)\),.*?\.D\()([^)]*)\)", re.S)
text, count = pattern.subn(lambda found: f"{found.group(1)}{found.group(2)})", text, count=1)
if count != 1:
    sys.exit("stuck_valid.py: no bb_valid flip-flop with a tied clear in the netlist")
Path(sys.argv[2]).write_text(text)
print(f"bb_valid input tied high in {sys.argv[2]}")
