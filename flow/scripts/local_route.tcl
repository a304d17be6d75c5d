# Local detailed routing on a routed database, in sessions of its own (see route_locally in
# eco_route.tcl). The detailed router keeps no wire of an earlier route: every net that has guides
# is routed again, which took the partition 16 minutes (runs record 21) and the top over two and a
# half hours for one marker or a few hold buffers. Here every routed signal net outside the given
# list is held for the route as special wiring of its own shapes, without guides: the router takes
# those shapes as fixed, routes only the listed nets, and the held nets get their wires back after.
#
# LOCAL_STEP access: access points of every pin, written to the database, for instances that the
#   repair added since the detailed route. The router's own pin access, run with held nets, stopped
#   in writing them back (signal 11 in dbITerm::setAccessPoint), and a route without access points
#   for new instances stopped in GuideProcessor::coverPins (signal 6): both were seen on the
#   partition's database.
# LOCAL_STEP route: the listed nets (LOCAL_NETS, one name a line) lose their wires and are routed;
#   the router's markers go to LOCAL_REPORT.
# Both read LOCAL_DB_IN and write LOCAL_DB_OUT.
source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
read_db $::env(LOCAL_DB_IN)
set_routing_layers -signal M2-$clock_top_layer -clock M4-$clock_top_layer
set block [ord::get_db_block]

proc held_net_list {keep} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $keep [$net getName]] || [$net getWire] eq "NULL"} continue
    lappend nets $net
  }
  return $nets
}

# each net's wire is detached from it and kept; its shapes, vias included, become special wiring
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  return [list $wire $shapes]
}

switch $::env(LOCAL_STEP) {
  access {
    pin_access
  }
  route {
    set channel [open $::env(LOCAL_NETS)]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    set keep [dict create]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "local_route: no net $name in the database"
      }
      if {![llength [$net getGuides]]} {
        error "local_route: net $name has no guides"
      }
      dict set keep $name 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set held {}
    set shapes 0
    foreach net [held_net_list $keep] {
      lassign [hold_net $net] wire count
      lappend held $net $wire
      incr shapes $count
    }
    puts "local_route: [dict size $keep] nets routed, [expr {[llength $held] / 2}] held with $shapes shapes"
    detailed_route -no_pin_access -output_drc $::env(LOCAL_REPORT) -droute_end_iter 30 -verbose 1
    set given 0
    foreach {net wire} $held {
      $net destroySWires
      $net clearSpecial
      if {[$net getWire] ne "NULL"} {
        incr given
        continue
      }
      $wire attach $net
    }
    if {$given} {
      error "local_route: the router gave $given held nets a wire of its own"
    }
    set unrouted {}
    foreach name [dict keys $keep] {
      if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
      }
    }
    if {[llength $unrouted]} {
      error "local_route: nets left without a wire: $unrouted"
    }
    puts "local_route: held nets restored"
  }
  default {
    error "local_route: unknown step $::env(LOCAL_STEP)"
  }
}
write_db $::env(LOCAL_DB_OUT)
