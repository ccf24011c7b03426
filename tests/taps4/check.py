# ============================================================================
# check.py  Verdict of the four-tap bench runs
# ============================================================================

import argparse
import os
import re
import sys

R_PACKET   = 0x01
R_PRESSURE = 0x05
R_END      = 0xFF
P_READ     = 0x03

REPORT_LIMIT = 12

parser = argparse.ArgumentParser()
parser.add_argument("--cases", required=True)
parser.add_argument("--registers", required=True, help="log of the register run")
parser.add_argument("--datapath", required=True, help="log of the datapath run")
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print("  fail  %s" % text)


def hex_bytes(values):
    return " ".join("%02x" % value for value in values)


# ============================================================================
# Bench log
# ============================================================================

class Log:
    """Summary lines and management frames of one run."""

    def __init__(self, name, path):
        self.name = name
        self.requests = []
        self.responses = []
        if not os.path.isfile(path):
            fail("%s: no log %s" % (name, path))
            self.lines = []
            return
        self.lines = open(path).read().splitlines()
        frames = {"IN": ([], self.requests), "OUT": ([], self.responses)}
        errors = []
        for line in self.lines:
            if line.startswith("MGMT"):
                match = re.fullmatch(r"MGMT (IN |OUT) ([0-9a-f]{2}) ([01])", line)
                if not match:
                    fail("%s: unparsed line '%s'" % (name, line))
                    continue
                partial, complete = frames[match.group(1).strip()]
                partial.append(int(match.group(2), 16))
                if match.group(3) == "1":
                    complete.append(list(partial))
                    partial.clear()
            elif line.startswith("ERROR") or line.startswith("%Error") or "Assertion failed" in line:
                errors.append(line)
        for line in errors[:REPORT_LIMIT]:
            print("        %s" % line)
        if errors:
            fail("%s: %d error lines in the bench log" % (name, len(errors)))
        for direction, (partial, _) in frames.items():
            if partial:
                fail("%s: %d bytes of an unfinished %s frame" % (name, len(partial), direction.lower()))
        verdicts = [line for line in self.lines if line in ("BENCH PASS", "BENCH FAIL")]
        if verdicts != ["BENCH PASS"]:
            fail("%s: bench verdict %s" % (name, verdicts or "missing"))

    def figure(self, pattern):
        found = [re.fullmatch(pattern, line) for line in self.lines]
        found = [match for match in found if match]
        if len(found) != 1:
            fail("%s: %d lines match '%s', expected one" % (self.name, len(found), pattern))
            return None
        return [int(value) for value in found[0].groups()]


def hex_words(path):
    return [line.split()[0] for line in open(path).read().splitlines() if line.strip() and not line.startswith("//")]


def read_script(path):
    """Packets of the register script as (section, request, response)."""
    packets = []
    section = ""
    for line in open(path).read().splitlines():
        if line.startswith("//"):
            section = line[2:].strip()
            continue
        values = [int(value, 16) for value in line.split()]
        if values and values[0] == R_PACKET and len(values) == values[1] + 8:
            length = values[1]
            packets.append((section, values[2:2 + length], values[3 + length:8 + length]))
        elif values and values[0] == R_PRESSURE and len(values) == 2:
            continue
        elif values == [R_END]:
            break
        else:
            sys.exit("check.py: unparsed line '%s' in %s" % (line, path))
    return packets


# ============================================================================
# Register run
# ============================================================================

print("registers")
script_path = os.path.join(arguments.cases, "top_config_script.hex")
if not os.path.isfile(script_path):
    sys.exit("check.py: no register script %s" % script_path)
packets = read_script(script_path)
log = Log("registers", arguments.registers)
count = log.figure(r"config: (\d+) packets")
if count is not None and count[0] != len(packets):
    fail("registers: the bench sent %d packets of %d" % (count[0], len(packets)))
if len(log.requests) != len(packets) or len(log.responses) != len(packets):
    fail("registers: %d requests and %d responses at the pins, for %d packets"
         % (len(log.requests), len(log.responses), len(packets)))

wrong = 0
for number, (section, request, expected) in enumerate(packets):
    if number >= min(len(log.requests), len(log.responses)):
        break
    request_seen = log.requests[number]
    response_seen = log.responses[number]
    if section.startswith("failing access"):
        print("  %-20s -> %s  (expected %s)" % (hex_bytes(request_seen), hex_bytes(response_seen),
                                               hex_bytes(expected)))
    if request_seen != request:
        wrong += 1
        if wrong <= REPORT_LIMIT:
            fail("registers: packet %d is %s at the pins, the script sends %s"
                 % (number + 1, hex_bytes(request_seen), hex_bytes(request)))
    elif response_seen != expected:
        wrong += 1
        if wrong <= REPORT_LIMIT:
            fail("registers: packet %d %s answered %s, expected %s"
                 % (number + 1, hex_bytes(request), hex_bytes(response_seen), hex_bytes(expected)))
print("  %d packets, %d answered as the script expects" % (len(packets), len(packets) - wrong))

# ============================================================================
# Datapath run
# ============================================================================

print("datapath")
setup_path = os.path.join(arguments.cases, "top_limits_setup.hex")
plan_path = os.path.join(arguments.cases, "top_limits_plan.hex")
for path in (setup_path, plan_path):
    if not os.path.isfile(path):
        sys.exit("check.py: no %s" % path)
edges = int(hex_words(setup_path)[0], 16)
compared_reads = sum(1 for word in hex_words(plan_path) if int(word[:2], 16) == P_READ)
log = Log("datapath", arguments.datapath)
compared = log.figure(r"datapath: (\d+) lane-cycles compared with the model, (\d+) mismatches")
status = log.figure(r"status reads: (\d+) compared with the model")
if compared is not None:
    print("  %d lane-cycles compared with the model, %d mismatches" % tuple(compared))
    if compared != [8 * edges, 0]:
        fail("datapath: expected %d lane-cycles and no mismatch" % (8 * edges))
if status is not None:
    print("  %d tap reads compared with the model" % status[0])
    if status[0] != compared_reads:
        fail("datapath: the plan has %d reads to compare" % compared_reads)
if not log.requests or len(log.requests) != len(log.responses):
    fail("datapath: %d requests and %d responses at the pins" % (len(log.requests), len(log.responses)))

if failures:
    print("%d checks failed" % len(failures))
sys.exit(1 if failures else 0)
