source flow/common.tcl
source flow/ldc_top/setup.tcl
read_db [stage_file 6_final odb]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $build_dir/ldc_top.lef
