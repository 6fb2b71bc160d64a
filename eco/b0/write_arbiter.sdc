# BUDGET FROM THE A0 LAYOUT
# In the routed A0 merge unit the requests reach the arbiter up to about 760 ps after the clock edge, and
# the issue logic behind the grants needs them from about 715 ps on. The arbiter is given 50 ps between
# the two, which asks synthesis for the fewest levels from a request to a grant. Whole-unit synthesis put
# five levels there, since it could take time from the logic around the arbiter, which the ECO keeps.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay 720 -clock clk [get_ports request*]
set_input_delay 100 -clock clk [get_ports rst_n]
set_output_delay 200 -clock clk [get_ports grant*]
