#!/usr/bin/env python3
"""Bad input for checks/scan_sim.py: the bank netlist with the second flop of
chain 1 left out of the chain, so the chain is one stage short.

Passes only when the scan check fails on the length of chain 1.
"""
import os
import re
import subprocess
import sys

out_dir = os.environ["CHECK_OUT"]
os.makedirs(out_dir, exist_ok=True)
with open(os.environ["NETLIST_cmc_bank"]) as source:
    text = source.read()
with open(os.environ["SCAN_REPORT"]) as source:
    length = int(re.search(r"^chain 1 length (\d+) ", source.read(), re.M).group(1))

instance = re.compile(r"^ (SDFH\S+) (\\?\S+)\s+\(([^;]*?)\);$", re.M | re.S)
flops = {}
for found in instance.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
    flops[found.group(2)] = (found, {pin: net.strip() for pin, net in pins.items()})


# Buffers and hold delay cells, input net to output nets: the repair stage
# puts hold cells on the chain's hops, scan_in[1] among them
buffers = {}
for found in re.finditer(r"^ ((?:HB|BUF)\S+) (\\?\S+)\s+\(([^;]*?)\);$", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
    if "A" in pins and "Y" in pins:
        buffers.setdefault(pins["A"].strip(), []).append(pins["Y"].strip())


def fed_by(net):
    start = net
    while True:
        names = [name for name, (_, pins) in flops.items() if pins.get("SI") == net]
        if len(names) == 1:
            return names[0]
        if names or len(buffers.get(net, [])) != 1:
            sys.exit(f"{len(names)} scan flops take SI from {start} (through buffers to {net}), expected one")
        net = buffers[net][0]


# First, second and third stage of chain 1: the third takes the first's output
first = fed_by("scan_in[1]")
second = fed_by(flops[first][1]["QN"])
third = fed_by(flops[second][1]["QN"])
found, pins = flops[third]
body = found.group(3).replace(f".SI({pins['SI']})", f".SI({flops[first][1]['QN']})")
text = text[:found.start(3)] + body + text[found.end(3):]
bad = os.path.join(out_dir, "cmc_bank_skipped_flop.v")
with open(bad, "w") as out:
    out.write(text)

env = dict(os.environ, NETLIST_cmc_bank=bad)
result = subprocess.run([sys.executable, "checks/scan_sim.py"], env=env, capture_output=True, text=True)
if result.returncode == 0:
    print(result.stdout)
    sys.exit(f"the scan check passed with {second} left out of chain 1")
if not re.search(rf"^FAIL chain 1: length {length} in the chain report, first known output at cycle {length - 1},", result.stdout, re.M):
    print(result.stdout)
    sys.exit("the scan check failed, but not on the length of chain 1")
print(f"scan check rejected chain 1 without {second}, as it must")
