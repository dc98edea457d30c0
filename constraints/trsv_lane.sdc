# trsv_lane constraints (ps, fF)

# Pick the mode
set mode func
foreach source {::SIGNOFF_MODE ::env(SIGNOFF_MODE) ::env(SDC_MODE)} {
  if {[info exists $source] && [set $source] ne ""} {
    set mode [set $source]
    break
  }
}
if {$mode ni {func shift}} {
  error "trsv_lane.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 900
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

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

# Derate the SRAM macros twice as much, because they have a typical view only
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Limit slews
set_max_transition 160 [current_design]
set_max_transition -clock_path 70 [get_clocks clk]

# Drive and load every port. Views are written without drivers, because the
# abstract would otherwise count the clock driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine-facing ports
set spine_inputs [get_ports {rst_n mat_tdata* mat_tvalid mat_tlast xb_rd_req_ready xb_rd_rsp_* xb_wr_ready ctl_*}]
set spine_outputs [get_ports {mat_tready xb_rd_req_valid xb_rd_req_row* xb_rd_req_hold xb_wr_valid xb_wr_row* xb_wr_data* sts_*}]
if {$mode eq "shift"} {
  set spine_budget [expr {$clk_period / 2}]
} else {
  set spine_budget 300
}
set_input_delay {*}$core -max $spine_budget $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max $spine_budget $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Scan and test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set test_budget [expr {$clk_period / 2}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
