# Scan chains again, along the clock tree's leaves

# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different leaves, and each such shift
# path needs a hold cell. Every chain keeps its flops and its course, but
# the flops of one leaf net now follow each other, in the order in which the
# chain first reached that leaf.

set block [ord::get_db_block]

# Cells that fed only a scan input, left without a load once it lets go.
# They are buffers and inverters that repair put on the shift paths.
proc drop_unloaded {net keep} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [string match $keep [$driver getName]]} {
      return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set next [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
    incr ::scan_cells_dropped
  }
}

# Net that a chain's flops start from: the head port's buffer, or the scan
# output of a hardened block ahead of them, behind any repair cells
proc chain_start {net keep} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net {}]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match $keep [$inst getName]] || [llength $inputs] != 1} {
      lassign [$driver getAvgXY] - x y
      return [list $net [list $x $y]]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Chains as stitched after global placement
set chains [dict create]
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $file line] >= 0} {
  regexp {^(\d+) (.*)$} $line -> chain name
  # A hardened block's chain (INST/PIN) stays where it is, ahead of the flops.
  if {[string first / $name] >= 0} continue
  dict lappend chains $chain [$block findInst $name]
}
close $file

set ::scan_cells_dropped 0
set file [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
dict for {chain flops} $chains {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }

  lassign [chain_start [[[lindex $flops 0] findITerm SI] getNet] scan_in_buffer_*] start here

  # Within a leaf, each next flop is the nearest one left
  set order {}
  dict for {leaf members} $leaves {
    while {[llength $members]} {
      set best 0
      set best_distance inf
      for {set k 0} {$k < [llength $members]} {incr k} {
        lassign [[lindex $members $k] getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      set flop [lindex $members $best]
      lappend order $flop
      set here [$flop getLocation]
      set members [lreplace $members $best $best]
    }
  }

  # Detach the scan inputs and the tail
  set tail [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  foreach iterm [concat [lmap flop $order {$flop findITerm SI}] [list $tail]] {
    set net [$iterm getNet]
    $iterm disconnect
    drop_unloaded $net scan_in_buffer_*
  }

  # Stitch in the new order
  set previous $start
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $file "$chain [$flop getName]"
  }
  $tail connect $previous
  utl::info FLW 824 "Scan chain $chain: [llength $order] flops on [dict size $leaves] leaf nets."
}
close $file
utl::info FLW 825 "Dropped $::scan_cells_dropped repair cells that fed only scan inputs."
