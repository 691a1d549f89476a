proc write_shapes {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file_name w]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend outline [expr {[[$points get $i] getX] / double($dbu)}] [expr {[[$points get $i] getY] / double($dbu)}]
  }
  puts $out "outline $outline"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0 || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob [$term getName] {
      s_axis_* {set kind ingress}
      m_axis_* {set kind egress}
      default {set kind left}
    }
    set box [$term getBBox]
    puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  close $out
}
