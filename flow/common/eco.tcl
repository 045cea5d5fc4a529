# ECO round on the routed block

# The router's database (5_3_fillcell) is timed in the flow's mode on
# extracted parasitics, repaired where it misses, and routed again where
# cells changed. The result is 5_route, which the finishing steps read.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Inputs without a port buffer
# Setup repair after the tree may remove an input's buffer (the top's
# in_valid lost its own there), and sign-off wants one on every port. Each
# such input gets a buffer back ahead of the repair below.
set port_buffer [lindex [get_lib_cells */$::env(SCAN_PORT_BUFFER)] 0]
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach port [all_inputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [get_full_name $port] in $clock_sources} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set buffered [llength $loads]
  foreach load $loads {
    set cell [get_property [get_cells -of_objects $load] liberty_cell]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      set buffered 0
    }
  }
  if {[llength $loads] && !$buffered} {
    insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_net
    utl::info FLW 898 "[get_full_name $port] buffered again."
  }
}

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

source [file join [file dirname [info script]] hold_with_delay_cells.tcl]

# Only new and resized cells move
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 892 "[llength $changed] cells new or resized, [dict size $touched] nets to route again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
