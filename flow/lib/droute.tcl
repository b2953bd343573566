# Detailed route of the globally routed block, whose guides are saved in its
# database. It is a stage of its own, so that a change to the detailed
# router's settings starts again from the saved global route.
source flow/lib/kit.tcl
source flow/lib/util.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl

read_libs $macros
read_db $out_dir/5_1_grt.odb
detailed_route -output_drc $out_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out_dir/5_2_route.odb
