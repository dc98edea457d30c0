# neap_trsv constraints (ps, fF)

# Pick the mode
set mode func
foreach source {::SIGNOFF_MODE ::env(SIGNOFF_MODE) ::env(SDC_MODE)} {
  if {[info exists $source] && [set $source] ne ""} {
    set mode [set $source]
    break
  }
}
if {$mode ni {func shift}} {
  error "neap_trsv.sdc: unknown mode $mode"
}

# Core and bus clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 900
  set hclk_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 5 [get_clocks {clk hclk}]

# Hold the test pins for the mode. Shift holds scan_en and test_mode at 1 and every
# other mode at 0, so functional paths are never timed through the scan muxes.
if {$mode eq "shift"} {
  set test_value 1
} else {
  set test_value 0
}
# Select the mode on scan_en
set_case_analysis $test_value [get_ports scan_en]
# Select the mode on test_mode
set_case_analysis $test_value [get_ports test_mode]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the store macros twice as much, because they have a typical view only
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Limit slews
set_max_transition 160 [current_design]
set_max_transition -clock_path 70 [get_clocks {clk hclk}]

# Drive and load every port. Views are written without drivers, because the
# abstract would otherwise count the clock driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival hclk]
if {$mode eq "shift"} {
  set stream_budget [expr {$clk_period / 2}]
  set store_budget [expr {$clk_period / 2}]
  set return_budget [expr {$clk_period / 2}]
  set bus_budget [expr {$hclk_period / 2}]
} else {
  set stream_budget 450
  set store_budget 405
  set return_budget 495
  set bus_budget 1000
}

# Matrix streams
set inputs [get_ports {mat*_tdata* mat*_tvalid mat*_tlast}]
set outputs [get_ports mat*_tready]
set_input_delay {*}$core -max $stream_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $stream_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Right-hand side and solution streams
set inputs [get_ports {rhs_tdata* rhs_tvalid rhs_tlast sol_tready}]
set outputs [get_ports {rhs_tready sol_tdata* sol_tvalid sol_tlast}]
set_input_delay {*}$core -max $store_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $store_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Memory return bus
set inputs [get_ports mrb_in_*]
set outputs [get_ports mrb_out_*]
set_input_delay {*}$core -max $return_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $return_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# AHB-Lite port and interrupt
set inputs [get_ports {ahb_sel ahb_write ahb_ready ahb_addr* ahb_trans* ahb_size* ahb_burst* ahb_prot* ahb_wdata*}]
set outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp irq}]
set_input_delay {*}$host -max $bus_budget $inputs
set_input_delay {*}$host -min 0 $inputs
set_output_delay {*}$host -max $bus_budget $outputs
set_output_delay {*}$host -min 0 $outputs

# Scan and test ports. Chain 39 holds the hclk registers and every other chain clk registers.
set core_budget [expr {$clk_period / 2}]
set host_budget [expr {$hclk_period / 2}]
set inputs [get_ports {scan_en test_mode scan_in[*]}]
set inputs [delete_from_list $inputs [get_ports {scan_in[39]}]]
set outputs [get_ports {scan_out[*]}]
set outputs [delete_from_list $outputs [get_ports {scan_out[39]}]]
set_input_delay {*}$core -max $core_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $core_budget $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$host -max $host_budget [get_ports {scan_in[39]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$host -max $host_budget [get_ports {scan_out[39]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[39]}]
if {$mode eq "func"} {
  # No setup from the scan inputs in func. Each one reaches only scan-data (SI) pins, at the
  # top and inside a lane, and a scan register takes SI only while scan_en is 1, which this
  # mode holds at 0. The proof is the equivalence of the routed netlist with scan_en at 0 to
  # the RTL, which reads no scan input, and make check-scan, which fails where a scan input
  # reaches any pin other than SI. The hold checks of these ports stay.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Bound the asynchronous reset inputs to one period of the clock that they reset.
# Each enters a reset synchronizer only, so hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# Waive hold on rst_n, which is asynchronous
set_false_path -hold -from [get_ports rst_n]
# Bound hresetn like rst_n
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
# Waive hold on hresetn, which is asynchronous
set_false_path -hold -from [get_ports hresetn]

# Bound the crossings between clk and hclk registers to one clk period, so that
# held data is settled before its synchronized qualifier arrives. Both clocks are
# asynchronous, so hold does not apply.
set core_registers [all_registers -clock clk]
set host_registers [all_registers -clock hclk]
set_max_delay -ignore_clock_latency -from $core_registers -to $host_registers 900
# Waive hold from clk to hclk registers, which are asynchronous
set_false_path -hold -from $core_registers -to $host_registers
# Bound hclk to clk crossings like the other direction
set_max_delay -ignore_clock_latency -from $host_registers -to $core_registers 900
# Waive hold from hclk to clk registers, which are asynchronous
set_false_path -hold -from $host_registers -to $core_registers
