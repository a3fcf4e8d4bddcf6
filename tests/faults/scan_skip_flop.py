#!/usr/bin/env python3
# Scan chain link fault

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_skip_flop.py NETLIST FAULTY_NETLIST")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Collect scan flops and their pins
flop_pattern = re.compile(r"^ *(SDFH\w+) +(\S+) +\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\)")
flops = []
for match in flop_pattern.finditer(text):
    pins = dict(pin_pattern.findall(match.group(3)))
    flops.append((match, pins))
print(f"scan fault: {len(flops)} scan flops in {source}")

# Find a flop that sits between two flops without buffers
scan_input_of = {pins["SI"]: index for index, (match, pins) in enumerate(flops) if "SI" in pins}
output_of = {pins["QN"]: index for index, (match, pins) in enumerate(flops) if "QN" in pins}
chosen = None
for index, (match, pins) in enumerate(flops[len(flops) // 3:], start=len(flops) // 3):
    if pins.get("SI") in output_of and pins.get("QN") in scan_input_of:
        chosen = index
        break
if chosen is None:
    sys.exit("scan fault: no direct link between scan flops found")

# Skip the flop by feeding its successor from its own scan input
match, pins = flops[chosen]
successor_match, successor_pins = flops[scan_input_of[pins["QN"]]]
old_block = successor_match.group(0)
new_block = old_block.replace(f".SI({pins['QN']})", f".SI({pins['SI']})")
if new_block == old_block:
    sys.exit("scan fault: could not rewire the successor")
print(f"scan fault: skipping {match.group(2)}, {successor_match.group(2)} now shifts from {pins['SI'].strip()}")
text = text[:successor_match.start()] + new_block + text[successor_match.end():]
open(target, "w").write(text)
