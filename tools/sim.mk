# ============================================================================
# sim.mk : simulator commands of the check benches
# ============================================================================

SIM_THREADS := 4

# A four-state run from an unknown start. The kit's cell models are read
# with their specify blocks off, so netlists run without delays, and the
# run exits with an error on $error.
#   $(call sim_run,TOP,SOURCES AND OPTIONS)
sim_run = poppy sim --threads $(SIM_THREADS) -nospecify --top $(1) $(2)

# Options for the sources
sim_file_list = -f $(1)
sim_library   = -v $(1)
sim_include   = -I $(1)
sim_define    = -D $(1)

# Testbench runs: registers start at 0, since the testbench requires known
# outputs from the first edge of reset, and the bench's own timescale
sim_zero_start = --x-initial 0
sim_timescale  = --timescale $(1)
