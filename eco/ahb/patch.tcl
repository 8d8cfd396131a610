source flow/settings.tcl
source flow/procs.tcl
source flow/scan.tcl
source eco/share/procs.tcl
set_thread_count $threads
set start_dir $::env(EGR_START)

# The slave completes a waiting transfer on the synchronized acknowledge only while it does not see the core
# reset. The acknowledge is gated by the synchronized core reset in one new NAND2, with an inverter where a
# reader takes the true polarity, and every reader moves onto the gated signal but the quiet count, whose
# update the change leaves alone. The launch term already holds the core reset low, so the gate does not
# change it.
set gate_master NAND2x1_ASAP7_75t_L
set inverter_master INVx1_ASAP7_75t_L
set acknowledge u_ahb.u_ack_sync.q
set core_reset u_ahb.u_core_rst_sync.q
set kept_endpoints {u_ahb.quiet_count*}

read_db $start_dir/6_final.odb
set block [ord::get_db_block]

remove_fillers

# registers by the name that synthesis gave them, without the cell suffix and escapes
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}
foreach name [list $acknowledge $core_reset] {
  if {![dict exists $registers $name]} {
    error "patch: register $name is not in the start layout"
  }
}

proc is_sequential {inst} {
  regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# nets that carry a register's output through buffers and inverters, each with 1 where it is inverted
proc register_tree {inst} {
  lassign [register_output $inst] net inverted
  set tree [dict create [$net getName] $inverted]
  set queue [list $net $inverted]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![is_repeater $load]} {
        continue
      }
      set output [[$load findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $tree [$output getName]]} {
        continue
      }
      set polarity [expr {$inverted ^ [is_inverter $load]}]
      dict set tree [$output getName] $polarity
      lappend queue $output $polarity
    }
  }
  return $tree
}

# registers, clock gates and ports that a cell's outputs reach through logic
proc endpoints {start} {
  set seen [dict create [$start getName] 1]
  set found [dict create]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      foreach port [$net getBTerms] {
        dict set found [$port getName] 1
      }
      foreach load [$net getITerms] {
        set next [$load getInst]
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        if {[is_sequential $next]} {
          dict set found [string map {\\ {}} [$next getName]] 1
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

proc only_kept {names patterns} {
  if {[llength $names] == 0} {
    return 0
  }
  foreach name $names {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

# readers of the acknowledge: logic inputs on its tree, not the scan path
set acknowledge_inst [dict get $registers $acknowledge]
set acknowledge_tree [register_tree $acknowledge_inst]
set readers {}
set kept {}
dict for {name inverted} $acknowledge_tree {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [is_repeater $inst] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[is_sequential $inst]} {
      error "patch: [$inst getName] takes the acknowledge directly"
    }
    set reached [endpoints $inst]
    if {[only_kept $reached $kept_endpoints]} {
      lappend kept [$inst getName]
    } else {
      lappend readers $iterm $inverted
    }
  }
}
puts "patch: [expr {[llength $readers] / 2}] readers of $acknowledge move, [llength $kept] stay ([join $kept { }])"
if {[llength $readers] == 0 || [llength $kept] == 0} {
  error "patch: the readers of $acknowledge are not as the change expects"
}

# the acknowledge in true polarity and the core reset inverted, from nets that carry them already
proc tree_net {tree inverted} {
  dict for {name polarity} $tree {
    if {$polarity == $inverted} {
      return [[ord::get_db_block] findNet $name]
    }
  }
  return ""
}
set acknowledge_net [tree_net $acknowledge_tree 0]
set core_reset_inst [dict get $registers $core_reset]
set core_reset_low [tree_net [register_tree $core_reset_inst] 1]
if {$acknowledge_net eq "" || $core_reset_low eq ""} {
  error "patch: no net carries $acknowledge or the inverted $core_reset"
}

# the gated acknowledge, inverted, and its inverse where a reader needs it
proc new_cell {master_name name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set added {}
set touched [dict create [$acknowledge_net getName] 1 [$core_reset_low getName] 1]
set gate [new_cell $gate_master ahb_complete_gate $acknowledge_inst]
[$gate findITerm A] connect $acknowledge_net
[$gate findITerm B] connect $core_reset_low
set gated_low [odb::dbNet_create $block ahb_complete_gate_output]
[$gate findITerm Y] connect $gated_low
lappend added [$gate getName]
dict set touched [$gated_low getName] 1
set gated ""

foreach {iterm inverted} $readers {
  dict set touched [[$iterm getNet] getName] 1
  if {$inverted} {
    move_iterm $iterm $gated_low
  } else {
    if {$gated eq ""} {
      set inverter [new_cell $inverter_master ahb_complete_inverter $acknowledge_inst]
      [$inverter findITerm A] connect $gated_low
      set gated [odb::dbNet_create $block ahb_complete_inverter_output]
      [$inverter findITerm Y] connect $gated
      lappend added [$inverter getName]
      dict set touched [$gated getName] 1
    }
    move_iterm $iterm $gated
  }
  puts "patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads the gated acknowledge"
}

# the start layout's cells that the patch took out (none), new cells, and the nets to route again
set stream [open $build_dir/5_patch_removed.txt w]
close $stream
set stream [open $build_dir/5_patch_added.txt w]
puts $stream [join [lsort $added] \n]
close $stream
set stream [open $build_dir/5_patch_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "patch: 0 cells removed, [llength $added] added, [dict size $touched] nets to route again"

write_db $build_dir/5_patch.odb
write_verilog -remove_cells $physical_cells $build_dir/5_patch.v
