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
proc place_on_edge {inst x edge orient} {
  global core_ly core_uy row_height
  set height [um [[$inst getMaster] getHeight]]
  if {$edge eq "north"} {
    set y [expr {$core_ly + floor(($core_uy - $height - $core_ly) / $row_height) * $row_height}]
  } else {
    set y $core_ly
  }
  place_macro_at $inst $x $y $orient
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

proc write_bumps {file} {
  global bump_origin bump_pitch core_lx core_ly core_ux core_uy
  set block [ord::get_db_block]
  set out [open $file w]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          lappend straps $wire
        }
      }
    }
    set points {}
    lassign $bump_origin($net_name) x0 y0
    set x0 [expr {$x0 + ceil(($core_lx - $x0) / $bump_pitch) * $bump_pitch}]
    set y0 [expr {$y0 + ceil(($core_ly - $y0) / $bump_pitch) * $bump_pitch}]
    for {set x $x0} {$x <= $core_ux} {set x [expr {$x + $bump_pitch}]} {
      for {set y $y0} {$y <= $core_uy} {set y [expr {$y + $bump_pitch}]} {
        set found 0
        foreach wire $straps {
          if {[dbu $x] >= [$wire xMin] && [dbu $x] <= [$wire xMax] && [dbu $y] >= [$wire yMin] && [dbu $y] <= [$wire yMax]} {
            set found 1
          }
        }
        if {!$found} {
          error "bump $net_name at $x $y is on no M9 strap of its net"
        }
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    puts $out "$net_name = \[[join $points {, }]\]"
    puts "bumps: [llength $points] on $net_name"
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
