proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# macros

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc name_index {inst} {
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "no index in the name of [$inst getName]"
  }
  return $index
}

proc compare_by_index {a b} {
  expr {[name_index $a] - [name_index $b]}
}

proc macro_width {inst} {
  um [[$inst getMaster] getWidth]
}

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 0.5) * $step}
}

# lower-left corner x, y of the outline after the turn, on the site and row grid
proc place_macro_at {inst x y orient} {
  global core_lx core_ly site_width row_height
  set x [snap $x $core_lx $site_width]
  set y [snap $y $core_ly $row_height]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# flush with the core edge, less than one row away where the height is off the row grid
# The macros' pins lie half a track off the M4 grid at some rows, and the router then finds no access to
# them, so a macro's row is moved inward until its pins sit on the M4 tracks, and an R0 macro (pins on its
# west edge) moves east by whole sites until its pin edge sits on the track offset.
proc on_track {value} {
  global macro_track_pitch
  set phase [expr {fmod($value + 1e-9, $macro_track_pitch)}]
  return [expr {$phase < 1e-6 || $macro_track_pitch - $phase < 1e-6}]
}

proc place_on_edge {inst x edge orient} {
  global core_ly core_uy core_lx row_height site_width macro_track_offset
  set height [um [[$inst getMaster] getHeight]]
  if {$edge eq "north"} {
    set row [expr {int(floor(($core_uy - $height - $core_ly) / $row_height))}]
    set step -1
  } else {
    set row 0
    set step 1
  }
  while {![on_track [expr {$core_ly + $row * $row_height}]]} {
    incr row $step
  }
  if {$orient eq "R0"} {
    set site [expr {int(round(($x - $core_lx) / $site_width))}]
    while {![on_track [expr {$core_lx + $site * $site_width - $macro_track_offset}]]} {
      incr site
    }
    set x [expr {$core_lx + $site * $site_width}]
  }
  place_macro_at $inst $x [expr {$core_ly + $row * $row_height}] $orient
}

# pin edges (x = 0 in R0) face each other across the pair's channel, whose box is returned
proc place_pair {left right x edge} {
  global pair_channel
  set width [macro_width $left]
  place_on_edge $left $x $edge MY
  place_on_edge $right [expr {$x + $width + $pair_channel}] $edge R0
  set west [$left getBBox]
  set east [$right getBBox]
  list [um [$west xMax]] [um [$west yMin]] [um [$east xMin]] [um [$east yMax]]
}

# placement regions

proc share_box {shares} {
  global core_lx core_ly core_ux core_uy
  lassign $shares x0 y0 x1 y1
  set width [expr {$core_ux - $core_lx}]
  set height [expr {$core_uy - $core_ly}]
  list [expr {$core_lx + $x0 * $width}] [expr {$core_ly + $y0 * $height}] \
    [expr {$core_lx + $x1 * $width}] [expr {$core_ly + $y1 * $height}]
}

proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
  if {$count == 0} {
    error "region $name holds no cells"
  }
}

proc remove_regions {keep} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    if {[$group getName] ni $keep} {
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {[$region getName] ni $keep} {
      odb::dbRegion_destroy $region
    }
  }
}

# pins

proc expand_ports {items} {
  set ports {}
  foreach item $items {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> name first last]} {
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$name\[$bit\]"
      }
    } else {
      lappend ports $item
    }
  }
  return $ports
}

proc nearest_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(([dbu $coordinate] - $first) / double($pitch))}]
  set index [expr {max(0, min([llength $tracks] - 1, $index))}]
  um [lindex $tracks $index]
}

