# Procedures that put a synthesized patch into a routed block. Names in the
# database keep the netlist's escaped brackets (funded_q\[0\]_reg).

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [[$inst getMaster] isSequential]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# patch netlist
# One flat module as eco/synth.tcl writes it, read as {master name {pin net
# ...}} for each cell.
proc read_patch {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set cells {}
  set pattern {\n\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(([^;]*)\);}
  foreach {match master name body} [regexp -all -inline $pattern $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s\)]+)\s*\)} $body] {
      lappend pins $pin [string trimleft $net \\]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  if {![llength $cells]} {
    error "no cells in $file"
  }
  return $cells
}

# sinks of a net and of the buffers and inverters behind it, with the number
# of inversions on the way
proc tree_sinks {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[tree_sinks $next [expr {$inverted ^ [is_inverter $inst]}]]
      }
      continue
    }
    lappend sinks [list $iterm $inverted]
  }
  return $sinks
}

# Whether a gate's output reaches only the registers named in keep through
# combinational logic. The search stops at the first register outside keep,
# so a gate of a large cone costs little.
proc reaches_only {iterm keep} {
  set seen [dict create]
  set queue [list [output_net [$iterm getInst]]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock]} {
        return 0
      }
      if {[is_flop $inst]} {
        if {[[$sink getMTerm] getName] eq "SI"} continue
        if {[$inst getName] ni $keep} {
          return 0
        }
        continue
      }
      lappend queue [output_net $inst]
    }
  }
  return 1
}

proc tree_repeaters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} continue
    lappend found $inst
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend found {*}[tree_repeaters $next]
    }
  }
  return $found
}

# A copy of a net behind its buffers, the one whose driver is nearest.
proc nearest_copy {net point} {
  set best $net
  set best_distance 1e18
  set queue [list $net]
  while {[llength $queue]} {
    set candidate [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne ""} {
      set span [distance [inst_center $driver] $point]
      if {$span < $best_distance} {
        set best $candidate
        set best_distance $span
      }
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $best
}

# Copies of a net of the same polarity behind its repeaters, each as {net
# slack arrival distance}: the setup slack and the latest arrival in ps at
# the copy's driver, and that driver's distance to point. A copy whose driver
# times no path has a slack of 1e6.
proc timed_copies {net point} {
  set copies {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry candidate inverted
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {$inverted} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
          set slack 1e6
        }
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        lappend copies [list $candidate $slack $arrival [distance [inst_center $inst] $point]]
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  return $copies
}

proc net_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# cells
# Ports of the patch map to existing nets through ports; its other nets are
# created under prefix. A DFFHQN becomes the SDFH of the same drive and
# flavour, as in the flow's scan swap, and keeps the netlist's register name.
proc create_patch {cells ports prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set created {}
  set nets [dict create]
  foreach cell $cells {
    lassign $cell master_name name pins
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
      set master_name SDFHx${drive}_ASAP7_75t_$flavour
      set inst_name [escaped "$prefix$name"]
    } else {
      set inst_name [escaped "${prefix}eco_$name"]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "master $master_name not found"
    }
    if {[$block findInst $inst_name] ne "NULL"} {
      error "instance $inst_name exists already"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net_name} $pins {
      if {[dict exists $ports $net_name]} {
        set net [dict get $ports $net_name]
        if {$net eq ""} continue
      } elseif {[dict exists $nets $net_name]} {
        set net [dict get $nets $net_name]
      } else {
        set net [odb::dbNet_create $block [escaped "${prefix}eco_$net_name"]]
        dict set nets $net_name $net
      }
      [$inst findITerm $pin] connect $net
    }
    lappend created $inst
  }
  return $created
}

# placement
# Each new cell starts at the mean of the existing cells on its nets and of
# its new neighbours, found by relaxation; the legalizer then moves only the
# new cells, since every other one is locked.
proc place_patch {insts} {
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set anchors [dict create]
  set neighbours [dict create]
  foreach inst $insts {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $new [$other_inst getName]]} {
          lappend others $other_inst
        } else {
          lappend points [inst_center $other_inst]
        }
      }
    }
    dict set anchors [$inst getName] $points
    dict set neighbours [$inst getName] $others
  }

  set all_points [concat {*}[dict values $anchors]]
  set start [list 0 0]
  foreach point $all_points {
    set start [list [expr {[lindex $start 0] + [lindex $point 0]}] [expr {[lindex $start 1] + [lindex $point 1]}]]
  }
  set count [llength $all_points]
  set start [list [expr {[lindex $start 0] / $count}] [expr {[lindex $start 1] / $count}]]
  set position [dict create]
  foreach inst $insts {
    dict set position [$inst getName] $start
  }
  for {set round 0} {$round < 50} {incr round} {
    foreach inst $insts {
      set name [$inst getName]
      set points [dict get $anchors $name]
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $position [$other getName]]
      }
      if {![llength $points]} continue
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }

  set block [ord::get_db_block]
  foreach inst $insts {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# clock
# A new flop hangs on the leaf of its reference register's tree whose buffer
# is nearest, among leaves named as the reference's leaf is. A leaf takes at
# most load_limit sinks (or four more than the least loaded leaf, where every
# leaf is above that), so that a patch of many flops does not pile onto one
# buffer.
proc clock_leaves {reference} {
  set net [[$reference findITerm CLK] getNet]
  regsub -all {[0-9]+} [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$net getName]] {*} pattern
  set leaves {}
  foreach candidate [[ord::get_db_block] getNets] {
    if {[string match $pattern [$candidate getName]]} {
      lappend leaves $candidate
    }
  }
  return $leaves
}

