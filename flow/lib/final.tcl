source flow/lib/kit.tcl
source flow/lib/util.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl

read_lefs $macros
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_4_eco"}]
read_db $out_dir/$eco_stage.odb

# fill
# Each threshold flavour has its own implant layer and so its own fillers.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement
check_supplies
report_design_area

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v
