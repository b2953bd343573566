# Flat timing of cmp_top with both partitions' routed netlists and parasitics,
# one mode and one corner a session:
#   FLAT_MODE=func FLAT_CORNER=slow sta -no_init -exit scripts/flat_timing.tcl
# It reads the netlists and SPEF that each level's sign-off run wrote.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set runs [expr {[info exists ::env(FLAT_RUNS)] ? $::env(FLAT_RUNS) : "build/signoff"}]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set code [dict get {slow SS fast FF typical TT} $corner]

proc need {path} {
  if {![file exists $path]} {
    puts "FLAT FAIL: $path is missing"
    exit 1
  }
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
set spef_name [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : "$code.spef"}]
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane [need $runs/cmp_lane/parasitics/$spef_name]
}
read_spef -path u_chain [need $runs/cmp_chain/parasitics/$spef_name]
read_spef [need $runs/cmp_top/parasitics/$spef_name]
report_parasitic_annotation

# constraints, with port budgets from the mean arrival of every register
set ::clock_tree_built 1
read_sdc [need constraints/cmp_top.$mode.sdc]
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_clock_skew -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps tns %.1f ps" $mode $corner \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
