#!/usr/bin/env python3
# ==============================================================================
# unchain_flop.py : netlist with one functional flop off its chain
# ==============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
import netlist  # noqa: E402
import sim_views  # noqa: E402


def scan_load(design, net):
    ends = sim_views.through_buffers(design, net, 0)
    loads = [end[0] for end in ends if end[0] != "port" and end[1] == "SCD"]
    if len(loads) != 1:
        sys.exit("unchain_flop: %d scan loads on %s" % (len(loads), net))
    return loads[0]


# Rewrites the SCD connection inside one instance statement
def set_scd(text, instance, net):
    start = re.search(r"^\s*%s\s+%s\s+\(" % (re.escape(instance.cell), re.escape(instance.name)), text, re.M)
    if start is None:
        sys.exit("unchain_flop: no statement of %s" % instance.name)
    end = text.index(");", start.end())
    statement = text[start.start():end]
    edited, count = re.subn(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", lambda match: ".SCD(%s)" % net, statement)
    if count != 1:
        sys.exit("unchain_flop: %d SCD pins in the statement of %s" % (count, instance.name))
    return text[:start.start()] + edited + text[end:]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: unchain_flop.py NETLIST TOP LIB...")
    path, top, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(path) as handle:
        text = handle.read()
    design = netlist.Design(netlist.read(path, top), netlist.liberty_cells(libs))

    # first and second flop of chain 0
    bypassed = design.instances[scan_load(design, "scan_in[0]")]
    following = design.instances[scan_load(design, design.net(bypassed.name, "Q"))]
    scan_net = design.net(bypassed.name, "SCD")

    text = set_scd(text, following, netlist.reference(scan_net))
    text = set_scd(text, bypassed, "1'b0")
    sys.stdout.write(text)
    print("unchain_flop: %s taken off chain 0, %s now takes %s" % (
        sim_views.plain_name(bypassed.name), sim_views.plain_name(following.name),
        sim_views.plain_name(scan_net)), file=sys.stderr)


if __name__ == "__main__":
    main()