proc place_edge_pins {edge segments layers} {
  global die_width die_height
  set count 0
  foreach segment $segments {
    set begin [lindex $segment 0]
    set end [lindex $segment 1]
    set ports [expand_ports [lrange $segment 2 end]]
    set spacing [expr {($end - $begin) / [llength $ports]}]
    set index 0
    foreach port $ports {
      set share [expr {$begin + ($index + 0.5) * $spacing}]
      incr index
      set layer [lindex $layers [expr {$count % [llength $layers]}]]
      switch $edge {
        west {
          set location [list 0 [nearest_track $layer [expr {$die_height * (1 - $share)}]]]
        }
        east {
          set location [list $die_width [nearest_track $layer [expr {$die_height * (1 - $share)}]]]
        }
        north {
          set location [list [nearest_track $layer [expr {$die_width * $share}]] $die_height]
        }
        south {
          set location [list [nearest_track $layer [expr {$die_width * $share}]] 0]
        }
      }
      if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
        error "pin order names $port, which the design lacks"
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      incr count
    }
  }
}

proc unplaced_ports {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend unplaced [$bterm getName]
    }
  }
  return $unplaced
}

# taps

# a tap serves the two wells of its row, and each well is shared with the row above or below,
# so a point is served when both pairs of rows have a tap within reach
proc check_tap_reach {reach} {
  set block [ord::get_db_block]
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set row_step [dbu $::row_height]
  set limit [dbu $reach]
  set sample [dbu 0.5]
  set misses 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    foreach neighbour [list [expr {$y - $row_step}] [expr {$y + $row_step}]] {
      set near {}
      foreach key [list $y $neighbour] {
        if {[dict exists $taps $key]} {
          lappend near {*}[dict get $taps $key]
        }
      }
      for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
        set best [expr {2 * $limit}]
        foreach tap $near {
          set best [expr {min($best, abs($tap - $x))}]
        }
        if {$best > $limit} {
          incr misses
        }
      }
    }
  }
  puts "tap reach: $misses row samples beyond [format %.1f $reach] um of a tap"
  if {$misses > 0} {
    error "rows without a tap within reach"
  }
}

# power grid

# A bump is a pad over the M9 straps, and its net is fed at points spaced along every strap of that net that
# runs under the pad. The points are also kept in bump_points(NET) as {x y} pairs.
proc write_bumps {file} {
  global bump_origin bump_pitch bump_pad bump_point_step core_lx core_ly core_ux core_uy bump_points
  set block [ord::get_db_block]
  set half [expr {$bump_pad / 2.0}]
  set out [open $file w]
  puts $out "# generated by the floorplan stage (write_bumps in flow/procs.tcl): feed points of the bumps"
  puts $out "\[power\]"
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          lappend straps [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
        }
      }
    }
    set points {}
    set bump_points($net_name) {}
    set bumps 0
    lassign $bump_origin($net_name) x0 y0
    set x0 [expr {$x0 + ceil(($core_lx - $x0) / $bump_pitch) * $bump_pitch}]
    set y0 [expr {$y0 + ceil(($core_ly - $y0) / $bump_pitch) * $bump_pitch}]
    for {set x $x0} {$x <= $core_ux} {set x [expr {$x + $bump_pitch}]} {
      for {set y $y0} {$y <= $core_uy} {set y [expr {$y + $bump_pitch}]} {
        set found 0
        foreach strap $straps {
          lassign $strap left bottom right top
          set middle [expr {($left + $right) / 2.0}]
          if {$middle < $x - $half || $middle > $x + $half} {
            continue
          }
          for {set point [expr {$y - $half + $bump_point_step / 2.0}]} {$point < $y + $half} {set point [expr {$point + $bump_point_step}]} {
            if {$point >= $bottom && $point <= $top} {
              lappend points [format {["M9", %.3f, %.3f]} $middle $point]
              lappend bump_points($net_name) [list $middle $point]
              incr found
            }
          }
        }
        if {$found == 0} {
          error "bump $net_name at $x $y has no M9 strap of its net under it"
        }
        incr bumps
      }
    }
    puts $out "sources.$net_name = \[[join $points {, }]\]"
    puts "bumps: $bumps on $net_name, fed at [llength $points] points"
  }
  close $out
}

# scan flip-flops

proc swap_scan_flops {map} {
  lassign $map pattern replacement
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp "^$pattern\$" $old_master]} {
      continue
    }
    set new_master [$db findMaster [regsub "^$pattern\$" $old_master $replacement]]
    if {$new_master eq "NULL"} {
      error "no scan twin of $old_master"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      set iterm [$scan findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$new_master has no pin $pin"
      }
      $iterm connect $net
    }
    incr swapped
  }
  puts "scan flops: $swapped swapped"
}

