# Corner extraction

set corner $::env(CORNER)
set spef $::env(CORNER_SPEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Capacitance scale of each corner
# The kit has one set of extraction rules. The sign-off extracts with them at the typical corner and scales
# every capacitance, coupling included, by 1.12 at the slow corner and by 0.88 at the fast one, so the same
# scales are applied here.
set scales {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $scales $corner]} { error "no corner $corner, only [dict keys $scales]" }
set scale [dict get $scales $corner]

# Read the layout
foreach lef $::env(CORNER_LEFS) { read_lef $lef }
read_def $::env(CORNER_DEF)
set block [ord::get_db_block]
puts "spef: read [$block getName] from $::env(CORNER_DEF)"

# Check the via resistances
# The layout is read from DEF so that the cuts keep the technology LEF's resistances. The router's database
# holds the platform's estimates instead, ten times lower on Via1 to Via4.
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  if {[$layer getResistance] <= 0} { error "cut layer [$layer getName] has no resistance" }
  lappend cuts "[$layer getName] [$layer getResistance]"
}
puts "spef: cut resistances in ohms: [join $cuts {, }]"

# Extract the routed wires
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Scale and write the corner
if {$scale != 1.0} { adjust_rc -cc_factor $scale -gndc_factor $scale }
file mkdir [file dirname $spef]
write_spef $spef
puts "spef: wrote $spef, $corner corner, capacitance scaled by $scale"

# Write the netlist that the parasitics name
# Cells without signal pins (fill, taps) are left out, so that a timer links the netlist with the Liberty alone.
if {[info exists ::env(CORNER_NETLIST)]} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signals [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} { lappend physical $master }
  }
  write_verilog -remove_cells $physical $::env(CORNER_NETLIST)
  puts "spef: wrote $::env(CORNER_NETLIST) without [llength $physical] kinds of cell that have no signal pins"
}
