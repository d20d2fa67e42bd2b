# ems parasitics of a routed database, in a session of its own
# Extraction drops the router's patches from the database that it has loaded, so a session that
# goes on to route must not extract; the ECO stages read this session's SPEF instead.
source flow/common.tcl
source flow/ems/settings.tcl
set_thread_count $thread_count

read_db $::env(EXTRACT_DB)
source flow/ems/corners.tcl
set_layers $top_routing_layer
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
