# scratch databases that the layout checks must refuse
read_db $::env(BAD_DB)
set block_db [ord::get_db_block]

if {$::env(BAD_KIND) eq "sparse"} {
  # a third of the standard cells gone
  set count 0
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[incr count] % 3 == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

if {$::env(BAD_KIND) eq "wide_channel"} {
  # the middle engine of the lower row 6 um further east
  set inst [$block_db findInst u_engine_4]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 6 * [$block_db getDbUnitsPerMicron]}] $y
}

write_db $::env(BAD_OUT)
