# Abstract and timing view of the block at one corner

set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
file mkdir $views

# Latest stage
# A later stage that is older than an earlier one is left from a previous
# run, and its views would not match the netlist.
set stage ""
foreach candidate {3_place 4_cts 5_route 6_final} {
  set odb $results/$candidate.odb
  if {![file exists $odb]} continue
  if {$stage ne "" && [file mtime $odb] < [file mtime $results/$stage.odb]} {
    utl::error FLW 881 "$candidate.odb is older than $stage.odb, so it is stale."
  }
  set stage $candidate
}
if {$stage eq ""} {
  utl::error FLW 882 "No placed stage to write views from."
}

# One corner a session
# With several corners loaded, every view would get the slow corner's
# clock-to-output.
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $liberty
}
read_db $results/$stage.odb

# Constraints of the func mode
# With scan_en held low, gates inside the block whose inputs then carry one
# signal switch as one, which shortens their early delays; a view written
# with scan_en free misses that, and read a tile's input hold 5.3 ps better
# than the block at SS. The scan flops' scan-input checks do not depend on
# scan_en, so the view keeps the arcs that the top times in shift; only the
# arcs of scan_en and test_mode themselves go, which no sign-off mode times.
# ::timing_view drops the SDC's drivers.
set ::env(SIGNOFF_MODE) func
set ::timing_view 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS_SDC)

# Parasitics and clocks
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage in {5_route 6_final}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$design.spef
  read_spef $views/$design.spef
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}

write_timing_model -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
utl::info FLW 883 "Views of $design at the $corner corner from $stage."
