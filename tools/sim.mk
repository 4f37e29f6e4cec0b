# simulator command lines for the project's own checks; included by
# scripts/checks.mk after tools.mk
#
# The checks fill in {files}, an argument file of sources, and {top}, the
# harness module. Both runs are four-state and start from X.

SIM_RTL_RUN = $(SIM) sim --threads $(THREADS) --seed 1 -f {files} --top {top}

# Gate-level runs leave out the cell models' timing paths and checks, which
# hold zero delays only.
SIM_NETLIST_RUN = $(SIM) sim -nospecify --threads $(THREADS) --seed 1 -f {files} --top {top}
