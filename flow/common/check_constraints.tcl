# Constraints of one mode against a stage's database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# Constraints that name nothing or are left with nothing to act on
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
utl::teeStringBegin
read_sdc $::env(CONSTRAINTS_SDC)
set read_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)} $read_log]

# Asynchronous inputs
# ASYNC_INPUTS (the top's rst_n and presetn) are asserted with no relation to
# any clock, so they have no input delay and are bounded by set_max_delay
# alone, which sign-off accepts for asynchronous inputs. check_setup still
# lists them, and the D pins that they reach (the first stages of the reset
# synchronizers) as unconstrained endpoints. Exactly those are exempt.
set exempt {}
if {[info exists ::env(ASYNC_INPUTS)] && $::env(ASYNC_INPUTS) ne ""} {
  set ports [get_ports $::env(ASYNC_INPUTS)]
  if {[llength $ports] != [llength $::env(ASYNC_INPUTS)]} {
    utl::error FLW 832 "ASYNC_INPUTS names a port that $::env(DESIGN_NAME) lacks."
  }
  foreach port $ports {
    lappend exempt [get_full_name $port]
  }
  foreach pin [get_fanout -from $ports -endpoints_only] {
    if {![get_property $pin is_port]} {
      lappend exempt [get_full_name $pin]
    }
  }
}

# Unclocked registers, ports without delays, unconstrained endpoints, loops
# Each warning of check_setup is followed by the objects that it names.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set warnings {}
foreach line [split $setup_log \n] {
  if {[string match "Warning: *" $line]} {
    lappend warnings [list $line {}]
  } elseif {[llength $warnings] && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list $name]]
  }
}
set setup_warnings 0
foreach entry $warnings {
  lassign $entry warning names
  set left {}
  foreach name $names {
    if {$name in $exempt} {
      puts "EXEMPT $name"
    } else {
      lappend left $name
    }
  }
  if {![llength $names] || [llength $left]} {
    puts "FAIL $warning [join $left]"
    incr setup_warnings
  }
}

puts "CHECK mode $::env(CHECK_MODE) unmatched_constraints $unmatched setup_warnings $setup_warnings"
if {$unmatched || $setup_warnings} {
  utl::error FLW 831 "Constraints of mode $::env(CHECK_MODE) fail on $::env(STAGE)."
}
