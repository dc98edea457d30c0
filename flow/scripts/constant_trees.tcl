# Buffer trees of the test ports

# Rebuild the fanout of each port that the constraints hold constant
# Timing repair leaves the nets of case-analysis ports alone, so the scan enable kept
# whatever buffers placement gave it, up to 80 loads on one inverter, and sign-off found
# 1,133 of its pins over the 160 ps slew limit. The tree is built here by location, with
# at most TEST_TREE_FANOUT loads on each buffer, within a span, up to a single root, and
# its nets are kept from later repairs, which hung eight loads on a hold buffer there.
# The clock tree script runs this again once the tree builder has moved the clock gates:
# a lane clock gate's SE pin, left on its leaf 112 um away, read 168 ps at sign-off.
source $::env(FLOW_SCRIPTS)/layout_util.tcl

set block [ord::get_db_block]
set fanout $::env(TEST_TREE_FANOUT)
set leaf_master [[ord::get_db] findMaster $::env(TEST_TREE_LEAF)]
set trunk_master [[ord::get_db] findMaster $::env(TEST_TREE_TRUNK)]

# Pin position in microns
proc iterm_point { iterm } {
  set box [$iterm getBBox]
  return [list [to_um [$box xCenter]] [to_um [$box yCenter]]]
}

# Loads below a net, through the buffers (hold buffers too) and inverters that are taken out
# Each load is returned with the parity of the inverters above it.
proc tree_loads { net } {
  set loads {}
  set cells {}
  set queue [list [list $net 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry current parity
    # A tree built before keeps its nets from repair; they are open while it is rebuilt
    $current setDoNotTouch 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if { [$master getType] eq "CORE" && [regexp {^(BUF|HB|INV)} $name] && ![$inst isFixed] \
             && [$inst getGroup] == "NULL" } {
        lappend cells $inst
        lappend queue [list [[$inst findITerm Y] getNet] [expr { $parity ^ [string match "INV*" $name] }]]
      } else {
        lappend loads [list $iterm $parity]
      }
    }
  }
  return [list $loads $cells]
}

# Split points into groups of at most size points within span, halving along the longer side
proc split_groups { items size span } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $items] == 1 || ([llength $items] <= $size && $width + $height <= $span) } {
    return [list $items]
  }
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
    [split_groups [lrange $sorted $half end] $size $span]]
}

# Build a tree from a source net to its loads, level by level, leaves first
proc build_tree { block source loads name } {
  upvar fanout fanout leaf_master leaf_master trunk_master trunk_master
  set items [lmap iterm $loads { concat [list $iterm] [iterm_point $iterm] }]
  set level 0
  set count 0
  while { [llength $items] > 1 } {
    set master [expr { $level == 0 ? $leaf_master : $trunk_master }]
    set span [expr { $level == 0 ? $::env(TEST_TREE_LEAF_SPAN) : $::env(TEST_TREE_TRUNK_SPAN) }]
    set groups [split_groups $items $fanout $span]
    if { [llength $groups] == [llength $items] && [info exists ::env(TEST_TREE_PAIRS)] } {
      # Loads too far apart to share a buffer keep a leaf each, and the levels above
      # pair them, so that no net spans the die. One buffer over all of them drove the
      # four lanes' test_mode pins at 0.69 ns.
      if { $level > 0 } {
        set groups [split_groups $items 2 1e9]
      }
    } elseif { [llength $groups] == [llength $items] } {
      set groups [split_groups $items $fanout 1e9]
    }
    set next {}
    foreach group $groups {
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
      set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
      # A block's pin loads the tree with its own wire, so its leaf is a trunk buffer
      set group_master $master
      if { $level == 0 && [info exists ::env(TEST_TREE_BLOCK_LEAF)] } {
        foreach item $group {
          if { [[[[lindex $item 0] getInst] getMaster] getType] eq "BLOCK" } {
            set group_master [[ord::get_db] findMaster $::env(TEST_TREE_BLOCK_LEAF)]
          }
        }
      }
      set buffer [odb::dbInst_create $block $group_master "${name}_tree_${level}_$count"]
      set net [odb::dbNet_create $block "${name}_tree_net_${level}_$count"]
      $buffer setLocation [to_dbu $x] [to_dbu $y]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      [$buffer findITerm A] connect $source
      set_dont_touch [get_nets [$net getName]]
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set items $next
    incr level
  }
  return [list $count $level]
}

foreach port_name $::env(TEST_TREE_PORTS) {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 960 "No net on test port $port_name."
  }
  set root_net [$bterm getNet]
  # A port with a buffer in the port band keeps it, and the tree starts at its output
  set port_iterms [$root_net getITerms]
  if { [llength $port_iterms] == 1 && [[[lindex $port_iterms 0] getInst] getGroup] != "NULL" } {
    set root_net [[[[lindex $port_iterms 0] getInst] findITerm Y] getNet]
  }
  lassign [tree_loads $root_net] loads cells

  # Take out the old buffers and inverters
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm getSigType] ne "SIGNAL" || $net == "NULL" } {
        continue
      }
      $iterm disconnect
      if { $net ne $root_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  # Hang the true loads on the port net, and the inverted ones behind one inverter
  set true_loads {}
  set inverted_loads {}
  foreach entry $loads {
    lassign $entry iterm parity
    set net [$iterm getNet]
    if { $net != "NULL" } {
      $iterm disconnect
      if { $net ne $root_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    if { $parity } {
      lappend inverted_loads $iterm
    } else {
      lappend true_loads $iterm
      $iterm connect $root_net
    }
  }
  lassign [build_tree $block $root_net $true_loads $port_name] count levels
  set_dont_touch [get_nets [$root_net getName]]
  if { [llength $inverted_loads] > 0 } {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TEST_TREE_INVERTER)] \
      "${port_name}_tree_inverter"]
    set inverted_net [odb::dbNet_create $block "${port_name}_inverted"]
    lassign [iterm_point [lindex $inverted_loads 0]] x y
    $inverter setLocation [to_dbu $x] [to_dbu $y]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $root_net
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted_loads {
      $iterm connect $inverted_net
    }
    build_tree $block $inverted_net $inverted_loads "${port_name}_inverted"
  }
  puts "Test port tree: $port_name drives [llength $true_loads] loads through $count buffers in\
    $levels levels and [llength $inverted_loads] inverted loads, [llength $cells] old buffers and\
    inverters taken out"
}
