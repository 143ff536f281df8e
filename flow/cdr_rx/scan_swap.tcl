# Top scan flop swap

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl

load_stage 2_1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

# Replace each flop by its scan twin under the same name
# A new instance is made because the twin has two more pins, which swapMaster refuses.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} continue
  set twin [$db findMaster [dict get $scan_flops $master_name]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Stop at flops and latches without a twin
# The samples' hold latches stay as they are. Each passes its pin to a lane's scan flop in every mode.
set plain 0
set latches 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $sample_latch_master} {
    incr latches
  } elseif {[string match {sg13g2_d[fl]*} $master_name]} {
    incr plain
  }
}
puts "scan: swapped $swapped flops, $plain left plain, $latches sample hold latches"
if {$plain} { error "$plain flops or latches have no scan twin" }
if {$latches != 192} { error "$latches sample hold latches, 192 expected" }

save_stage 2_2_scan_swap
