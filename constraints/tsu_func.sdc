# CLOCKS
set clk_period 1176
set hclk_period 2000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# MODE
# Functional use holds both scan controls low, so the scan flops load D and the clock gates obey their enables.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT BUDGETS
set intake_budget 530
set completion_budget 590
set dispatch_budget 470
set ahb_budget 1000
# The chains idle in functional use. Their ports still get half a core cycle, so the first and last
# flops of each chain stay close to their pins and no functional path can lean on the scan pins.
set scan_budget [expr {$clk_period / 2}]

# A crossing's held data must settle within one core cycle, the shorter of the two periods.
set crossing_bound $clk_period
set core_reset_bound $clk_period
set fabric_reset_bound $hclk_period

source constraints/tsu_common.sdc
