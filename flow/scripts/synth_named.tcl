# Synthesis script: the flow's own, with flop names kept through its "opt -purge".
#
# The flow names every flop after the wire that it drives ("renames -wire", Yosys's
# "rename -wire") and then runs "opt -purge". In that pass opt_dff can find a new enable or
# reset for a flop and rebuild it as a new cell with an automatic name, which the sign-off
# comparison with the RTL cannot pair (the emit buffer's head[1] and head[2] after the
# third RTL change). Naming the cells again after that pass gives the rebuilt flops their
# wire's name; "rename -wire" renames only cells with automatic names.
#
# The flow's preamble imports Yosys's commands into Tcl, so "opt" is wrapped once that
# file has been sourced.
proc flow_after_source {command code result operation} {
  if {[string match *synth_preamble.tcl [lindex $command end]] && [info commands ::flow_opt] eq ""} {
    rename ::opt ::flow_opt
    proc ::opt {args} {
      ::flow_opt {*}$args
      if {$args eq "-purge"} {
        puts "synth_named: naming cells after opt -purge"
        renames -wire
      }
    }
  }
}
trace add execution source leave flow_after_source
source $::env(SCRIPTS_DIR)/synth.tcl
if {[info commands ::flow_opt] eq ""} {
  error "synth_named: the flow's preamble was not sourced, opt was not wrapped"
}
