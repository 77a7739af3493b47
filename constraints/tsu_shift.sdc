# CLOCKS
set clk_period 10000
set hclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# MODE
# Shift mode holds test_mode high. scan_en is left free and budgeted below, so that its paths to the scan
# flops' and clock gates' SE pins are timed.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
set intake_budget 3000
set completion_budget 3000
set dispatch_budget 3000
set ahb_budget 3000
set scan_budget 3000

# Shift runs both clocks at one period, so crossings and resets are bounded by it.
set crossing_bound $clk_period
set core_reset_bound $clk_period
set fabric_reset_bound $hclk_period

source constraints/tsu_common.sdc

# SCAN ENABLE
# scan_en reaches flops and clock gates of both clocks.
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -max $scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_edge -min 0 [get_ports scan_en] -add_delay
