proc read_lefs {macros} {
  global tech_lef cell_lefs lef_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach name $macros {
    if {[file exists $lef_dir/$name.lef]} {
      read_lef $lef_dir/$name.lef
    } else {
      read_lef build/$name/abstract/$name.lef
    }
  }
}

# slow and fast corners, with the macros' views in both
proc read_libs {macros} {
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message PPL 70
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach name $macros {
      if {[file exists $::lib_dir/$name.lib]} {
        read_liberty -corner $corner $::lib_dir/$name.lib
      } else {
        read_liberty -corner $corner build/$name/abstract/${name}_$corner.lib
      }
    }
  }
}

# A level may set layer_rc (layer to resistance and capacitance per um, in
# the platform's units) and signal_rc from its own extraction, in place of
# the platform's values.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  if {[info exists ::layer_rc]} {
    dict for {layer rc} $::layer_rc {
      set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
  }
  if {[info exists ::signal_rc]} {
    set_wire_rc -signal -resistance [lindex $::signal_rc 0] -capacitance [lindex $::signal_rc 1]
  }
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# instances of macros whose master and name match, in name order
proc macro_insts {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# lower left corner of the footprint, in microns, snapped to sites and rows
# The SRAM pins are horizontal M4 stubs, so after row snapping the macro
# moves down to put them on the M4 tracks (0.048 um from 0.012). Placed off
# track, the detailed router found no way into some of them.
proc put_macro {inst x y orient} {
  global site_width row_height core_x0 core_y0
  set x [expr {$core_x0 + [snap_down [expr {$x - $core_x0}] $site_width]}]
  set y [expr {$core_y0 + [snap_down [expr {$y - $core_y0}] $row_height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set off [expr {($pin_y - [dbu 0.012]) % [dbu 0.048]}]
    if {$off != 0} {
      set y [expr {$y - [microns $off]}]
      if {$y < $core_y0} {
        set y [expr {$y + 0.048}]
      }
      $inst setPlacementStatus PLACED
      $inst setLocation [dbu $x] [dbu $y]
    }
    break
  }
  $inst setPlacementStatus FIRM
}

# ports matching the patterns, spread evenly from one point to another along an edge
proc spread_pins {patterns edge from to layer} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  set count [llength $names]
  if {$count == 0} {
    error "no ports match $patterns"
  }
  set die [[ord::get_db_block] getDieArea]
  set x0 [microns [$die xMin]]
  set y0 [microns [$die yMin]]
  set x1 [microns [$die xMax]]
  set y1 [microns [$die yMax]]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set width [expr {max(0.024, [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]])}]
  set index 0
  foreach name $names {
    set along [snap [expr {$from + $index * $step}] 0.048]
    switch $edge {
      south {set location [list $along $y0]; set size [list $width 0.192]}
      north {set location [list $along $y1]; set size [list $width 0.192]}
      west  {set location [list $x0 $along]; set size [list 0.192 $width]}
      east  {set location [list $x1 $along]; set size [list 0.192 $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  return $count
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# gates: the flow stops on any of these

proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$sdc: $message"
  }
  set misses [regexp -all -line -inline {^.*(not found|matches nothing|no match).*$} $text]
  if {[llength $misses]} {
    error "$sdc names objects that do not exist: [lindex $misses 0]"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    error "timing setup is incomplete"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      error "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach {name other} $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "macros [$inst getName] and $name overlap"
      }
    }
    lappend boxes [$inst getName] $box
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lindex $open 0]"
  }
}
