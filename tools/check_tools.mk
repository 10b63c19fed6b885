# Tool commands of the design checks in scripts/checks.mk

# A file list in the simulator, from X and without cell delays: LIST TOP LOG [+plusargs]
CHECK_SIM_LIST := tools/simulate_list.sh

# Timing session of one mode and corner: $(call check_timing_run,LOG,SCRIPT)
check_timing_run = $(PNR) -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(1) $(2)

# Simulation models of the kit's cells without delays; clock gates get none
# $(call check_cell_models,LIBRARIES,OUTPUT,LOG)
check_cell_models = $(SYNTH) models $(addprefix --lib ,$(1)) -o $(2) > $(3) 2>&1

export SIM
