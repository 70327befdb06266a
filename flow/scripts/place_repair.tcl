# SETUP REPAIR
# The stock placement step only repairs slew and load. Size and buffer the setup paths here with
# the placed wires, and leave hold to the clock tree stage, where the clock is real.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
detailed_placement
estimate_parasitics -placement
