# Power virus: the slice full and picking every cycle, a miss every 16 cycles.
[power]
mode = "func"
workload = "test=virus"
