source [file dirname [info script]]/scripts/open.tcl
source [file dirname [info script]]/scripts/wire_type.tcl
set_thread_count $::env(ROUTE_CORES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set reports $::env(BUILD)/reports

# the trunks and root nets, routed on their own
# The global router gives every clock net above the leaves one layer range, and with M6
# and M7 for all of them runs 11, 12 and 14 overflowed. These few nets are routed first, on
# M6 and M7, and their wires are then FIXED: later global routes count them against the
# capacity and pass them by, and the detailed router keeps them. Their cells may no longer
# move or change size.
set nets [upper_nets]
set names [lmap net $nets {$net getName}]
foreach net $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
puts "upper nets: [llength $nets]"
pin_access
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_UPPER_LAYERS)
set_nets_to_route $names
global_route -verbose
detailed_route -output_drc $reports/prewire_drc.rpt -droute_end_iter 20 -verbose 1

# wire by layer
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] was not routed"
  }
  set_wire_type $net FIXED
}
set lengths {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net $nets {
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        dict incr lengths [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
}
dict for {layer length} $lengths {
  puts [format "upper nets on %s: %.1f um" $layer [microns $length]]
}
save_stage

# Their parasitics stand in for the global route's estimate in the stages up to detailed
# routing, which take these nets as having no wire. Extraction drops the router's patches
# from the block in memory, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef -nets $names [file rootname $::env(STAGE_OUT)].spef
