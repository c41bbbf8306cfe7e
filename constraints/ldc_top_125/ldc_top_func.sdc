set core_period 8.0
source constraints/ldc_top_func.sdc