# utilization as the plan defines it: cells over the core less the macros, without taps
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc report_utilization {} {
  global core_lx core_ly core_ux core_uy target_utilization core_margin row_height
  set cells [cell_area]
  set macros [macro_area]
  set core [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set utilization [expr {100.0 * $cells / ($core - $macros)}]
  puts [format "utilization: %.2f %% (cells %.1f um2, core %.1f um2, macros %.1f um2)" $utilization $cells $core $macros]
  set free [expr {$cells / ($target_utilization / 100.0) + $macros}]
  set margin $core_margin
  set height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $free))) / 4}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  puts [format "utilization: %.1f %% needs a die of %.3f x %.3f um" $target_utilization [expr {2 * $height}] $height]
  return $utilization
}

# timing

# the worst path that starts and ends in one unit, with its cell count
proc report_loop {name pattern file} {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "no cells match $pattern"
  }
  report_checks -path_delay max -from $cells -to $cells -fields {fanout capacitance slew} -digits 1 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {Startpoint: (\S+).*Endpoint: (\S+).*?(-?[\d.]+)\s+slack} $text -> start end slack]} {
    error "no path in $file"
  }
  set stages [regexp -all -line {^\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [v^] } $text]
  puts "$name: slack $slack, $stages stages from $start to $end"
}

# clock tree

