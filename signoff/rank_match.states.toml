# Rank-order gray-level matching unit: the waiting states' bench windows
# Every waiting-state configuration reads one window of the power-states
# bench, named by the var state: stream, idle or reset.

[vars]
state = "idle"

[power]
workload = "seed=1"
from_ns = "${state}_from_ns"
to_ns = "${state}_to_ns"
