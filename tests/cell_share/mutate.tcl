# Writes a copy of a database that one figure of scripts/cell_share must reject.
# MUTATION is slvt, hold, utilization or synth; DATABASE and OUTPUT name the files.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

proc logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# a buffer of the given master between a pin and its net, named in turn as repair_timing
# (hold<N>), the global-route stage (hold_grt_<R>_<N>), the ECO (hold_mend_<R>_<N>) and the
# hold ECO (eco_hold_<N>) name their cells
proc insert_buffer {iterm master} {
  set net [$iterm getNet]
  set index [incr ::hold_count]
  set name [lindex [list hold$index hold_grt_0_$index hold_mend_0_$index eco_hold_$index] [expr {$index % 4}]]
  set buffer [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  return $buffer
}

set hold_count 1000
switch $::env(MUTATION) {
  slvt {
    # three in ten logic cells to their SLVT twins
    read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set swapped 0
    set index 0
    foreach inst [logic_cells] {
      if {[incr index] % 10 >= 3} {
        continue
      }
      set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "swapped $swapped of $index logic cells to SLVT"
  }
  hold {
    # 6 at macro pins (one a chain of two), 3 at cfg_clk register data pins, 4 at mac_clk
    # register data pins, and 4000 large ones at scan inputs, over the 10% budget
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*] {
      read_liberty $file
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_sdc $::env(SDC)
    set small [$db findMaster BUFx2_ASAP7_75t_L]
    set large [$db findMaster BUFx24_ASAP7_75t_L]
    set macro_pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"
              && [llength $macro_pins] < 5} {
            lappend macro_pins $iterm
          }
        }
      }
    }
    foreach iterm $macro_pins {
      insert_buffer $iterm $small
    }
    set chained [insert_buffer [lindex $macro_pins 0] $small]

    set placed 0
    foreach cell [all_registers -clock cfg_clk -cells] {
      set iterm [[sta::sta_to_db_inst $cell] findITerm D]
      if {[string match u_regs/* [get_full_name $cell]] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"
          && $placed < 3} {
        insert_buffer $iterm $small
        incr placed
      }
    }

    set divided {}
    foreach cell [all_registers -clock cfg_clk -cells] {
      dict set divided [get_full_name $cell] 1
    }
    set placed 0
    foreach cell [all_registers -clock mac_clk -cells] {
      if {$placed >= 4} {
        break
      }
      set iterm [[sta::sta_to_db_inst $cell] findITerm D]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set launched_on_cfg 0
      foreach start [get_fanin -to [get_pins -of_objects $cell -filter "name == D"] -startpoints_only -flat] {
        if {![$start is_top_level_port] && [dict exists $divided [get_full_name [get_cells -of_objects $start]]]} {
          set launched_on_cfg 1
        }
      }
      if {!$launched_on_cfg} {
        insert_buffer $iterm $small
        incr placed
      }
    }

    set placed 0
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm SI]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && $placed < 4000} {
        insert_buffer $iterm $large
        incr placed
      }
    }
    puts "inserted [expr {$hold_count - 1000}] hold buffers"
  }
  utilization {
    for {set i 0} {$i < 16000} {incr i} {
      odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] "extra$i"
    }
    puts "added 16000 unconnected BUFx24"
  }
  synth {
    for {set i 0} {$i < 1500} {incr i} {
      odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] "extra$i"
    }
    puts "added 1500 unconnected BUFx24 to the synthesized netlist"
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}
write_db $::env(OUTPUT)
