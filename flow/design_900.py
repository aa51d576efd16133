"""Design description of the 900 MHz revision, from the base's.

python3 flow/design_900.py BASE.json OUT.json PERIOD_PS

The core clock's period and target become PERIOD_PS, in ns; everything else, the
file lists included, is the base's, so both revisions follow one list.
"""
import json
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
base, out, period = sys.argv[1], sys.argv[2], float(sys.argv[3]) / 1000.0
with open(base) as file:
    design = json.load(file)
core = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(core) != 1:
    sys.exit(f"{base}: expected one clock on port clk, found {len(core)}")
core[0]["period_ns"] = period
core[0]["target_ns"] = period
with open(out, "w") as file:
    json.dump(design, file, indent=1)
    file.write("\n")
