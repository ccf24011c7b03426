# ============================================================================
# bench.py  Copy of the top bench with a four-tap design
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("bench", help="the top bench, tb/midge_tb.sv of a source folder")
parser.add_argument("--cases", required=True, help="folder that the copy reads its runs from")
parser.add_argument("--num-taps", type=int, default=4)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(text):
    sys.exit("bench.py: %s" % text)


text = open(arguments.bench).read()

# ----------------------------------------------------------------------------
# Design parameter
# ----------------------------------------------------------------------------

# The bench names no parameter of the design, so the tap count goes in here.
pattern = re.compile(r"^(\s*)midge\s+dut\s*\(", re.M)
matches = pattern.findall(text)
if len(matches) != 1:
    fail("%s instantiates 'midge dut' %d times, expected once" % (arguments.bench, len(matches)))
indent = matches[0]
instance = "%smidge #(\n%s  .NUM_TAPS (%d)\n%s) dut (" % (indent, indent, arguments.num_taps, indent)
text = pattern.sub(lambda match: instance, text)

# ----------------------------------------------------------------------------
# Case folder
# ----------------------------------------------------------------------------

# The frozen bench reads tests/cases/ and the patched copy its own folder
# under build/, so every such path is replaced.
cases = os.path.abspath(arguments.cases)
text, count = re.subn(r'"[^"\s]*tests/cases/', '"%s/' % cases, text)
if count == 0:
    fail("%s reads no file from a tests/cases folder" % arguments.bench)
if "tests/cases" in text.replace(cases, ""):
    fail("%s names tests/cases in a form that was not replaced" % arguments.bench)

with open(arguments.out, "w") as file:
    file.write(text)
print("bench copy: NUM_TAPS %d, %d case paths moved to %s" % (arguments.num_taps, count, cases))
