# usage: tclsh tests/clock_trim/test.tcl RULES CASE
# Runs the clock trim rules on the case and compares with its expected answers.
lassign $argv rules case
source $rules
source $case
set failures 0

proc check {name got expected} {
  if {$got eq $expected} {
    puts "PASS $name: $got"
  } else {
    puts "FAIL $name: $got, expected $expected"
    incr ::failures
  }
}

check late [trim_late_pads $domains $pads 0.99] [lsort $expected_late]
foreach near $near_cases {
  lassign $near mean median delay count
  check "near $mean $median $delay" [trim_near_pads $mean $median $delay] $count
}
check "unknown domain" [catch {trim_late_pads $domains [list [dict create name x domain cfg_clk delay 1 sinks {s 1}]] 0.99}] 1
check "no delay" [catch {trim_near_pads 1 2 0}] 1
check "no values" [catch {trim_percentile {} 0.5}] 1
exit [expr {$failures > 0}]
