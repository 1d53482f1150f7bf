# REPAIR SETTINGS
# Setup repair gives slack beyond its target back for area. The setting is kept in the database for later stages.
set_opt_config -spend_slack 1

# TIE CELLS OF THE MACROS
# The floorplan gives every constant pin a tie cell of its own. The constant pins of one SRAM (the upper 128 data
# bits of the warp model bank) share one tie cell of each kind instead.
set shared [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
  set macro [[lindex $loads 0] getInst]
  if {![[$macro getMaster] isBlock]} continue
  dict lappend shared [list [$macro getName] [[$inst getMaster] getName]] [list $inst $net [lindex $loads 0]]
}
set merged 0
dict for {key ties} $shared {
  set kept_net [lindex $ties 0 1]
  foreach tie [lrange $ties 1 end] {
    lassign $tie inst net term
    $term disconnect
    $term connect $kept_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr merged
  }
}
puts "tie cells merged into those of their macro: $merged"
