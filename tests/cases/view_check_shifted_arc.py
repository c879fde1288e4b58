#!/usr/bin/env python3
# usage: view_check_shifted_arc.py VIEW.lib PIN PICOSECONDS
# the setup arc of one input pin of a timing view, shifted in place, as a view written from a wrong path would be
import re
import sys

path, pin, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()

start = text.find('pin("%s")' % pin)
if start < 0:
    sys.exit("%s has no pin %s" % (path, pin))
end = text.find("\n    pin(", start + 1)
block = text[start:end]

# the timing group of the setup check: from its timing_type to the next group
setup = block.find("timing_type : setup_rising;")
if setup < 0:
    sys.exit("pin %s has no setup arc" % pin)
close = block.find("timing()", setup)
close = len(block) if close < 0 else close


def shifted_row(match):
    return '"%s"' % ",".join("%g" % (float(number) + shift) for number in match.group(1).split(","))


def shifted(match):
    return "values(%s);" % re.sub(r'"([^"]*)"', shifted_row, match.group(1))


arc, count = re.subn(r"values\((.*?)\);", shifted, block[setup:close], flags=re.S)
if count == 0:
    sys.exit("the setup arc of %s has no values" % pin)
open(path, "w").write(text[:start] + block[:setup] + arc + block[close:] + text[end:])
print("%s: setup of %s shifted by %g ps in %d tables" % (path, pin, shift, count))
