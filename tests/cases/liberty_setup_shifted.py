#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# liberty_setup_shifted.py : timing model with one setup arc 0.2 ns late
# -----------------------------------------------------------------------------
# python3 liberty_setup_shifted.py MODEL.lib OUT.lib prints the port check
# that the read-back must report.
import re
import sys

PIN = "ingress_data[0]"
SHIFT_NS = 0.2

source, target = sys.argv[1:3]
with open(source) as model:
    text = model.read()

# Both edges move, so the port's worst setup slack moves by the shift.
pin = text.index(f'pin ("{PIN}")')
arc = text.index("timing_type : setup_rising ;", pin)
end = text.index("}\n", text.index("fall_constraint", arc))
constraints = re.sub(r'values \("(-?[0-9.]+)"\)',
                     lambda found: f'values ("{float(found.group(1)) + SHIFT_NS:.5f}")',
                     text[arc:end])
if constraints.count("values") != 2:
    sys.exit(f"{source}: no rise and fall setup constraint on {PIN}")
with open(target, "w") as model:
    model.write(text[:arc] + constraints + text[end:])
print(f"{PIN} setup {-1000 * SHIFT_NS:.1f} ps")
