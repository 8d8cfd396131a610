# run environment
set build_dir [expr {[info exists ::env(EGR_BUILD)] ? $::env(EGR_BUILD) : "build/egr"}]
set threads [expr {[info exists ::env(EGR_THREADS)] ? $::env(EGR_THREADS) : 8}]
set sdc_func [expr {[info exists ::env(EGR_SDC_FUNC)] ? $::env(EGR_SDC_FUNC) : "constraints/egr_func.sdc"}]
set top egr

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeregfile_128x64 fakeram7_256x32}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# timing views at the slow corner
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*]
  }
}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# timing views at the fast corner, for hold
set fast_libs {}
foreach flavor {LVT RVT SLVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend fast_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_FF_nldm_${issue}.lib*]
  }
}
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# layers
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set signal_layers M2-M7
set top_signal_layer M7
set clock_layers M5-M7
set power_layers {M8 M9}
set pin_layers(west) {M4 M6}
set pin_layers(east) {M4 M6}
set pin_layers(north) {M5 M7}
set pin_layers(south) {M5 M7}

# outline
# the die is 2:1 and the core is sized for 46 % of the cell area over the core less the macros
set target_utilization 46.0
set core_margin 1.08
set die_height 104.76
set die_width [expr {2 * $die_height}]

# macros
set macro_halo 2.0
# M4 track pitch and the offset of an R0 macro's pin edge from it
set macro_track_pitch 0.048
set macro_track_offset 0.012
# a macro moved inward to reach the tracks stays within this of the core edge
set macro_edge_reach 1.35
set pair_channel 10.0
set central_channel 20.0
set reorder_pattern u_reorder*
set refcount_pattern u_refcount*
set group_table_pattern u_group_table*
# west edge of the group table, as a share of the west third
set group_table_offset 0.45

# unit regions that seed placement, {x0 y0 x1 y1} as shares of the core
set seed_regions {
  scheduler {u_sched.*} {0.03 0.22 0.30 0.78}
  intake {u_dsc_in.* u_group_table.* u_copy_alloc.*} {0.03 0.80 0.33 1.00}
  registers {u_regs.* u_ahb.*} {0.03 0.00 0.30 0.20}
  entries {u_reorder.g_entry*} {0.31 0.37 0.69 0.63}
  output {u_port_out.*} {0.71 0.02 0.98 0.60}
}
# each slice's input and read-data registers start in its pair's channel
set slice_pattern {u_reorder.g_slice\[%d\].*}

# regions kept through placement: the scheduler's credit counters and free-entry count beside its pick (R5),
# and the credit-return register at the east edge, which sends registered increments west
set counter_patterns {u_sched.credit_* u_sched.u_free_list.count* u_sched.u_free_list.not_empty*}
set kept_regions [list \
  counters $counter_patterns {0.24 0.46 0.28 0.54} \
  credit {u_credit.*} {0.96 0.40 1.00 0.60} \
]
# regions of units that only the pfc netlist has, made where it has their cells and kept like the ones above:
# the pause timers west of the credit register, at mid-height between the output bank's north and south halves,
# and the scheduler's register of their pair state beside the counters, so the long wires end at the register
set revision_regions [list \
  pause {u_pause.*} {0.85 0.40 0.96 0.60} \
  pair_state {u_sched.pair_west_q*} {0.28 0.46 0.30 0.54} \
]

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 2.7 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
# M8 straps run at the layer's largest width, 2 um, one in each gap between M6 pairs and 1 um clear of the
# stacks that pass there, so M8 can be neither wider nor denser
set m8_strap {2.0 10.8 3.2}
# bumps of each net on a 40 um grid, VSS shifted from VDD by 20 um in x and y, with columns symmetric
# about the die's centre and three rows of each net over the die's height
set bump_pitch 40.0
set bump_pad 16.0
set bump_point_step 2.0
set bump_origin(VDD) [list [expr {$die_width / 2 - 100}] [expr {$die_height / 2 - 50}]]
set bump_origin(VSS) [list [expr {$die_width / 2 - 80}] [expr {$die_height / 2 - 30}]]
# the M7 pads of stacks onto M9 are as wide as an M9 strap, and M7 takes 0.64 um across at most, so M9 runs
# as narrow straps at an odd share of the bump pitch, which puts both nets' bumps on straps of their own;
# below 0.5 um an M9 strap needs only 0.04 um to the next, so straps of 0.49 um at 1.6 um give the bump
# pads more copper than 0.6 um straps, which need 0.5 um between them
set m9_strap [list 0.49 [expr {$bump_pitch / 25}]]
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114

# scan
set scan_flop_map {{DFFHQNx(\d)_ASAP7_75t_(\w+)} {SDFHx\1_ASAP7_75t_\2}}
set scan_chains 16
set fabric_chain 15
# height of the row bands that a chain crosses in turn inside its half strip, eight rows
set scan_band_height 2.16
set sync_first_stage_pattern *sync*meta*

# placement and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}
# Target density of global placement by revision, told as for the global-route reserve below. The pfc
# netlist fills 51.9% of the core less the macros against the base's 46.2%. At 0.62 its context registers
# crossed the central channel, and at 0.75 the router left 24 violations on M6 over slices 4 and 5, where
# the global route took a third more M6 tracks than the base's over slice 4. At 0.85 that demand falls to
# near the base's and the route closes (run record P4).
set place_density_of {base 0.75 pfc 0.85}
set route_adjustment 0.25
set max_wire_length 80
set setup_margin 20

# floorplan checks
set scheduler_pattern u_sched.*

# clock tree
set clock_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 60
set clock_ndr_layers M5:M7
set macro_clock_terms {clk rclk wclk}
# macros are clocked ahead of their registers, which saves hold buffers at their inputs and is paid for by the short write paths
set macro_clock_lead 30
set macro_clock_cell BUFx16f_ASAP7_75t_L
set macro_clock_reach 30.0
set macro_clock_tap_strength 4
set hold_margin 10
set scan_enable_fanout 100

# global route
# Only M5 to M7 cross the macros of the middle third, where the bus runs short of horizontal tracks, so the
# upper layers keep their whole capacity. The lower ones keep a reserve for pin access that differs by
# revision, told by the pause unit's cells: without it the pfc route did not close over the macros (1,589
# router violations left), while with it the base placement overflowed 17 edges on M2 (run record P3).
set revision_pattern u_pause.*
set layer_adjustments_of {
  base {M2 0 M3 0 M4 0 M5-M7 0}
  pfc {M2 0.05 M3 0.05 M4 0 M5-M7 0}
}
set route_setup_margin 10

# detailed route
# further calls of the router while they gain
set route_calls 8
# rounds that route the nets of the last violations again from their guides
set reroute_rounds 3

# eco on the routed database
# margins on the route stage's extracted wires, below which cells are added or resized and their nets routed
# again
set eco_setup_margin 5
set eco_hold_margin 5

# finish
set filler_cells [concat {*}[lmap flavor {L R SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
set physical_cells [concat $tap_master $filler_cells]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap flavor {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
# the macros have abstracts only, and stay empty cells in the stream
set gds_allow_empty {fake.*}
set picture_width 800
