# CLOCKS
# clk_adc is defined at its port, not at the root mux output, so that latency and port budgets include the
# trunk from the west pin to the mux at the die centre; case analysis on scan_mode makes the mux pass clk_adc.
create_clock -name clk_adc -period 801.282 [get_ports clk_adc]

# The divider gate's clock pin is the source, so the divided clock's latency follows the clock arc through the
# gate and not the late path through the toggle register that drives its enable.
create_generated_clock -name clk_cfg -divide_by 2 -master_clock clk_adc \
  -source [get_pins u_clock_reset/u_divider/u_gate/u_cell/CLK] \
  [get_pins u_clock_reset/u_divider/u_gate/u_cell/GCLK]

create_clock -name clk_host -period 1250 [get_ports clk_host]

set_clock_uncertainty -setup 24 [get_clocks clk_adc]
set_clock_uncertainty -setup 40 [get_clocks clk_cfg]
set_clock_uncertainty -setup 25 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks {clk_adc clk_cfg clk_host}]

# MODE
# Functional mode holds every scan input low, so the root muxes pass the port clocks, the clock gates follow
# their enables and scan_out is gated off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE BUS
set sample_inputs [get_ports {adc_data[*] adc_valid adc_trigger}]
set adc_outside [at_mean_arrival clk_adc]
set_input_delay {*}$adc_outside -max 360 $sample_inputs
set_input_delay {*}$adc_outside -min 0 $sample_inputs

# AXI4-STREAM
set host_outside [at_mean_arrival clk_host]
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$host_outside -max 625 $stream_inputs
set_input_delay {*}$host_outside -min 0 $stream_inputs
set_output_delay {*}$host_outside -max 625 $stream_outputs
set_output_delay {*}$host_outside -min 0 $stream_outputs

# AXI4-LITE
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$host_outside -max 880 $lite_inputs
set_input_delay {*}$host_outside -min 0 $lite_inputs
set_output_delay {*}$host_outside -max 880 $lite_outputs
set_output_delay {*}$host_outside -min 0 $lite_outputs

# RESETS
# Both port resets are asynchronous and enter two-flop reset synchronizers, so they get the crossing bound and
# no hold check instead of a port budget.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_adc_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_adc_n rst_host_n}]

# CROSSINGS
# clk_host is asynchronous to clk_adc and clk_cfg. Every crossing passes a two-flop synchronizer or is held data
# qualified by one, so each path is bounded to 800 ps of data delay and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_adc]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_host]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_cfg]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_host]

# Hold between asynchronous clocks has no meaning, the synchronizers take the metastability
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_host]
