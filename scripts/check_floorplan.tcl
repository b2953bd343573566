set block $::env(BLOCK)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$block/3_place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "build/$block/2_floorplan.odb"}]
source flow/$block/setup.tcl

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# targets
set targets {
  cmp_lane  {utilization 46.0 chains 8 top_layer M6
             sides {in_* south desc_* south out_* south chain_* east
                    clk east rst_n east scan_en east scan_in* west scan_out* west}}
  cmp_chain {utilization 44.0 chains 8 top_layer M6
             sides {lane0_* west lane1_* west lane2_* east lane3_* east}}
  cmp_top   {utilization {} chains 48 top_layer M7
             sides {s_axis_* south m_axis_* south core_clk north scan_clk north rst_n north
                    scan_en north scan_mode north
                    scan_in\[[0-9]\] west scan_in\[1[0-5]\] west
                    scan_out\[[0-9]\] west scan_out\[1[0-5]\] west
                    scan_in\[1[6-9]\] east scan_in\[2[0-9]\] east scan_in\[3[01]\] east
                    scan_out\[1[6-9]\] east scan_out\[2[0-9]\] east scan_out\[3[01]\] east
                    scan_in\[3[2-9]\] north scan_in\[4[0-7]\] north
                    scan_out\[3[2-9]\] north scan_out\[4[0-7]\] north}}
}
set target [dict get $targets $block]
set tolerance 1.5
set min_channel 4.0

proc um {value} {
  return [expr {double($value) / 1000}]
}

proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}

proc cell_and_row_area {db_block} {
  set cells 0.0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  # the core less each macro and its halo, as the specification defines it;
  # rows cut elsewhere do not count against the figure
  set core [$db_block getCoreArea]
  set rows [expr {[um [$core dx]] * [um [$core dy]]}]
  set halo [dbu $::macro_halo]
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set rows [expr {$rows - [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  }
  return [list $cells $rows]
}

# starting utilization, on the floorplan
if {![file exists $floorplan]} {
  result utilization 0 "$floorplan missing"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  lassign [cell_and_row_area [[$floorplan_db getChip] getBlock]] cells rows
  set percent [expr {100.0 * $cells / $rows}]
  set goal [dict get $target utilization]
  if {$goal eq ""} {
    result utilization 1 [format "%.1f%% (no starting figure for this level)" $percent]
  } else {
    result utilization [expr {abs($percent - $goal) <= $tolerance}] \
      [format "%.1f%% of the core less macros and halos, target %.0f%% +/- %.1f" $percent $goal $tolerance]
  }
}

if {![file exists $placed]} {
  result placed 0 "$placed missing"
  exit 1
}
read_db $placed
set db_block [ord::get_db_block]
if {[$db_block getDbUnitsPerMicron] != 1000} {
  result units 0 "the checks assume 1000 database units a micron"
  exit 1
}
set core [$db_block getCoreArea]
set die [$db_block getDieArea]

# macros: orientation, keep-outs, pin edges
set macros {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_orient {}
set bad_halo {}
set bad_face {}
set halo [dbu $macro_halo]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend bad_orient "$name $orient"
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  # no row inside the macro or its halo
  foreach row [$db_block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 + $halo && [$r xMax] > $x0 - $halo && [$r yMin] < $y1 + $halo && [$r yMax] > $y0 - $halo} {
      lappend bad_halo $name
      break
    }
  }

  # The kit's SRAM pins all lie on the left edge of the footprint, which is
  # the east edge once mirrored. That edge must face a channel of rows.
  if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} continue
  set pins_east [expr {$orient in {MY R180}}]
  set face_x [expr {$pins_east ? $x1 : $x0}]
  set nearest [expr {$pins_east ? [$core xMax] : [$core xMin]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$o yMin] >= $y1 || [$o yMax] <= $y0} continue
    if {$pins_east && [$o xMin] >= $x1} {
      set nearest [expr {min($nearest, [$o xMin])}]
    } elseif {!$pins_east && [$o xMax] <= $x0} {
      set nearest [expr {max($nearest, [$o xMax])}]
    }
  }
  set gap [um [expr {abs($nearest - $face_x)}]]
  if {$gap < $min_channel} {
    lappend bad_face [format "%s %.1f um" $name $gap]
  }
}
result macro_orientation [expr {![llength $bad_orient]}] \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "[llength $macros] macros upright or mirrored"}]
result keep_outs [expr {![llength $bad_halo]}] \
  [expr {[llength $bad_halo] ? "rows within the halo of [join $bad_halo {, }]" : "no row within $macro_halo um of a macro"}]
