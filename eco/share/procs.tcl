# output net of a register, and whether it carries the complement
proc register_output {inst} {
  foreach {pin inverted} {QN 1 Q 0} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $inverted]
    }
  }
  error "[$inst getName] has no connected output"
}

# a new inverter of a net, put at a cell's place for the legalizer to move
proc add_inverter {net near} {
  global share_inverter
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $share_inverter]
  set index 0
  while {[$block findInst "share_inverter$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master "share_inverter$index"]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block "share_inverter${index}_output"]
  [$inst findITerm Y] connect $output
  return $output
}

proc is_iterm {object} {
  string match *dbITerm* $object
}

proc move_iterm {element net} {
  $element disconnect
  $element connect $net
}

# The flip-flop or scan output port that a net reaches through buffers and inverters that serve nothing
# else, or empty.
proc scan_path_target {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set ports [$net getBTerms]
    if {[llength $loads] + [llength $ports] != 1} {
      return ""
    }
    if {[llength $ports] == 1} {
      set name [[lindex $ports 0] getName]
      return [expr {[string match scan_out* $name] ? $name : ""}]
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The next step of a scan chain from a net: the flip-flop or scan output port that it reaches through buffers
# and inverters, and the first load on the way that serves the scan path alone, which may lie behind
# buffers that also drive logic. Empty if the net feeds no scan path.
proc scan_hop {net {depth 0}} {
  if {$depth > 16} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      return [list $iterm $inst]
    }
    if {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set output [[$inst findITerm Y] getNet]
      set target [scan_path_target $output]
      if {$target ne ""} {
        return [list $iterm $target]
      }
      set deeper [scan_hop $output [expr {$depth + 1}]]
      if {$deeper ne ""} {
        return $deeper
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm [$bterm getName]]
    }
  }
  return ""
}

# The net that feeds a chain's first flip-flop, and that flip-flop's scan input. A chain's head is reconnected
# there, next to the flip-flop, so the wire from the scan input port stays as it is.
proc chain_input {chain} {
  set first [lindex [trace_chain $chain] 0]
  set element [$first findITerm SI]
  return [list [$element getNet] $element]
}

# flip-flops of a chain in shift order
proc trace_chain {chain} {
  set flops {}
  set net [port_net "scan_in\[$chain\]"]
  for {set step 0} {$step < 100000} {incr step} {
    set hop [scan_hop $net]
    if {$hop eq ""} {
      error "scan chain $chain breaks after [llength $flops] flip-flops"
    }
    set target [lindex $hop 1]
    if {![string match *dbInst* $target]} {
      if {$target ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends on $target"
      }
      return $flops
    }
    lappend flops $target
    set net [lindex [register_output $target] 0]
  }
  error "scan chain $chain does not end"
}

proc scan_chain_lengths {} {
  global scan_chains
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [llength [trace_chain $chain]]
  }
  return $lengths
}

