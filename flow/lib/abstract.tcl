source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/timing.tcl
set block $::env(BLOCK)
set corner $::env(CORNER)
set stage $::env(SOURCE_STAGE)
set out_dir build/$block
source flow/$block/setup.tcl

# One corner a session, because with several loaded every view gets the slow
# clock-to-output.
suppress_message STA 1212
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
foreach name $macros {
  if {[file exists $lib_dir/$name.lib]} {
    read_liberty $lib_dir/$name.lib
  } else {
    read_liberty build/$name/abstract/${name}_$corner.lib
  }
}
read_db $out_dir/$stage.odb
file mkdir $out_dir/abstract

# The top drives these ports with its own cells, so the view must not count
# the SDC's driving cell into every arc. set_drive 0 leaves it in (36.8 ps on
# the lane's clk at SS), so the view is timed with a copy of the SDC without
# it.
set channel [open constraints/$block.func.sdc]
set sdc_text [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text] == 0} {
  error "constraints/$block.func.sdc: no set_driving_cell line to take out"
}
set view_sdc $out_dir/abstract/${block}_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $sdc_text
close $channel

# Placed views count the unbuffered clock net as the insertion delay, so only
# views of the routed block, with its tree and extracted wires, serve the top.
if {$stage eq "6_final"} {
  read_tree_constraints $view_sdc
  # Extraction alone leaves the timer without wires: they reach it through SPEF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/abstract/${block}_$corner.spef
  read_spef $out_dir/abstract/${block}_$corner.spef

  # The view gives only the shortest and longest clock path, so the top
  # balances its tree to the registers' mean insertion written here.
  lassign [::clock_arrival::measure core_clk] clock pins means
  if {[dict size $means] != 1} {
    error "expected the registers' mean clock arrival at one corner, found [dict size $means]"
  }
  set channel [open $out_dir/abstract/${block}_$corner.insertion w]
  puts $channel [format "%.1f" [expr {[lindex [dict values $means] 0] * 1e12}]]
  close $channel
  # and the top weighs each level's mean by its registers, as flat timing
  # counts the port budgets from the mean of every level's registers
  set channel [open $out_dir/abstract/${block}_$corner.registers w]
  puts $channel [dict size $pins]
  close $channel
} else {
  read_constraints $view_sdc
  set_wire_parasitics
  estimate_parasitics -placement
}

write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/abstract/${block}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$block.lef
}
