# Extraction of a routed stage into SPEF, in a session of its own: the
# detailed router reads a database whose wires were extracted in the same
# session as hundreds of thousands of violations.
source flow/lib/kit.tcl
source flow/lib/util.tcl
set block $::env(BLOCK)
set stage $::env(STAGE)
set out_dir build/$block
source flow/$block/setup.tcl

read_libs $macros
read_db $out_dir/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
