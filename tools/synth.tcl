# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_DIR]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out $out/reports

puts "synth: $top into $out"
set_thread_count [setting THREADS 4]

# Read the slow corner, RVT first so that it sets units and gives flops and clock cells
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# Read hardened blocks and SRAM macros last, because their views are in ns and pF
foreach macro [setting SYNTH_MACROS] {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view [setting SYNTH_BLOCK_LIBS none] {
  if {$view ne "none"} {
    puts "synth: hardened block view $view"
    read_liberty $view
  }
}

# Read the layers and cell outlines for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro [setting SYNTH_MACROS] {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Price leakage so that SLVT stays under its share of the cells
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# Bar the cells that the layout bars, and every flop without a scan twin.
# DFFHQx4 and DFFLQx4 have Q where the SDFH and SDFL twins have QN only.
# Flops stay RVT, and DFFASRHQNx1 stays for the reset synchronizers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQx4_* DHLx* DLLx*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}
unset_dont_use ICGx1_ASAP7_75t_R

# Name the resets
set_reset_inputs [setting SYNTH_RESETS]

# Keep registers as written, so that the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL, with hardened blocks as black boxes
set boxes [setting SYNTH_BLACKBOXES none]
set files [setting SYNTH_FILES]
if {$boxes eq "none"} {
  read_rtl -top $top $files
} else {
  puts "synth: black boxes $boxes"
  read_rtl -top $top -blackbox $boxes $files
}

# Constrain in functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Synthesize, keeping the inner stages for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages -removed $out/reports/removed.txt

# Report
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/reports/paths.txt
report_checks -path_count 200 -format end > $out/reports/endpoints.txt
report_cell_usage > $out/reports/cells.txt
report_check_types -max_slew -max_capacitance -violators > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt

# Count cells by kind and threshold
set total 0
set flops 0
set macros 0
set clock_gates 0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  incr total
  if {[string match fakeram* $kind] || [string match trsv_* $kind]} {
    incr macros
    continue
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $kind]} {
    incr flops
  }
  if {[string match ICG* $kind]} {
    incr clock_gates
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $kind -> vt]} {
    incr by_vt($vt)
  }
}
set logic [expr {$total - $macros}]
set lines [list "top $top" "cells $total" "macros $macros" "standard_cells $logic" \
  "flops $flops" "clock_gates $clock_gates"]
foreach vt {R L SL} {
  set share [expr {$logic ? 100.0 * $by_vt($vt) / $logic : 0.0}]
  lappend lines [format "vt_%s %d %.1f%%" $vt $by_vt($vt) $share]
}
lappend lines [format "setup_wns_ps %.1f" [worst_slack -max]]
lappend lines [format "setup_tns_ps %.1f" [total_negative_slack -max]]
set counts [open $out/reports/counts.txt w]
puts $counts [join $lines \n]
close $counts
foreach line $lines {
  puts "synth: $line"
}

# Stop here if SLVT is over its share, because layout only adds to it
set slvt_share [expr {$logic ? 100.0 * $by_vt(SL) / $logic : 0.0}]
if {$slvt_share > [setting SYNTH_SLVT_MAX 28]} {
  puts stderr [format "synth: SLVT is %.1f%% of the cells, over %s%%; raise SYNTH_LEAK_PRICE" $slvt_share [setting SYNTH_SLVT_MAX 28]]
  exit 1
}

# Write the netlist
write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv
puts "synth: wrote $out/$top.v"
