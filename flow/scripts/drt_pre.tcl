# BEFORE DETAILED ROUTING
# Nothing yet beyond the flow's own step.
