# Top constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
switch -- $mode {
  func    { set core_period 1000.0 ; set axi_period 2000.0 ; set scan_enable 0 }
  shift   { set core_period 10000.0 ; set axi_period 10000.0 ; set scan_enable 1 }
  default { error "wrangell.sdc: unknown mode $mode" }
}
set links {0 1 2 3}

# PHY reference, and the core clock at the PLL output, the PHY's clk_out
# core_clk is generated on clk_out rather than created on phy_refclk: the PHY's RX and TX arcs make clk_out a clock pin of
# the PHY's own, and the timer ends the common part of two clock paths at such a pin, which cut the reconvergence credit
# of same-branch hold paths from 45 ps to 1 ps. The reference clock stops at clk_out, so every register sees core_clk alone.
create_clock -name phy_refclk -period $core_period [get_ports phy_refclk]
create_generated_clock -name core_clk -source [get_ports phy_refclk] -divide_by 1 [get_pins u_phy/clk_out]

# Register slave clock
create_clock -name axi_clk -period $axi_period [get_ports axi_aclk]

# Forwarded cipher link clocks
foreach p $links {
  create_generated_clock -name cipher${p}_clk -source [get_pins u_phy/clk_out] -master_clock core_clk -divide_by 1 [get_ports cipher${p}_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the scan enable for the mode
set_case_analysis $scan_enable [get_ports scan_en]

# Drivers and loads at every pin
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Cipher links, against each link's forwarded clock
foreach p $links {
  set link_inputs [get_ports "cipher${p}_req_ready cipher${p}_rsp_valid cipher${p}_rsp_data* cipher${p}_rsp_tag* cipher${p}_rsp_last cipher${p}_rsp_bytes* cipher${p}_rsp_error"]
  set link_outputs [get_ports "cipher${p}_req_valid cipher${p}_req_data* cipher${p}_req_tag* cipher${p}_req_last cipher${p}_req_bytes* cipher${p}_req_handle* cipher${p}_rsp_ready cipher${p}_rst_n"]
  set_input_delay -clock cipher${p}_clk -max 400 $link_inputs
  set_input_delay -clock cipher${p}_clk -min 0 $link_inputs
  set_output_delay -clock cipher${p}_clk -max 400 $link_outputs
  set_output_delay -clock cipher${p}_clk -min 0 $link_outputs
}

# Scan chains: 0 to 6 and the partitions' 8 to 39 in core_clk, 7 in axi_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain != 7} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
# Chains open on falling-edge flops, which capture half a period after the launch, so in shift the inputs get a quarter.
set scan_in_share [expr {$mode eq "shift" ? 0.25 : 0.5}]
set_input_delay {*}$core_outside -max [expr {$core_period * $scan_in_share}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi_outside -max [expr {$axi_period * $scan_in_share}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max [expr {$axi_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[7]}]

# With scan_en held at 0 the flops ignore SI, so the scan ports carry nothing in the functional mode.
# They run the die's height to the chain heads, and are timed in the shift mode alone.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# Register slave to core and back: the handshake passes two-flop synchronizers, so only a bound on the wire and logic delay applies
set_max_delay 1000 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axi_clk]
# Hold has no meaning between asynchronous clocks, so it is cut where the bound above applies
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]

# Asynchronous resets: each enters two-flop synchronizers only, so it gets a delay bound and no hold check.
# The zero input delays give the bound a start; the clocks are those of the synchronizers that each reset reaches.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n axi_aresetn}]
set_input_delay 0 -clock axi_clk -add_delay [get_ports {core_rst_n axi_aresetn}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n axi_aresetn}]
# The reset pins change at any time against both clocks, so their hold check is cut
set_false_path -hold -from [get_ports {core_rst_n axi_aresetn}]
