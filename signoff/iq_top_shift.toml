# Continuous shift of random data through every chain, four phases a quarter
# period apart.
[power]
mode = "shift"
workload = "test=shift"
