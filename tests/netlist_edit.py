#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py : faults planted in a copy of a flat netlist
# ============================================================================
# usage: netlist_edit.py IN OUT cut-output PORT
#        netlist_edit.py IN OUT tie-scan-input FLOP
#        netlist_edit.py IN OUT tie-test-enable GATE

import re
import sys

DRIVER_PINS = ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK")


def cut_output(text, port):
    # the cell pin that drives the port moves to a net of its own
    pattern = re.compile(r"\.(%s)\(%s\)" % ("|".join(DRIVER_PINS), re.escape(port)))
    if not pattern.search(text):
        sys.exit("netlist_edit: no cell drives %s" % port)
    text = pattern.sub(lambda found: ".%s(%s_cut)" % (found.group(1), port), text, count=1)
    header_end = text.find(");", text.find("module ")) + 2
    return text[:header_end] + "\n wire %s_cut;" % port + text[header_end:]


def tie_scan_input(text, flop):
    # names in the stitching record carry the database's escapes
    name = flop.replace("\\", "")
    start = text.find("\\%s " % name)
    if start < 0:
        sys.exit("netlist_edit: no instance %s" % name)
    end = text.find(");", start)
    instance = text[start:end]
    tied, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        sys.exit("netlist_edit: %s has no scan input" % name)
    return text[:start] + tied + text[end:]


def tie_test_enable(text, gate):
    # a clock gate whose test enable is held low, as synthesis leaves it
    name = gate.replace("\\", "")
    start = text.find("\\%s " % name)
    if start < 0:
        start = text.find(" %s (" % name)
    if start < 0:
        sys.exit("netlist_edit: no instance %s" % name)
    end = text.find(");", start)
    instance = text[start:end]
    tied, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", instance)
    if count != 1:
        sys.exit("netlist_edit: %s has no test enable" % name)
    return text[:start] + tied + text[end:]


def main():
    source, target, operation, argument = sys.argv[1:5]
    with open(source) as netlist:
        text = netlist.read()
    if operation == "cut-output":
        text = cut_output(text, argument)
    elif operation == "tie-scan-input":
        text = tie_scan_input(text, argument)
    elif operation == "tie-test-enable":
        text = tie_test_enable(text, argument)
    else:
        sys.exit("netlist_edit: unknown operation %s" % operation)
    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
