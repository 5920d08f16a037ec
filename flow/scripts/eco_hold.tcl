source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The routed top's parasitics come from a session of their own, because extract_parasitics
# writes every net's wiring again in connected order and leaves out the router's min-area
# patches. Routed again from such wiring, the top showed some 261,000 markers.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
}
eco_report "routed, before repair"

# cells and masters before repair
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# The kit's hold cells are freed for this pass alone, as in the tree step.
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
set_dont_use $hold_cells

# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 970 "eco: [llength $changed] cells added or resized"
set file [open $::env(REPORTS_DIR)/5_4_eco_cells.rpt w]
foreach inst $changed {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets on changed cells get new guides, and every net of the top but the fixed clock trunks is
# routed again on its guides.
# Routed around the kept wiring, the first pass alone took as long as a full one and
# still ended near 1,000 markers.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
utl::info FLW 971 "eco: [dict size $nets] nets on changed cells"
global_route -end_incremental
# The clock trunks keep the fixed wires of the trunk pass (trunk_route.tcl); the repair changes no
# clock net, and the router routes the other nets around them.
source [file join [file dirname [info script]] trunk_nets.tcl]
foreach net [trunk_nets $block] {
  set kept([$net getId]) 1
}
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL" && ![info exists kept([$net getId])]} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 973 "eco: [array size kept] trunk wires kept, $destroyed wires routed again"

# routing as in the flow's own step
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 972 "eco: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# timing on the new extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_report "after repair"
