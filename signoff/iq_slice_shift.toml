# Continuous shift of random data through all eight chains.
[power]
mode = "shift"
workload = "test=shift"
