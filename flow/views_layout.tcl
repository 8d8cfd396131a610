source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads
set views_dir $::env(EGR_VIEWS)
set generator "make views, flow/views_layout.tcl"

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# abstract with every routing layer below the supply straps obstructed over the outline
set raw $views_dir/work/abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set signal_layer_names {M1 M2 M3 M4 M5 M6 M7}

# supply shapes on M8 and M9 that no supply pin covers, such as the pads of the stacks between the straps
proc inside_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

set uncovered {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin_boxes {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set shapes {}
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [[$box getTechLayer] getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach {layer box} $shapes {
        if {$layer ni $power_layers} {
          continue
        }
        if {[dict exists $pin_boxes $layer] && [inside_any $box [dict get $pin_boxes $layer]]} {
          continue
        }
        # one shape a via stack, the box around the pads at its centre
        lassign $box x0 y0 x1 y1
        set centre [list [expr {$x0 + $x1}] [expr {$y0 + $y1}]]
        if {[dict exists $uncovered $layer $centre]} {
          lassign [dict get $uncovered $layer $centre] a0 b0 a1 b1
          set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
        dict set uncovered $layer $centre $box
      }
    }
  }
}
foreach layer $power_layers {
  set count [expr {[dict exists $uncovered $layer] ? [dict size [dict get $uncovered $layer]] : 0}]
  puts "supply shapes on $layer outside the supply pins: $count"
}

# obstructions: M1 to M7 whole, M8 and M9 only where no supply pin covers them, no implant layers
set text [read [set channel [open $raw]]]
close $channel
set head [string first "\n  OBS\n" $text]
set tail [string first "\n  END\n" $text $head]
if {$head < 0 || $tail < 0} {
  error "no obstruction section in $raw"
}
set obstructions {}
set layer ""
foreach line [split [string range $text $head+7 $tail] "\n"] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {$layer in $signal_layer_names && [string trim $line] ne ""} {
    dict lappend obstructions $layer $line
  }
}
foreach layer $signal_layer_names {
  if {![dict exists $obstructions $layer]} {
    error "the abstract has no obstruction on $layer"
  }
}
set lines [list "  OBS"]
foreach layer $signal_layer_names {
  lappend lines "    LAYER $layer ;" {*}[dict get $obstructions $layer]
}
foreach layer $power_layers {
  if {[dict exists $uncovered $layer]} {
    lappend lines "    LAYER $layer ;"
    foreach box [dict values [dict get $uncovered $layer]] {
      lappend lines "     RECT  [join [lmap value $box { format %g [um $value] }] { }] ;"
    }
  }
}
set body [string range $text 0 $head][join $lines "\n"][string range $text $tail end]

# the writer's own first line gives way to the generator's
regsub {^#[^\n]*\n} $body "# $generator\n" body
set channel [open $views_dir/egr.lef w]
puts -nonewline $channel $body
close $channel

# pin table, signal pins at the centre of their shape
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength [$bterm getBPins]] != 1 || [llength $boxes] != 1} {
    error "[$bterm getName] has other than one shape"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    error "[$bterm getName] is on no edge"
  }
  lappend rows [list $edge [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
    [format %.3f [um $x]] [format %.3f [um $y]]]
}
# west and east edges from north to south, north and south edges from west to east
proc pin_order {a b} {
  set edges {west east north south}
  set rank [expr {[lsearch $edges [lindex $a 0]] - [lsearch $edges [lindex $b 0]]}]
  if {$rank != 0} {
    return $rank
  }
  if {[lindex $a 0] in {west east}} {
    return [expr {[lindex $a 5] < [lindex $b 5] ? 1 : -1}]
  }
  expr {[lindex $a 4] < [lindex $b 4] ? -1 : 1}
}
set channel [open $views_dir/egr_pins.csv w]
puts $channel "# $generator"
puts $channel "edge,pin,direction,layer,x_um,y_um"
foreach row [lsort -command pin_order $rows] {
  puts $channel [join $row ,]
}
close $channel
puts "pin table: [llength $rows] signal pins"

