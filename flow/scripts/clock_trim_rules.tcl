# Rules of the clock trim stage, kept apart from the database so that tests/clock_trim can
# run them on cases. Arrivals are in ps, nominal (no derate), at one corner.

# value at a fraction of a list of numbers, by rank
proc trim_percentile {values fraction} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    error "trim_percentile: no values"
  }
  set index [expr {min($count - 1, max(0, int(ceil($fraction * $count)) - 1))}]
  return [lindex $sorted $index]
}

proc trim_mean {values} {
  if {[llength $values] == 0} {
    error "trim_mean: no values"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay cells to take out of late groups.
# domains: dict domain -> list of the arrivals at every sink of the domain
# pads: list of dicts with keys name, domain, delay (the cell's own delay) and sinks (dict of
#   sink name -> arrival); the pads of one chain list the same sinks
# A pad is taken out where every sink behind it arrives after the domain's percentile and
# taking out its delay brings the mean of those sinks nearer the domain's median. Of the
# pads of one chain only the one with the largest delay is taken out, and no sink loses
# more than one pad.
proc trim_late_pads {domains pads fraction} {
  set chosen {}
  set trimmed {}
  set limits {}
  dict for {domain values} $domains {
    dict set limits $domain [list [trim_percentile $values $fraction] [trim_percentile $values 0.5]]
  }
  set ordered {}
  foreach pad $pads {
    lappend ordered [list [dict get $pad delay] [dict get $pad name] $pad]
  }
  set ordered [lmap entry [lsort -real -decreasing -index 0 [lsort -index 1 $ordered]] {lindex $entry 2}]
  foreach pad $ordered {
    set domain [dict get $pad domain]
    if {![dict exists $limits $domain]} {
      error "trim_late_pads: pad [dict get $pad name] is on unknown domain $domain"
    }
    set sinks [dict get $pad sinks]
    if {[dict size $sinks] == 0} {
      continue
    }
    lassign [dict get $limits $domain] limit median
    set arrivals [dict values $sinks]
    if {[tcl::mathfunc::min {*}$arrivals] <= $limit} {
      continue
    }
    set mean [trim_mean $arrivals]
    if {abs($mean - [dict get $pad delay] - $median) >= abs($mean - $median)} {
      continue
    }
    set shared 0
    foreach sink [dict keys $sinks] {
      if {[dict exists $trimmed $sink]} {
        set shared 1
        break
      }
    }
    if {$shared} {
      continue
    }
    foreach sink [dict keys $sinks] {
      dict set trimmed $sink 1
    }
    lappend chosen [dict get $pad name]
  }
  return [lsort $chosen]
}

# Delay cells to add in front of a near distribution's root: as many as each bring the
# mean arrival of its sinks nearer the domain's median, a cell taken at the given delay.
proc trim_near_pads {near_mean median delay} {
  if {$delay <= 0} {
    error "trim_near_pads: delay $delay is not positive"
  }
  set count 0
  while {abs($near_mean + ($count + 1) * $delay - $median) < abs($near_mean + $count * $delay - $median)} {
    incr count
  }
  return $count
}
