source [file dirname [info script]]/scripts/open.tcl
source [file dirname [info script]]/scripts/eco_route.tcl
source [file dirname [info script]]/scripts/clock_trim_rules.tcl
set_thread_count $::env(ROUTE_CORES)
set ::clock_tree_built 1
set reports $::env(BUILD)/reports

# Clock delay cells set again on the routed extraction
# The tree stage pads each group of registers to a target on its own placement estimate.
# Routed, some groups come out late: in run 20 the six groups of one core_clk tap, whose
# net was long enough to give their delay cells a 90 ps input slew, reached 325 to 333 ps
# at SS against a median of 295 ps, which took scan_clk's skew in shift to 83.4 ps at FF
# (limit 80) and its latest register to 349.3 ps at SS (limit 350). The 73 registers of the
# mac_clk near distribution, padded at its root on the estimate, came out 13 ps ahead of
# the domain's median at SS and 34 ps ahead at FF, where they were scan_clk's earliest.
# This stage reads the ECO's extraction at SS with that corner alone loaded and without
# derates, as the project's clock report measures, takes out the delay cell of each group
# that the rules in scripts/clock_trim_rules.tcl name late, adds delay cells in front of
# the near root while each brings its registers nearer the domain's median, and routes the
# touched nets again.
read_spef $::env(ECO_SPEF)
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
set_propagated_clock [all_clocks]
unset_timing_derate
set block [ord::get_db_block]
sta::find_timing_cmd 1

# latest arrival at a pin's rise from the clock, less the clock's edge time, in ps
proc latency {pin clock} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\s(\S+) ([\^v]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]} {
      continue
    }
    if {$name ne $clock} {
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

# arrivals at every register and macro clock pin of each domain, the divider flop left out
# as the clock report leaves it out
proc measure {} {
  set ::arrival {}
  set ::sink_domain {}
  set domains {}
  foreach clock $::env(CLOCK_TRIM_DOMAINS) {
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getInst] getName] eq $::env(DIVIDER_FLOP)} {
        continue
      }
      set value [latency $pin $clock]
      if {$value eq ""} {
        error "clock_trim: [get_full_name $pin] has no $clock arrival"
      }
      dict set ::arrival $iterm $value
      dict set ::sink_domain $iterm $clock
      dict lappend domains $clock $value
    }
  }
  return $domains
}

# sink pins below a clock cell, through buffers and gates
proc sinks_below {inst} {
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {[dict exists $::arrival $load]} {
        lappend sinks $load
      } elseif {[[$load getMTerm] getName] in {A CLK} && ![[[$load getInst] getMaster] isBlock]} {
        lappend sinks {*}[sinks_below [$load getInst]]
      }
    }
  }
  return $sinks
}

proc cell_delay {name clock} {
  return [expr {[latency [get_pins $name/Y] $clock] - [latency [get_pins $name/A] $clock]}]
}

