# Bad case: a leaf output without its output delay
set expected "unconstrained endpoints"
unset_output_delay -clock clk [get_ports leaf0_strobe]
check_constrained
