# Power virus: the slice full and picking every cycle, a miss every 16 cycles.
# Power is taken over the stretch of the run in which the slice picks in
# every cycle.
[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_stretch_start_ns"
to_ns = "virus_stretch_end_ns"