proc report_domains {domains when} {
  dict for {clock values} $domains {
    set sorted [lsort -real $values]
    puts [format "clock_trim: %s %s, %d sinks, %.1f to %.1f ps, median %.1f, 99th percentile %.1f" \
      $clock $when [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
      [trim_percentile $sorted 0.5] [trim_percentile $sorted $::env(CLOCK_TRIM_PERCENTILE)]]
  }
}

set domains [measure]
report_domains $domains "before"

# late groups
set pads {}
foreach inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} {
    continue
  }
  set sinks {}
  foreach pin [sinks_below $inst] {
    dict set sinks [[$pin getInst] getName] [dict get $::arrival $pin]
  }
  if {[dict size $sinks] == 0} {
    continue
  }
  set clock [dict get $::sink_domain [lindex [sinks_below $inst] 0]]
  lappend pads [dict create name [$inst getName] domain $clock \
    delay [cell_delay [$inst getName] $clock] sinks $sinks]
}
set late [trim_late_pads $domains $pads $::env(CLOCK_TRIM_PERCENTILE)]
foreach pad $pads {
  if {[dict get $pad name] in $late} {
    set values [dict values [dict get $pad sinks]]
    puts [format "clock_trim: %s out, %s, %d sinks at %.1f to %.1f ps, cell %.1f ps" [dict get $pad name] \
      [dict get $pad domain] [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [dict get $pad delay]]
  }
}

# near distributions
set near_counts {}
foreach clock $::env(CLOCK_TRIM_DOMAINS) {
  set root [$block findInst clock_node_${clock}_near_r1]
  if {$root eq "NULL"} {
    continue
  }
  set values [lmap pin [sinks_below $root] {dict get $::arrival $pin}]
  set delays {}
  set input [$root findITerm A]
  while {1} {
    set driver [[$input getNet] getFirstDriverInst]
    if {$driver eq "NULL" || ![string match clock_pad_* [$driver getName]]} {
      break
    }
    lappend delays [cell_delay [$driver getName] $clock]
    set input [$driver findITerm A]
  }
  # with no delay cell in front yet, the tree stage's nominal delay of one
  set delay [expr {[llength $delays] ? [trim_mean $delays] : $::env(CLOCK_PAD_DELAY)}]
  set median [trim_percentile [dict get $domains $clock] 0.5]
  set count [trim_near_pads [trim_mean $values] $median $delay]
  puts [format "clock_trim: %s near, %d sinks at mean %.1f ps against a median of %.1f, cells of %.1f ps, %d added" \
    $clock [llength $values] [trim_mean $values] $median $delay $count]
  if {$count > 0} {
    dict set near_counts $clock $count
  }
}

if {[llength $late] == 0 && [dict size $near_counts] == 0} {
  puts "clock_trim: no change"
  save_stage
  file copy -force $::env(ECO_SPEF) [file rootname $::env(STAGE_OUT)].spef
  exit 0
}

eco_edit_begin
set nets {}
foreach name $late {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend nets [$input_net getName]
}
dict for {clock count} $near_counts {
  set root [$block findInst clock_node_${clock}_near_r1]
  for {set i 0} {$i < $count} {incr i} {
    set input [$root findITerm A]
    # beside the cell that drives the root, away from the root's prewired net
    set driver [[$input getNet] getFirstDriverInst]
    set box [[expr {$driver eq "NULL" ? $root : $driver}] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [$box yMin]]
    lappend nets [[$input getNet] getName]
    set name clock_trim_${clock}_near_$i
    # insert_buffer refuses the near root's input on the routed block (RSZ-3017), so the
    # cell and its net are made by odb
    set input_net [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)] $name]
    $cell setLocation [dbu $x] [dbu $y]
    $cell setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    # the prewired root is dont_touch, and is released for the edit alone
    set root_kept [$root isDoNotTouch]
    set net_kept [$input_net isDoNotTouch]
    $root setDoNotTouch 0
    $input_net setDoNotTouch 0
    [$cell findITerm A] connect $input_net
    [$cell findITerm Y] connect $output_net
    $input disconnect
    $input connect $output_net
    $root setDoNotTouch $root_kept
    $input_net setDoNotTouch $net_kept
    lappend nets [[$input getNet] getName]
  }
}
eco_edit_end clock_trim $nets
puts "clock_trim: [llength $late] delay cells out, [tcl::mathop::+ 0 {*}[dict values $near_counts]] in, [llength [lsort -unique $nets]] nets routed again"
# Routed alone, the touched tap nets of run 20 (a tap's net with its pads' loads, up to
# 15 pins over 80 um) left 18 markers, 15 of them shorts with signal wires beside them,
# after 20 passes; the ECO's whole route ended clean in runs 18 to 20.
eco_unwire_signal_nets clock_trim
eco_route_touched clock_trim

# saved ahead of the extraction, which drops the router's patches
save_stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(STAGE_OUT)].spef
write_spef $spef
read_spef $spef
sta::find_timing_cmd 1
report_domains [measure] "after"
