# Tool commands of ECO 1

# Synthesis of the patched RTL built like release 1.1's: gatesyn writes release 1.1's build choices with
# report_choices, then builds the patched RTL with synthesize -like, so that unchanged logic keeps its structure
ECO_SYNTHESIS = gatesyn tools/eco1_synth.tcl
