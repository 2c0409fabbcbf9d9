# Tool commands of the flow

# Synthesis: gatesyn runs the script with its words in argv
SYNTHESIS = gatesyn tools/synth.tcl

# Layout: laypnr runs the OpenROAD Tcl of flow/
LAYOUT = laypnr -exit

# Equivalence: gatesyn writes the reference and eqcheck proves the netlist against it
EQUIVALENCE = tools/eqcheck.sh
