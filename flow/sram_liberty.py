"""Run-time copy of an SRAM Liberty view without its 0.04 ns input slew limit."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The address and mask buses carry a pin limit that no sky130 cell can drive, which
# stops repair_design at the slow corner. The library's default limit stays in force.
pin_limit = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)
text, count = pin_limit.subn("", text)
if count == 0:
    sys.exit(f"{source}: no 0.04 ns max_transition found")

with open(target, "w") as output:
    output.write(text)
print(f"{target}: removed {count} pin slew limits")
