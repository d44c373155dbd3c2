# clocks
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 1.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# operating mode
# the chains shift, with the reset bypasses, clamps and region clock gate held open by scan_mode
set_case_analysis 1 [get_ports scan_mode]
# the chains shift
set_case_analysis 1 [get_ports scan_en]

# design rules and derates
set_max_fanout 8 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: every port but the AHB-Lite ones and chain 15, which holds the hclk registers
set clk_outside [at_mean_arrival clk]
set clk_inputs [concat \
  [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready pctl_ack scan_en scan_mode}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set clk_outputs [concat \
  [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser pctl_req}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]]
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# hclk: AHB-Lite and chain 15
set hclk_outside [at_mean_arrival hclk]
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set_input_delay {*}$hclk_outside -max 10.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[15]}]
set_output_delay {*}$hclk_outside -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# crossings between clk and hclk
# no chain crosses between the clocks, so the functional crossings keep only a one-period bound
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks clk] -to [get_clocks hclk]
# no chain crosses between the clocks, so the functional crossings keep only a one-period bound
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks hclk] -to [get_clocks clk]
# the receiving synchronizer samples asynchronously, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the receiving synchronizer samples asynchronously, so no hold relation exists
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
