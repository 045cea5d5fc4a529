# Port timing of a block from its netlist and from its timing model

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Inputs
foreach name {MODEL_SIDE MODEL_DESIGN MODEL_NETLIST MODEL_SDC MODEL_LIBS MODEL_CORNER MODEL_OUT SIGNOFF_MODE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set side $::env(MODEL_SIDE)
set design $::env(MODEL_DESIGN)
set corner $::env(MODEL_CORNER)
set out $::env(MODEL_OUT)
if {$side ni {block model}} {
  fail "MODEL_SIDE must be block or model, not $side"
}
set inputs [list $::env(MODEL_NETLIST) $::env(MODEL_SDC) {*}$::env(MODEL_LIBS)]
if {$side eq "block"} {
  lappend inputs $::env(MODEL_SPEF)
} else {
  lappend inputs $::env(MODEL_LIB) $::env(MODEL_REFERENCE)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "input $file is missing"
  }
}
file mkdir $out
puts "NOTE $side timing of $design ports, mode $::env(SIGNOFF_MODE), corner $corner"

# Libraries
if {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
}
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
if {$side eq "model"} {
  read_liberty $::env(MODEL_LIB)
}
set_cmd_units -time ps -capacitance fF

# Netlist
# The model side wraps one instance of the timing model in a module with the
# block's own port declarations, read from the head of its netlist.
if {$side eq "block"} {
  read_verilog $::env(MODEL_NETLIST)
  link_design $design
  read_spef $::env(MODEL_SPEF)
} else {
  set channel [open $::env(MODEL_NETLIST)]
  set netlist [read $channel]
  close $channel
  if {![regexp "module $design\\s*\\((\[^;\]*)\\);(.*?)\\n\\s*(wire|\[A-Za-z_0-9\]+\\s+\[A-Za-z_0-9\\\\\]+\\s*\\()" \
          $netlist -> port_list body]} {
    fail "no module $design in $::env(MODEL_NETLIST)"
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $body]
  set names [lmap name [split $port_list ,] {string trim $name}]
  if {![llength $declarations] || ![llength $names]} {
    fail "no ports found for $design"
  }
  set wrapper $out/wrapper.v
  set channel [open $wrapper w]
  puts $channel "module model_wrapper ([join $names {, }]);"
  foreach line $declarations {
    puts $channel "  [string trim $line]"
  }
  puts $channel "  $design block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design model_wrapper
}

# Constraints
# Both sides read the block's constraints before the tree is built, so the
# port budgets count from the clock edge at the block's clock port, the
# reference that the model can reproduce. The constraints' derates apply to
# the model's arcs as to any cell, because the model is written without
# them.
set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Port slacks
# Each signal port gets its worst setup and hold slack over the paths that
# start or end there. Clock ports and ports without a path read "none".
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set rows {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  set direction [get_property [get_ports $port] direction]
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {setup hold} delay {max min} {
    set paths [find_timing_paths $key [get_ports $port] -path_delay $delay -group_path_count 1]
    set slack none
    if {[llength $paths]} {
      set value [get_property [lindex $paths 0] slack]
      if {$value ne "" && $value ne "INF"} {
        set slack [format %.1f $value]
      }
    }
    lappend rows [list $port $check $slack]
  }
}
set channel [open $out/ports.tsv w]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "NOTE [llength $rows] port checks written to $out/ports.tsv"
if {$side eq "block"} {
  exit 0
}

# Comparison with the block
# The model may be pessimistic by any amount and optimistic by at most the
# tolerance. A port timed on one side only is a failure. Ports whose bound
# ignores clock latency (MODEL_LATENCY_FREE) are listed, not judged, on
# setup: their model arcs hold the clock insertion, which such a bound
# cannot take out again, so the model reads up to the insertion more slack.
set tolerance $::env(MODEL_TOLERANCE)
set latency_free [expr {[info exists ::env(MODEL_LATENCY_FREE)] ? $::env(MODEL_LATENCY_FREE) : {}}]
set channel [open $::env(MODEL_REFERENCE)]
set reference {}
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] port check slack
  dict set reference "$port $check" $slack
}
close $channel
set failures 0
set worst_optimism -1e9
set worst_pessimism -1e9
set summary [open $out/summary.txt w]
foreach row $rows {
  lassign $row port check slack
  if {![dict exists $reference "$port $check"]} {
    puts "FAIL $port $check: not in the block's list"
    incr failures
    continue
  }
  set block [dict get $reference "$port $check"]
  if {$block eq "none" || $slack eq "none"} {
    if {$block ne $slack} {
      puts "FAIL $port $check: block $block, model $slack"
      incr failures
    }
    continue
  }
  set optimism [expr {$slack - $block}]
  if {$check eq "setup" && $port in $latency_free} {
    puts "NOTE $port setup not judged: model slack $slack ps against the block's $block ps"
    puts $summary [join [list $port $check $block $slack [format %.1f $optimism] not_judged] \t]
    continue
  }
  set worst_optimism [expr {max($worst_optimism, $optimism)}]
  set worst_pessimism [expr {max($worst_pessimism, -$optimism)}]
  puts $summary [join [list $port $check $block $slack [format %.1f $optimism]] \t]
  if {$optimism > $tolerance} {
    puts "FAIL $port $check: model slack $slack ps against the block's $block ps"
    incr failures
  }
}
if {[dict size $reference] != [llength $rows]} {
  puts "FAIL the block lists [dict size $reference] port checks and the model [llength $rows]"
  incr failures
}
close $summary
puts "FIGURE model_optimism_ps [format %.1f $worst_optimism]"
puts "FIGURE model_pessimism_ps [format %.1f $worst_pessimism]"
puts "CHECK model $design $::env(SIGNOFF_MODE) $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
