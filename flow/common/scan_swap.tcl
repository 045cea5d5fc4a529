# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  # DFFHQNx<n> becomes SDFHx<n> of the same Vt, which keeps the inverted output
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  # The masters differ in pins, so the instance is made again under its name.
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  # SI stays open until the chains are stitched after global placement.
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# No flop without a twin
set left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    utl::warn FLW 811 "[$inst getName] ($master_name) has no scan twin."
    incr left
  }
}
utl::info FLW 812 "Swapped $swapped flops for scan flops, $left left without a twin."
if {$left} {
  utl::error FLW 813 "Every flop must be a scan flop."
}
