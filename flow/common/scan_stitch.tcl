# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc snake {flops band descending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  return [lmap entry [lsort -integer $order -index 0 $keyed] {lindex $entry 2}]
}

proc port_buffer {block master name port} {
  set inst [odb::dbInst_create $block $master $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $inst setLocation [$box xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# Chain order
# The flops are dealt into vertical strips of equal count, one a chain. A
# chain climbs the western half of its strip in bands, snaking east and
# west, and comes down the eastern half, so both its ends lie at the south
# edge beside its scan pins.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] $band 0] \
    [snake [lrange $strip $half end] $band 1]]

  # Head, through a port buffer
  # The flow buffered the ports while the scan ports had no loads, so their
  # buffers are added here.
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port]
    $bterm connect $port_net
  }
  set buffer [port_buffer $block $buffer_master "scan_in_buffer_$chain" $port]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    puts $record "$chain [$inst getName]"
  }

  # Tail, through a port buffer in place of the RTL's tie cell
  set port "scan_out\[$chain\]"
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 822 "$port is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain" $port]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  utl::info FLW 821 "Scan chain $chain: [llength $order] flops."
}
close $record
global_connect

source [file join [file dirname [info script]] port_buffers.tcl]
