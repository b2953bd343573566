# Incremental route after an ECO
# Every routed level, the top and the ECO patches route their changes with
# these two procs, between global_route -start_incremental and the end of the
# stage.

# The detailed router cuts wires where its work boxes meet, which is on the
# global-route cell lines. In an incremental route each box takes in every
# kept wire that ends inside it, and with it the pin that the end touches;
# when that pin's access points all lie in the next box, the route stops
# (DRT-1231). A kept wire with a cut on a cell line inside a pin of its own
# net is therefore taken up and routed again. Call this before
# global_route -end_incremental, so that those nets get new guides.
proc clear_wires_cut_on_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    set on_x($x) 1
  }
  foreach y [$grid getGridY] {
    set on_y($y) 1
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set cleared {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # cuts on cell lines
    set cuts {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set points [list [odb::dbWirePath_point_get $path]]
      while {[$paths getNextShape $path_shape]} {
        lappend points [odb::dbWirePathShape_point_get $path_shape]
      }
      foreach point $points {
        set x [$point getX]
        set y [$point getY]
        if {[info exists on_x($x)] || [info exists on_y($y)]} {
          lappend cuts [list $x $y]
        }
      }
    }
    if {![llength $cuts]} continue

    # pins of the net under a cut
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [list [$iterm getBBox] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [list [$bterm getBBox] PIN/[$bterm getName]]
    }
    set hit ""
    foreach cut $cuts {
      lassign $cut x y
      foreach entry $boxes {
        lassign $entry box name
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set hit $name
          break
        }
      }
      if {$hit ne ""} break
    }
    if {$hit eq ""} continue
    puts "eco route: [$net getName] is cut on a cell line over $hit, routed again"
    lappend cleared $net
  }
  foreach net $cleared {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco route: [llength $cleared] kept wires cut over a pin of their own net routed again"
  return [llength $cleared]
}

# An incremental detailed route that cannot finish fails the stage. A pin
# without access is named with its net and the cells around it, from the
# router's own message.
# nets that a detailed-route report names, each once
proc report_violation_nets {drc_report} {
  set block [ord::get_db_block]
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$drc_report names net $name, which the design does not have"
    }
    dict set nets $name $net
  }
  if {[regexp -all {violation type} $text] && ![dict size $nets]} {
    error "$drc_report has violations that name no net"
  }
  return [dict values $nets]
}

proc detailed_route_incremental {drc_report iterations} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    # The router can end with a violation in its own report and no error:
    # the chain partition's second round left one M2 spacing violation
    # against an SRAM (b2f6bab), which routing that net alone again cleared.
    # Nets that the report names are routed again twice at most, and the
    # stage fails on any that remain.
    foreach attempt {1 2} {
      set nets [report_violation_nets $drc_report]
      if {![llength $nets]} {
        return
      }
      puts "eco route: [llength $nets] nets with violations routed again: [lmap net $nets {$net getName}]"
      global_route -start_incremental
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
      detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    }
    set nets [report_violation_nets $drc_report]
    if {[llength $nets]} {
      error "incremental detailed route left violations on [lmap net $nets {$net getName}] (see $drc_report)"
    }
    return
  }
  if {[regexp {Pin (\S+) does not have access point} $output -> pin]} {
    set pin [string map {\\ {}} $pin]
    set block [ord::get_db_block]
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term_name]
      set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
      set box [$inst getBBox]
      puts "eco route: $pin ([[$inst getMaster] getName] at [microns [$box xMin]] [microns [$box yMin]]) on net $net has no access point"
      set reach [dbu 0.5]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other eq $inst} continue
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        if {[$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
        puts "eco route:   beside it [$other getName] ([[$other getMaster] getName] at [microns [$other_box xMin]] [microns [$other_box yMin]])"
      }
    }
  }
  error "incremental detailed route failed: $message"
}