# Removes gates whose outputs no longer drive anything, and then the gates that fed only them. Returns the
# removed cells' names and the nets that lost a load.
proc sweep_dead_logic {names} {
  set block [ord::get_db_block]
  set removed {}
  set touched [dict create]
  set queue $names
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0
        || [load_count $net] > 0} {
      continue
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]]} {
      error "sweep: [$inst getName] drives nothing"
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [load_count [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend queue [$input getName]
        dict set touched [$input getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return [list $removed [dict keys $touched]]
}

# Moves runs of flip-flops between neighbouring chains until the core chains differ by one at most. Each
# boundary moves once, with three reconnections, at the chains' south ends, where a chain's scan output lies
# beside the next chain's scan input. Returns the nets that changed.
proc balance_scan_chains {count fabric} {
  global sync_first_stage_pattern
  set lengths {}
  for {set chain 0} {$chain < $fabric} {incr chain} {
    lappend lengths [llength [trace_chain $chain]]
  }
  set total [tcl::mathop::+ {*}$lengths]
  set short [expr {$total / $fabric}]
  set long_chains [expr {$total % $fabric}]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} {
    return {}
  }

  # the chains that hold one more, chosen for the fewest flip-flops moved
  set best ""
  set indices {}
  for {set chain 0} {$chain < $fabric} {incr chain} {
    lappend indices $chain
  }
  foreach choice [combinations $indices $long_chains] {
    set flows {}
    set carried 0
    set cost 0
    for {set chain 0} {$chain < $fabric - 1} {incr chain} {
      set target [expr {$short + ($chain in $choice)}]
      incr carried [expr {[lindex $lengths $chain] - $target}]
      lappend flows $carried
      incr cost [expr {abs($carried)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $flows
      set best_cost $cost
    }
  }
  puts "scan balance: [join $best { }] flip-flops across the boundaries, $best_cost in all"

  set touched {}
  for {set chain 0} {$chain < $fabric - 1} {incr chain} {
    set flow [lindex $best $chain]
    if {$flow == 0} {
      continue
    }
    set west [trace_chain $chain]
    set east [trace_chain [expr {$chain + 1}]]
    lassign [chain_input [expr {$chain + 1}]] input_net input_element
    if {$flow > 0} {
      set before [lindex $west end-$flow]
      set first [lindex $west end-[expr {$flow - 1}]]
      set last [lindex $west end]
      set before_net [lindex [register_output $before] 0]
      set last_net [lindex [register_output $last] 0]
      set to_first [lindex [scan_hop $before_net] 0]
      set to_output [lindex [scan_hop $last_net] 0]
      move_iterm $to_first $input_net
      move_iterm $to_output $before_net
      move_iterm $input_element $last_net
      set new_end $before
      lappend touched [$input_net getName] [$before_net getName] [$last_net getName]
    } else {
      set moved [expr {-$flow}]
      set last [lindex $west end]
      set run_end [lindex $east [expr {$moved - 1}]]
      set last_net [lindex [register_output $last] 0]
      set run_net [lindex [register_output $run_end] 0]
      set to_output [lindex [scan_hop $last_net] 0]
      set to_next [lindex [scan_hop $run_net] 0]
      move_iterm $to_output $run_net
      move_iterm $input_element $last_net
      move_iterm $to_next $input_net
      set new_end $run_end
      lappend touched [$input_net getName] [$last_net getName] [$run_net getName]
    }
    if {[string match $sync_first_stage_pattern [$new_end getName]]} {
      error "scan chain $chain would end on [$new_end getName]"
    }
  }
  return $touched
}

# every choice of k items of a list
proc combinations {items k} {
  if {$k == 0} {
    return [list {}]
  }
  if {[llength $items] < $k} {
    return {}
  }
  set rest [lrange $items 1 end]
  set result {}
  foreach tail [combinations $rest [expr {$k - 1}]] {
    lappend result [concat [list [lindex $items 0]] $tail]
  }
  return [concat $result [combinations $rest $k]]
}
# A buffer or inverter whose output net has a slew over the limit takes a faster flavour of its cell, which
# keeps the footprint, and then the next stronger cell of its kind where that fits where the cell stands,
# until the slew is met. Slews come from the timer. Returns 1 if the cell changed.
proc upsize_driver {inst limit} {
  set db [ord::get_db]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set changed 0
  while {[tree_net_slew [$output getNet]] > $limit} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size suffix flavor]} {
      break
    }
    set stronger ""
    set faster [dict get {R L L SL SL {}} $flavor]
    if {$faster ne "" && [$db findMaster ${kind}x${size}${suffix}_ASAP7_75t_$faster] ne "NULL"} {
      set stronger ${kind}x${size}${suffix}_ASAP7_75t_$faster
    } else {
      foreach candidate [$db getLibs] {
        foreach cell [$candidate getMasters] {
          if {[regexp "^${kind}x(\\d+)f?_ASAP7_75t_${flavor}\$" [$cell getName] -> other] && $other > $size
              && ($stronger eq "" || $other < $stronger_size) && [fits_in_place $inst $cell]} {
            set stronger [$cell getName]
            set stronger_size $other
          }
        }
      }
    }
    if {$stronger eq ""} {
      break
    }
    $inst swapMaster [$db findMaster $stronger]
    puts "upsized [$inst getName] from $master to $stronger"
    set changed 1
  }
  return $changed
}

# whether a cell of another master, at this cell's place, stays in the core and clear of every other cell
proc fits_in_place {inst master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [$inst getLocation] x y
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  if {$x < [$core xMin] || $right > [$core xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $right && [$box xMax] > $x && [$box yMin] < $top && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

# Buffers and inverters in the tree behind a port, as above; case analysis on the port must be off.
# Returns the number of cells changed.
proc upsize_tree_drivers {port limit} {
  set block [ord::get_db_block]
  set changed 0
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend queue [$output getNet]
      incr changed [upsize_driver $inst $limit]
    }
  }
  return $changed
}

# Every other buffer or inverter that drives a net with a slew over the limit, as above: long nets to the
# macros' pins that the route left over the limit. Returns the number of cells changed.
proc upsize_slow_drivers {limit} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr changed [upsize_driver $inst $limit]
    }
  }
  return $changed
}

# largest slew at the pins of a net
proc tree_net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}


# Every start cell back to its own place, and a start cell that the repair gave another master back to its
# own master where the new one does not fit there: it must stay inside the core and clear of every other
# start cell. Returns the names of the start cells that keep a new master.
proc restore_start_cells {masters places} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set resized {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    lassign [dict get $places $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr moved
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  puts "eco repair: $moved start cells put back in their places"
  set kept {}
  foreach inst $resized {
    set box [$inst getBBox]
    set fits [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
    if {$fits} {
      foreach other [$block getInsts] {
        if {$other eq $inst || ![dict exists $places [$other getName]]} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          set fits 0
          break
        }
      }
    }
    if {$fits} {
      lappend kept [$inst getName]
    } else {
      set old [$db findMaster [dict get $masters [$inst getName]]]
      $inst swapMaster $old
      puts "eco repair: [$inst getName] back to [$old getName], the larger cell does not fit in place"
    }
  }
  return $kept
}
