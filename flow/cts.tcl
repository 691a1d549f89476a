source [file dirname [info script]]/scripts/open.tcl
source [file dirname [info script]]/scripts/clock_tree.tcl
set_thread_count $::env(CTS_CORES)
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um. The local trees route on M4 to M7, so
# their wires are estimated as the middle of those layers, and the trunks and distribution
# at their own rule once they are built.
set_wire_rc -clock -layer $::env(CTS_RC_LAYER)
source [file dirname [info script]]/scripts/trunk_rc.tcl

# taps off the tree
# The divider and the SRAM clock pins are taken off and hung on the designed tree below.
set divider [$block findInst $::env(DIVIDER_FLOP)]
set divider_pin [$divider findITerm CLK]
set core_root [$divider_pin getNet]
$divider_pin disconnect
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {$net ne "NULL"} {
        lappend macro_pins [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}
puts "taken off the tree: divider clock pin, [llength $macro_pins] macro clock pins"

# core outline and macros, which clock cells keep clear of
set core_shape [l_shape core]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# port buffers and trunk drivers
# Each scan mux gets a strong driver beside it for the trunk to its tree. Left to itself,
# the AO22 mux drove the wire to the tree's root with 330 to 370 ps of delay at the slow
# corner.
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]

  # The placement stage's input buffer, a BUFx2, stood between the port buffer and the
  # three muxes, so it is taken out first.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match input* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    puts "input buffer [$inst getName] taken off $port"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach load $loads {
      $load connect $net
    }
  }
  set x [[$bterm getBBox] xMax]
  set y [[$bterm getBBox] yMin]
  insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net [$net getName] \
    -location [list [expr {[microns $x] + 1.0}] [microns $y]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# The driver is made at the top level, not inside the mux's module, so that its net can be
# estimated on its own below.
foreach mux $::env(CLOCK_MUXES) {
  set inst [$block findInst $mux/u_mux]
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [location $inst] x y
  set trunk [clock_cell ${mux}_trunk $::env(CLOCK_TRUNK_BUFFER) [expr {$x + 1.0}] $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk
  }
  set macro_pins [lmap entry $macro_pins {
    expr {[lindex $entry 1] eq $net ? [list [lindex $entry 0] $trunk] : $entry}
  }]
}

# clock gates
# The wrapper's ICGx1 drove the wire to the root of its gated tree with 80 to 120 ps at the
# slow corner, and nearly every register is behind a gate.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
unset_dont_use [get_lib_cells */$::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# double spacing for trunks and distribution
# Run 11's double width broke M6.W.3 and M7.W.3 at 46 wrong-way jogs, because the width
# tables of M6 and M7 allow no even multiple of the minimum width, so the rule keeps the
# minimum width and only doubles the spacing.
set widths {}
set spacings {}
foreach layer $::env(CLOCK_NDR_LAYERS) {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend widths $layer [microns [$tech_layer getWidth]]
  lappend spacings $layer [expr {2 * [microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# trunks, distribution and local roots, one domain at a time
# Clones of a gate share its enable and test enable.
set trunk_nets {}
set upper_nets {}
set distribution_nets {}
set group_sinks {}
set group_entry {}
set group_domain {}
set gate_count 0
set macro_count 0
set near_groups {}
foreach {mux distribution_point root_fanout near_distance} $::env(CLOCK_DISTRIBUTION) {
  set domain [string range $mux 2 end-4]
  set first_repeater [trunk_driver $mux]
  set root [[$first_repeater findITerm Y] getNet]

  set registers {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[$iterm isClocked]} {
      lappend registers $iterm
    } else {
      error "unexpected load [iterm_name $iterm] on [$root getName]"
    }
  }
  set macro_loads {}
  foreach entry $macro_pins {
    if {[lindex $entry 1] eq $root} {
      lappend macro_loads [lindex $entry 0]
    }
  }

  # groups of registers, each behind its own clone of the gate or its own first stage at
  # the group's centre, and the entries that the taps drive
  set entries {}
  set gate_groups {}
  foreach gate $gates {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set groups [split_sinks $loads $::env(CLOCK_GROUP_SINKS) $::env(CLOCK_GROUP_SPAN)]
    dict set gate_groups $gate $groups
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lappend entries [list [list $gate $index] {*}[sinks_centre [lindex $groups $index]]]
    }
  }
  set ungated_groups [split_sinks $registers $::env(CLOCK_GROUP_SINKS) $::env(CLOCK_GROUP_SPAN)]
  for {set index 0} {$index < [llength $ungated_groups]} {incr index} {
    lappend entries [list [list ungated $index] {*}[sinks_centre [lindex $ungated_groups $index]]]
  }
  foreach iterm $macro_loads {
    lassign [$iterm getAvgXY] found x y
    lappend entries [list [list macro $iterm] [microns $x] [microns $y]]
  }

  # distribution point
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  if {$distribution_point eq "centroid"} {
    set root_point [legal_point [mean $xs] [mean $ys]]
  } else {
    set root_point [legal_point [dict get $core_shape notch_x] [dict get $core_shape notch_y]]
  }
  lassign $root_point x1 y1
  puts "$domain: [llength $registers] ungated registers, [llength $gates] gates, [llength $macro_loads] macro pins,\
    [llength $entries] entries"

  # trunk from the first repeater beside the mux to the distribution point
  lassign [location $first_repeater] x0 y0
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {int($length / $::env(CLOCK_TRUNK_SPACING))}]
  set net $root
  for {set i 1} {$i <= $repeaters} {incr i} {
    set distance [expr {$length * $i / ($repeaters + 1)}]
    set horizontal [expr {abs($x1 - $x0)}]
    if {$distance <= $horizontal} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $horizontal)}]
    }
    lappend trunk_nets [$net getName]
    set net [clock_cell ${mux}_trunk_$i $::env(CLOCK_TRUNK_BUFFER) $x $y $net]
  }
  lappend trunk_nets [$net getName]
  lappend upper_nets [$net getName]

  # entries near the trunk's start
  # The mac_clk mux stands on the left edge and its distribution point at the notch's inside
  # corner, 170 um away. In tree build t4 the mac_clk entries beside the mux were clocked
  # from that corner, back along the same way: their taps came 40 to 55 ps after the rest.
  # An entry within the domain's near distance of the trunk's first driver, and nearer to it
  # than half its distance to the distribution point, is taken from the trunk's start by a
  # distribution of its own, whose root is padded below to the domain's target.
  set far_entries {}
  set near_entries {}
  foreach entry $entries {
    lassign $entry key x y
    set to_start [expr {abs($x - $x0) + abs($y - $y0)}]
    set to_root [expr {abs($x - $x1) + abs($y - $y1)}]
    if {$to_start < $near_distance && 2 * $to_start < $to_root} {
      lappend near_entries $entry
    } else {
      lappend far_entries $entry
    }
  }

  # distribution
  set tap_of [build_distribution $domain $far_entries $root_point $net $root_fanout]
  if {[llength $near_entries] > 0} {
    set tap_of [dict merge $tap_of [build_distribution ${domain}_near $near_entries \
      [list [expr {$x0 + 2.0}] $y0] $root [llength $near_entries]]]
  }

  # gates, ungated registers and macro pins on their taps
  set entries_made {}
  foreach gate $gates {
    set groups [dict get $gate_groups $gate]
    set keys {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lappend keys [list $gate $index]
    }
    set inputs [lmap key $keys {lindex [dict get $tap_of $key] 0}]
    foreach entry [clone_gate $gate $groups $inputs clock_gate_[incr gate_count]] key $keys {
      lappend entries_made [list gated [lindex [dict get $tap_of $key] 1] {*}$entry]
    }
  }
  set keys {}
  for {set index 0} {$index < [llength $ungated_groups]} {incr index} {
    lappend keys [list ungated $index]
  }
  set inputs [lmap key $keys {lindex [dict get $tap_of $key] 0}]
  foreach entry [first_stages $ungated_groups $inputs clock_first_$domain] key $keys {
    lappend entries_made [list ungated [lindex [dict get $tap_of $key] 1] {*}$entry]
  }
  foreach iterm $macro_loads {
    lassign [$iterm getAvgXY] found x y
    set group clock_macro_buffer_[incr macro_count]
    lassign [dict get $tap_of [list macro $iterm]] tap_net tap
    $iterm connect [clock_cell $group $::env(MACRO_CLOCK_BUFFER) [microns $x] [microns $y] $tap_net]
    lappend entries_made [list macro $tap $group $group/A [microns $x] [microns $y] [list [iterm_name $iterm]]]
  }
  foreach entry $entries_made {
    lassign $entry kind tap group pin x y sinks
    dict set group_sinks $group $sinks
    dict set group_entry $group [list $pin $x $y]
    dict set group_domain $group [list $domain $kind $tap]
    if {[string match clock_tap_${domain}_near_* $tap]} {
      dict lappend near_groups $domain $group
    }
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^clock_node_|_trunk_[0-9]+$} [[$iterm getInst] getName]]} {
      error "loads left on [$root getName]"
    }
  }
}
foreach net [lsort -unique [concat $trunk_nets $upper_nets $distribution_nets]] {
  assign_ndr -ndr clock_trunk -net $net
}

