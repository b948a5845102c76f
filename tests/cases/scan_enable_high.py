#!/usr/bin/env python3
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 5
with open(source) as handle:
    text = handle.read()

buffers = {}
flops = {}
for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3))}
    if BUFFER.match(cell.group(1)) and "A" in pins:
        buffers[pins["A"]] = pins.get("Y")
    elif SCAN_FLOP.match(cell.group(1)) and "SI" in pins:
        flops[pins["SI"]] = cell

# The copy ties the scan enable of the first flop of one chain high, so that flop takes scan_in
# in every cycle.
net = "scan_in[%d]" % chain
while net in buffers:
    net = buffers[net]
if net not in flops:
    sys.exit("scan_enable_high: scan_in[%d] reaches no scan flop through buffers in %s" % (chain, source))
cell = flops[net]
statement, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b1)", cell.group(0))
if count != 1:
    sys.exit("scan_enable_high: %s has no scan enable to tie" % cell.group(2))
with open(target, "w") as handle:
    handle.write(text[:cell.start()] + statement + text[cell.end():])
print("scan_enable_high: scan enable of %s, first flop of chain %d, tied high" % (cell.group(2), chain))
