source flow/settings.tcl
source flow/procs.tcl
source flow/scan.tcl
source eco/share/procs.tcl
set_thread_count $threads
set start_dir $::env(EGR_START)

# The change reads a sibling port's head as its candidate from the port's started-context register of the
# same cycle, where it read a register of the last cycle. Each of those registers is taken out, and every
# gate that read it reads the started-context register instead, in the polarity that it read before. That
# polarity comes from a new inverter beside the started-context register: its own inverters drive the pick
# loop, and moving the loads onto the weakest of them cost the pfc pick loop 6 ps.
set share_inverter INVx2_ASAP7_75t_L
set substitutions {}
for {set port 0} {$port < 8} {incr port} {
  lappend substitutions "u_sched.head_candidate_q\[$port\]" "u_sched.run_q\[$port\]" inverted
}

read_db $start_dir/6_final.odb
set block [ord::get_db_block]

remove_fillers
set chains_before [scan_chain_lengths]
puts "patch: scan chains before [join $chains_before { }]"

# registers by the name that synthesis gave them, without the cell suffix and escapes
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

set touched [dict create]
set removed {}
set added {}
foreach {old new polarity} $substitutions {
  if {![dict exists $registers $old] || ![dict exists $registers $new]} {
    error "patch: register $old or $new is not in the start layout"
  }
  set old_inst [dict get $registers $old]
  set new_inst [dict get $registers $new]
  lassign [register_output $old_inst] old_net old_inverted
  lassign [register_output $new_inst] new_net new_inverted

  # the old output net must now carry the new register in this polarity
  set want_inverted [expr {$old_inverted ^ ($polarity eq "inverted") ^ $new_inverted}]
  if {$want_inverted} {
    set source [add_inverter $new_net $new_inst]
    lappend added [[[output_iterm $source] getInst] getName]
  } else {
    set source $new_net
  }

  # the scan path leaves the register: what its output fed on the chain takes the register's scan input
  set scan_input [[$old_inst findITerm SI] getNet]
  set hop [scan_hop $old_net]
  if {$hop eq ""} {
    error "patch: $old has no scan successor"
  }
  lassign $hop element target
  move_iterm $element $scan_input
  dict set touched [$scan_input getName] 1

  set moved 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      move_iterm $iterm $source
      incr moved
    }
  }
  dict set touched [$source getName] 1
  puts "patch: $moved loads of $old moved to [$source getName] ([[[output_iterm $source] getInst] getName])"

  foreach iterm [$old_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ne $old_net} {
      dict set touched [$net getName] 1
    }
  }
  lappend removed [$old_inst getName]
  odb::dbInst_destroy $old_inst
  odb::dbNet_destroy $old_net
}

# gates that fed only the removed registers
lassign [sweep_dead_logic [dict keys $touched]] swept swept_nets
lappend removed {*}$swept
foreach name $swept_nets {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# chain lengths within one again, by moving whole runs of flip-flops across the boundaries of neighbouring chains
foreach name [balance_scan_chains $scan_chains $fabric_chain] {
  dict set touched $name 1
}
set chains_after [scan_chain_lengths]
puts "patch: scan chains after [join $chains_after { }]"

# the start layout's cells that the patch took out, new cells, and the nets to route again
set stream [open $build_dir/5_patch_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream
set stream [open $build_dir/5_patch_added.txt w]
puts $stream [join [lsort $added] \n]
close $stream
set stream [open $build_dir/5_patch_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "patch: [llength $removed] cells removed, [llength $added] added, [dict size $touched] nets to route again"

write_db $build_dir/5_patch.odb
write_verilog -remove_cells $physical_cells $build_dir/5_patch.v