# divider tap
# The divider is clocked from the core_clk trunk's first repeater, ahead of the tree and
# outside its skew group. A buffer of its own keeps the divider's module off the trunk net,
# which the estimate can then take on its own.
$divider_pin connect [clock_cell clock_divider_buffer $::env(DIVIDER_CLOCK_BUFFER) \
  {*}[location $divider] [[[trunk_driver u_core_clk_mux] findITerm Y] getNet]]

# cfg_clk groups below its mux
# The cfg_clk registers sit together beside the register block, so the mux's driver feeds
# their clones and first stages without a tap.
set cfg_root [[[trunk_driver u_cfg_clk_mux] findITerm Y] getNet]
set cfg_registers {}
set cfg_gates {}
foreach iterm [$cfg_root getITerms] {
  if {[$iterm isInputSignal]} {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend cfg_gates [$iterm getInst]
    } else {
      lappend cfg_registers $iterm
    }
  }
}
set cfg_sinks {}
foreach gate $cfg_gates {
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set groups [split_sinks $loads $::env(CLOCK_GROUP_SINKS) $::env(CLOCK_GROUP_SPAN)]
  foreach entry [clone_gate $gate $groups [lrepeat [llength $groups] $cfg_root] clock_gate_[incr gate_count]] {
    lappend cfg_sinks {*}[lindex $entry 4]
  }
}
set groups [split_sinks $cfg_registers $::env(CLOCK_GROUP_SINKS) $::env(CLOCK_GROUP_SPAN)]
foreach entry [first_stages $groups [lrepeat [llength $groups] $cfg_root] clock_first_cfg_clk] {
  lappend cfg_sinks {*}[lindex $entry 4]
}
# test enable fan-out
# The clones share their gate's test enable, and the flow's SDC holds that net by case
# analysis, so repair_design leaves it alone: in run 9 one AND2x2 drove 1,528 clock gates'
# SE pins and the 16 scan enable chain buffers, with 29.9 ns of slew at global routing,
# and a chain buffer drove up to 43 run buffers along its chain with about 1 ns. Each such
# net gets a tree of buffers, each at the centre of a compact group of at most
# TEST_ENABLE_FANOUT loads, level by level until the driver has no more than that.
proc fanout_tree {net fanout master_name prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set level 0
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $fanout} {
      return $level
    }
    set index 0
    foreach group [split_sinks $loads $fanout] {
      set name ${prefix}_${level}_[incr index]
      set buffer [odb::dbInst_create $::block $master $name]
      lassign [legal_point {*}[sinks_centre $group]] x y
      $buffer setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $::block ${name}_out]
      [$buffer findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
    }
    incr level
  }
}
set test_enable_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [lsearch -exact $test_enable_nets $net] < 0} {
      lappend test_enable_nets $net
    }
  }
}
foreach net [$block getNets] {
  if {[regexp {^scan_enable_chain[0-9]+$} [$net getName]]} {
    lappend test_enable_nets $net
  }
}
foreach net $test_enable_nets {
  set name [$net getName]
  set count [llength [$net getITerms]]
  set levels [fanout_tree $net $::env(TEST_ENABLE_FANOUT) $::env(TEST_ENABLE_BUFFER) \
    test_enable_[regsub -all {[^A-Za-z0-9]} $name _]]
  puts "test enable fan-out: $name, $count pins, $levels levels of buffers"
}

