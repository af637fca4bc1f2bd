# every flip-flop becomes its scan twin under the same name; the scan input stays open until stitching
set block_db [ord::get_db_block]
set scan_enable_net [[$block_db findBTerm scan_en] getNet]
set swapped 0
set unscanned {}
foreach inst [$block_db getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
      lappend unscanned [$inst getName]
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block_db $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  $scan_inst setOrient $orientation
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flip-flops"
if {[llength $unscanned]} {
  error "scan swap: no scan twin for [llength $unscanned] registers, such as [lindex $unscanned 0]"
}
