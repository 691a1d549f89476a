source [file dirname [info script]]/scripts/open.tcl
set_thread_count $::env(ROUTE_CORES)
set out [file dirname $::env(STAGE_OUT)]
file mkdir $out

# the upper nets as ordinary routed wires again
source [file dirname [info script]]/scripts/wire_type.tcl
foreach net [upper_nets] {
  set_wire_type $net ROUTED
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}

# fillers in a session of their own
# The stages after the ECO edit and route the block without fillers. In run 20's
# clock_trim session, placing them after the route had not ended after 90 minutes (in
# dbInst::create's name lookup), while removing and placing them again in a fresh session
# on the ECO's database took 2 s each.
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# views for sign-off and hand-off
# They are written ahead of extraction, because extract_parasitics drops the router's patches.
write_def $out/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $out/final.v
save_stage

# parasitics for the project's own clock checks; the kit has one set of extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef

# pictures of the layout and the clock tree
source [file dirname [info script]]/scripts/shapes.tcl
set reports $::env(BUILD)/reports
write_shapes $reports/final.shapes
write_clock_shapes $reports/clock.shapes
foreach picture {final clock} {
  exec $::env(PYTHON_EXE) [file dirname [info script]]/scripts/layout_png.py $reports/$picture.shapes \
    $reports/$picture.png 1000
}