# scan enable runs that spread
# A run buffer drives the SE pins of its run of flops, and a run that the chain's snake
# carries across a band (run 11: 2 of 33 flops 25 um from the rest) left SE pins at 372 ps
# of slew, which repair passed by. Such a run is split by span, with a buffer for each part.
set split_runs 0
foreach net [$block getNets] {
  if {![regexp {^scan_enable_chain[0-9]+_[0-9]+$} [$net getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_sinks $loads [llength $loads] $::env(SCAN_ENABLE_SPAN)]
  if {[llength $groups] < 2} {
    continue
  }
  set index 0
  foreach group $groups {
    set output [clock_cell [$net getName]_part[incr index] $::env(TEST_ENABLE_BUFFER) {*}[sinks_centre $group] $net]
    $output setSigType SIGNAL
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
  }
  incr split_runs
}
puts "scan enable runs split by span: $split_runs"

# scan output port buffers
# A chain's last flop also drives logic, and run 11's scan_out[2] met that logic without a
# buffer, so each scan output gets a buffer of its own beside its port.
foreach term [$block getBTerms] {
  if {![regexp {^scan_out\[[0-9]+\]$} [$term getName]]} {
    continue
  }
  set net [$term getNet]
  set box [$term getBBox]
  set base [string map {[ _ ] {}} [$term getName]]
  $term disconnect
  set output [clock_cell ${base}_port_buffer $::env(SCAN_OUT_BUFFER) \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $net]
  $output setSigType SIGNAL
  $term connect $output
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_clock_parasitics $::env(CTS_RC_LAYER)

# groups padded to the gated ones
# Ungated groups, small clones and macro pins reach their sinks earlier than a large clone.
# Each is given delay cells in front of its entry until its mean arrival is within half a
# cell of the domain's target, a high percentile of the gated groups.
set pad_count 0
set groups [dict keys $group_sinks]
set arrivals [group_arrivals $groups]
array unset target
foreach domain [lsort -unique [lmap group $groups {lindex [dict get $group_domain $group] 0}]] {
  set values {}
  foreach group $groups {
    if {[lrange [dict get $group_domain $group] 0 1] eq [list $domain gated]
        && !([dict exists $near_groups $domain] && $group in [dict get $near_groups $domain])} {
      lappend values [dict get $arrivals $group]
    }
  }
  set target($domain) [percentile $values $::env(CLOCK_PAD_PERCENTILE)]
  puts [format "%s: target %.1f ps from %d gated groups" $domain $target($domain) [llength $values]]
}

# near distributions padded at their root
# Delay cells in front of the near root bring its groups' mean arrival to within a cell of
# the domain's target; the groups' own padding below takes the rest. The first pass uses
# the nominal cell delay, later ones the delay that a cell was seen to add.
dict for {domain near} $near_groups {
  set root_input [[$block findInst clock_node_${domain}_near_r1] findITerm A]
  lassign [location [$root_input getInst]] x y
  set cell_delay $::env(CLOCK_PAD_DELAY)
  set previous ""
  set added 0
  for {set pass 1} {$pass <= $::env(CLOCK_PAD_PASSES)} {incr pass} {
    set near_mean [mean [dict values [group_arrivals $near]]]
    if {$previous ne ""} {
      set cell_delay [expr {max(($near_mean - [lindex $previous 0]) / [lindex $previous 1], 5.0)}]
    }
    set count [expr {int(($target($domain) - $near_mean) / $cell_delay)}]
    puts [format "%s near: %d groups at %.1f ps against %.1f, %d delay cells" $domain [llength $near] \
      $near_mean $target($domain) $count]
    if {$count <= 0} {
      break
    }
    set previous [list $near_mean $count]
    for {set i 0} {$i < $count} {incr i} {
      set name clock_pad_[incr pad_count]
      insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [[$root_input getNet] getName] \
        -load_pins [get_pins [iterm_name $root_input]] -location [legal_point [expr {$x - 1}] [expr {$y + 1}]] \
        -buffer_name $name -net_name ${name}_out
      incr added
    }
    detailed_placement
    estimate_clock_parasitics $::env(CTS_RC_LAYER)
  }
  puts "$domain near: $added delay cells in front of its root"
}
set arrivals [group_arrivals $groups]
for {set pass 1} {$pass <= $::env(CLOCK_PAD_PASSES)} {incr pass} {
  set padded 0
  foreach group $groups {
    set need [expr {$target([lindex [dict get $group_domain $group] 0]) - [dict get $arrivals $group]}]
    set count [expr {int(round($need / $::env(CLOCK_PAD_DELAY)))}]
    if {$count > 0} {
      pad_group $group $count
      incr padded $count
    }
  }
  puts "pass $pass: $padded delay cells"
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_clock_parasitics $::env(CTS_RC_LAYER)
  set arrivals [group_arrivals $groups]
}

# cfg_clk lag
# cfg_clk registers are clocked a little after the core_clk registers, which protects the
# many cfg_clk to core_clk paths, so the cfg_clk tree is padded in front of its trunk
# driver. A delay cell after the driver took 90 ps, because it drove every group.
set core_values {}
dict for {group value} $arrivals {
  if {[lindex [dict get $group_domain $group] 0] eq "core_clk"} {
    lappend core_values $value
  }
}
set core_median [percentile $core_values 0.5]
# The first pass takes half the cells that the nominal delay asks for, rounded up (run 9
# asked for one, took none and left cfg_clk 4.8 ps early), and later passes use the delay
# that a cell was seen to add.
set cfg_driver [trunk_driver u_cfg_clk_mux]
set cell_delay $::env(CLOCK_PAD_DELAY)
set previous ""
for {set pass 1} {$pass <= $::env(CLOCK_PAD_PASSES)} {incr pass} {
  set cfg_median [percentile [lmap pin $cfg_sinks {pin_arrival $pin}] 0.5]
  if {$previous ne ""} {
    set cell_delay [expr {max(($cfg_median - [lindex $previous 0]) / [lindex $previous 1], 5.0)}]
  }
  set count [expr {int(round(($core_median + $::env(CFG_CLOCK_LAG) - $cfg_median) / $cell_delay))}]
  if {$pass == 1} {
    set count [expr {($count + 1) / 2}]
  }
  puts [format "cfg_clk: median %.1f ps against core_clk %.1f ps, %d delay cells" $cfg_median $core_median $count]
  if {$count <= 0} {
    break
  }
  set previous [list $cfg_median $count]
  lassign [location $cfg_driver] x y
  for {set i 0} {$i < $count} {incr i} {
    set name clock_pad_[incr pad_count]
    set input [$cfg_driver findITerm A]
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [[$input getNet] getName] \
      -load_pins [get_pins [iterm_name $input]] -location [legal_point [expr {$x - 2}] $y] \
      -buffer_name $name -net_name ${name}_out
  }
  detailed_placement
  estimate_clock_parasitics $::env(CTS_RC_LAYER)
}

# cfg_clk and mac_clk in shift mode
# In shift mode scan_clk reaches the three muxes' scan inputs from one net, and the trees
# below the cfg_clk and mac_clk muxes are shorter than the core_clk tree below its own. In
# func the divider's path makes up the difference for cfg_clk. In shift nothing did: run
# 10's sign-off read the cfg_clk registers 270 ps ahead of the core_clk registers at FF,
# and run 11's read the mac_clk registers 84 ps ahead, with header FIFO to P0 paths up to
# 46 ps short of hold. Each of the two muxes' scan inputs gets delay cells until, in shift
# mode, its domain trails core_clk by the domain's lag. The difference is measured with a
# clock on scan_clk that exists only in this loop.
# cfg_clk is measured at the medians, as in func. mac_clk is measured at the 99th
# percentile and takes only as many cells as keep it at or under its lag, because its late
# registers set scan_clk's insertion: in tree build t5 the mac_clk median lay 4 ps above
# its earliest register and 23 ps below its latest, against 12 and 15 ps for core_clk.
set mac_sinks {}
set core_sinks {}
dict for {group sinks} $group_sinks {
  switch [lindex [dict get $group_domain $group] 0] {
    mac_clk {lappend mac_sinks {*}$sinks}
    core_clk {lappend core_sinks {*}$sinks}
  }
}
proc arrival_point {pins point} {
  set values [lmap pin $pins {pin_arrival $pin}]
  set values [lsearch -all -inline -not -exact $values {}]
  return [percentile $values [expr {$point eq "median" ? 0.5 : 0.99}]]
}
set core_mux [pin_arrival u_core_clk_mux/u_mux/Y]
set shifted [list u_cfg_clk_mux $cfg_sinks $::env(CFG_CLOCK_LAG) median \
  u_mac_clk_mux $mac_sinks $::env(MAC_SHIFT_LAG) latest]
foreach {mux sinks lag point} $shifted {
  set below($mux) [expr {[arrival_point $sinks $point] - [pin_arrival $mux/u_mux/Y]}]
  set core_below($mux) [expr {($point eq "median" ? $core_median : [arrival_point $core_sinks $point]) - $core_mux}]
}
create_clock -name flow_scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks flow_scan_probe]
set scan_pads 0
foreach {mux sinks lag point} $shifted {
  set domain [string range $mux 2 end-4]
  set mux_pin [get_pins $mux/u_mux/B1]
  set cell_delay $::env(CLOCK_PAD_DELAY)
  set previous ""
  set added 0
  for {set pass 1} {$pass <= $::env(CLOCK_PAD_PASSES) + 1} {incr pass} {
    set core_input [pin_arrival u_core_clk_mux/u_mux/B1]
    set input [pin_arrival $mux/u_mux/B1]
    set shift_lag [expr {$input + $below($mux) - $core_input - $core_below($mux)}]
    if {$previous ne ""} {
      set cell_delay [expr {max(($input - [lindex $previous 0]) / [lindex $previous 1], 5.0)}]
    }
    set count [expr {($lag - $shift_lag) / $cell_delay}]
    set count [expr {$point eq "median" ? int(round($count)) : int(floor($count))}]
    puts [format "%s in shift: %.1f ps after core_clk (below the muxes %.1f and %.1f ps), %d delay cells" \
      $domain $shift_lag $below($mux) $core_below($mux) $count]
    if {$count <= 0 || $pass > $::env(CLOCK_PAD_PASSES)} {
      break
    }
    set previous [list $input $count]
    lassign [location [$block findInst $mux/u_mux]] x y
    for {set i 0} {$i < $count} {incr i} {
      set name clock_scan_pad_[incr scan_pads]
      insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [get_full_name [get_nets -of_objects $mux_pin]] \
        -load_pins $mux_pin -location [legal_point [expr {$x - 2}] $y] \
        -buffer_name $name -net_name ${name}_out
      incr added
    }
    detailed_placement
    estimate_clock_parasitics $::env(CTS_RC_LAYER)
  }
  puts "$domain in shift: $added delay cells on the mux's scan input"
}
delete_clock [get_clocks flow_scan_probe]

# supplies of the delay cells
# The prewire stage makes the cells on the trunk nets dont_touch, and later global_connect
# calls pass them by, so run 16's first delay cell in front of the near root reached
# sign-off with its VDD and VSS pins on no net.
global_connect

# divided clock
# The divider's output runs from the flop through an inverter to the buffer that defines
# cfg_clk, so hold repair takes it for data and once put three delay cells, 250 ps, into
# the cfg_clk tree. Those nets are kept as they are.
set output_net [[$divider findITerm QN] getNet]
set clock_nets [list $output_net [[[$block findInst $::env(DIVIDER_BUFFER)] findITerm Y] getNet]]
foreach iterm [$output_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 1
  puts "kept as built: [$net getName]"
}

# timing from the built tree
# The SDC is read again so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_clock_parasitics $::env(CTS_RC_LAYER)
detailed_placement
estimate_clock_parasitics $::env(CTS_RC_LAYER)
report_clock_skew -setup
report_clock_skew -hold

# tree report, nominal at the slow corner
unset_timing_derate
set report [open $::env(BUILD)/reports/clock_tree.rpt w]
set domain_sinks(cfg_clk) $cfg_sinks
dict for {group sinks} $group_sinks {
  lappend domain_sinks([lindex [dict get $group_domain $group] 0]) {*}$sinks
  foreach pin $sinks {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lappend tap_arrivals([lindex [dict get $group_domain $group] 0]:[lindex [dict get $group_domain $group] 2]) $arrival
  }
}
foreach domain {core_clk mac_clk cfg_clk} {
  set arrivals {}
  foreach pin $domain_sinks($domain) {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      puts $report "$domain: no arrival at $pin"
    } else {
      lappend arrivals [list $pin $arrival]
    }
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set values [lmap entry $arrivals {lindex $entry 1}]
  puts $report [format "%s: %d sinks, %.1f to %.1f ps, median %.1f, first to 99th percentile %.1f to %.1f" \
    $domain [llength $values] [lindex $values 0] [lindex $values end] [percentile $values 0.5] \
    [percentile $values 0.01] [percentile $values 0.99]]
  foreach {label entry} [list median [lindex $arrivals [expr {[llength $arrivals] / 2}]] latest [lindex $arrivals end]] {
    set pin [lindex $entry 0]
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set path [clock_path $iterm]
    set stages [dict create "pins and mux" [lindex $path 0 1] trunk 0 distribution 0 gate 0 leaf 0]
    for {set i 1} {$i < [llength $path]} {incr i} {
      lassign [lindex $path [expr {$i - 1}]] previous before
      lassign [lindex $path $i] current after
      set owner [expr {[file dirname $previous] eq [file dirname $current] ? $current : $previous}]
      if {![dict exists $stages [stage_of $owner]]} {
        dict set stages [stage_of $owner] 0
      }
      dict set stages [stage_of $owner] [expr {[dict get $stages [stage_of $owner]] + $after - $before}]
    }
    puts $report "  $label sink $pin at [format %.1f [lindex $entry 1]] ps"
    dict for {stage value} $stages {
      puts $report [format "    %-13s %6.1f ps" $stage $value]
    }
    foreach step $path {
      puts $report [format "      %8.1f  %s" [lindex $step 1] [lindex $step 0]]
    }
  }
}
foreach key [lsort -dictionary [array names tap_arrivals]] {
  lassign [split $key :] domain tap
  set values $tap_arrivals($key)
  puts $report [format "%s %s: %.1f ps at the tap, %d sinks at %.1f to %.1f ps, spread %.1f ps" \
    $domain $tap [pin_arrival $tap/Y] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
close $report
source [file dirname [info script]]/scripts/shapes.tcl
write_clock_shapes $::env(BUILD)/reports/clock_tree.shapes
exec $::env(PYTHON_EXE) [file dirname [info script]]/scripts/layout_png.py $::env(BUILD)/reports/clock_tree.shapes \
  $::env(BUILD)/reports/clock_tree.png 1000
read_sdc $::env(FLOW_SDC)

if {[info exists ::env(TREE_ONLY)]} {
  save_stage
  source [file dirname [info script]]/scripts/hold_causes.tcl
  hold_causes $::env(BUILD)/reports/hold_causes_tree.rpt
  exit
}

# setup repair, then hold
allow_slvt
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) \
  -max_iterations $::env(CTS_REPAIR_ITERATIONS)
write_db [file rootname $::env(STAGE_OUT)]_setup.odb
source [file dirname [info script]]/scripts/hold.tcl
source [file dirname [info script]]/scripts/hold_causes.tcl
hold_causes $::env(BUILD)/reports/hold_causes.rpt
repair_hold

detailed_placement
check_placement -verbose
estimate_clock_parasitics $::env(CTS_RC_LAYER)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage
