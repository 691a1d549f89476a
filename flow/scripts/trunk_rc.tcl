# Placement parasitics. estimate_parasitics takes one wire RC for every clock net, that of
# the clock layer, so each net under the clock_trunk rule that a trunk repeater, a root
# buffer or a branch driver drives is estimated again on the layers where it will route
# (horizontal, then vertical), at the rule's width where the rule covers the layer, with
# the layers' own capacitance per micron. The clock RC is then set back for the other nets.
proc estimate_clock_parasitics {clock_layer} {
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    return 0
  }
  set count 0
  set kinds [list $::env(CLOCK_UPPER_DRIVERS) $::env(CLOCK_UPPER_RC_LAYERS) \
    {^clock_node_.*_b[0-9]+$} $::env(CLOCK_TRUNK_RC_LAYERS)]
  foreach {pattern layers} $kinds {
    set resistance {}
    set capacitance {}
    foreach name $layers {
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      set width_ratio 1.0
      if {$layer_rule ne "NULL"} {
        set width_ratio [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
      }
      set scene [sta::find_scene [lindex [sta::scenes] 0]]
      lappend resistance [expr {[est::layer_resistance $layer $scene] * 1e-9 / $width_ratio}]
      lappend capacitance [expr {[est::layer_capacitance $layer $scene] * 1e9}]
    }
    set_wire_rc -clock -h_resistance [lindex $resistance 0] -v_resistance [lindex $resistance 1] \
      -h_capacitance [lindex $capacitance 0] -v_capacitance [lindex $capacitance 1]
    foreach net [$block getNets] {
      set net_rule [$net getNonDefaultRule]
      if {$net_rule eq "NULL" || [$net_rule getName] ne "clock_trunk"} {
        continue
      }
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL" || ![regexp $pattern [$driver getName]]} {
        continue
      }
      # A net that enters a module keeps the first estimate without a warning.
      foreach iterm [$net getITerms] {
        if {[string first / [[$iterm getInst] getName]] >= 0} {
          error "[$net getName] enters a module and cannot be estimated on its own"
        }
      }
      est::estimate_parasitic_net [sta::find_net [$net getName]]
      incr count
    }
  }
  set_wire_rc -clock -layer $clock_layer
  sta::delays_invalid
  return $count
}
