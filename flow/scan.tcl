proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the RTL drives scan_out low through a tie and buffers, which go once nothing else reads them
proc remove_constant_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [load_count $net] == 0} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      error "scan output driven by [$inst getName], which is no tie or buffer"
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# a chain never ends on a synchronizer's first stage, nor on a flop that already drives a port
proc good_chain_end {inst} {
  global sync_first_stage_pattern
  if {[string match $sync_first_stage_pattern [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}

proc fix_chain_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[good_chain_end [lindex $flops $index]]} {
      set end [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $end]]
    }
  }
  error "no flop can end a scan chain"
}

# up the west half of a strip and down its east half, so that both ends lie at the south edge
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [band_order [lrange $by_x 0 [expr {$half - 1}]] increasing]
  set down [band_order [lrange $by_x $half end] decreasing]
  lmap entry [concat $up $down] { lindex $entry 0 }
}

# Within a half strip the chain runs across each band of rows and back across the next. Taken by height
# alone, its hops zigzag over the strip's whole width and cross any line through the strip on about every
# second hop. On the pfc placement the bands cut the scan wiring from 28,000 to 23,600 um and the hops
# across the central channel from 81 to 42.
proc band_order {entries direction} {
  global scan_band_height
  set band [dbu $scan_band_height]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $entry $row [expr {$row % 2 ? -$x : $x}]]
  }
  # lsort is stable, so the second sort keeps each band's order along x
  set ordered [lsort -integer -$direction -index 1 [lsort -integer -index 2 $keyed]]
  lmap item $ordered { lindex $item 0 }
}

proc connect_chain {index flops} {
  set net [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    remove_constant_driver $tied
  }
  $bterm connect $net
}

# core clock chains are strips of equal count from west to east, and the fabric clock has its own chain
proc stitch_scan_chains {} {
  global scan_chains fabric_chain
  set core {}
  set fabric {}
  foreach inst [scan_flops] {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    switch $clock {
      clk {
        lappend core $inst
      }
      hclk {
        lappend fabric $inst
      }
      default {
        error "scan flop [$inst getName] is clocked from '$clock'"
      }
    }
  }
  set core [lmap entry [lsort -integer -index 1 [lmap inst $core { list $inst {*}[$inst getLocation] }]] { lindex $entry 0 }]

  set enable [port_net scan_en]
  foreach inst [concat $core $fabric] {
    [$inst findITerm SE] connect $enable
  }

  set count [llength $core]
  set start 0
  for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    set end [expr {($chain + 1) * $count / $fabric_chain}]
    set flops [fix_chain_end [strip_order [lrange $core $start [expr {$end - 1}]]]]
    connect_chain $chain $flops
    puts "scan chain $chain: [llength $flops] flops"
    set start $end
  }
  set flops [fix_chain_end [strip_order $fabric]]
  connect_chain $fabric_chain $flops
  puts "scan chain $fabric_chain: [llength $flops] flops"
}