proc attach_clock {flops leaves {load_limit 24}} {
  set touched {}
  set least [tcl::mathfunc::min {*}[lmap leaf $leaves {llength [$leaf getITerms]}]]
  set load_limit [expr {max($load_limit, $least + 4)}]
  foreach flop $flops {
    set point [inst_center $flop]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      if {[llength [$leaf getITerms]] > $load_limit} continue
      foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set span [distance [inst_center [$iterm getInst]] $point]
        if {$span < $best_distance} {
          set best $leaf
          set best_distance $span
        }
      }
    }
    if {$best eq ""} {
      error "no clock leaf with fewer than $load_limit sinks"
    }
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect $best
    lappend touched $best
    puts "eco: [$flop getName] on [$best getName], [format %.1f [microns $best_distance]] um from its buffer"
  }
  return [lsort -unique $touched]
}

# scan
# The new flops go between two neighbours of one chain: the scan flop nearest
# to them, whose scan input comes from another scan flop, takes its input from
# the last new flop, and the first new flop takes that flop's old input. The
# chain's ports are left as they are.
proc scan_predecessor {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_flop $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
        break
      }
    }
    set net [$input getNet]
  }
  return ""
}

proc stitch_scan {flops} {
  set center [list 0 0]
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set center [list [expr {[lindex $center 0] + $x}] [expr {[lindex $center 1] + $y}]]
  }
  set center [list [expr {[lindex $center 0] / [llength $flops]}] [expr {[lindex $center 1] / [llength $flops]}]]

  set new [lmap flop $flops {$flop getName}]
  set after ""
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $new} continue
    set span [distance [inst_center $inst] $center]
    if {$span >= $best_distance} continue
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} continue
    set before [scan_predecessor $si_net]
    if {$before eq "" || ![string match SDFH* [[$before getMaster] getName]]} continue
    set after $inst
    set best_distance $span
  }
  if {$after eq ""} {
    error "no scan flop with a scan flop before it"
  }

  # chain order from the flop nearest to the insertion point
  set order {}
  set point [inst_center $after]
  set left $flops
  while {[llength $left]} {
    set next ""
    set next_distance 1e18
    foreach flop $left {
      set span [distance [inst_center $flop] $point]
      if {$span < $next_distance} {
        set next $flop
        set next_distance $span
      }
    }
    lappend order $next
    set point [inst_center $next]
    set left [lsearch -all -inline -not -exact $left $next]
  }
  set order [lreverse $order]

  set after_si [$after findITerm SI]
  set previous [$after_si getNet]
  set enable [[$after findITerm SE] getNet]
  $after_si disconnect
  set touched [list $previous]
  foreach flop $order {
    foreach pin {SI SE} {
      set iterm [$flop findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable
    set previous [[$flop findITerm QN] getNet]
    lappend touched $previous
  }
  $after_si connect $previous
  lappend touched $enable
  set before [scan_predecessor [[[lindex $order 0] findITerm SI] getNet]]
  puts "eco: [llength $order] flops stitched between [$before getName] and [$after getName]"
  return [lsort -unique $touched]
}

# routing
# nets of the new cells and the named ones that still exist
proc patch_nets {insts names} {
  set block [ord::get_db_block]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The kept wires stay as signed off. Only the patch's nets, and kept wires
# that the router would stop on, are routed.
proc route_patch {drc_report {iterations 64}} {
  clear_wires_cut_on_pins
  global_route -end_incremental
  detailed_route_incremental $drc_report $iterations
}
