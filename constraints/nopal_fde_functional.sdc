# clocks
create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 15.0 [get_ports hclk]
set_clock_uncertainty -setup 0.45 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# operating mode
# scan logic is held in its functional state
set_case_analysis 0 [get_ports scan_mode]
# scan logic is held in its functional state
set_case_analysis 0 [get_ports scan_en]

if {$region_off} {
  # with VDD_IT removed every clamp holds its output low
  set_case_analysis 0 [get_pins u_iso/*.u_and/B]
  # clk_it is stopped before VDD_IT is removed, so no region register is timed
  set_case_analysis 0 [get_pins u_seq/u_it_gate/u_icg/GATE]

  set resets {}
  foreach pin [all_registers -async_pins] {
    dict set resets [get_full_name $pin] 1
  }
  set region_captures {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match u_it/* $name] && ![dict exists $resets $name] && ![regexp {/u_macro/._(BM\[|DLY)} $name]} {
      lappend region_captures $pin
    }
  }
  # the unpowered region captures nothing, so its register and memory inputs are held to end the always-on paths there
  # (the macros' masks and delay selects are tied high and left out)
  set_case_analysis 0 $region_captures
}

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

# clk: samples (west)
set clk_outside [at_mean_arrival clk]
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$clk_outside -max 3.0 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs
set_output_delay {*}$clk_outside -max 3.0 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# clk: decoder (east)
set_input_delay {*}$clk_outside -max 4.9 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set decoder_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$clk_outside -max 4.9 $decoder_outputs
set_output_delay {*}$clk_outside -min 0.0 $decoder_outputs

# clk: power controller and test (west)
# pctl_req is a level of an asynchronous handshake that the power controller synchronizes, so only its wire is bounded
set_max_delay -ignore_clock_latency 6.667 -to [get_ports pctl_req]
# the power controller samples pctl_req asynchronously, so it has no hold relation to clk
set_false_path -hold -to [get_ports pctl_req]
# the chains shift only with scan_en high, which these modes hold low, so the scan ports carry
# no functional data and only their wires are bounded
set_max_delay -ignore_clock_latency 6.667 -from [get_ports {scan_in[*]}]
# scan data has no hold relation to clk while the chains are held
set_false_path -hold -from [get_ports {scan_in[*]}]
# the last flop of each chain reaches its scan output in every mode, but shifts only with scan_en high
set_max_delay -ignore_clock_latency 6.667 -to [get_ports {scan_out[*]}]
# the tester samples the scan outputs only while shifting
set_false_path -hold -to [get_ports {scan_out[*]}]

# clk: asynchronous inputs (west)
set_input_delay {*}$clk_outside 0.0 [get_ports {pctl_ack rst_n}]
# pctl_ack and rst_n change at any time and pass a synchronizer, so only their wires into it are bounded
set_max_delay -ignore_clock_latency 6.667 -from [get_ports {pctl_ack rst_n}]
# pctl_ack and rst_n have no hold relation to clk
set_false_path -hold -from [get_ports {pctl_ack rst_n}]

# hclk: AHB-Lite (north)
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_outside -max 7.5 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$hclk_outside -max 7.5 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# crossings between clk and hclk
# every crossing goes through a synchronized handshake, so the data only has to settle within one clk period
set_max_delay -ignore_clock_latency 6.667 -from [get_clocks clk] -to [get_clocks hclk]
# every crossing goes through a synchronized handshake, so the data only has to settle within one clk period
set_max_delay -ignore_clock_latency 6.667 -from [get_clocks hclk] -to [get_clocks clk]
# the receiving synchronizer samples asynchronously, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the receiving synchronizer samples asynchronously, so no hold relation exists
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
