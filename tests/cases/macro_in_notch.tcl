# A placed database with one state RF moved into the notch, on which check_floorplan must fail.
# openroad -exit macro_in_notch.tcl with STAGE_IN and STAGE_OUT set
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set die [$block getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 40000}]
    break
  }
}
write_db $::env(STAGE_OUT)
