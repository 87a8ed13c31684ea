# The floorplan's first repair would otherwise size flops into other
# thresholds, which have no place in the scan swap.
set_dont_use $::env(DONT_USE_CELLS)
