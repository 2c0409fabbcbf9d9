# Tool commands of the flow

# Synthesis: gatesyn runs the script with its words in argv
SYNTHESIS = gatesyn tools/synth.tcl

# Layout: laypnr runs the OpenROAD Tcl of flow/
LAYOUT = laypnr -exit

# Equivalence: gatesyn writes the reference and eqcheck proves the netlist against it
EQUIVALENCE = tools/eqcheck.sh

# Simulation: Poppy compiles and runs a file list at once in four states, from X, and exits 1 on $error
SIMULATION = poppy sim --threads 2 --seed 1
