# nearest point in microns that a clock cell may take: inside the core's L, off the macros
proc legal_point {x y} {
  set core $::core_shape
  set margin 2.0
  for {set pass 0} {$pass < 4} {incr pass} {
    set x [expr {min(max($x, [dict get $core left] + $margin), [dict get $core width] - $margin)}]
    set y [expr {min(max($y, [dict get $core bottom] + $margin), [dict get $core height] - $margin)}]
    if {$x > [dict get $core notch_x] - $margin && $y > [dict get $core notch_y] - $margin} {
      if {$x - [dict get $core notch_x] < $y - [dict get $core notch_y]} {
        set x [expr {[dict get $core notch_x] - $margin}]
      } else {
        set y [expr {[dict get $core notch_y] - $margin}]
      }
    }
    set moved 0
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $margin}]
      set y0 [expr {$y0 - $margin}]
      set x1 [expr {$x1 + $margin}]
      set y1 [expr {$y1 + $margin}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# whether a point lies outside the core's L, in the notch
proc in_notch {x y} {
  return [expr {$x > [dict get $::core_shape notch_x] && $y > [dict get $::core_shape notch_y]}]
}

# whether a box in microns overlaps a macro
proc box_on_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 1
    }
  }
  return 0
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# a cell centred on a point in microns, its input on a net; returns the output net
proc clock_cell {name master_name x y input_net {input A} {output Y}} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [legal_point $x $y] x y
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $input] connect $input_net
  if {$output eq ""} {
    return $inst
  }
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  return $net
}

# the buffer that a scan mux drives
proc trunk_driver {mux} {
  foreach iterm [[[[$::block findInst $mux/u_mux] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver after $mux"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# taps, branch drivers and root buffers over a domain's entries {key x y}
# Entries are split into compact parts of at most CLOCK_TAP_FANOUT, each with a tap at its
# centre; taps into parts of CLOCK_BRANCH_FANOUT, each with a branch driver at its centre;
# and branch drivers into parts of the domain's root fanout, each with a root buffer at the
# distribution point. Returns the tap net of each entry key.
proc build_distribution {domain entries root_point input_net root_fanout} {
  set taps {}
  set index 0
  foreach part [split_points $entries $::env(CLOCK_TAP_FANOUT) $::env(CLOCK_TAP_SPAN) 0] {
    lassign [legal_point [mean [lmap point $part {lindex $point 1}]] [mean [lmap point $part {lindex $point 2}]]] x y
    lappend taps [list [incr index] $x $y [lmap point $part {lindex $point 0}]]
  }
  set branches [split_points $taps $::env(CLOCK_BRANCH_FANOUT) $::env(CLOCK_BRANCH_SPAN) 0]
  set branch_points {}
  set index 0
  foreach part $branches {
    lassign [legal_point [mean [lmap tap $part {lindex $tap 1}]] [mean [lmap tap $part {lindex $tap 2}]]] x y
    lappend branch_points [list [list [incr index] $part] $x $y]
  }
  set tap_of {}
  set root_index 0
  foreach root_part [split_points $branch_points $root_fanout] {
    set root_net [clock_cell clock_node_${domain}_r[incr root_index] $::env(CLOCK_ROOT_BUFFER) {*}$root_point $input_net]
    lappend ::upper_nets [$root_net getName]
    foreach branch $root_part {
      lassign $branch key x y
      lassign $key branch_index part
      set branch_net [clock_cell clock_node_${domain}_b$branch_index $::env(CLOCK_BRANCH_BUFFER) $x $y $root_net]
      lappend ::distribution_nets [$branch_net getName]
      foreach tap $part {
        lassign $tap tap_index x y keys
        set name clock_tap_${domain}_$tap_index
        set tap_net [clock_cell $name $::env(CLOCK_TAP_BUFFER) $x $y $branch_net]
        lappend ::distribution_nets [$tap_net getName]
        foreach key $keys {
          dict set tap_of $key [list $tap_net $name]
        }
      }
    }
  }
  puts [format "%s: %d taps, %d branch drivers, %d root buffers at %.1f %.1f" $domain [llength $taps] \
    [llength $branch_points] $root_index {*}$root_point]
  return $tap_of
}

# latest arrival of a clock at a pin, less the clock's edge
proc pin_arrival {pin_name {transition rise}} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  sta::find_timing_cmd 0
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\s(\S+) ([\^v]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]} {
      continue
    }
    set edge_time [[sta::find_clock $name] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    set value [expr {([$path arrival] - $edge_time) * 1e12}]
    if {$found eq "" || $value > $found} {
      set found $value
    }
  }
  $paths finish
  return $found
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$values]] / max([llength $values], 1)}]
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# points {key x y} split in halves across their longer spread until no part holds more
# than limit, nor spans more than span um in width and height together
# A part with a span limit is also split while its centre lies on a macro. In run 12 two
# groups had registers on both sides of a template bank, their clones went to the bank's
# edge 24 um from some registers, and those registers had 64 and 88 ps of clock slew at TT.
# The same holds for a centre in the notch: in run 13 a gate clone with three registers on
# both sides of the notch's corner drove its net round the corner, and one register had
# 62.5 ps of clock slew at TT (limit 60).
# A group is also split while its registers' box overlaps a macro: in run 15 a clone with
# its centre beside a state register file drove one register on the far side of it, and
# that register had 71.4 ps of clock slew at TT.
proc split_points {points limit {span 1e9} {clear_of_macros 1}} {
  if {[llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set clear [expr {$span >= 1e9 || !$clear_of_macros || !([on_macro [mean $xs] [mean $ys]]
    || [in_notch [mean $xs] [mean $ys]] || [box_on_macro $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]])}]
  if {[llength $points] <= $limit && $width + $height <= $span && $clear} {
    return [list $points]
  }
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_points [lrange $points 0 [expr {$half - 1}]] $limit $span $clear_of_macros] \
    [split_points [lrange $points $half end] $limit $span $clear_of_macros]]
}

