#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py : faults planted in a copy of a flat netlist
# ============================================================================
# usage: netlist_edit.py IN OUT cut-output PORT
#        netlist_edit.py IN OUT tie-scan-input FLOP
#        netlist_edit.py IN OUT tie-test-enable GATE
#        netlist_edit.py IN OUT delay-flop FLOP
#        netlist_edit.py IN OUT tie-data-low FLOP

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


def find_instance(text, name):
    start = text.find(" %s (" % name)
    if start < 0:
        sys.exit("netlist_edit: no instance %s" % name)
    return start + 1, text.find(");", start)


def delay_flop(text, flop):
    # one more flop on the clock of FLOP, between its data net and its D pin
    start, end = find_instance(text, flop)
    instance = text[start:end]
    data = re.search(r"\.D\(([^)]*)\)", instance)
    clock = re.search(r"\.CLK\(([^)]*)\)", instance)
    if not data or not clock:
        sys.exit("netlist_edit: %s has no D or CLK pin" % flop)
    late = "%s_late" % flop
    added = (" SDFHx1_ASAP7_75t_R %s_extra (.CLK(%s),\n    .QN(%s_n),\n    .D(%s),\n    .SE(1'b0),\n"
             "    .SI(1'b0));\n INVx2_ASAP7_75t_R %s_extra_inv (.A(%s_n),\n    .Y(%s));\n"
             % (flop, clock.group(1), late, data.group(1), flop, late, late))
    instance = instance.replace(data.group(0), ".D(%s)" % late)
    line_start = text.rfind("\n", 0, start) + 1
    text = text[:line_start] + added + text[line_start:start] + instance + text[end:]
    header_end = text.find(");", text.find("module ")) + 2
    return text[:header_end] + "\n wire %s;\n wire %s_n;" % (late, late) + text[header_end:]


def tie_data_low(text, flop):
    # FLOP takes no write: its D pin is held at 0
    start, end = find_instance(text, flop)
    instance, count = re.subn(r"\.D\([^)]*\)", ".D(1'b0)", text[start:end])
    if count != 1:
        sys.exit("netlist_edit: %s has no D pin" % flop)
    return text[:start] + instance + text[end:]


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
    elif operation == "delay-flop":
        text = delay_flop(text, argument)
    elif operation == "tie-data-low":
        text = tie_data_low(text, argument)
    else:
        sys.exit("netlist_edit: unknown operation %s" % operation)
    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
