# Scan flops in place of the plain flops, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN to SDFH of the same drive and flavour
# SDFH has the same QN, D and CLK pins and two more, so the instance is made
# anew under its old name. SE hangs on the scan_en port net, whose buffer tree
# the placement repairs build like that of any net over its load limits. SI is
# joined when the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Sequential cells left without scan
set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} $master_name]} {
    incr remaining
    utl::warn FLW 903 "[$inst getName] ($master_name) has no scan twin"
  }
}
utl::info FLW 904 "$swapped flops swapped for scan flops, $remaining sequential cells left"