proc split_sinks {iterms limit {span 1e9}} {
  set points [lmap iterm $iterms {list $iterm {*}[location [$iterm getInst]]}]
  return [lmap part [split_points $points $limit $span] {lmap point $part {lindex $point 0}}]
}

proc sinks_centre {iterms} {
  set points [lmap iterm $iterms {location [$iterm getInst]}]
  return [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
}

# groups of a gate's registers, each behind a clone of the gate at the group's centre on
# the clock net given for it, the first group on the gate itself; returns
# {group entry_pin x y sinks} for each
proc clone_gate {gate groups input_nets name} {
  set output [[$gate findITerm GCLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set entries {}
  set index 0
  foreach sinks $groups input_net $input_nets {
    lassign [sinks_centre $sinks] x y
    set group ${name}_$index
    if {$index == 0} {
      set clone $gate
      [$gate findITerm CLK] disconnect
      [$gate findITerm GCLK] disconnect
      lassign [legal_point $x $y] x y
      $gate setLocation [dbu $x] [dbu $y]
      [$gate findITerm CLK] connect $input_net
    } else {
      set clone [clock_cell $group $::env(CLOCK_GATE_CELL) $x $y $input_net CLK ""]
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test_enable
    }
    set net [odb::dbNet_create $::block ${group}_out]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    lappend entries [list $group [$clone getName]/CLK $x $y [lmap iterm $sinks {iterm_name $iterm}]]
    incr index
  }
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
  return $entries
}

# groups of ungated registers, each behind a first stage at its centre
proc first_stages {groups input_nets name} {
  set entries {}
  set index 0
  foreach sinks $groups input_net $input_nets {
    lassign [sinks_centre $sinks] x y
    set group ${name}_$index
    set net [clock_cell $group $::env(CLOCK_FIRST_STAGE) $x $y $input_net]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    lappend entries [list $group $group/A $x $y [lmap iterm $sinks {iterm_name $iterm}]]
    incr index
  }
  return $entries
}

# mean arrival of each group's sinks, in ps
proc group_arrivals {groups} {
  set result {}
  foreach group $groups {
    set values {}
    foreach pin [dict get $::group_sinks $group] {
      set value [pin_arrival $pin]
      if {$value ne ""} {
        lappend values $value
      }
    }
    dict set result $group [mean $values]
  }
  return $result
}

# delay cells in front of a group's entry pin
proc pad_group {group count} {
  lassign [dict get $::group_entry $group] pin x y
  for {set i 0} {$i < $count} {incr i} {
    set iterm [[$::block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set name clock_pad_[incr ::pad_count]
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [[$iterm getNet] getName] -load_pins [get_pins $pin] \
      -location [legal_point $x $y] -buffer_name $name -net_name ${name}_out
    set pin [[[$iterm getNet] getFirstDriverInst] getName]/A
  }
  dict set ::group_entry $group [list $pin $x $y]
}

# the clock path of a sink, from the port, as {pin arrival} pairs, pins without a clock
# arrival left out
proc clock_path {iterm} {
  set pins {}
  while {1} {
    lappend pins [list [iterm_name $iterm] [pin_arrival [iterm_name $iterm]]]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend pins [list [iterm_name $driver] [pin_arrival [iterm_name $driver]]]
    set next ""
    foreach name {CLK A A1} {
      set input [$inst findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set iterm $next
  }
  return [lreverse [lsearch -all -inline -not -index 1 $pins {}]]
}

# the stage of a clock path pin, by the name of its cell
proc stage_of {pin} {
  switch -regexp -- $pin {
    {_trunk[0-9_]*/} {return trunk}
    {_port_buffer|clk_mux/} {return "pins and mux"}
    {^u_cfg_divider/} {return divider}
    {^clock_node_|^clock_tap_} {return distribution}
    {/u_icg|^clock_gate_|^clock_first_|(^|/)clock_pad_|^clock_macro_buffer_|^clock_divider_buffer} {return gate}
    default {return leaf}
  }
}
