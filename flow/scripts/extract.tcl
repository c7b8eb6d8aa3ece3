set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl

# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics rewrites the routed wires of the database that it reads and drops the router's patches: on the
# partition's routed database of bank_final_08, a DEF written before extraction holds 44,113 lines with RECT and
# one written after it 515. An ECO that extracted and then routed only the nets that it changed found about 1.9
# million markers in the first 40% of the top in its router's first pass (a trial on top_eco_02's final database),
# where the top's B0 round, which reads a SPEF, found 11 in its first 10%. The ECO stages therefore read the SPEF
# that this session writes, and this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)
