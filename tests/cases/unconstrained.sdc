# Clocks without port budgets, so that every port path is unconstrained
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name apb_clk -period 25.0 [get_ports apb_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
