#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3
with open(source) as handle:
    text = handle.read()
section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
nets = list(re.finditer(r"^\s*- (\S+) (.*?);$", section.group(1), re.M | re.S))


def find_net(test, label):
    for net in nets:
        if test(net):
            return net
    sys.exit("scan_join: no net %s in %s" % (label, source))


# The copy feeds the first flop of one chain from the last flop of the chain before it, so the
# traced chain holds both.
head = find_net(lambda net: net.group(1) == "scan_net_scan_in_%d" % chain, "scan_net_scan_in_%d" % chain)
first = re.search(r" \( (\S+) SI \)", head.group(0))
output = find_net(lambda net: net.group(1) == "scan_out[%d]" % (chain - 1), "scan_out[%d]" % (chain - 1))
driver = re.search(r"\( (?!PIN )(\S+) (\S+) \)", output.group(0))
if not first or not driver:
    sys.exit("scan_join: chains %d and %d are not stitched in %s" % (chain - 1, chain, source))
tail = output
if driver.group(2) == "Y":
    load = "( %s A )" % driver.group(1)
    tail = find_net(lambda net: load in net.group(2), load)

term = first.group(0)
joined = tail.group(0)
after_first = joined.index(")") + 1
edits = [(head.start(), head.end(), head.group(0).replace(term, "", 1)),
         (tail.start(), tail.end(), joined[:after_first] + term + joined[after_first:])]
body = section.group(1)
for start, end, statement in sorted(edits, reverse=True):
    body = body[:start] + statement + body[end:]
with open(target, "w") as handle:
    handle.write(text[:section.start(1)] + body + text[section.end(1):])
print("scan_join: %s moved to the end of chain %d" % (first.group(1), chain - 1))
