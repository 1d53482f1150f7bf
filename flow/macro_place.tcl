set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($::dbu)}]
set core_bottom [expr {[$core yMin] / double($::dbu)}]
set core_right [expr {[$core xMax] / double($::dbu)}]
set core_top [expr {[$core yMax] / double($::dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# MACROS BY MASTER
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict lappend macros [$master getName] $inst }
}
foreach {name insts} $macros {
  dict set macros $name [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
proc macro_width {name} { expr {[[[ord::get_db] findMaster $name] getWidth] / double($::dbu)} }
proc macro_height {name} { expr {[[[ord::get_db] findMaster $name] getHeight] / double($::dbu)} }

# ROW CLEARANCE
# The tree stage moves macros down by up to 0.2 um onto the M4 tracks. Each column and north band macro stands with its
# halo edge 0.25 um over a row boundary, so that the rows cut around it keep clear of the moved halo.
set ::row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($::dbu)}]
set ::core_bottom $core_bottom
set ::halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
proc row_clear {y} {
  set rows [expr {floor(($y - $::halo_y - $::core_bottom - 0.25) / $::row_height + 1e-6)}]
  expr {$::core_bottom + $rows * $::row_height + 0.25 + $::halo_y}
}

proc place {inst x y orient} {
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {round($y * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc stack {insts x y orient} {
  set y [row_clear $y]
  foreach inst $insts {
    place $inst $x $y $orient
    set y [expr {$y + [[$inst getMaster] getHeight] / double($::dbu)}]
  }
}

# COLUMN TABLE
# Logic widths of the plan at a core of 162 um: west band logic 27.28, scan channel 20, warp channel 31. They take
# whatever width the core has beyond the five macro columns, in the same proportions.
set column [macro_width fakeram_256x64]
set logic_width [expr {$core_width - 5 * $column}]
set west_logic [expr {$logic_width * 27.28 / 78.28}]
set scan_channel [expr {$logic_width * 20.0 / 78.28}]

set mv_bank_x [expr {$core_left + $west_logic}]
set motion_west_x [expr {$mv_bank_x + $column}]
set motion_east_x [expr {$motion_west_x + $column + $scan_channel}]
set warp_west_x [expr {$motion_east_x + $column}]
set warp_east_x [expr {$core_right - $column}]

# The columns stand between a south band and a north band that share the height left over in the plan's ratio 35:50
set column_height [expr {4 * [macro_height fakeram_256x64]}]
set south_band [expr {($core_height - $column_height) * 35.0 / 85.0}]
set column_bottom [row_clear [expr {$core_bottom + $south_band}]]
set column_top [expr {$column_bottom + $column_height}]

# MACRO COLUMNS
set mv_height [expr {4 * [macro_height fakeram7_128x64]}]
stack [dict get $macros fakeram7_128x64] $mv_bank_x [expr {$column_bottom + ($column_height - $mv_height) / 2}] R0
set motion [dict get $macros fakeram_256x64]
stack [lrange $motion 0 3] $motion_west_x $column_bottom MY
stack [lrange $motion 4 7] $motion_east_x $column_bottom R0
set warp [dict get $macros fakeram_256x128]
stack [lrange $warp 0 1] $warp_west_x $column_bottom MY
stack [lrange $warp 2 3] $warp_east_x $column_bottom R0

# NORTH BAND
# The warp model bank stands flush with the northeast corner, its pin face west with free rows in front. The two
# temporal macros stand back to back over the scan channel, flush with the north edge.
set bank [dict get $macros fakeram7_64x256]
place $bank [expr {$core_right - [macro_width fakeram7_64x256]}] [row_clear [expr {$core_top - [macro_height fakeram7_64x256]}]] R0
set temporal [dict get $macros fakeram7_256x34]
set temporal_width [macro_width fakeram7_256x34]
set temporal_x [expr {$motion_west_x + $column + $scan_channel / 2 - $temporal_width}]
set temporal_y [row_clear [expr {$core_top - [macro_height fakeram7_256x34]}]]
place [lindex $temporal 0] $temporal_x $temporal_y R0
place [lindex $temporal 1] [expr {$temporal_x + $temporal_width}] $temporal_y MY

# BLOCKAGES
# Soft blockages of 5 um at both mouths of the scan and warp channels keep the bands' cells from crowding into them
foreach {left right} [list [expr {$motion_west_x + $column}] $motion_east_x [expr {$warp_west_x + $column}] $warp_east_x] {
  create_blockage -region [list [expr {$left + 2}] $column_bottom [expr {$right - 2}] [expr {$column_bottom + 5}]] -soft
  create_blockage -region [list [expr {$left + 2}] [expr {$column_top - 5}] [expr {$right - 2}] $column_top] -soft
}
