# Planted faults for the partition checks, applied in memory to each
# level's database as it is read. Each must appear in the FAIL line.

# fault: partition_utilization lane
# Two more SRAMs in the lane add about 2% of its core.
if {$level eq "lane"} {
  set ram [[$block getDataBase] findMaster fakeram7_128x64]
  odb::dbInst_create $block $ram planted_ram0
  odb::dbInst_create $block $ram planted_ram1
}

# fault: hold_buffer_area lane
# A fifth of the lane's cells take hold repair's names.
if {$level eq "lane"} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [incr count] % 5} continue
    $inst rename hold[expr {90000000 + $count}]
  }
}

# fault: slvt_share flat
# Every third cell of the lane is swapped to its SLVT twin.
if {$level eq "lane"} {
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] || [incr count] % 3} continue
    set twin [[$block getDataBase] findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# fault: channel_width u_lane2 to u_lane3
# Lane 3 moves 3 um east.
if {$level eq "top"} {
  set lane [$block findInst u_lane3]
  lassign [$lane getLocation] x y
  $lane setPlacementStatus PLACED
  $lane setLocation [expr {$x + 3000}] $y
}
