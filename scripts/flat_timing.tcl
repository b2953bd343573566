# Flat timing of cmp_top with both partitions' routed netlists and parasitics,
# one mode and one corner a session:
#   FLAT_MODE=func FLAT_CORNER=slow sta -no_init -exit scripts/flat_timing.tcl
# It reads the netlists and SPEF that each level's sign-off run wrote.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set runs [expr {[info exists ::env(FLAT_RUNS)] ? $::env(FLAT_RUNS) : "build/signoff"}]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set code [dict get {slow SS fast FF typical TT} $corner]

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} { fail "$path is missing" }
  return $path
}

# libraries
suppress_msg 1212 1140
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*] {
      read_liberty $lib
    }
  }
}
foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty [need $lib_dir/$name.lib]
}

# netlists
foreach level {cmp_lane cmp_chain cmp_top} {
  read_verilog [need $runs/$level/layout/final.v]
}
link_design cmp_top

# parasitics
# The top's SPEF is read first. read_spef at the top level replaces a net's
# network, but from a partition it adds to the network of the net outside the
# port, so only in this order does a port net keep both halves.
set spef_name [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : "$code.spef"}]
set spef_files [list {} [need $runs/cmp_top/parasitics/$spef_name]]
foreach lane {0 1 2 3} {
  lappend spef_files u_lane$lane [need $runs/cmp_lane/parasitics/$spef_name]
}
lappend spef_files u_chain [need $runs/cmp_chain/parasitics/$spef_name]
sta::redirect_string_begin
set failed [catch {
  foreach {path file} $spef_files {
    if {$path eq ""} { read_spef $file } else { read_spef -path $path $file }
  }
} message]
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
if {$failed} { fail "read_spef: $message" }

# annotation
# A SPEF line that names a missing net, instance or pin is skipped with a
# warning, so every warning counts as a line not applied. Drivers without a
# load (dummy clock loads, unused outputs) have no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counts {}
set bare {}
set dangling 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    dict set counts $section $count
    puts $line
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set loads 0
    foreach vertex [[sta::get_port_pin_error pin $name] vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { incr loads }
      }
      $edges finish
    }
    if {$loads} { lappend bare $name } else { incr dangling }
  } elseif {$section eq "partial"} {
    puts $line
  }
}
if {[dict size $counts] != 2} { fail "cannot read report_parasitic_annotation" }
puts "drivers without a load: $dangling"
foreach name [lrange $bare 0 19] { puts "unannotated with loads: $name" }
set warnings [regexp -all -line {^Warning} $spef_log]
puts [format "FLAT parasitics: %d SPEF warnings, %d unannotated and %d partially annotated drivers with loads" \
  $warnings [llength $bare] [dict get $counts partial]]
if {$warnings || [llength $bare] || [dict get $counts partial]} { fail "parasitics incomplete" }

# constraints, with port budgets from the mean arrival of every register
set ::clock_tree_built 1
read_sdc [need constraints/cmp_top.$mode.sdc]
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_clock_skew -digits 1

# clock arrival at each level's registers, to set against the views'
# insertion that the top's tree was balanced to
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_lane[0-3]|u_chain)/} $name -> instance] ? $instance : "top"}]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  # core_clk in func mode, scan_clk in shift mode
  if {![dict size $times]} continue
  dict lappend arrivals $level [expr {[lindex [dict get $times [lindex [dict keys $times] 0]] 1] * 1e12}]
}
foreach level [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $level]
  puts [format "FLAT clock %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $level [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {![dict size $arrivals]} { fail "no clock arrival at the registers" }

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps tns %.1f ps" $mode $corner \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# The flat check passes only with both slacks at or above zero; a mode with no
# constrained path gives an infinite slack and fails too.
if {abs($setup) > 1e-6 || abs($hold) > 1e-6} { fail "no constrained path in mode $mode" }
if {$setup < 0 || $hold < 0} {
  fail [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
puts "FLAT PASS $mode $corner"
