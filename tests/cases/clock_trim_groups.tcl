# Case of the clock trim rules (flow/scripts/clock_trim_rules.tcl), written for
# tests/clock_trim. The groups take their arrivals and cell delays from run 20's extraction
# at SS; the domains are shortened to 400 and 100 sinks with the same median and the late
# groups above the 99th percentile.

# core_clk: 396 sinks from 270 to 316 ps and four late ones; median about 293, 99th
# percentile 316
set core {}
for {set i 0} {$i < 396} {incr i} {
  lappend core [expr {270.0 + 46.0 * $i / 395}]
}
lappend core 324.7 326.9 330.6 333.0
# mac_clk: 99 sinks from 231 to 265 ps and one late one
set mac {}
for {set i 0} {$i < 99} {incr i} {
  lappend mac [expr {231.0 + 34.0 * $i / 98}]
}
lappend mac 269.1
set domains [dict create core_clk $core mac_clk $mac]

set pads [list \
  [dict create name late_a domain core_clk delay 37.0 sinks {a1 330.0 a2 331.9}] \
  [dict create name chain_b domain core_clk delay 25.7 sinks {b1 318.0 b2 319.0}] \
  [dict create name chain_c domain core_clk delay 21.0 sinks {b1 318.0 b2 319.0}] \
  [dict create name overshoot_d domain core_clk delay 60.0 sinks {d1 317.0 d2 317.5}] \
  [dict create name spread_e domain core_clk delay 10.0 sinks {e1 300.0 e2 320.0}] \
  [dict create name mac_f domain mac_clk delay 31.7 sinks {f1 269.1}] \
  [dict create name early_g domain mac_clk delay 20.0 sinks {g1 231.0 g2 233.0}] \
  [dict create name empty_h domain core_clk delay 20.0 sinks {}]]

# pads taken out at the 99th percentile: the late group, the larger cell of the chain and
# the late mac_clk group; not the group that a removal would leave further from the median
# (overshoot_d), not one with a sink below the percentile (spread_e), not an early one
set expected_late {chain_b late_a mac_f}

# near distributions: {mean median delay} and the cells to add
set near_cases {
  {236.0 248.6 19.7 1}
  {144.2 177.7 11.0 3}
  {250.0 248.6 20.0 0}
  {240.0 250.0 20.0 0}
  {260.0 248.6 20.0 0}
}
