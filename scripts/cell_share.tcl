# run by scripts/cell_share, inputs in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set rows [open $::env(CELL_ROWS) w]

proc fail {message} {
  puts $::rows "ERROR $message"
  close $::rows
  puts "ERROR $message"
  exit 1
}

foreach name {CELL_DATABASE CELL_SYNTH CELL_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
if {[file exists $platform/liberty_suppressions.tcl]} {
  source $platform/liberty_suppressions.tcl
}

proc area {master} {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc polygon_area {polygon dbu} {
  set points [$polygon getPoints]
  set count [$points size]
  set sum 0.0
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set sum [expr {$sum + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [expr {abs($sum) / 2.0 / $dbu / $dbu}]
}

# Physical cells carry no logic: taps count towards utilization, fillers and decaps towards
# nothing.
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^TAPCELL} $name]} {
    return tap
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    return filler
  }
  return logic
}

# synthesized netlist
set synth_db [odb::dbDatabase_create]
if {[catch {odb::read_db $synth_db $::env(CELL_SYNTH)} message]} {
  fail "cannot read $::env(CELL_SYNTH): $message"
}
set synth_block [[$synth_db getChip] getBlock]
set synth_area 0.0
set synth_cells 0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[kind $master] in {logic macro}} {
    set synth_area [expr {$synth_area + [area $master]}]
    incr synth_cells
  } else {
    fail "synthesized netlist holds the physical cell [$inst getName]"
  }
}
if {$synth_cells == 0} {
  fail "synthesized netlist $::env(CELL_SYNTH) has no cells"
}

