# bad databases for the cell audit, one per rule: AUDIT_BAD is off_list, slvt or hold
read_db $::env(AUDIT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

switch $::env(AUDIT_BAD) {
  off_list {
    odb::dbInst_create $block [$db findMaster INVxp33_ASAP7_75t_R] extra_xp33
  }
  slvt {
    # move LVT and RVT logic to SLVT until the share passes 40%
    set target [expr {int(0.40 * [llength [$block getInsts]])}]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]} {
        incr count
      }
    }
    foreach inst [$block getInsts] {
      if {$count >= $target} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF|NAND|NOR|AND|OR|AO|OA|XOR|XNOR)\w*_ASAP7_75t_(L|R)$} $name]} {
        continue
      }
      set twin [$db findMaster [regsub {_(L|R)$} $name _SL]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr count
      }
    }
  }
  hold {
    # hold buffers named as repair_timing names them, 12% of the standard cell area
    set master [$db findMaster BUFx16f_ASAP7_75t_R]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
      set cell [$inst getMaster]
      if {![$cell isBlock]} {
        set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
      }
    }
    set each [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set count [expr {int(0.12 * $area / (0.88 * $each)) + 1}]
    for {set k 1} {$k <= $count} {incr k} {
      odb::dbInst_create $block $master hold[expr {900000 + $k}]
    }
  }
}
write_db $::env(AUDIT_BAD_DB)
