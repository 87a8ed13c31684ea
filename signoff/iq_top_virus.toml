# Functional power virus: every slice full and picking every cycle, a miss
# every 16 cycles. The run fills every slice before it lets them pick, and
# power is taken over the stretch in which all eight slices pick in every
# cycle. That stretch ends after some 48 cycles, once the six dispatch lanes
# can no longer refill eight slices that each pick once a cycle.
[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_stretch_start_ns"
to_ns = "virus_stretch_end_ns"
