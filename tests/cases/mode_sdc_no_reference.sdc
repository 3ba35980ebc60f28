###############################################################################
# Created by write_sdc
###############################################################################
current_design cdpc_tile
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_sym/valid_q_reg/CLK}] -add_delay [get_ports {sym_valid}]
set_input_delay 400.0000 -clock [get_clocks {clk}] \
    -add_delay [get_ports {take}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -add_delay [get_ports {smp_x0[0]}]
