# =====================================================================
# sim.mk : simulator commands of the check benches
# =====================================================================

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

# A two-state build of a bench into FOLDER/TOP, and the command that runs it
# with the seed that the sign-off command gives its bench runs (Verilator)
#   $(call sim_build,TOP,FOLDER,SOURCES AND OPTIONS)
#   $(call sim_binary,TOP,FOLDER) PLUSARGS
sim_build  = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             -j $(SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --output-groups $(SIM_THREADS) \
             --x-initial unique --x-assign unique --top-module $(1) --Mdir $(2) -o $(1) $(3)
sim_binary = $(2)/$(1) +verilator+seed+1

# Testbench runs: registers start at 0, since the testbench requires known
# outputs from the first edge of reset, and the bench's own timescale
sim_zero_start = --x-initial 0
sim_timescale  = --timescale $(1)
