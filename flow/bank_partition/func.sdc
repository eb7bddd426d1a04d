# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source flow/common/longlife.tcl

# MODE
# In functional mode the top holds scan_en low, so every scan flop captures
# its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
# The top drives each pin, the clock too, from a repeater beside it, and
# each output goes to a top register beside the pin (one flop input and a
# short wire).
set data_inputs [get_ports {req_* clear_start rst_n scan_in*}]
set data_outputs [get_ports {ans_* clear_busy scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 $data_outputs

# PORT BUDGETS
# 500 ps of each cycle belong to the top, counted from the mean clock
# arrival at the partition's registers. Every input and output is
# registered at the pin, except the root gate's enable, which is the OR of
# req_valid, clear_start and rst_n and has the rest of the cycle. The scan
# ports carry the chains in shift mode only, and take the same budget here
# so that no endpoint is left unconstrained.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
