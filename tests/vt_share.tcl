source [file join [file dirname [info script]] flat_design.tcl]

set level [expr {[info exists ::env(VT_LEVEL)] ? $::env(VT_LEVEL) : "fhc_lane"}]
set database [input_path VT_DB build/$level/routed.odb]
set share_limit [limit VT_SLVT_PCT 35]
if {!$in_openroad} {
  stop "the database is read by openroad: run this script with openroad"
}
require_input $database "final database of $level"
attempt {
  read_db $database
}

# standard cells by threshold flavor; macros, fill, decap and taps aside
set flavors [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller]} continue
  if {[string match {*SPACER} [$master getType]] || [string match {*WELLTAP} [$master getType]]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor
  incr total
}

if {$total == 0} {
  stop "no standard cell in $database"
}
set share [expr {100.0 * [dict get $flavors SL] / $total}]
puts [format "%s: %d standard cells, LVT %d, RVT %d, SLVT %d, other %d" $level $total \
  [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] [dict get $flavors other]]
set pass [expr {$share <= $share_limit}]
puts [format "%s SLVT share %.1f%% (at most %g%%) in %s" [result_word $pass] $share $share_limit $database]
puts "[expr {$pass ? 1 : 0}] passed, [expr {$pass ? 0 : 1}] failed"
exit [expr {!$pass}]
