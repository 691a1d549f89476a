# run by scripts/clock_report for one corner and one mode, inputs in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set rows [open $::env(CLOCK_ROWS) w]

proc fail {message} {
  puts $::rows "ERROR $message"
  close $::rows
  puts "ERROR $message"
  exit 1
}

foreach name {CLOCK_DATABASE CLOCK_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}

# flops of the chain list
set chain_flops {}
if {$::env(CLOCK_CHAINS) ne ""} {
  if {[catch {open $::env(CLOCK_CHAINS)} chain_file]} {
    fail "cannot read chain list $::env(CLOCK_CHAINS)"
  }
  set chain -1
  set line_number 0
  while {[gets $chain_file line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) \S+ (\d+) scan_in\[\d+\] scan_out\[\d+\]$} $line -> index length]} {
      if {$index != $chain + 1} {
        fail "chain list line $line_number: chain $index out of order"
      }
      set chain $index
      set declared($chain) $length
      set listed($chain) 0
      continue
    }
    if {$chain < 0 || [regexp {\s} $line]} {
      fail "chain list line $line_number not understood: $line"
    }
    if {[dict exists $chain_flops $line]} {
      fail "flop $line is on chains [dict get $chain_flops $line] and $chain"
    }
    dict set chain_flops $line $chain
    incr listed($chain)
  }
  close $chain_file
  if {$chain < 0} {
    fail "chain list $::env(CLOCK_CHAINS) holds no chain"
  }
  for {set index 0} {$index <= $chain} {incr index} {
    if {$listed($index) == 0 || $listed($index) != $declared($index)} {
      fail "chain $index declares $declared($index) flops and lists $listed($index)"
    }
  }
  set chain_count [expr {$chain + 1}]
}

if {[file exists $platform/liberty_suppressions.tcl]} {
  source $platform/liberty_suppressions.tcl
}

read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

# libraries of the corner, one threshold set for each cell suffix in use
# The macros have one view, which stands for every corner.
set thresholds {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    dict set thresholds ${suffix}VT 1
  }
}
set libraries {}
foreach vt [dict keys $thresholds] {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro [dict keys $macros] {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "no library $library"
  }
  read_liberty $library
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[[$inst getMaster] isBlock] || [regexp {_ASAP7_75t_(SL|L|R)$} $master]} {
    if {[get_lib_cells -quiet */$master] eq ""} {
      fail "no library cell for $master"
    }
  }
}

# constraints, with the clock-path slew limits kept aside
# The limits are caught on their way into STA, so that a limit set in a file that the SDC
# sources is seen too.
set clock_slew_limits {}
rename ::sta::set_max_transition ::sta::sdc_set_max_transition
proc ::sta::set_max_transition {args} {
  set clock_path [expr {"-clock_path" in $args || "-data_path" ni $args}]
  set values [lsearch -all -inline -not -glob $args -*]
  if {$clock_path && [llength $values] == 2} {
    lassign $values value objects
    foreach object $objects {
      if {[string match *_p_Clock $object]} {
        lappend ::clock_slew_limits [get_name $object] $value
      }
    }
  }
  uplevel 1 [list ::sta::sdc_set_max_transition {*}$args]
}
if {[info commands ::set_max_transition] ne ""} {
  rename ::set_max_transition {}
}
interp alias {} ::set_max_transition {} ::sta::set_max_transition
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  fail "read_sdc $::env(CLOCK_SDC): $message"
}
set_propagated_clock [all_clocks]

# With scan_en held at 1, OpenSTA takes the ICG's conditional fall arc from CLK to GCLK as
# decided and drops the unconditional rise arc, so no rising clock would reach a gated flop.
# scan_en reaches no clock pin but the ICG test enables, so it is left free here.
foreach port $::env(CLOCK_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}

# Skew and insertion are nominal figures of the corner, so the SDC's OCV derates are removed.
unset_timing_derate

# parasitics
if {$::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    fail "cannot read $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics spef
} else {
  source $platform/setRC.tcl
  if {$::env(CLOCK_RC_LAYER) ne ""} {
    source [file dirname [info script]]/../flow/scripts/trunk_rc.tcl
    estimate_clock_parasitics $::env(CLOCK_RC_LAYER)
  } else {
    estimate_parasitics -placement
  }
  set parasitics placement
}
sta::find_timing_cmd 1

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# latest arrival at a pin's rise (or fall) from the given clock, less the clock's edge time
proc latency {pin transition clock} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\s(\S+) ([\^v]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set edge_time [[sta::find_clock $name] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    set value [expr {[$path arrival] - $edge_time}]
    if {$found eq "" || $value > $found} {
      set found $value
    }
  }
  $paths finish
  return $found
}

# the flops that make a generated clock sit ahead of their master's tree
set divider_pins {}
set generated_source_pins {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      foreach pin [get_fanin -to $source -flat] {
        lappend generated_source_pins [list $pin [get_name $clock]]
      }
      foreach pin [get_fanin -to $source -startpoints_only -flat] {
        lappend divider_pins [get_full_name $pin]
      }
    }
  }
}

