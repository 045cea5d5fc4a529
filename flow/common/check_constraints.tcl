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

# Unclocked registers, ports without delays, unconstrained endpoints, loops
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set setup_warnings [regexp -all -line {^Warning: } $setup_log]

puts "CHECK mode $::env(CHECK_MODE) unmatched_constraints $unmatched setup_warnings $setup_warnings"
if {$unmatched || $setup_warnings} {
  utl::error FLW 831 "Constraints of mode $::env(CHECK_MODE) fail on $::env(STAGE)."
}
