# Timing view stand-in constraints

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tap and register ports
set_input_delay -clock clk_core -max 100 [get_ports tap]
set_input_delay -clock clk_core -min 0 [get_ports tap]
set_input_delay -clock clk_cfg -max 1800 [get_ports reg_wdata]
set_input_delay -clock clk_cfg -min 0 [get_ports reg_wdata]
set_output_delay -clock clk_core 100 [get_ports {res_data core_running}]
set_output_delay -clock clk_cfg 100 [get_ports {cfg_running cfg_reset_n}]

# Asynchronous resets, bounded to their synchronizers as at the top
set resets [get_ports {rst_core_n rst_cfg_n}]
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
