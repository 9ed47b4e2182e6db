#!/usr/bin/env python3
# ============================================================================
# drop_flop.py : spare table without its first spare flop
# ============================================================================

import sys

dropped = False
with open(sys.argv[1]) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if not dropped and len(fields) == 7 and fields[5] == "sg13g2_sdfrbpq_1":
            dropped = True
            continue
        sys.stdout.write(line)
if not dropped:
    sys.exit("drop_flop.py: the table lists no spare flop")
