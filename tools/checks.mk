# Simulator and timer of the project's checks

CHECK_THREADS ?= 4

# Simulator, where {top} and {files} stand for the bench and its file list
CHECK_SIMULATE ?= poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top {top} -f {files}

# Netlists run on the kit's cell models without their specify blocks
CHECK_SIMULATE_NETLIST ?= $(CHECK_SIMULATE) -nospecify

export CHECK_SIMULATE CHECK_SIMULATE_NETLIST

# Flat timing across the levels
# laypnr timed one tile with its parasitics in 9 s, where sta took 2 minutes.
CHECK_TIMER ?= $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS)
