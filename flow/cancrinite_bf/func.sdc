# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# LONG-LIFE GRADE
source flow/common/longlife.tcl

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# PORT GROUPS
set fp_inputs [get_ports {fp_valid fp_digest* fp_descriptor*}]
set fp_outputs [get_ports fp_ready]
set res_inputs [get_ports res_ready]
set res_outputs [get_ports {res_valid res_digest* res_descriptor* res_duplicate}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set static_inputs [get_ports {clk apb_clk rst_n apb_reset_n scan_en}]
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set apb_scan_in [get_ports {scan_in[20]}]
set apb_scan_out [get_ports {scan_out[20]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $fp_inputs
set_load 5 $fp_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $res_inputs
set_load 10 $res_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_load 5 $apb_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $static_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in*}]
set_load 5 [get_ports {scan_out*}]

# FINGERPRINT PORT
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 450 $fp_inputs
set_input_delay {*}$core_edge -min 0 $fp_inputs
set_output_delay {*}$core_edge -max 450 $fp_outputs
set_output_delay {*}$core_edge -min 0 $fp_outputs

# RESULT PORT
set_input_delay {*}$core_edge -max 590 $res_inputs
set_input_delay {*}$core_edge -min 0 $res_inputs
set_output_delay {*}$core_edge -max 590 $res_outputs
set_output_delay {*}$core_edge -min 0 $res_outputs

# APB PORT
set apb_edge [at_mean_arrival apb_clk]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN PORTS
# The chain ports keep their shift budget, so that nothing is left unconstrained.
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 2000 $apb_scan_in
set_input_delay {*}$apb_edge -min 0 $apb_scan_in
set_output_delay {*}$apb_edge -max 2000 $apb_scan_out
set_output_delay {*}$apb_edge -min 0 $apb_scan_out
# The chains only shift with scan_en high, which never happens in this mode. Their ports are timed in shift mode.
set_false_path -from [get_ports {scan_in*}]
# The chain outputs carry no functional data and are timed in shift mode.
set_false_path -to [get_ports {scan_out*}]

# RESETS
# rst_n and apb_reset_n are asynchronous and reach only the clear pins of their reset synchronizers, which release on
# their own clock. Bound the path to the synchronizer to one core period, and drop the removal check, which has no
# meaning for an input with no clock.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n apb_reset_n}]
# The removal check of an asynchronous assertion has no meaning.
set_false_path -hold -from [get_ports {rst_n apb_reset_n}]

# CLOCK CROSSINGS
# clk and apb_clk are asynchronous. Every crossing enters a synchronizer or carries data held stable by a synchronized
# handshake, so its wire is bounded to one core period without clock latency.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks apb_clk]
# Crossings into the core are synchronized as well and take the same bound.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks apb_clk] -to [get_clocks clk]
# A hold check between unrelated clocks has no meaning. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# No hold check into the core either, for the same reason.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
