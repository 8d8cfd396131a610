# design checks that stop a stage

proc check_constraints {report} {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -verbose > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    error "$count unconstrained endpoints, see $report"
  }
  if {[regexp -line {^Warning: There (?:is|are) \d+ (?:unclocked|multiple clocked|combinational loop)} $text line]} {
    error "constraint problem: $line, see $report"
  }
}

proc check_supplies {nets} {
  foreach net $nets {
    if {![check_power_grid -net $net]} {
      error "supply net $net is not in one piece"
    }
  }
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins on no net, first [lindex $loose 0]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is [$inst getOrient], only R0 and MY are allowed"
    }
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    if {$lx % $grid || $ly % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name olx oly oux ouy
      if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
  }
  if {[llength $boxes] != 11} {
    error "expected 11 macros, found [llength $boxes]"
  }
}
