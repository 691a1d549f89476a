# Rewrites a net's wire with every path of the given type (FIXED or ROUTED). The detailed
# router leaves a FIXED wire as it is, and incremental global routing passes by a net that
# has one, so the nets held to the upper layers are FIXED from their own route until the
# final views. The decoder's getRect has no Tcl binding, so patch rectangles are read from
# the raw stream, where each is opcode 14 and its three operands.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "[$net getName] has no wire"
  }
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }

  # decode
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set rect_index -1
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_END_DECODE {break} \
      $::odb::dbWireDecoder_PATH {lappend items [list PATH [$decoder getLayer]]} \
      $::odb::dbWireDecoder_JUNCTION {lappend items [list JUNCTION [$decoder getJunctionValue] [$decoder getLayer]]} \
      $::odb::dbWireDecoder_SHORT {lappend items [list SHORT [$decoder getJunctionValue] [$decoder getLayer]]} \
      $::odb::dbWireDecoder_VWIRE {lappend items [list VWIRE [$decoder getJunctionValue] [$decoder getLayer]]} \
      $::odb::dbWireDecoder_RULE {lappend items [list RULE [$decoder getRule]]} \
      $::odb::dbWireDecoder_POINT {lappend items [list POINT [$decoder getPoint] [$decoder getJunctionId]]} \
      $::odb::dbWireDecoder_POINT_EXT {lappend items [list POINT_EXT [$decoder getPoint_ext] [$decoder getJunctionId]]} \
      $::odb::dbWireDecoder_VIA {lappend items [list VIA [$decoder getVia] [$decoder getJunctionId]]} \
      $::odb::dbWireDecoder_TECH_VIA {lappend items [list TECH_VIA [$decoder getTechVia] [$decoder getJunctionId]]} \
      $::odb::dbWireDecoder_RECT {lappend items [list RECT [lindex $rects [incr rect_index]]]} \
      $::odb::dbWireDecoder_ITERM {lappend items [list ITERM [$decoder getITerm]]} \
      $::odb::dbWireDecoder_BTERM {lappend items [list BTERM [$decoder getBTerm]]} \
      default {error "unknown wire opcode $opcode on [$net getName]"}
  }
  if {$rect_index + 1 != [llength $rects]} {
    error "[$net getName]: [llength $rects] patches in the stream, [expr {$rect_index + 1}] decoded"
  }

  # encode again
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  for {set i 0} {$i < [llength $items]} {incr i} {
    set item [lindex $items $i]
    set kind [lindex $item 0]
    set rule {}
    if {$kind in {PATH JUNCTION SHORT VWIRE} && [lindex $items [expr {$i + 1}] 0] eq "RULE"} {
      set rule [list [lindex $items [incr i] 1]]
    }
    switch -- $kind {
      PATH {$encoder newPath [lindex $item 1] $type {*}$rule}
      JUNCTION {$encoder newPath [dict get $ids [lindex $item 1]] $type {*}$rule}
      SHORT {$encoder newPathShort [dict get $ids [lindex $item 1]] [lindex $item 2] $type {*}$rule}
      VWIRE {$encoder newPathVirtualWire [dict get $ids [lindex $item 1]] [lindex $item 2] $type {*}$rule}
      RULE {error "rule without a path on [$net getName]"}
      POINT {dict set ids [lindex $item 2] [$encoder addPoint {*}[lrange [lindex $item 1] 0 1]]}
      POINT_EXT {dict set ids [lindex $item 2] [$encoder addPoint {*}[lrange [lindex $item 1] 0 2]]}
      VIA {dict set ids [lindex $item 2] [$encoder addVia [lindex $item 1]]}
      TECH_VIA {dict set ids [lindex $item 2] [$encoder addTechVia [lindex $item 1]]}
      RECT {$encoder addRect {*}[lindex $item 1]}
      ITERM {$encoder addITerm [lindex $item 1]}
      BTERM {$encoder addBTerm [lindex $item 1]}
    }
  }
  $encoder end
  $net setWireType $type
}

# nets held to the upper layers: the trunks and the root buffers' nets
proc upper_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && [regexp $::env(CLOCK_UPPER_DRIVERS) [$driver getName]]} {
      lappend nets $net
    }
  }
  return $nets
}