result pin_edges [expr {![llength $bad_face]}] \
  [expr {[llength $bad_face] ? "pin edge closer than $min_channel um to a macro or the core edge: [join $bad_face {, }]" : "every SRAM's pin edge faces a channel of $min_channel um or more"}]

# pin sides
set wrong {}
set counted 0
dict for {pattern side} [dict get $target sides] {
  foreach bterm [$db_block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr counted
    set box [$bterm getBBox]
    set at [dict create \
      west  [expr {[$box xMin] <= [$die xMin]}] \
      east  [expr {[$box xMax] >= [$die xMax]}] \
      south [expr {[$box yMin] <= [$die yMin]}] \
      north [expr {[$box yMax] >= [$die yMax]}]]
    if {![dict get $at $side]} {
      lappend wrong "[$bterm getName] not on $side"
    }
  }
}
result pin_sides [expr {$counted > 0 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong: [join [lrange $wrong 0 4] {, }]" : "$counted ports on their edges"}]

# nets joined to a net through buffers and inverters that repair put on it
proc buffered_nets {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $found} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# a partition's scan input on the nets, as {instance index}
proc partition_load {net} {
  foreach net [buffered_nets $net] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
        return [list $inst $index]
      }
    }
  }
  return {}
}

proc scan_load {net} {
  foreach net [buffered_nets $net] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

# scan chains
set chain_count [dict get $target chains]
set chains {}
set seen {}
set broken {}
set partition_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$db_block findBTerm "scan_in\[$chain\]"]
  set out_term [$db_block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    lappend broken "chain $chain has no ports"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set last ""

  # a chain that runs inside a partition
  set partition [partition_load $net]
  if {[llength $partition]} {
    lassign $partition inst index
    set out_net [[$inst findITerm "scan_out\[$index\]"] getNet]
    if {$out_net eq "NULL" || [$out_term getNet] ni [buffered_nets $out_net]} {
      lappend broken "chain $chain does not return from [$inst getName] to scan_out\[$chain\]"
    }
    incr partition_chains
    continue
  }
  while {1} {
    set next [scan_load $net]
    if {$next eq ""} break
    if {[dict exists $seen [$next getName]]} {
      lappend broken "chain $chain loops at [$next getName]"
      break
    }
    dict set seen [$next getName] $chain
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  # the last flop reaches its port
  set ends [expr {[$out_term getNet] in [buffered_nets $net]}]
  if {!$ends} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [string match DFFASRHQN* [[$last getMaster] getName]]} {
    lappend broken "chain $chain ends on a synchronizer stage"
  }
  lappend chains $length
}
set unstitched 0
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    incr unstitched
  }
}
set plain 0
foreach inst [$db_block getInsts] {
  if {[regexp {^DFF(H|L)Q} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$unstitched} {
  lappend broken "$unstitched scan flops in no chain"
}
if {$plain} {
  lappend broken "$plain flops without scan"
}
if {[llength $chains] && [tcl::mathfunc::min {*}$chains] == 0} {
  lappend broken "an empty chain"
}
set own [llength $chains]
result scan_chains [expr {![llength $broken] && $own + $partition_chains == $chain_count}] \
  [expr {[llength $broken] ? [join $broken {, }] : "$chain_count chains, $partition_chains through partitions, $own of [lsort -integer -unique $chains] flops"}]

# routing layers
set layer_ok 1
set detail {}
set expected [dict get $target top_layer]
if {$top_routing_layer ne $expected} {
  set layer_ok 0
  lappend detail "flow routes to $top_routing_layer"
}
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer $expected] getRoutingLevel]
foreach bterm [$db_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {[$layer getRoutingLevel] > $limit || ($supply && [$layer getName] ne $expected)} {
        set layer_ok 0
        lappend detail "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$db_block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        set layer_ok 0
        lappend detail "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
result routing_layers $layer_ok \
  [expr {$layer_ok ? "M1 to $expected, supply pins on $expected" : [join [lsort -unique [lrange $detail 0 5]] {, }]}]

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
