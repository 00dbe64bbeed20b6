import json
import sys

# design.json of a faster grade: the source's files, the grade's core period
# and the grade's constraints
source, period_ps, sdc = sys.argv[1], int(sys.argv[2]), sys.argv[3]
design = json.load(open(source))

core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1:
    sys.exit(f"{source}: expected one core_clk clock")
core[0]["period_ns"] = period_ps / 1000
core[0]["target_ns"] = period_ps / 1000
design["flow"]["sdc"] = [sdc]
json.dump(design, sys.stdout, indent=2)
print()