proc macro_clock_iterms {terms} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $terms} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# inputs of the tree's buffers that no clock gate lies ahead of, on nets driven by a buffer of at least the
# given strength: net, x, y and arrival
proc ungated_taps {port strength} {
  set taps {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set strong 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUFx(\d+)} [[[$iterm getInst] getMaster] getName]  -> drive]} {
        set strong [expr {$drive >= $strength}]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {$strong} {
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend taps [list $net $x $y [get_property [get_pins [$inst getName]/A] arrival_max_rise]]
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $taps
}

# the tap within reach, on a net that no other macro uses, whose arrival with the given delay added comes
# nearest the target
proc nearest_tap {taps x y reach delay target used} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach || $net in $used} {
      continue
    }
    set cost [expr {abs($arrival + $delay - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc macro_arrival {pins} {
  set arrival 0.0
  foreach iterm $pins {
    set arrival [expr {max($arrival, [get_property [iterm_pin $iterm] arrival_max_rise])}]
  }
  return $arrival
}

# the best tap within reach, or within twice and four times the reach where that misses the target by more
# than the tolerance
proc choose_tap {taps x y reach delay target used tolerance} {
  set best ""
  for {set range $reach} {$range <= 4 * $reach} {set range [expr {2 * $range}]} {
    set tap [nearest_tap $taps $x $y $range $delay $target $used]
    if {$tap ne ""} {
      set best $tap
      if {abs([lindex $tap 3] + $delay - $target) <= $tolerance} {
        break
      }
    }
  }
  return $best
}

# Each macro gets a buffer of its own beside its clock pins, fed from an ungated tree net whose arrival puts
# those pins the lead ahead of the registers' mean. The first choice takes 25 ps for the buffer and its wires,
# and the rounds that follow time them.
proc hang_macro_clocks {iterms port lead cell reach strength} {
  set block [ord::get_db_block]
  set target [expr {[mean_register_arrival $port] - $lead}]
  set taps [ungated_taps $port $strength]
  set groups [dict create]
  foreach iterm $iterms {
    dict lappend groups [[$iterm getInst] getName] $iterm
  }
  set hung [dict create]
  set used {}
  dict for {name pins} $groups {
    lassign [iterm_center [lindex $pins 0]] x y
    set tap [choose_tap $taps $x $y $reach 25.0 $target $used 10.0]
    if {$tap eq ""} {
      error "no ungated tree net within [expr {4 * $reach}] um of $name"
    }
    lappend used [lindex $tap 0]
    foreach iterm $pins {
      $iterm connect [lindex $tap 0]
    }
    set box [[[lindex $pins 0] getInst] getBBox]
    set side [expr {$x < [um [expr {([$box xMin] + [$box xMax]) / 2}]] ? -1.0 : 1.0}]
    set pin_names [lmap iterm $pins { get_full_name [iterm_pin $iterm] }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin_names -location [list [expr {$x + 2.0 * $side}] $y] \
      -buffer_name macro_clock -net_name macro_clock]
    dict set hung $name [list [$block findInst [get_full_name $buffer]] $pins]
  }
  tune_macro_clocks $hung $port $target $reach $strength -placement 4
}

# the macros' clock buffers, found from their clock pins: macro name -> {buffer pins}
proc macro_clock_buffers {terms} {
  set hung [dict create]
  set pins [dict create]
  foreach iterm [macro_clock_iterms $terms] {
    dict lappend pins [[$iterm getInst] getName] $iterm
  }
  dict for {name group} $pins {
    set driver ""
    foreach other [[[lindex $group 0] getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "the clock pins of $name have no buffer of their own"
    }
    dict set hung $name [list $driver $group]
  }
  return $hung
}

# Rounds time the macros' buffers and the taps afresh, and move a buffer's input to another tap where that
# comes nearer the target. Each macro keeps a tap net of its own.
proc tune_macro_clocks {hung port target reach strength estimate rounds} {
  set used {}
  dict for {name entry} $hung {
    lassign $entry buffer
    lappend used [[$buffer findITerm A] getNet]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $estimate
    set taps [ungated_taps $port $strength]
    dict for {name entry} $hung {
      lassign $entry buffer pins
      lassign [iterm_center [lindex $pins 0]] x y
      set input [$buffer findITerm A]
      set delay [expr {[macro_arrival $pins] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
      set others [lsearch -all -inline -not -exact $used [$input getNet]]
      set better [choose_tap $taps $x $y $reach $delay $target $others 10.0]
      if {$better ne "" && [lindex $better 0] ne [$input getNet]} {
        set used [concat $others [list [lindex $better 0]]]
        $input disconnect
        $input connect [lindex $better 0]
      }
    }
  }
  estimate_parasitics $estimate
  dict for {name entry} $hung {
    lassign $entry buffer pins
    set arrival [macro_arrival $pins]
    puts [format "macro clock: %s at %.1f ps, %+.1f ps from the target, from %s" $name $arrival \
      [expr {$arrival - $target}] [[[$buffer findITerm A] getNet] getName]]
  }
}

# inner nets of the tree, which drive only buffers and clock gates, get the wide rule
proc assign_tree_rule {rule_name} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $rule_name]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 0
        break
      }
    }
    if {$inner} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "clock rule $rule_name: $count nets"
}

# timing

proc report_corner_timing {corners} {
  foreach corner $corners {
    puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# buffer tree behind an input port: buffers, levels and the largest fanout of any of its nets
proc report_buffer_tree {port limit} {
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  set buffers 0
  set levels 0
  set widest 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level
    set levels [expr {max($levels, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "$port tree: $buffers buffers, $levels levels, at most $widest loads a net"
  if {$widest > $limit} {
    error "$port drives $widest loads on one net, more than $limit"
  }
}

# routing

proc count_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# total overflow in the global router's final congestion table, from the text that it printed
proc final_overflow {text} {
  set start [string last "Final congestion report" $text]
  if {$start < 0} {
    error "no final congestion table in the global router's output"
  }
  set table [string range $text $start end]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $table -> overflow]} {
    error "no final congestion table in the global router's output"
  }
  return $overflow
}

# signal nets named in a router violation report
proc violation_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set block [ord::get_db_block]
  set nets {}
  foreach {line names} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    foreach source $names {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $name $net
        }
      }
    }
  }
  return [dict values $nets]
}

# revision of the netlist in the database, told by the pause unit's cells
proc revision {} {
  global revision_pattern
  expr {[llength [get_cells -quiet $revision_pattern]] > 0 ? "pfc" : "base"}
}
