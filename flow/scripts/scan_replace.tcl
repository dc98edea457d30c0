# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Map plain masters to scan masters
set scan_twin [dict create]
foreach {plain scan} $::env(SCAN_FLOP_MASTERS) {
  dict set scan_twin $plain $scan
}

# Find or make the scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 901 "The design has no scan_en port."
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

set swapped 0
set inverted 0
set kept_async 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base vt] } {
    continue
  }
  if { [string match "DFFASRH*" $base] || [string match "ASYNC_DFF*" $base] } {
    incr kept_async
    continue
  }
  if { ![dict exists $scan_twin $base] } {
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_twin $base]$vt"]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "No scan master for $master_name."
  }

  # Record the old connections
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  # Build the scan flop in its place
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  foreach pin {CLK D} {
    if { [dict exists $nets $pin] } {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  # SI waits on the D net until the chains are stitched after placement.
  if { [dict exists $nets D] } {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  if { [dict exists $nets QN] } {
    [$scan_inst findITerm QN] connect [dict get $nets QN]
  } elseif { [dict exists $nets Q] } {
    # A flop with Q gets an inverter behind QN, because every SDFH drives QN only.
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster "INVx2$vt"] "${name}_q_inv"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}

puts "Scan replacement: $swapped flops swapped to SDFH, $inverted with an output inverter,\
  $kept_async asynchronous flops left out"

# Read the constraints again
# Exceptions that named the replaced flops went with them, so the clock-domain crossings
# and reset paths would lose their bounds in every later stage.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
