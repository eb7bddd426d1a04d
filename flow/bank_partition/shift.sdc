# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source flow/common/longlife.tcl

# MODE
# In shift mode the tester holds scan_en high, so every scan flop loads SI
# and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
# The tester's pins drive through the top's BUFx2 repeaters.
set data_inputs [get_ports {req_* clear_start rst_n scan_in*}]
set data_outputs [get_ports {ans_* clear_busy scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 $data_outputs

# PORT BUDGETS
# The tester's budget of 2 ns on every port, the chains' scan_in and
# scan_out among them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
