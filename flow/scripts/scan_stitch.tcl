# stitch the scan flops into chains by location, one clock domain per chain
# sourced after global placement, with the design loaded

proc package_value {name} {
  set text [read [open $::env(PROJECT_ROOT)/rtl/fhc_pkg.sv]]
  if {![regexp "localparam int $name = (\[0-9\]+);" $text -> value]} {
    error "scan: $name not found in fhc_pkg"
  }
  return $value
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input_pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set input [$driver findITerm $input_pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

# serpentine order over bands of four rows
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / 1080}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# flops that share a clock net (one clock gate's row, or the ungated flops) stay together, so
# that neighbours on a chain see little clock skew in shift; groups follow each other by the
# serpentine order of their centres, and flops within a group by their own
proc clock_groups {insts} {
  set members {}
  foreach inst $insts {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net group} $members {
    set x 0
    set y 0
    foreach inst $group {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $group]
    set band [expr {$y / $count / 10800}]
    set along [expr {$band % 2 ? -$x / $count : $x / $count}]
    lappend keyed [list $band $along $net]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [dict get $members [lindex $item 2]]]
  }
  return $ordered
}

proc connect_scan_out {block bterm net} {
  set old_net [$bterm getNet]
  $bterm connect $net
  if {$old_net eq "NULL"} return

  # drop the tie cell or buffer that held the output low in the RTL
  if {[llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
}

proc stitch_chains {block domains} {
  set flops_of {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    dict lappend flops_of $source $inst
  }

  set first_port 0
  foreach {domain count offset} $domains {
    if {![dict exists $flops_of $domain]} {
      error "scan: no scan flops on $domain"
    }
    set ordered [clock_groups [dict get $flops_of $domain]]
    set total [llength $ordered]
    set length [expr {($total + $count - 1) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set port [expr {$offset + $chain}]
      set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
      }
      connect_scan_out $block [$block findBTerm "scan_out\[$port\]"] $previous
      puts "scan: chain $port on $domain, [llength $members] flops"
    }
    dict unset flops_of $domain
  }
  if {[dict size $flops_of]} {
    error "scan: flops on unplanned clocks: [dict keys $flops_of]"
  }
}
