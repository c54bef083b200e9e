# rop, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# Register clock
# Defined on the clock inverter after the divide-by-two flop, not on the flop
# itself, because the tree builder stops on a generated clock at a register's
# own output.
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_div/u_clock_inverter/Y]

# Forwarded register clock on its port, for the register master
create_generated_clock -name reg_clk -master_clock clk_reg \
  -source [get_pins u_clock_div/u_clock_inverter/Y] -divide_by 1 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Test mode is low so that the clock mux passes the divided clock to the
# register domain, and scan enable is low so that every scan flop captures its
# functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The slice's timing views give its inputs no transition limit, so repair
# left nets into the slices unbuffered. On the global route of top-route-4 a
# tile-state net of the top row reached slice 5 with a slew of 3.4 ns, and
# 973 slice inputs were above 320 ps on placement estimates. Every pin is
# held to the kit's own 320 ps.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival clk_reg]

# Shader ports
set shader_inputs [get_ports {sc*_frag_valid sc*_frag_data* sc*_fetch_ready}]
set shader_outputs [get_ports {sc*_frag_ready sc*_fetch_valid sc*_fetch_data*}]
set_input_delay {*}$core_outside -max 360 $shader_inputs
set_input_delay {*}$core_outside -min 0 $shader_inputs
set_output_delay {*}$core_outside -max 360 $shader_outputs
set_output_delay {*}$core_outside -min 0 $shader_outputs

# Writeback
set_input_delay {*}$core_outside -max 450 [get_ports wb_ready]
set_input_delay {*}$core_outside -min 0 [get_ports wb_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {wb_valid wb_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {wb_valid wb_data*}]

# AXI4-Lite on the register clock
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$register_outside -max 900 $axi_inputs
set_input_delay {*}$register_outside -min 0 $axi_inputs
set_output_delay {*}$register_outside -max 900 $axi_outputs
set_output_delay {*}$register_outside -min 0 $axi_outputs

# Scan ports
set_input_delay {*}$core_outside -max 360 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 360 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# With scan_en held at 0, scan_in reaches only the SI pins of scan flops,
# which then do not select it, and scan_out only repeats the last flop of a
# chain. Neither carries a function, so their setup is left to shift, where
# the chains run. The own scan-shift check traces every chain from its
# scan_in to its scan_out. Hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Resets
# Both resets assert asynchronously and are released by two-flop
# synchronizers, so their wires need only a bound of one core period and no
# hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