# design
read_db $::env(CELL_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_area [polygon_area [$block getCoreAreaPolygon] $dbu]
set die_area [polygon_area [$block getDieAreaPolygon] $dbu]
if {$core_area <= 0.0 || $die_area <= 0.0} {
  fail "the database has no core or die outline"
}

set prefix $::env(CELL_HOLD_PREFIX)
foreach kind {logic tap filler macro} {
  set count($kind) 0
  set total($kind) 0.0
}
set slvt 0
set hold_buffers {}
set stages {repair grt eco eco_hold}
foreach stage $stages {
  set stage_count($stage) 0
  set stage_area($stage) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind $master]
  incr count($kind)
  set total($kind) [expr {$total($kind) + [area $master]}]
  if {$kind ne "logic"} {
    continue
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  # the names that the flow's stages give the delay cells that they insert for hold:
  # repair_timing (hold<N>), global route (hold_grt_...), the ECO (hold_mend_...) and the
  # hold ECO after it (eco_hold_<N>)
  set name [$inst getName]
  if {[regexp "(^|/)${prefix}\\d+\$" $name]} {
    set stage repair
  } elseif {[regexp "(^|/)${prefix}_grt(_\\d+)+\$" $name]} {
    set stage grt
  } elseif {[regexp "(^|/)${prefix}_mend(_\\d+)+\$" $name]} {
    set stage eco
  } elseif {[regexp "(^|/)eco_${prefix}_\\d+\$" $name]} {
    set stage eco_hold
  } else {
    continue
  }
  lappend hold_buffers $inst
  incr stage_count($stage)
  set stage_area($stage) [expr {$stage_area($stage) + [area $master]}]
}
if {$count(logic) == 0} {
  fail "the database has no standard cells"
}

# SLVT share of logic cells
puts $rows [format "SLVT %d %d %.2f" $slvt $count(logic) [expr {100.0 * $slvt / $count(logic)}]]

# utilization
set placed_area [expr {$total(logic) + $total(tap) + $total(macro)}]
puts $rows [format "UTILIZATION %.1f %.1f %.1f %.1f %.1f %.2f %.2f" $total(logic) $total(tap) $total(macro) \
  $core_area $die_area [expr {100.0 * $placed_area / $core_area}] [expr {100.0 * $placed_area / $die_area}]]
# The flops of the synthesized netlist are swapped to scan flops after floorplan, so their
# increase in area counts towards the starting utilization, as it did for the outline.
set scan_increase 0.0
foreach inst [$synth_block getInsts] {
  set placed [$block findInst [$inst getName]]
  if {$placed eq "NULL"} {
    continue
  }
  if {[string match SDF* [[$placed getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    set scan_increase [expr {$scan_increase + [area [$placed getMaster]] - [area [$inst getMaster]]}]
  }
}
set start_area [expr {$synth_area + $scan_increase}]
puts $rows [format "START %d %.1f %.1f %.2f %.2f" $synth_cells $synth_area $scan_increase \
  [expr {100.0 * $start_area / $core_area}] [expr {100.0 * $start_area / $die_area}]]

# hold buffers, each chain classified by where it ends and where it starts
# A chain is followed through further hold buffers to the pins that it drives. It is counted
# against a macro where one of those pins is on a macro, against the shift chains where one is
# a scan input, and against the divided clock where a register at either end is on cfg_clk.
set classes {macro shift divided other}
foreach class $classes {
  set class_count($class) 0
  set class_area($class) 0.0
}
if {[llength $hold_buffers] > 0} {
  set vts {}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} {
      dict set vts ${suffix}VT 1
    }
  }
  foreach vt [dict keys $vts] {
    foreach library [list asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
      read_liberty $lib_dir/$library
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![info exists macro_read([$master getName])]} {
      read_liberty $lib_dir/[$master getName].lib
      set macro_read([$master getName]) 1
    }
  }
  if {[catch {read_sdc $::env(CELL_SDC)} message]} {
    fail "read_sdc $::env(CELL_SDC): $message"
  }
  if {[get_clocks -quiet cfg_clk] eq ""} {
    fail "$::env(CELL_SDC) defines no cfg_clk"
  }
  foreach cell [all_registers -clock cfg_clk -cells] {
    set divided([get_full_name $cell]) 1
  }

  foreach inst $hold_buffers {
    set is_hold([$inst getName]) 1
  }
  foreach inst $hold_buffers {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      fail "hold buffer [$inst getName] is not a connected buffer"
    }

    # downstream through the chain
    set loads {}
    set nets [list [$output getNet]]
    set visited {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[info exists is_hold([$load getName])]} {
          foreach next [$load getITerms] {
            if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
              lappend nets [$next getNet]
            }
          }
        } else {
          lappend loads $iterm
        }
      }
    }

    # upstream to the chain's first buffer
    set first $inst
    set first_input $input
    while {1} {
      set driver ""
      foreach iterm [[$first_input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![info exists is_hold([$driver getName])] || $driver eq $inst} {
        break
      }
      set first $driver
      foreach iterm [$first getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          set first_input $iterm
        }
      }
    }

    set class other
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set class macro
        break
      }
    }
    if {$class eq "other"} {
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set class shift
          break
        }
      }
    }
    if {$class eq "other"} {
      foreach iterm $loads {
        if {[info exists divided([string map {\\ {}} [[$iterm getInst] getName]])]} {
          set class divided
          break
        }
        set pin [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          fail "no STA pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
          foreach cell [get_cells -of_objects $end] {
            if {[info exists divided([get_full_name $cell])]} {
              set class divided
            }
          }
        }
      }
    }
    if {$class eq "other"} {
      set pin [sta::find_pin "[string map {\\ {}} [$first getName]]/[[$first_input getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "no STA pin for [$first getName]/[[$first_input getMTerm] getName]"
      }
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[$start is_top_level_port]} {
          continue
        }
        foreach cell [get_cells -of_objects $start] {
          if {[info exists divided([get_full_name $cell])]} {
            set class divided
          }
        }
      }
    }
    incr class_count($class)
    set class_area($class) [expr {$class_area($class) + [area [$inst getMaster]]}]
  }
}
foreach class $classes {
  puts $rows [format "HOLD %s %d %.3f" $class $class_count($class) $class_area($class)]
}
foreach stage $stages {
  puts $rows [format "STAGE %s %d %.3f" $stage $stage_count($stage) $stage_area($stage)]
}
puts $rows "END"
close $rows
