# ---------------------------------------------------------------------
# sim.mk
# Simulator runners that the project checks call
# ---------------------------------------------------------------------

# RTL runs of the testbench, one log a run in RUN_SIM_LOGS
RUN_SIM      := tools/run_sim.sh
RUN_SIM_LOGS := build/tb/poppy

# Netlist runs: top module, work folder, then the sources
GATE_SIM := tools/gate_sim.sh
