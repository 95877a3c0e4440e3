# A budget on a port that the design does not have
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_input_delay -clock core_clk -max 5.6 [get_ports hdr_valid_missing]
