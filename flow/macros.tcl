source [file dirname [info script]]/scripts/open.tcl

set shape [l_shape core]
dict with shape {}
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set site_width 0.054
set row_height 0.270

proc macros_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {$names eq {}} {
    error "no instance of $master_name"
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$::block findInst $name]
  }
  return $found
}

# Macros go on the site grid in x and on multiples of 2.16 um in y, where rows (0.27 um)
# and the M4 tracks of the macro pins (0.048 um) meet.
proc up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc place {inst x y orientation} {
  set x [up $x $::site_width]
  set y [up $y 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-20s %-3s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $orientation [microns [$box xMin]] [microns [$box xMax]] \
    [microns [$box yMin]] [microns [$box yMax]]]
}

# The fakerams have every signal pin on their west edge, so MY faces the pins east.
set templates [macros_of fakeram_256x128]
set banks [macros_of fakeram_256x64]
set state_rfs [macros_of fakeregfile_128x64]
set template_width [microns [[[lindex $templates 0] getMaster] getWidth]]
set template_height [microns [[[lindex $templates 0] getMaster] getHeight]]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set rf_width [microns [[[lindex $state_rfs 0] getMaster] getWidth]]
set rf_height [microns [[[lindex $state_rfs 0] getMaster] getHeight]]

# templates side by side at the left end, pins east, reaching into the upper arm
set strip $::env(EGRESS_STRIP)
set template_y [expr {max($strip, $notch_y + 4 * $halo - $template_height)}]
set x $left
foreach template $templates {
  place $template $x $template_y MY
  set x [up [expr {$x + $template_width + $channel}] $site_width]
}
set templates_end $x

# descriptor banks in one row of four facing pairs, flush with the east edge
set facing_step [up [expr {$bank_width + $channel}] $site_width]
set pair_width [expr {$facing_step + $bank_width}]
set pair_gap [up [expr {2 * $halo}] $site_width]
set pair_step [up [expr {$pair_width + $pair_gap}] $site_width]
set row_width [expr {3 * $pair_step + $pair_width}]
set x [expr {floor(($width - $row_width) / $site_width) * $site_width}]
if {$x < $templates_end} {
  error [format "bank row needs %.1f um east of the templates, %.1f um are left" $row_width [expr {$width - $templates_end}]]
}
foreach {west east} $banks {
  place $west $x $strip MY
  place $east [expr {$x + $facing_step}] $strip R0
  set x [expr {$x + $pair_step}]
}

# state RFs at the inside corner, two stacked west of one channel and one east of it
set state_channel $::env(STATE_CHANNEL)
set east_x [up [expr {$notch_x - $::env(NOTCH_CLEARANCE) - $rf_width}] $site_width]
set west_x [up [expr {$east_x - $state_channel - $rf_width - $site_width}] $site_width]
set stack_height [expr {2 * $rf_height + 2 * $halo}]
set stack_y [expr {$notch_y + ($height - $notch_y - $stack_height) / 2.0}]
if {$stack_y < $notch_y + $halo} {
  error [format "upper arm of %.1f um is too low for two state RFs" [expr {$height - $notch_y}]]
}
place [lindex $state_rfs 0] $west_x [expr {$stack_y + $rf_height + 2 * $halo}] MY
place [lindex $state_rfs 1] $west_x $stack_y MY
place [lindex $state_rfs 2] $east_x [expr {$stack_y + ($stack_height - $rf_height) / 2.0}] R0

# rows and taps beside the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

save_stage
