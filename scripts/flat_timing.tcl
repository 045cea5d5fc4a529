# Flat timing of the top with every tile copy read from its own netlist and parasitics

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Inputs
foreach name {FLAT_DESIGN FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF
              FLAT_SDC FLAT_LIBS FLAT_CORNER FLAT_OUT SIGNOFF_MODE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_NETLIST) \
              $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    fail "input $file is missing"
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file delete -force $out
file mkdir $out
set summary [open $out/summary.txt w]
puts "NOTE flat timing of $::env(FLAT_DESIGN), mode $mode, corner $corner"

# Libraries and netlists
# The SRAM views are in ns and pF, so the command units are pinned to the
# kit's ps and fF before the SDC is read.
if {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
set_cmd_units -time ps -capacitance fF
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_DESIGN)

set tile_module [exec sed -n {s/^module \([A-Za-z_0-9]*\).*/\1/p} $::env(FLAT_TILE_NETLIST)]
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile_module"] {get_full_name $cell}]]
if {![llength $tiles]} {
  fail "$::env(FLAT_DESIGN) holds no instance of $tile_module"
}
puts "NOTE [llength $tiles] copies of $tile_module: $tiles"

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# A driver whose net has no load (an unread input port, an open carry
# output) is listed as unannotated too. Only loaded nets count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts $summary "FIGURE unannotated_nets [llength $unannotated]"
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 4]"
}

# Constraints
# The SDC's port budgets count from the mean register clock arrival once the
# tree is built, here over the registers of both levels.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

with_output_to_variable text {check_setup -verbose -no_clock}
if {[string trim $text] ne ""} {
  fail "register clock pins without a clock: [lrange [split [string trim $text] \n] 0 5]"
}

# Whole design
set failures 0
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts $summary "FIGURE ${check}_wns_ps [format %.1f $worst]"
  puts $summary "FIGURE ${check}_tns_ps [format %.1f $total]"
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  puts "$verdict $check WNS [format %+.1f $worst] ps, TNS [format %.1f $total] ps"
  if {$worst < 0} {
    incr failures
  }
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $out/$check.rpt
}

# Links between neighbouring tiles
# A tile's east neighbour is the copy whose cfg_in_valid shares a net with
# its cfg_out_valid. Each link runs flop to flop with each end on its own
# tile's clock tree. Paths are found through the sending tile's edge pins
# and to the receiving tile's cells, because OpenSTA finds nothing through
# two hierarchical pins on one net.
set east_outputs {cfg_out_* res_out_* east_out_*}
set neighbours {}
foreach tile $tiles {
  set net [get_nets -of_objects [get_pins $tile/cfg_out_valid]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[regexp {^(.*)/cfg_in_valid$} [get_full_name $pin] -> other] && $other in $tiles} {
      lappend neighbours [list $tile $other]
    }
  }
}
if {[llength $neighbours] != [llength $tiles] - 1} {
  fail "found [llength $neighbours] neighbour pairs among [llength $tiles] tiles"
}

set links [open $out/links.rpt w]
foreach pair $neighbours {
  lassign $pair west east
  set eastbound [list [get_pins [lmap pattern $east_outputs {string cat $west/ $pattern}]] [get_cells $east/*]]
  set westbound [list [get_pins $east/west_out_*] [get_cells $west/*]]
  foreach direction {eastbound westbound} from {west east} to {east west} {
    lassign [set $direction] first second
    set line "LINK [set $from] to [set $to]"
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -path_delay $side -through $first -to $second -group_path_count 1]
      if {![llength $ends]} {
        fail "no $check path from [set $from] to [set $to]"
      }
      set slack [get_property [lindex $ends 0] slack]
      append line " $check [format %+.1f $slack] ps"
      puts $summary "FIGURE link_[file tail [set $from]]_[file tail [set $to]]_${check}_ps [format %.1f $slack]"
      puts $links "[set $from] to [set $to], $check"
      with_output_to_variable text [list report_checks -path_delay $side -through $first -to $second \
                                      -format full_clock_expanded -digits 1]
      puts $links $text
    }
    puts $line
  }
}
close $links

# Clock arrivals
# Each register clock pin gets its early and late arrival of the rising
# edge, in ps, for the skew and insertion check. Macros (the SRAMs) are
# listed apart, since the targets name registers.
set arrivals [open $out/arrivals.tsv w]
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  format %.2f [expr {[$path arrival] * 1e12}]
}
proc emit {channel kind clock pin} {
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq "" || $late eq ""} {
    fail "[get_full_name $pin] has no arrival of $clock"
  }
  puts $channel [join [list $kind $clock [get_full_name $pin] $early $late] \t]
}

# The port's own late arrival (the SDC's driving cell) is read from a path
# report, because the timer keeps no arrival path at a clock source. The
# report goes to a register of the same clock, since crossings are timed
# without clock latency. OpenSTA runs the command in a frame of its own, so
# it is passed as a list with its values in place.
proc port_arrival {clock} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  foreach register [lrange [all_registers -rise_clock $clock -edge_triggered -clock_pins] 0 9] {
    with_output_to_variable text [list report_checks -path_delay max -from $register -to [get_clocks $clock] \
                                    -format full_clock_expanded -digits 2]
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      if {[lrange $words end-2 end] eq [list ^ $port (in)]} {
        return [list $port [lindex $words end-3]]
      }
    }
  }
  fail "no path from a register of $clock shows its arrival at the port"
}

foreach clock [lmap object [all_clocks] {get_full_name $object}] {
  lassign [port_arrival $clock] port time
  puts $arrivals [join [list source $clock $port $time $time] \t]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set kind [expr {[get_property [$pin instance] is_macro] ? "macro" : "register"}]
    emit $arrivals $kind $clock $pin
  }
}

# The leaf pins on each tile's clock net stand for its clock pin.
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] {
    emit $arrivals tile_pin $tile $pin
  }
}
foreach pair $neighbours {
  puts $arrivals [join [list neighbour {*}$pair] \t]
}
close $arrivals

puts $summary "FIGURE failures $failures"
close $summary
puts "CHECK flat $mode $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
