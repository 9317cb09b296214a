# SIMULATION
# Four states from an unknown start, with no random values. The kit's cell models run without
# their timing blocks, so a netlist simulates at zero delay.
SIMULATE = poppy sim --threads 1 --build-threads 3 --seed 1 -nospecify --timescale 1ns/1ps --top

# Netlist runs of the top-level testbench with the kit's cell models, at zero delay. The folder
# given last keeps the compiled design, so the runs of one netlist share a build.
NETLIST_SIMULATE = poppy sim --threads 1 --build-threads 3 --seed 1 -nospecify --timescale 1ns/1ps --cache
