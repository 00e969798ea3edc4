# EXTRACTION OF THE ROUTED DATABASE
# The ECO stage reads the routed wires' parasitics from this session's SPEF.
# Extraction rewrites the routed wires in the session that runs it, and a
# detailed route that then kept them found them broken, so the ECO stage does
# not extract before it routes.
set stage_input $::env(BUILD)/$::env(EXTRACT_STAGE).odb
set closing 1
set clock_tree_built 1
source flow/scripts/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
