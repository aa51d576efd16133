#!/usr/bin/env python3
"""Bad input for checks/xsim.py: the bank netlist with the cell that drives
rsp_valid fed from an undriven net.

Passes only when the four-state check fails on rsp_valid.
"""
import os
import re
import subprocess
import sys

out_dir = os.environ["CHECK_OUT"]
os.makedirs(out_dir, exist_ok=True)
with open(os.environ["NETLIST_cmc_bank"]) as source:
    text = source.read()

driver = re.compile(r"^ (\S+) (\\?\S+)\s+\(([^;]*?\.(?:Y|QN)\(rsp_valid\)[^;]*?)\);$", re.M | re.S)
found = driver.search(text)
if not found:
    sys.exit("no cell drives rsp_valid in the bank netlist")
pins = re.sub(r"\.(?!Y\(|QN\()(\w+)\([^()]*\)", r".\1(xsim_open)", found.group(3))
text = text[:found.start(3)] + pins + text[found.end(3):]
text = re.sub(r"^ wire ", " wire xsim_open;\n wire ", text, count=1, flags=re.M)
bad = os.path.join(out_dir, "cmc_bank_open_control.v")
with open(bad, "w") as out:
    out.write(text)

env = dict(os.environ, NETLIST_cmc_bank=bad)
result = subprocess.run([sys.executable, "checks/xsim.py"], env=env, capture_output=True, text=True)
if result.returncode == 0:
    print(result.stdout)
    sys.exit(f"the four-state check passed with {found.group(2)} open")
if not re.search(r"^FAIL rsp_valid: [xz]+ at ", result.stdout, re.M):
    print(result.stdout)
    sys.exit("the four-state check failed, but not on rsp_valid")
print(f"four-state check rejected rsp_valid with {found.group(1)} {found.group(2)} open, as it must")
