#!/usr/bin/env python3
# ==============================================================================
# view_models.py : timing models against the routed block
# ==============================================================================
"""Compare the port timing of each timing model with that of the block.

usage: view_models.py TABLE...

Each table is written by flow/check_view_model.tcl for one side (block or
model), mode, corner and context. Rows are paired by mode, corner, context,
port group, clock and quantity, and every pair must agree within its limit.
"""

import os
import re
import sys
from collections import defaultdict

# At the table start (context "start") every input has transition 0 and no
# output a load beyond its pin, so every value is a table entry and
# interpolation adds nothing. What is left is rounding (0.1 ps) and the delay
# calculation of the timer that wrote the model against the one that reads
# the block, on the same parasitics. That share is held to a tenth of the 5%
# derate, 0.5% of the delay behind the value: the value itself for clock to
# output and latency, and the clock's latest latency for setup and hold,
# which are differences of it.
ROUNDING_NS = 0.0001
DELAY_SHARE = 0.005

# At the constraints' drive and load (context "drive") the model takes the
# transition at its pin as a ramp applied there, with the block's input
# wiring folded into its tables, and puts the load at its pin. The block
# sees the driving cell's own waveform through that wiring and the load
# behind its output wiring. Both agree at the table start, and the wiring
# can move a value by no more than the model's table moves between its start
# and the entry read, so that change is added to the limit.
CONTEXTS = ("start", "drive")

# A miss that is understood and listed in the pending file, as
# "NAME.view_models.GROUP.CLOCK.QUANTITY  reason" with NAME the sign-off
# configuration's (CHECK_NAME), is reported as open and does not fail the
# check. A listed row under which nothing fails does.
PENDING_FILE = os.environ.get("PENDING_FILE", "signoff/pending")
CHECK_NAME = os.environ.get("CHECK_NAME", "")


def read_pending():
    listed = {}
    if not re.fullmatch(r"\w+", CHECK_NAME):
        fail_input("CHECK_NAME must name the sign-off configuration")
    if not os.path.isfile(PENDING_FILE):
        fail_input(f"no pending file {PENDING_FILE}")
    prefix = f"{CHECK_NAME}.view_models."
    for line in open(PENDING_FILE):
        fields = line.split(None, 1)
        if not fields or not fields[0].startswith(prefix):
            continue
        parts = fields[0][len(prefix):].split(".")
        if len(parts) != 3 or len(fields) < 2 or len(fields[1].split()) < 3:
            fail_input(f"{PENDING_FILE}: {fields[0]} needs GROUP.CLOCK.QUANTITY and a reason")
        listed[tuple(parts)] = fields[1].strip()
    return listed


def limit(key, rows):
    mode, corner, context, group, clock, quantity = key
    if quantity in ("setup", "hold"):
        base = rows.get((mode, corner, context, "clock", clock, "latency_max"), {}).get("block")
        if base is None:
            fail_input(f"no latency of {clock} for the limit of {' '.join(key)}")
    else:
        base = rows[key]["block"]
    bound = ROUNDING_NS + DELAY_SHARE * abs(base)
    if context == "drive":
        start = rows.get((mode, corner, "start", group, clock, quantity), {}).get("model")
        if start is None:
            fail_input(f"no table-start value of the model for the limit of {' '.join(key)}")
        bound += abs(rows[key]["model_table"] - start)
    return bound


def fail_input(text):
    print(f"check_view_models: FAIL, {text}")
    sys.exit(1)


def read_table(path, rows):
    try:
        lines = open(path).read().split("\n")
    except OSError:
        fail_input(f"cannot read {path}")
    found = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 9:
            fail_input(f"{path} line {number} is not a table row")
        side, mode, corner, context, group, clock, quantity, value, table = fields
        if side not in ("block", "model") or context not in CONTEXTS:
            fail_input(f"{path} line {number} has an unknown side or context")
        try:
            value = float(value)
            table = float(table) if side == "model" else None
        except ValueError:
            fail_input(f"{path} line {number} has no number")
        key = (mode, corner, context, group, clock, quantity)
        if side in rows[key]:
            fail_input(f"{path} line {number} repeats {' '.join(key)}")
        rows[key][side] = value
        if table is not None:
            rows[key]["model_table"] = table
        found += 1
    if not found:
        fail_input(f"{path} holds no rows")


def main():
    if len(sys.argv) < 3:
        fail_input("usage: view_models.py TABLE...")
    rows = defaultdict(dict)
    for path in sys.argv[1:]:
        read_table(path, rows)

    failed = 0
    opened = 0
    verdicts = []
    listed = read_pending()
    used = set()
    worst = dict.fromkeys(CONTEXTS, 0.0)
    print(f"{'mode':<6} {'corner':<6} {'context':<7} {'group':<6} {'clock':<9} {'quantity':<20} "
          f"{'block':>8} {'model':>8} {'diff':>8} {'limit':>7}")
    for key in sorted(rows):
        sides = {side: value for side, value in rows[key].items() if side in ("block", "model")}
        mode, corner, context, group, clock, quantity = key
        label = f"{mode:<6} {corner:<6} {context:<7} {group:<6} {clock:<9} {quantity:<20}"
        if set(sides) != {"block", "model"}:
            print(f"{label} only on the {' and '.join(sides)} side  FAIL")
            verdicts.append(f"check_view_models: FAIL {' '.join(key)}, only on the {' and '.join(sides)} side")
            failed += 1
            continue
        difference = sides["model"] - sides["block"]
        bound = limit(key, rows)
        passed = abs(difference) <= bound
        open_row = not passed and (group, clock, quantity) in listed
        failed += not passed and not open_row
        opened += open_row
        worst[context] = max(worst[context], abs(difference))
        verdict = "PASS" if passed else "open" if open_row else "FAIL"
        print(f"{label} {sides['block']:8.4f} {sides['model']:8.4f} {difference:8.4f} "
              f"{bound:7.4f}  {verdict}")
        if not passed:
            if open_row:
                used.add((group, clock, quantity))
            verdicts.append(f"check_view_models: {verdict} {' '.join(key)}, model {difference:+.4f} ns "
                            f"from the block, limit {bound:.4f} ns")

    for line in verdicts:
        print(line)
    stale = sorted(set(listed) - used)
    for row in stale:
        print(f"check_view_models: FAIL, the listed row {CHECK_NAME}.view_models.{'.'.join(row)} covers no failing row")
    found = {key[2] for key in rows}
    largest = ", ".join(f"{worst[context] * 1000:.2f} ps in {context}" for context in CONTEXTS if context in found)
    passed = not failed and not stale
    print(f"check_view_models: {'passed' if passed else 'failed'}, {failed} of {len(rows)} rows beyond "
          f"their limit and not listed, {opened} listed as open and {len(stale)} listed rows covering "
          f"no failing row in {PENDING_FILE}, largest difference {largest}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
