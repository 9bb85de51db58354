# SESSION STATE
set eco_touched [dict create]
set eco_added {}
set eco_flops {}
set eco_removed 0
set eco_net_count 0
set eco_scan_buffers 0

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_signal {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL"} {
    dict set eco_touched [$net getName] 1
  }
}

proc eco_new_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco_block] $name]
  }
  return $net
}

# A reference is {new NET}, {pin INSTANCE PIN} or {port NAME}. A routed pin
# without a net, such as an unread QN, gets a new one.
proc eco_net {reference} {
  global eco_net_count
  lassign $reference kind name pin
  switch $kind {
    new {
      return [eco_new_net $name]
    }
    pin {
      set iterm [[eco_find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [eco_block] eco_net_out_[incr eco_net_count]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[[eco_block] findBTerm $name] getNet]
      if {$net eq "NULL"} {
        error "eco: port $name has no net"
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_cell {name master_name connections} {
  global eco_added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [eco_block] $master $name]
  foreach {pin reference} $connections {
    eco_connect [$inst findITerm $pin] [eco_net $reference]
  }
  lappend eco_added $inst
  return $inst
}

proc eco_flop {name master_name connections} {
  global eco_flops
  lappend eco_flops $name
  eco_cell $name $master_name $connections
}

proc eco_attach {name pin reference} {
  eco_connect [[eco_find_inst $name] findITerm $pin] [eco_net $reference]
}

proc eco_attach_port {name reference} {
  set bterm [[eco_block] findBTerm $name]
  eco_touch [$bterm getNet]
  $bterm disconnect
  set net [eco_net $reference]
  $bterm connect $net
  eco_touch $net
}

# SCAN PATHS
# A buffer on a scan path (a hold buffer) passes QN to the next SI unchanged.
proc eco_pass_through {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco_scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![eco_pass_through $inst]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![eco_scan_only $load]} {
        return 0
      }
    }
  }
  return 1
}

# The SI pins and scan_out ports that a net reaches, directly or through
# buffers, as {iterm ITERM} or {bterm BTERM}.
proc eco_scan_targets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list bterm $bterm]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[[$load getMTerm] getName] eq "SI"} {
        lappend found [list iterm $load]
      } elseif {[eco_pass_through [$load getInst]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The one SI pin or scan_out port that follows a flop in its chain.
proc eco_scan_next {inst} {
  set found [eco_scan_targets [[$inst findITerm QN] getNet]]
  if {[llength $found] != 1} {
    error "eco: [$inst getName] has [llength $found] scan successors"
  }
  return [lindex $found 0]
}

proc eco_reconnect_scan {next net} {
  lassign $next kind term
  if {$kind eq "iterm"} {
    eco_connect $term $net
  } else {
    eco_touch [$term getNet]
    $term disconnect
    $term connect $net
    eco_touch $net
  }
}

proc eco_scan_net {next} {
  lassign $next kind term
  return [$term getNet]
}

# A removed flop's successor takes its SI net; the buffers between them are
# left for the sweep.
proc eco_bypass {name} {
  set inst [eco_find_inst $name]
  set input [$inst findITerm SI]
  set source [$input getNet]
  eco_touch $source
  $input disconnect
  eco_reconnect_scan [eco_scan_next $inst] $source
}

# An added flop goes between its neighbour and the neighbour's successor.
proc eco_insert {name neighbour} {
  set next [eco_scan_next [eco_find_inst $neighbour]]
  set flop [eco_find_inst $name]
  eco_connect [$flop findITerm SI] [eco_scan_net $next]
  eco_reconnect_scan $next [eco_net [list pin $name QN]]
}

# Every load of a register output moves to the clamped net but its scan path,
# the ECO's own cells and the logic that only feeds the register back (kept).
# A scan successor behind a buffer that also has functional loads would move
# with them, so it gets a buffer of its own on the raw net.
proc eco_move_loads {reference clamped_name kept} {
  global eco_scan_buffers
  set raw [eco_net $reference]
  set clamped [eco_new_net $clamped_name]
  set next [eco_scan_next [eco_find_inst [lindex $reference 1]]]
  set stay [dict create]
  foreach pair $kept {
    dict set stay [[eco_find_inst [lindex $pair 0]] findITerm [lindex $pair 1]] 1
  }
  set moved 0
  foreach load [$raw getITerms] {
    if {![$load isInputSignal] || [dict exists $stay $load]} continue
    if {[string match eco_* [[$load getInst] getName]] || [eco_scan_only $load]} continue
    eco_connect $load $clamped
    incr moved
  }
  if {[llength [$raw getBTerms]]} {
    error "eco: [$raw getName] drives a port and cannot be clamped"
  }
  if {[lsearch -exact [eco_scan_targets $raw] $next] < 0} {
    set name eco_scan_buffer_[incr eco_scan_buffers]
    eco_cell $name BUFx2_ASAP7_75t_R [list A [list pin [lindex $reference 1] QN] Y [list new ${name}_net]]
    eco_reconnect_scan $next [eco_new_net ${name}_net]
  }
  puts "eco: [$raw getName] clamped, $moved loads moved"
}

# SWEEP
# Candidates from the old cones go once no pin reads their outputs. Tie,
# clock, fill and tap cells are never candidates.
proc eco_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

proc eco_sweep {names} {
  global eco_removed eco_added eco_swept
  set block [eco_block]
  set left $names
  set changed 1
  while {$changed} {
    set changed 0
    set still {}
    foreach name $left {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {[regexp {^(TIE|FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} continue
      if {![eco_dead $inst]} {
        lappend still $name
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[eco_signal $iterm] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
          eco_touch [$iterm getNet]
        }
      }
      # A clamp gate whose every reader took a copied cone goes too.
      set eco_added [lsearch -all -inline -not -exact $eco_added $inst]
      lappend eco_swept [$inst getName]
      odb::dbInst_destroy $inst
      incr eco_removed
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set changed 1
    }
    set left $still
  }
  puts "eco: $eco_removed cells swept, [llength $left] candidates still read"
}

# Sign-off's frozen placement counts every removed start cell, so the swept
# ones are listed for its except key, with the hierarchy as it prints it.
set eco_swept {}

# Sign-off's frozen check counts a removed cell as a placement change and an
# added flop as a clock tree change, so both are listed.
proc eco_write_except {path} {
  global eco_swept eco_flops
  set stream [open $path w]
  puts $stream "# Written by the ECO's layout session: the start cells that its sweep removed and the flops that it added."
  puts $stream "\[frozen\]"
  puts $stream "except = \["
  foreach name [lsort [concat $eco_swept $eco_flops]] {
    puts $stream "  \"[string map {/ . \\ {}} $name]\","
  }
  puts $stream "\]"
  close $stream
}

proc eco_check_removed {names} {
  foreach name $names {
    if {[[eco_block] findInst $name] ne "NULL"} {
      error "eco: register $name is still read"
    }
  }
}

# PLACEMENT
# New cells start at the centroid of the pins that they connect to: the
# driver of each input net and the loads of each output net. Cells that only
# meet other new cells take their places from earlier passes.
proc eco_pin_point {iterm positions} {
  set inst [$iterm getInst]
  if {[dict exists $positions [$inst getName]]} {
    return [dict get $positions [$inst getName]]
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc eco_centroid {inst positions} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![eco_signal $iterm] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[string match *CLK [[$iterm getMTerm] getName]] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
      set point [eco_pin_point $other $positions]
      if {[llength $point]} {
        lappend points $point
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend points [list $x $y]
      }
    }
  }
  if {![llength $points]} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc eco_place {} {
  global eco_added
  set positions [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $eco_added {
      set point [eco_centroid $inst $positions]
      if {[llength $point]} {
        dict set positions [$inst getName] $point
      }
    }
  }
  set core [[eco_block] getCoreArea]
  foreach inst $eco_added {
    if {![dict exists $positions [$inst getName]]} {
      error "eco: no connected pin places [$inst getName]"
    }
    lassign [dict get $positions [$inst getName]] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  eco_legalize
  foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
}

# START CELLS
# The start's cells are recorded once, so that only later cells move and only
# they may be repaired.
proc eco_record_start {} {
  global eco_start
  set eco_start [dict create]
  foreach inst [[eco_block] getInsts] {
    dict set eco_start [$inst getName] 1
  }
  eco_lock_start
}

proc eco_is_start {inst} {
  global eco_start
  return [dict exists $eco_start [$inst getName]]
}

# Start cells stay locked for the whole session. Locked only around the
# legalization, 16 of the tile's moved by up to 0.65 um before the save.
proc eco_lock_start {} {
  global eco_locked
  set eco_locked {}
  foreach inst [[eco_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend eco_locked [$inst getName]
      $inst setPlacementStatus LOCKED
    }
  }
}

proc eco_unlock_start {} {
  global eco_locked
  foreach name $eco_locked {
    set inst [[eco_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc eco_legalize {} {
  detailed_placement
  check_placement -verbose
}

# Start cells, and nets that the edits left alone, are dont_touch while the
# repair runs, so that it sizes and buffers only the ECO's own logic.
proc eco_hold_start {hold} {
  global eco_touched
  foreach inst [[eco_block] getInsts] {
    if {[eco_is_start $inst]} {
      $inst setDoNotTouch $hold
    }
  }
  foreach net [[eco_block] getNets] {
    if {[$net isSpecial] || [dict exists $eco_touched [$net getName]]} continue
    $net setDoNotTouch $hold
  }
}

# Wires of every net whose pins changed go, for the router to draw again.
proc eco_unroute {} {
  global eco_touched
  set count 0
  foreach name [dict keys $eco_touched] {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "eco: $count nets to route again"
  return $count
}
