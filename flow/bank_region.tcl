# BANK REGISTERS
# The MV bank's write register, write index and enable, and its count and pointer registers are held in one region
# at the bank's top, so that both ends of the insert decision, and the spare pools that follow them, stand within
# tens of microns whatever the draw of placement. Other cells may share the region. Sourced by eco_room.tcl, which
# finds the bank's left, right and top edges.
if {$right == 0} { error "bank region: no MV bank macro found" }
set margin [expr {int($::env(BANK_REGION_MARGIN) * $dbu)}]
set region_box [list [expr {$left - $margin}] [expr {$top - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]

set region [odb::dbRegion_create $block bank_registers]
odb::dbBox_create $region {*}$region_box
set group [odb::dbGroup_create $region bank_registers]
set members 0
foreach inst [$block getInsts] {
  if {![regexp {^u_mv_bank\.(write_register|write_index|write_enable|count|pointer)\\?\[} [$inst getName]] &&
      ![regexp {^u_mv_bank\.write_enable\$} [$inst getName]]} continue
  $group addInst $inst
  incr members
}
if {$members == 0} {
  error "bank region: no bank register found"
}
puts [format "bank region: %d registers in %.1f %.1f %.1f %.1f um" $members \
  {*}[lmap value $region_box {expr {$value / double($dbu)}}]]
