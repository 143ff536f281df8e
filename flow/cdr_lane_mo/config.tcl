# Lane metal-only ECO settings

source $::env(FLOW_DIR)/cdr_lane/config.tcl

if {[info exists ::env(START_DB)]} { set start_db $::env(START_DB) }
set route_threads 8
