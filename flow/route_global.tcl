source flow/common.tcl
source flow/backend.tcl
flow_read_design {SS FF}
set ::clock_tree_built 1
flow_read_sdc
backend_scan_enable_paths
set_dont_use $::env(FLOW_DONT_USE)
set_wire_rc -clock -layer $::env(FLOW_CLOCK_LAYER)
set stage [flow_stage_dir]
set block [ord::get_db_block]

# LAYERS
# Signals stay on M2 to M7, since M8 and M9 carry the power mesh and M1 only the cell pins.
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
  -clock $::env(FLOW_CLOCK_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
foreach {layer adjustment} $::env(FLOW_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The design is routed once. The placement and the tree stage repair to a setup margin that
# covers the measured loss to the routed result, so the repair here is short, and the
# incremental router then reroutes only the nets that it changed. Route-8 routed a second
# time from scratch after its repair and touched the repair up on that route; the fresh
# route and its touch-up cost 38 min and the touch-up's reroute took back 46.9 ps.
# Congestion is allowed here so that the map and the database are written. The stage fails
# afterwards on any overflow above FLOW_ROUTE_MAX_OVERFLOW, which is zero except in trial
# runs, so detailed routing never starts on a congested route (The Basic Routing Flow,
# "Running the Stages Individually").
pin_access
set resumed $::env(FLOW_ROUTE_RESUME)
set overflow_report $stage/global_route[expr {$resumed ? "_resumed" : ""}].rpt
tee -file $overflow_report [list global_route \
  -congestion_iterations $::env(FLOW_ROUTE_ITERATIONS) \
  -congestion_report_file $stage/congestion.rpt -allow_congestion -verbose]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [expr {$resumed ? "AT THE RESUMED GLOBAL ROUTE" : "AT GLOBAL ROUTE"}]
flow_report_timing $stage
backend_overflow_check $overflow_report inf

# REPAIR ON GLOBAL ROUTES
# Slew and capacitance first, then setup, then hold on the settled paths (Performing Postroute
# Optimization, "The postroute_opt Engine"). The tree is frozen for all of them.
# The incremental router's edge usage can wrap below zero during repair (GRT-0229 with a
# usage of 65,535 at one M5 edge beside u_stage, route-4, in the first setup pass after
# repair_design, at 8 and at 12 threads alike, and GRT-0228 after 11,863 changed nets in
# another run), and a route from scratch in the same session then aborted. The design itself
# is whole at that point, only the router's state is not. So the step that met it writes the
# database as it stands and the session ends with FLOW_ROUTE_RESUME_STATUS; make starts a new
# session on that database (FLOW_ROUTE_RESUME = 1), which routes it from scratch and goes on
# with the remaining steps. The steps done are kept in repair_steps.txt. Any other error stops
# the stage.
set steps_file $stage/repair_steps.txt
set done {}
if {$resumed} {
  set file [open $steps_file]
  set done [read -nonewline $file]
  close $file
  puts "resumed after: $done"
} else {
  set file [open $steps_file w]
  close $file
  file delete {*}[glob -nocomplain $stage/global_route_slew_*.rpt]
}
proc repair_step {name command} {
  upvar done done steps_file steps_file
  if {$name in $done} {
    return
  }
  if {[catch {uplevel #0 $command} message]} {
    if {![regexp {GRT-022[89]} $message]} {
      error "$name repair stopped: $message"
    }
    puts "$name repair stopped by the incremental router ($message); the database is written for a new session"
    backend_freeze_tree 0
    write_db $::env(FLOW_ROUTE_RESUME_DB)
    exit $::env(FLOW_ROUTE_RESUME_STATUS)
  }
  lappend done $name
  set file [open $steps_file w]
  puts $file $done
  close $file
}

# With FLOW_ROUTE_REPAIR_ESTIMATE = steiner, a net that the slew repair changes is estimated
# on its Steiner tree, while every other net keeps its global-route parasitics, and the
# incremental router routes it once the setup repair asks for its parasitics. On one tree
# database (runs/route-11.rst) the slew repair took 38 s that way and 21.5 min with each net
# routed as it changed. Estimated on Steiner trees through the setup repair as well, the
# routes then read 12.3 ps worse than with the setup repair on routed nets.
if {$::env(FLOW_ROUTE_REPAIR)} {
  flow_repair_targets
  backend_freeze_tree 1
  global_route -start_incremental
  if {$::env(FLOW_ROUTE_REPAIR_ESTIMATE) eq "steiner"} {
    est::set_parasitics_src placement
  } elseif {$::env(FLOW_ROUTE_REPAIR_ESTIMATE) ne "routes"} {
    error "FLOW_ROUTE_REPAIR_ESTIMATE is routes or steiner, not $::env(FLOW_ROUTE_REPAIR_ESTIMATE)"
  }
  repair_step slew repair_design
  est::set_parasitics_src global_routing
  # Buffer removal is left out of the setup repair: with it, the first pass wrapped an edge
  # usage of the incremental router (GRT-0228/0229) in every session of route-4. On the
  # same database after repair_design, the repair without it ran to the end in 442 s
  # (setup -257.4 to -102.9 ps at 4 threads), and without cloning and threshold swaps as
  # well it reached only -149.6 ps (runs/route-5.rst).
  # The pass over the critical cells' flavours is left out with the tree frozen, as in the tree
  # stage (flow/cts.tcl, TIMING REPAIR).
  # Every move that the repair tries reroutes the changed nets over the whole grid. On
  # route-10 it took 37 min and printed no row between its first and its 1,510th move.
  # FLOW_ROUTE_SETUP_REPAIR = 0 leaves setup to the tree stage's margin and the repairs after
  # detailed routing, for trials.
  if {$::env(FLOW_ROUTE_SETUP_REPAIR)} {
    repair_step setup [list repair_timing -setup -skip_buffer_removal -skip_crit_vt_swap \
      -setup_margin $::env(FLOW_ROUTE_SETUP_MARGIN) -repair_tns $::env(FLOW_ROUTE_REPAIR_TNS)]
  }
  unset_dont_use [get_lib_cells $::env(FLOW_HOLD_CELLS)]
  # Hold repair may also stop at its limits (RSZ-0064); what it leaves is in the reports.
  repair_step hold [list apply {{} {
    if {[catch {repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)} message]} {
      if {[regexp {GRT-022[89]} $message]} {
        error $message
      }
      puts "hold repair stopped: $message"
    }
  }}]
  set_dont_use $::env(FLOW_DONT_USE)
  repair_step legalize [list apply {{} {
    detailed_placement -max_displacement $::env(FLOW_HOLD_DISPLACEMENT)
    check_placement -verbose
  }}]
  # Without -allow_congestion, an overflow left by the reroute is an error; the gate below
  # reads its table either way.
  repair_step reroute [list tee -file $stage/global_route_repair.rpt [list global_route -end_incremental \
    -congestion_report_file $stage/congestion_repair.rpt -allow_congestion -verbose]]
  set overflow_report $stage/global_route_repair.rpt

  # SLEW ON THE REROUTED NETS
  # The reroute at the end of the session detours some nets that the repairs left under the
  # target. On route-12's global routes 91 pins read over 80 ps after it (worst 115.3 ps, an
  # AND2x2 driving u_engine.fwd_data[35]), where a slew repair on the same nets just before
  # the reroute had found 4 violations; the same netlist routed afresh read 56 ps at that
  # pin. After detailed routing eight of them stood over the 120 ps limit at SS, up to
  # 132.5 ps, out of reach of the ECO's flavour swaps. So each pass here estimates every net
  # on its rerouted wires, and where a pin is still over the target it repairs slew in a new
  # incremental session, legalizes and reroutes the changed nets.
  for {set pass 1} {$pass <= $::env(FLOW_ROUTE_SLEW_PASSES)} {incr pass} {
    repair_step slew-rerouted-$pass [list apply {{stage pass} {
      estimate_parasitics -global_routing
      set over [sta::max_slew_violation_count]
      puts [format "slew pass %d: %d pins over the targets, worst slack %.1f ps" $pass $over \
        [sta::max_slew_check_slack]]
      if {$over == 0} {
        return
      }
      global_route -start_incremental
      repair_design
      detailed_placement -max_displacement $::env(FLOW_HOLD_DISPLACEMENT)
      check_placement -verbose
      tee -file $stage/global_route_slew_$pass.rpt [list global_route -end_incremental \
        -congestion_report_file $stage/congestion_slew_$pass.rpt -allow_congestion -verbose]
    }} $stage $pass]
    if {[file exists $stage/global_route_slew_$pass.rpt]} {
      set overflow_report $stage/global_route_slew_$pass.rpt
    }
  }
  backend_freeze_tree 0
}
write_db $stage/routed.odb
write_guides $stage/ote.guide

# REPORTS
estimate_parasitics -global_routing
puts "AFTER REPAIR"
flow_report_timing $stage
backend_clock_report
backend_instance_count
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt

# CONGESTION MAP
# The map shades each routing cell by the guides' use of all its layers together and marks
# the cells that overflowed in the first route.
set outline [open $stage/outline.txt w]
set die [$block getDieArea]
puts $outline "dbu [$block getDbUnitsPerMicron]"
puts $outline "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outline "macro [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
puts $outline "gcell [ord::dbu_to_microns [lindex $xs 0]] [ord::dbu_to_microns [lindex $ys 0]] [ord::dbu_to_microns [expr {[lindex $xs 1] - [lindex $xs 0]}]] [llength $xs] [llength $ys]"
set adjustments [dict create {*}$::env(FLOW_ROUTE_ADJUSTMENT)]
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[dict exists $adjustments $name]} {
    puts $outline "layer $name [$layer getDirection] [ord::dbu_to_microns [$layer getPitch]] [dict get $adjustments $name]"
  }
}
close $outline
puts [exec python3 flow/congestion_map.py $stage/outline.txt $stage/congestion.rpt $stage/ote.guide $stage/congestion.png]

# GATES FOR DETAILED ROUTING
# The stage's database is written only once both gates pass, so that make never starts
# detailed routing from a route that failed them.
backend_overflow_check $overflow_report $::env(FLOW_ROUTE_MAX_OVERFLOW)
backend_slack_check $::env(FLOW_ROUTE_SETUP_LIMIT) $::env(FLOW_ROUTE_HOLD_LIMIT)
file rename -force $stage/routed.odb $::env(FLOW_OUT)
