# Constraint on a misspelt fetch port
set_input_delay -clock clk -max 580 [get_ports {fetch_dta[*]}]
