# FLAT TIMING
# The layout tool reads both netlists and every copy's SPEF in about half a
# minute, where sta takes several.
FLAT_TIMING_RUN = $(OPENROAD_EXE) -exit -no_init -threads 4
