#!/usr/bin/env python3
# ==============================================================================
# bare_inputs.py : timing model with its input pins' capacitance cut
# ==============================================================================
"""usage: bare_inputs.py PF LIB > LIB

Sets the capacitance of every input pin to PF, as if the model held the
pins alone without the block's input wiring.
"""

import re
import sys

cap, path = float(sys.argv[1]), sys.argv[2]
direction = ""
changed = 0
for line in open(path):
    text = line.strip()
    if re.match(r'(?:pin|bus)\("[^"]+"\)', text):
        direction = ""
    elif text.startswith("direction :"):
        direction = text.split(":")[1].strip(" ;")
    elif direction == "input" and re.match(r"(rise_|fall_)?capacitance( :|_range)", text):
        indent = line[:len(line) - len(line.lstrip())]
        name = text.split()[0].split("(")[0]
        if name.endswith("_range"):
            line = f"{indent}{name} ({cap:.6f}, {cap:.6f});\n"
        else:
            line = f"{indent}{name} : {cap:.6f};\n"
        changed += 1
    sys.stdout.write(line)
if not changed:
    sys.exit(f"bare_inputs: no input pin capacitance in {path}")
