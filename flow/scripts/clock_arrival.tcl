# clock arrival of a rising edge at a pin, in the user's time unit, at one corner; min or max over
# the paths that reach it, or an empty string where no clock arrives
proc clock_arrival {pin clock corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$found eq ""} {
      set found $time
    } else {
      set found [tcl::mathfunc::$side $found $time]
    }
  }
  $paths finish
  if {$found eq ""} {
    return ""
  }
  return [sta::time_sta_ui $found]
}
