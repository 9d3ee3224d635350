# expect: SCAN-SHIFT FAIL: chain
import re
import sys

# The scan input of one flop is moved to the output of the flop two places
# back, so that its chain is one flop shorter than the database says.
path = sys.argv[1]
text = open(path).read()

flops = []
for match in re.finditer(r"SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops.append((match.group(1), pins, match.start(2), match.end(2)))
by_output = {pins["QN"]: (name, pins) for name, pins, _, _ in flops}

candidates = []
for name, pins, start, end in flops:
    previous = by_output.get(pins["SI"])
    if previous and previous[1]["SI"] in by_output:
        candidates.append((name, previous[0], by_output[previous[1]["SI"]][1]["QN"], pins["SI"], start, end))
if len(candidates) < 1000:
    sys.exit(f"only {len(candidates)} flops with two chained predecessors in {path}")

name, skipped, new_input, old_input, start, end = candidates[999]
connections = text[start:end].replace(f".SI({old_input})", f".SI({new_input})")
open(path, "w").write(text[:start] + connections + text[end:])
print(f"{name.strip()} now skips {skipped.strip()}")