# arrival at every sink, by clock
# Negative-edge kit cells (DFFL, SDFL, DLL) take the falling transition; every other register
# and macro takes the rising one.
set expected [split $::env(CLOCK_EXPECTED) ,]
set failures 0
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach name $expected {
  if {$name ni $clock_names} {
    puts $rows "ERROR clock $name is not defined in $::env(CLOCK_SDC)"
    incr failures
  }
}
foreach name $clock_names {
  set chained [expr {[dict size $chain_flops] > 0 && $name in $expected}]
  set arrivals {}
  set dividers {}
  set unchained {}
  set reached {}
  set unclocked {}
  set missing 0
  set sinks [concat [all_registers -rise_clock $name -clock_pins] [all_registers -fall_clock $name -clock_pins]]
  foreach pin [lsort -unique $sinks] {
    set inst [get_cells -of_objects $pin]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    set transition [expr {[regexp {^(DFFL|SDFL|DLL)} $cell] ? "fall" : "rise"}]
    set value [latency $pin $transition $name]
    set on_chain [expr {$chained && [dict exists $chain_flops [get_full_name $inst]]}]
    if {$on_chain} {
      dict set reached [get_full_name $inst] 1
    }
    if {$value eq ""} {
      if {$on_chain} {
        lappend unclocked [get_full_name $inst]
      } else {
        incr missing
      }
      continue
    }
    if {$chained && !$on_chain} {
      lappend unchained [list [get_full_name $pin] $pin $value $cell]
    } elseif {[get_full_name $pin] in $divider_pins} {
      lappend dividers [list [get_full_name $pin] $value]
    } else {
      lappend arrivals [list [get_full_name $pin] $value]
    }
  }
  foreach entry $dividers {
    puts $rows "DIVIDER $name [lindex $entry 0] [ps [lindex $entry 1]]"
  }
  if {$missing > 0} {
    puts $rows "ERROR $missing sinks of $name have no propagated arrival"
    incr failures
  }

  # chain flops left unmeasured
  if {$chained} {
    if {[llength $unclocked] > 0} {
      puts $rows "ERROR chain flops without an arrival of $name: [llength $unclocked], the first [lindex $unclocked 0]"
      incr failures
    }
    set absent {}
    foreach flop [dict keys $chain_flops] {
      if {![dict exists $reached $flop]} {
        lappend absent $flop
      }
    }
    if {[llength $absent] > 0} {
      set in_database {}
      foreach inst [$block getInsts] {
        dict set in_database [string map {\\ {}} [$inst getName]] 1
      }
      set unknown {}
      set unreached {}
      foreach flop $absent {
        if {[dict exists $in_database $flop]} {
          lappend unreached $flop
        } else {
          lappend unknown $flop
        }
      }
      if {[llength $unknown] > 0} {
        puts $rows "ERROR chain flops not in the database: [llength $unknown], the first [lindex $unknown 0]"
        incr failures
      }
      if {[llength $unreached] > 0} {
        puts $rows "ERROR chain flops that are no register of $name: [llength $unreached], the first [lindex $unreached 0]"
        incr failures
      }
    }
    puts $rows "CHAINS $name $chain_count [llength $arrivals]"
    puts $rows "UNCHAINED $name [llength $unchained]"
  }

  if {[llength $arrivals] == 0} {
    if {$name in $expected} {
      puts $rows "ERROR clock $name reaches no register or macro"
      incr failures
    }
    continue
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] first_pin first
  lassign [lindex $arrivals end] last_pin last
  puts $rows "ARRIVAL $name [llength $arrivals] [ps $first] [ps $last] $parasitics $first_pin $last_pin"

  # sinks on no chain, the divider told apart by its output reaching a clock
  # The fanout is traced through disabled arcs too, because scan_mode holds the divider's
  # mux input off in shift mode.
  set offchain {}
  foreach entry [lsort -index 0 $unchained] {
    lassign $entry pin_name pin value cell
    set inst [get_cells -of_objects $pin]
    set kind other
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    foreach fanout [get_fanout -from $outputs -flat -trace_arcs all -pin_levels 10] {
      if {[get_property $fanout clocks] ne ""} {
        set kind divider
        break
      }
    }
    set scan [expr {[[sta::sta_to_db_inst $inst] findITerm SI] eq "NULL" ? "plain" : "scan"}]
    set row "OFFCHAIN $name $kind $pin_name [ps $value] $cell $scan"
    if {$kind eq "divider"} {
      set offchain [linsert $offchain 0 $row]
    } else {
      lappend offchain $row
    }
  }
  foreach row $offchain {
    puts $rows $row
  }
}

# slew at every pin of the clock network, where the SDC limits it
if {[llength $clock_slew_limits] == 0} {
  puts $rows "SLEW none"
} else {
  set pins $generated_source_pins
  foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
      puts $rows "ERROR clock net [$db_net getName] not found in STA"
      incr failures
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins [list $pin ""]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend pins [list [sta::find_pin [get_full_name $port]] ""]
    }
  }
  set checked 0
  foreach entry $pins {
    lassign $entry pin source_clock
    set names $source_clock
    if {$names eq ""} {
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
    }
    set limit ""
    foreach name $names {
      foreach {limited value} $clock_slew_limits {
        if {$limited eq $name && ($limit eq "" || $value < $limit)} {
          set limit $value
        }
      }
    }
    if {$limit eq ""} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {[info exists seen($pin_name)]} {
      continue
    }
    set seen($pin_name) 1
    incr checked
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts $rows "ERROR no slew at $pin_name"
      incr failures
      continue
    }
    if {![info exists worst] || $slew > [lindex $worst 1]} {
      set worst [list $pin_name $slew $limit]
    }
    if {$slew > $limit} {
      puts $rows [format "SLEWOVER %s %.1f %.1f" $pin_name $slew $limit]
    }
  }
  if {$checked == 0} {
    puts $rows "ERROR the SDC limits clock slew, but no clock pin carries a limit"
    incr failures
  } else {
    puts $rows [format "SLEW %d %s %.1f %.1f" $checked {*}$worst]
  }
}

puts $rows "END $failures"
close $rows
