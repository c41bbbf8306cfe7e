# The tester moves scan_en between the last shift pulse and the capture pulse, and back
# after it, on the 20 ns scan period and while every scan clock is still. This mode takes
# capture mode's clocks, resets and groups with scan_en left free, so its paths to every
# SE pin, clock-gate test enable and SRAM enable are timed.
set scan_enable_budget 8.0
source constraints/ldc_top_capture.sdc
