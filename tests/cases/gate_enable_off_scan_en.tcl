# Clock gate test enable on a constant

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Move the first inferred gate's test enable to a new tie-low
set gate [lindex [lmap inst [$block getInsts] { if {![string match {clockgate*} [$inst getName]]} continue; set inst }] 0]
set test_enable [$gate findITerm SCE]
$test_enable disconnect
set net [odb::dbNet_create $block case_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_tie]
[$tie findITerm L_LO] connect $net
$test_enable connect $net
puts "case: [$gate getName]/SCE on a tie-low"

check_gate_test_enables scan_en
