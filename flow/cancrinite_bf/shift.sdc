# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# LONG-LIFE GRADE
source flow/common/longlife.tcl

# MODE
# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT GROUPS
set resets [get_ports {rst_n apb_reset_n}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[20]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[20]}]
set core_inputs [get_ports {fp_valid fp_digest* fp_descriptor* res_ready}]
set core_outputs [get_ports {fp_ready res_valid res_digest* res_descriptor* res_duplicate}]
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# APB PORTS
set apb_edge [at_mean_arrival apb_clk]
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# RESETS
# rst_n and apb_reset_n stay asynchronous in test and reach only the clear pins of their reset synchronizers. Bound the
# path to the synchronizer as in functional mode and drop the removal check.
set_max_delay -ignore_clock_latency 1176 -from $resets
# The removal check of an asynchronous assertion has no meaning.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# No chain crosses between the clocks, and the functional crossings keep the same bound as in functional mode.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks apb_clk]
# Crossings into the core are synchronized as well and take the same bound.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks apb_clk] -to [get_clocks clk]
# The clocks stay asynchronous in test, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# No hold check into the core either, for the same reason.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
