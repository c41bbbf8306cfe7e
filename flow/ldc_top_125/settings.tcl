# VIEWS
set constraints_dir constraints/ldc_top_125
set flow_sdc $constraints_dir/ldc_top_flow.sdc


# ECO
set eco_modes [list func $constraints_dir/ldc_top_flow.sdc shift $constraints_dir/ldc_top_shift.sdc]
