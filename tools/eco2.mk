# Tool commands of ECO 2

# Synthesis of the patched RTL built like release 2.0's: gatesyn writes release 2.0's build choices with
# report_choices, then builds the patched RTL with synthesize -like, so that unchanged logic keeps its structure
ECO2_SYNTHESIS = gatesyn tools/eco2_synth.tcl
