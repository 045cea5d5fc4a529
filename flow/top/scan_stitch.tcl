# Top scan chains, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

# The port that clocks a flop, traced back through buffers and clock gates
proc clock_port {iterm} {
  for {set hops 0} {$hops < 32} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        foreach name {CLK A} {
          set input [$inst findITerm $name]
          if {$input ne "NULL"} {
            set next $input
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc snake {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {-($x / $band)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A tie cell left with no load when a pin joins a chain
proc remove_tie {net} {
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_tie $old
  }
  $iterm connect $net
}

proc output_net {block iterm} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
  }
  return [$iterm getNet]
}

proc port_buffer {block master name port} {
  set inst [odb::dbInst_create $block $master $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Head: scan_in[k] through a buffer of its own
proc chain_head {block master chain} {
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port]
    $bterm connect $port_net
  }
  set buffer [port_buffer $block $master "scan_in_buffer_$chain" $port]
  [$buffer findITerm A] connect $port_net
  set head [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm Y] connect $head
  return $head
}

# Tail: the RTL ties scan_out[k] low, through a port buffer or not
proc chain_tail {block master chain tail} {
  set port "scan_out\[$chain\]"
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      set buffer [port_buffer $block $master "scan_out_buffer_$chain" $port]
      [$buffer findITerm A] connect $tail
      [$buffer findITerm Y] connect $port_net
    } else {
      join_pin [$driver findITerm A] $tail
    }
    return
  }
  utl::error FLW 871 "$port has no driver."
}

# Flops by clock
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 872 "[$inst getName] is clocked from '$clock', which has no chain."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

# Tiles, west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "phasmid_tile"} {
    lappend tiles [list [lindex [$inst getLocation] 0] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
if {[llength $tiles] != $core_chains} {
  utl::error FLW 873 "[llength $tiles] tiles for $core_chains core chains."
}

# Chain members
# Chains 0 to 7 shift on clk and chain 8 on pclk. Chain k enters at
# scan_in[k] on the west edge, runs through both chains of tile k, then
# through its share of the strip's clk flops and back out at scan_out[k].
# The clk flops are dealt to the chains in order of x, and each share is
# taken in columns of SCAN_BAND from east to west, snaking up and down, so
# that the chain ends towards the west edge. A tile chain is held as
# {inst pin_in pin_out}, a flop as its instance alone.
set flops [lsort -integer -index 0 [dict get $domains clk]]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set tile [lindex $tiles $chain]
  set members [list [list $tile {scan_in[0]} {scan_out[0]}] [list $tile {scan_in[1]} {scan_out[1]}]]
  set share [lrange $flops [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  lappend chains [concat $members [snake $share $band]]
}
lappend chains [snake [dict get $domains pclk] $band]

# A chain must not end on a synchronizer's first stage, whose input is
# foreign to its clock: move that flop one place up.
set chains [lmap members $chains {
  set last [lindex $members end]
  if {[llength $last] == 1 && [string match $::env(SYNC_FIRST_STAGE) [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }
  set members
}]

# Stitch
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  set previous [chain_head $block $buffer_master $chain]
  set flop_count 0
  foreach member $members {
    if {[llength $member] == 3} {
      lassign $member inst pin_in pin_out
      join_pin [$inst findITerm $pin_in] $previous
      set previous [output_net $block [$inst findITerm $pin_out]]
      puts $record "$chain [$inst getName]/$pin_in"
    } else {
      join_pin [$member findITerm SI] $previous
      set previous [output_net $block [$member findITerm QN]]
      puts $record "$chain [$member getName]"
      incr flop_count
    }
  }
  chain_tail $block $buffer_master $chain $previous
  utl::info FLW 874 "Scan chain $chain: $flop_count strip flops, [expr {[llength $members] - $flop_count}] tile chains."
  incr chain
}
close $record

# Supply pins of the new port buffers
global_connect

source [file join [file dirname [info script]] .. common port_buffers.tcl]
