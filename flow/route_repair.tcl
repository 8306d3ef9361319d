source flow/common.tcl
source flow/backend.tcl
source flow/eco_accept.tcl
set stage [flow_stage_dir]
set started [clock seconds]

# The stage runs in sessions, selected by FLOW_REPAIR_STEP: the repair (or, in the resize
# stage that follows on the routed database, the resize), the detailed route of
# the changed nets (once for each retry), the check of the routed wires against the held ones
# (spacing), followed by a route of the nets it lists while it lists any, and the extraction
# and report. The router then starts without the timer's three corners of parasitics, and every
# retry starts from the database of the step before with a new router.
set step $::env(FLOW_REPAIR_STEP)
if {$step ni {repair resize route spacing report}} {
  error "FLOW_REPAIR_STEP must be repair, resize, route, spacing or report, not '$step'"
}
# Round 0 is the route of the repaired database; round N routes again the nets that the
# spacing check of round N-1 listed.
set round $::env(FLOW_REPAIR_ROUND)
if {![string is digit -strict $round]} {
  error "FLOW_REPAIR_ROUND must be a round number, not '$round'"
}
if {$::env(FLOW_REPAIR_ROUTE) ni {incremental all}} {
  error "FLOW_REPAIR_ROUTE must be incremental or all, not '$::env(FLOW_REPAIR_ROUTE)'"
}

# Each line gives the session's resident and peak memory, read from the kernel.
proc repair_memory {} {
  set handle [open /proc/self/status]
  set status [read $handle]
  close $handle
  regexp {VmRSS:\s+(\d+)} $status -> resident
  regexp {VmHWM:\s+(\d+)} $status -> peak
  return [format "%.1f GB, peak %.1f GB" [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
}

proc repair_log {message} {
  puts [format "repair %s (%d s, %s): %s" [clock format [clock seconds] -format %H:%M:%S] \
    [expr {[clock seconds] - $::started}] [repair_memory] $message]
}

proc repair_read_design {} {
  flow_read_design {SS TT FF}
  set ::clock_tree_built 1
}

# The SDC follows the parasitics (flow/eco.tcl, PARASITICS OF THE ROUTED WIRES).
proc repair_read_constraints {} {
  flow_read_sdc
  backend_scan_enable_paths
  set_propagated_clock [all_clocks]
  set_dont_use $::env(FLOW_DONT_USE)
}

proc repair_routing_layers {} {
  set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
    -clock $::env(FLOW_CLOCK_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
}

# Nets as "name reason" lines, with a comment line first.
proc repair_write_nets {path nets {header "Nets whose wires the repair stage took out and routed again"}} {
  set file [open $path w]
  puts $file "# $header (flow/route_repair.tcl)."
  dict for {name reason} $nets {
    puts $file "$name $reason"
  }
  close $file
}

proc repair_read_nets {path} {
  set nets {}
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      # Split at the last blank, since a name can hold backslashes that a Tcl list would eat.
      set cut [string last " " [string trimright $line]]
      dict set nets [string range $line 0 [expr {$cut - 1}]] [string trim [string range $line $cut end]]
    }
    close $file
  }
  return $nets
}

# WIRES OF THE START
# A net that the repair left as it was can take back the wires that it had in the database
# that the stage started from (FLOW_REPAIR_START, B0's finished layout for C0), which are
# legal against every held clock wire, since the clock nets keep exactly those wires. A net
# qualifies when the repair did not change it (not in repaired.txt) and it joins the same pins
# of the same cells, each with the same master, place and orientation, as in that database.
# The start database is read once per session, beside the design.
proc repair_start_block {} {
  if {![info exists ::repair_start_block]} {
    if {![file isfile $::env(FLOW_REPAIR_START)]} {
      error "no start database at $::env(FLOW_REPAIR_START)"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env(FLOW_REPAIR_START)
    set ::repair_start_block [[$db getChip] getBlock]
    repair_log "start database read for the wires of the start"
  }
  return $::repair_start_block
}

# The pins of a net as sorted "cell master x y orientation pin" items, and its ports.
proc repair_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [list port [$bterm getName]]
  }
  return [lsort $terms]
}

# Why a net cannot take back its wires of the start, or "" when it can.
proc repair_start_refusal {name repaired} {
  if {[dict exists $repaired $name]} {
    return "changed by the repair"
  }
  set net [[ord::get_db_block] findNet $name]
  set start [[repair_start_block] findNet $name]
  if {$start eq "NULL" || [$start getWire] eq "NULL"} {
    return "no wires in the start database"
  }
  if {[repair_net_terms $net] ne [repair_net_terms $start]} {
    return "pins or cells differ from the start database"
  }
  return ""
}

# A wire as a list of its decoded entries, with layers and vias by name.
proc repair_wire_decoded {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set entries {}
  while 1 {
    set opcode [$decoder next]
    switch -- $opcode {
      0 { lappend entries [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend entries [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
            [$decoder getWireType]] }
      2 { lappend entries [list short [$decoder getJunctionValue] [[$decoder getLayer] getName]] }
      3 { lappend entries [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName]] }
      4 { lappend entries [list point {*}[$decoder getPoint]] }
      5 { lappend entries [list point_ext {*}[$decoder getPoint_ext]] }
      6 { lappend entries [list via [[$decoder getVia] getName]] }
      7 { lappend entries [list tech_via [[$decoder getTechVia] getName]] }
      8 { lappend entries [list rect] }
      9 { lappend entries [list iterm [[[$decoder getITerm] getInst] getName]] }
      10 { lappend entries [list bterm [[$decoder getBTerm] getName]] }
      11 { lappend entries [list rule] }
      12 { break }
      default { error "unknown wire opcode $opcode" }
    }
  }
  return $entries
}

# The net's wires are replaced by those of the start database, entry for entry.
proc repair_restore_wires {name} {
  set net [[ord::get_db_block] findNet $name]
  set source [[[repair_start_block] findNet $name] getWire]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  $wire append $source
  if {[repair_wire_decoded $wire] ne [repair_wire_decoded $source]} {
    error "the wires of $name differ from those of the start database after the copy"
  }
}

# FIGURES
# Worst slack and TNS per corner, pins over 120 and 80 ps, and hold endpoints within
# FLOW_REPAIR_HOLD_WATCH ps of the limit at SS or FF (the C0 revision adds that much hold
# uncertainty).
# The report lists violators only, so it is made against 80 ps whatever the repair's target.
proc repair_slews {scene file} {
  set_max_transition 80 [current_design]
  report_check_types -max_slew -violators -scenes $scene > $file
  set_max_transition $::env(FLOW_DATA_SLEW) [current_design]
  set over120 0
  set over80 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+\s+\(VIOLATED\)} $line -> limit slew]} {
      if {$slew > 120} { incr over120 }
      if {$slew > 80} { incr over80 }
    }
  }
  close $handle
  return [list $over120 $over80]
}

proc repair_slacks {scene delay} {
  set worst inf
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  set tns 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [$end slack] * 1e12}]
    incr count
  }
  return [list $worst $tns $count]
}

proc repair_hold_watch {} {
  set ends {}
  foreach scene {ss ff} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::env(FLOW_REPAIR_HOLD_WATCH)] {
      dict set ends [$end vertex] 1
    }
  }
  return [dict size $ends]
}

proc repair_figures {label} {
  set dir $::stage/$label
  file mkdir $dir
  set figures {}
  puts "REPAIR FIGURES $label"
  puts [format "%-6s %10s %12s %6s %10s %12s %6s %8s %8s" corner setup "setup TNS" ends \
    hold "hold TNS" ends ">120 ps" ">80 ps"]
  foreach scene {ss tt ff} {
    lassign [repair_slacks $scene max] setup setup_tns setup_ends
    lassign [repair_slacks $scene min] hold hold_tns hold_ends
    lassign [repair_slews $scene $dir/slew_$scene.rpt] over120 over80
    puts [format "%-6s %10.1f %12.1f %6d %10.1f %12.1f %6d %8d %8d" $scene $setup $setup_tns \
      $setup_ends $hold $hold_tns $hold_ends $over120 $over80]
    dict set figures $scene [list $setup $setup_tns $setup_ends $hold $hold_tns $hold_ends \
      $over120 $over80]
  }
  set watch [repair_hold_watch]
  puts "hold endpoints under $::env(FLOW_REPAIR_HOLD_WATCH) ps at ss or ff: $watch"
  dict set figures watch $watch
  dict set figures setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  dict set figures hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  flow_report_timing $dir
  return $figures
}

# Nets with a pin over a transition at SS, on the parasitics that the timer holds.
proc repair_over_slew {report limit} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -scenes ss > $report
  set_max_transition $::env(FLOW_DATA_SLEW) [current_design]
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set block [ord::get_db_block]
  set nets {}
  set pins 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    incr pins
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } else {
      set bterm [$block findBTerm $pin_name]
      if {$bterm eq "NULL"} {
        error "no pin or port $pin_name in the keep report"
      }
      set net [$bterm getNet]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set nets [$net getName] $net
  }
  return [list $pins $nets]
}
# DRIVERS SIZED ON EXTRACTED WIRES
# The resizer judges a net from its Steiner tree with the kit's layer RC, which can read far
# below the extracted wire: in route-16's repair, wire59868/A read 27.4 ps on the estimate of
# its 85 um net from a BUFx3 and 98.2 ps extracted, and the 23 pins over 80 ps that the repair
# left were all on six such nets that it had not changed. So each net that the repair left
# unchanged, with a pin over FLOW_REPAIR_SIZE_ABOVE ps at SS on its extracted parasitics, gets
# the smallest larger size of its driver, in the driver's flavour before a faster one, under
# which every pin of the net reads FLOW_REPAIR_SIZE_MARGIN ps below the target and no input
# net of the driver is pushed over it. The net keeps its extracted parasitics while its
# driver changes (a trial on C0's start read 64.1 ps at wire59868/A with a BUFx6f, as on the
# extracted net); it is routed again after the repair like every changed net.
# A driver that cannot take a larger size, such as a scan flop, whose master the frozen tree
# keeps, drives a buffer, FLOW_REPAIR_SIZE_BUFFER, placed at its pin, which drives the net's
# loads. With FLOW_REPAIR_SIZE_ABOVE below the target, nets under it are taken too, since an
# unchanged net that keeps its wires still moves with the wires laid anew beside it: in
# route-17, 36 of the 43 pins over 80 ps at sign-off were on such nets, up to 8.7 ps above
# their reading here, 31 of them from 77 ps or more, 21 on six SDFHx1 QN outputs. From 77 ps
# the repair sized 610 drivers and buffered 235 scan flops on C0's start, and route-18's route
# of that did not converge.
proc repair_net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc repair_buffer_driver {net driver} {
  set inst [$driver getInst]
  set box [$driver getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set cell [lindex [get_lib_cells */$::env(FLOW_REPAIR_SIZE_BUFFER)] 0]
  if {$cell eq ""} {
    error "no buffer $::env(FLOW_REPAIR_SIZE_BUFFER) (FLOW_REPAIR_SIZE_BUFFER)"
  }
  # insert_buffer takes the name as a base and returns the buffer.
  set made [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins \
    [$inst getName]/[[$driver getMTerm] getName]]] -location [list $x $y] -buffer_name extracted_buf]
  set name [get_full_name $made]
  set buffer [[ord::get_db_block] findInst $name]
  if {$buffer eq "NULL"} {
    error "insert_buffer made no buffer after [$inst getName] ($made)"
  }
  set output [get_pins $name/Y]
  return [list $name [repair_net_slew [get_nets -of_objects $output]]]
}
# Nets over `above` ps; with `buffer` at 0 a driver without a size that fits is left as it is.
proc repair_size_drivers {above buffer report} {
  set block [ord::get_db_block]
  set target $::env(FLOW_DATA_SLEW)
  set aim [expr {$target - $::env(FLOW_REPAIR_SIZE_MARGIN)}]
  lassign [repair_over_slew $::stage/$report $above] pins nets
  set sized 0
  set buffered 0
  set left {}
  dict for {name net} $nets {
    if {[dict exists $::clock_nets $name]} continue
    set driver ""
    set touched 0
    foreach iterm [$net getITerms] {
      if {[dict exists $::changed_cells [[$iterm getInst] getName]]} {
        set touched 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$touched || $driver eq "" || [$net isDoNotTouch]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # A macro's output is left as it is, since a buffer would lengthen its read paths.
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      lappend left "$name ($master)"
      continue
    }
    if {[dict exists $::clock_cells [$inst getName]]
        || ![regexp {^(.+)x(p?\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive flavour]} {
      if {!$buffer} {
        lappend left "$name ($master)"
        continue
      }
      lassign [repair_buffer_driver $net $driver] made slew
      incr buffered
      repair_log [format "driver %s of %s (%s) drives buffer %s, %.1f ps estimated" [$inst getName] $name \
        $master $made $slew]
      continue
    }
    set sta_net [get_nets -of_objects [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        lappend inputs $input [repair_net_slew $input]
      }
    }
    set area [[$inst getMaster] getArea]
    set candidates {}
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_*] {
      set cell_name [get_name $cell]
      if {![regexp "^${function}x(p?\\d+f?)_ASAP7_75t_(L|SL|R)\$" $cell_name -> size vt]} continue
      if {$vt ne $flavour && $vt ne "SL"} continue
      set cell_master [[ord::get_db] findMaster $cell_name]
      if {$cell_master eq "NULL" || [$cell_master getArea] <= $area && $vt eq $flavour} continue
      set skip 0
      foreach pattern $::env(FLOW_DONT_USE) {
        if {[string match $pattern $cell_name]} {
          set skip 1
        }
      }
      if {!$skip} {
        lappend candidates [list [expr {$vt ne $flavour}] [$cell_master getArea] $cell_name]
      }
    }
    set chosen ""
    set original [get_lib_cells -of_objects [get_cells [$inst getName]]]
    foreach candidate [lsort -index 0 -integer [lsort -index 1 -integer $candidates]] {
      set cell_name [lindex $candidate 2]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell_name] 0]
      set fits [expr {[repair_net_slew $sta_net] <= $aim}]
      foreach {input before} $inputs {
        if {[repair_net_slew $input] > max($before, $target)} {
          set fits 0
        }
      }
      if {$fits} {
        set chosen $cell_name
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell [get_cells [$inst getName]] $original
      if {!$buffer} {
        lappend left "$name ($master)"
        continue
      }
      lassign [repair_buffer_driver $net $driver] made slew
      incr buffered
      repair_log [format "driver %s of %s (%s) has no size that fits and drives buffer %s, %.1f ps estimated" \
        [$inst getName] $name $master $made $slew]
    } else {
      incr sized
      repair_log [format "driver %s of %s: %s -> %s, %.1f ps" [$inst getName] $name $master $chosen \
        [repair_net_slew $sta_net]]
    }
  }
  repair_log "drivers on extracted wires: $sized sized and $buffered buffered of [dict size $nets] nets over\
    $above ps at ss; left: [expr {[llength $left] ? [join $left {, }] : {none}}]"
}

# HELD WIRES
# The route step holds the clock nets' wires and those of the nets kept for slew fixed. A
# changed cell under one of their M2 wires finds its pins' access points covered by a wire
# that the router may not move: in route-15 each of C0's 12 remaining shorts lay on M2 over
# a buffer that the repair had added under a held M2 wire (5 clock nets, 7 nets kept for
# slew). So every M2 shape of a held wire, widened by FLOW_REPAIR_HELD_CLEARANCE on both
# sides along the row, is a placement blockage while the changed cells are legalized, and
# the blockages go before the database is written.
proc repair_m2_boxes {names clearance} {
  set block [ord::get_db_block]
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no held net $name"
    }
    if {[$net getWire] eq "NULL"} continue
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {![$shape isVia]} {
          if {[[$shape getTechLayer] getName] eq "M2"} {
            lappend boxes [list [expr {[$shape xMin] - $clearance}] [$shape yMin] \
              [expr {[$shape xMax] + $clearance}] [$shape yMax]]
          }
          continue
        }
        # A via's shape is the box round all its layers: its M2 box is taken from the via.
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
          lappend boxes [list [expr {$x + [$box xMin] - $clearance}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax] + $clearance}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# LEGALIZATION
# Only the cells that the repair added or resized may move. Every other cell is held FIRM
# while detailed placement runs, since a moved cell would make all its nets dirty and lose
# their wires.
# A finished database, such as B0's that C0 starts from, has every row filled, and the new
# cells found no site (DPL-0036 on 4,582 of 4,939). Its fill is taken out here, and the
# finishing stage fills the rows again.
# The changed cells are a dict by name, the held nets a list of names.
proc repair_legalize {changed_cells held_names} {
  set block [ord::get_db_block]
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set locations {}
  foreach name [dict keys $changed_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set locations $name [$inst getLocation]
    }
  }

  set clearance [expr {round($::env(FLOW_REPAIR_HELD_CLEARANCE) * [$block getDbUnitsPerMicron])}]
  set held_boxes [repair_m2_boxes $held_names $clearance]
  set blockages {}
  foreach box $held_boxes {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  repair_log "[llength $blockages] M2 shapes of held wires blocked for the changed cells"

  detailed_placement -max_displacement $::env(FLOW_REPAIR_DISPLACEMENT)

  # Changed cells that still overlap a held M2 shape, found by rows of the boxes.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach box $held_boxes {
    lassign $box x0 y0 x1 y1
    for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
      dict lappend rows $row $box
    }
  }
  set under {}
  foreach name [dict keys $locations] {
    set bbox [[$block findInst $name] getBBox]
    for {set row [expr {[$bbox yMin] / $row_height}]} {$row <= [$bbox yMax] / $row_height} {incr row} {
      if {![dict exists $rows $row]} continue
      foreach box [dict get $rows $row] {
        lassign $box x0 y0 x1 y1
        if {$x0 < [$bbox xMax] && $x1 > [$bbox xMin] && $y0 < [$bbox yMax] && $y1 > [$bbox yMin]} {
          lappend under $name
          break
        }
      }
      if {[llength $under] && [lindex $under end] eq $name} break
    }
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  dict for {name location} $locations {
    if {[[$block findInst $name] getLocation] ne $location} {
      incr moved
    }
  }
  repair_log "legalized with [llength $held] cells held, $moved changed cells moved, [llength $under] changed cells over a held M2 shape"
  if {[llength $under]} {
    error "[llength $under] changed cells lie under held M2 wires after legalization, such as [lrange $under 0 4]"
  }
}

# REPAIR STEP
if {$step eq "repair"} {
  repair_read_design
  set block [ord::get_db_block]

  # PARASITICS
  # The routing stage's SPEF is read for every corner, and nothing is extracted before write_db,
  # which would rewrite the routed wires and drop the router's patches. Once the repair
  # changes a net, the resizer estimates that net itself (REPAIR below).
  if {![file isfile $::env(FLOW_ROUTE_SPEF)]} {
    error "no routed parasitics at $::env(FLOW_ROUTE_SPEF)"
  }
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(FLOW_ROUTE_SPEF)
  }
  repair_read_constraints
  # The flow's own transition target is the C0 revision's 80 ps, not the SDC's 120 ps.
  set_max_transition $::env(FLOW_DATA_SLEW) [current_design]
  repair_log "parasitics read, transition target $::env(FLOW_DATA_SLEW) ps"

  set before [repair_figures before]
  set file [open $stage/before.tcl w]
  puts $file [list set before $before]
  close $file
  repair_log "figures before the repair"

  # CLOCK TREE
  # The tree is frozen: its nets are dont_touch, and every cell on them (tree buffers, clock
  # gates, registers and macros) must keep its master, which a check after the repair holds.
  # The cells themselves are not marked, since a dont_touch load pin takes no buffer (ODB-1211
  # on a register's D pin stopped the hold repair of the second trial). The clock gates and
  # scan flops are dont_use, so the resizer has no size to give them. The marks are cleared
  # before write_db, since the ECO stage's clock step swaps tree flavours.
  set frozen_nets {}
  set clock_nets {}
  set clock_cells {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] clock
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch true
      lappend frozen_nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set clock_cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  repair_log "[llength $frozen_nets] clock nets frozen, [dict size $clock_cells] cells on them"
  repair_write_nets $stage/clock_nets.txt $clock_nets "Clock nets, whose wires the route step keeps"

  # ROUTING LAYERS
  repair_routing_layers
  foreach {layer adjustment} $::env(FLOW_ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {![grt::have_routes]} {
    error "$::env(FLOW_IN) has no global routes"
  }

  # The wires of every net as the routing stage left them.
  proc repair_wire_sizes {} {
    set sizes {}
    foreach net [[ord::get_db_block] getNets] {
      set wire [$net getWire]
      dict set sizes [$net getName] [expr {$wire eq "NULL" ? -1 : [$wire length]}]
    }
    return $sizes
  }
  set wires_before [repair_wire_sizes]

  # Instance masters, for the counts of each step.
  proc repair_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
  }
  set changes {}
  proc repair_step {reason command} {
    set masters [repair_masters]
    uplevel #0 $command
    set added 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name]} {
        incr added
        dict set ::changed_cells $name $reason
      } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        dict set ::changed_cells $name $reason
      }
    }
    set removed 0
    foreach name [dict keys $masters] {
      if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        incr removed
      }
    }
    dict set ::changes $reason [list $added $resized $removed]
    lassign [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]] setup hold
    repair_log [format "%s: %d added, %d resized, %d removed; setup %.1f ps, hold %.1f ps" \
      $reason $added $resized $removed $setup $hold]
  }
  set changed_cells {}

  # REPAIR
  # Slew and capacitance first, then setup, then hold on the settled paths (Performing
  # Postroute Optimization, "The postroute_opt Engine"). Flavour swaps are left to the ECO
  # stage that follows, which changes them without touching a wire, and buffer removal stays
  # off as in the routing stage's repairs.
  # The resizer buffers along Steiner trees of the placement, not along global routes: the
  # guides that detailed routing saved do not join every net's pins (repair_design stopped with
  # RSZ-0074 on net37346, "found route to 1 pins, expected 10"), and a global route of the
  # whole design in this session routes no net that already has wires. So the nets that the
  # repair changes are estimated from their Steiner trees with the kit's layer RC, while the
  # others keep their extracted parasitics. repair_timing chooses the global routes by itself
  # on a routed design, so design_is_routed answers no while it runs.
  est::set_parasitics_src placement
  rename design_is_routed repair_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  global_route -start_incremental

  # PROBE
  # With FLOW_REPAIR_NETS above zero only that many nets, those of the slowest pins at SS, are
  # repaired for slew, and setup and hold are left alone. Every other signal net is dont_touch
  # meanwhile, so the cost of the incremental route can be measured on a small change.
  set probe_marks {}
  if {$::env(FLOW_REPAIR_NETS) > 0} {
    set slews {}
    set handle [open $stage/before/slew_ss.rpt]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin slew]} {
        lappend slews [list $pin $slew]
      }
    }
    close $handle
    set chosen {}
    foreach item [lsort -real -decreasing -index 1 $slews] {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $item 0]]]]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      dict set chosen [$net getName] 1
      if {[dict size $chosen] >= $::env(FLOW_REPAIR_NETS)} break
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $chosen [$net getName]]} continue
      $net setDoNotTouch true
      lappend probe_marks $net
    }
    repair_log "probe: [dict size $chosen] nets repaired, [llength $probe_marks] held"
  }

  repair_step slew repair_design
  foreach net $probe_marks {
    $net setDoNotTouch false
  }

  # The drivers are sized and buffered before setup and hold are repaired, so that those
  # repairs see the paths through them.
  if {$::env(FLOW_REPAIR_NETS) == 0} {
    repair_step extracted [list repair_size_drivers $::env(FLOW_REPAIR_SIZE_ABOVE) 1 size_chosen.rpt]
    repair_step setup [list repair_timing -setup -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap \
      -setup_margin $::env(FLOW_REPAIR_SETUP_MARGIN) -repair_tns $::env(FLOW_REPAIR_TNS)]
    unset_dont_use [get_lib_cells $::env(FLOW_HOLD_CELLS)]
    repair_step hold [list repair_timing -hold -skip_vt_swap -skip_crit_vt_swap \
      -hold_margin $::env(FLOW_HOLD_MARGIN)]
    set_dont_use $::env(FLOW_DONT_USE)
  }
  rename design_is_routed {}
  rename repair_design_is_routed design_is_routed

  set clock_changes 0
  dict for {name master} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      puts "repair changed $name on a clock net"
      incr clock_changes
    }
  }
  if {$clock_changes} {
    error "the repair changed $clock_changes cells on clock nets"
  }

  # NETS THAT KEEP THEIR WIRES
  # In the all mode every signal net is routed again, and a net's transition moves by a few ps
  # with its new wires. With FLOW_REPAIR_KEEP_SLEW above zero, a signal net that the repair did
  # not change keeps its wires, as the clock nets do, when a pin of it is over that transition
  # at SS here, where the unchanged nets carry their extracted parasitics. The nets are chosen
  # before legalization, so that the changed cells can be kept clear of their wires (HELD
  # WIRES); a net that the legalization or the incremental global route then makes dirty is
  # routed again after all (below).
  set kept_candidates {}
  if {$::env(FLOW_REPAIR_ROUTE) eq "all" && $::env(FLOW_REPAIR_KEEP_SLEW) > 0} {
    lassign [repair_over_slew $stage/keep_slew_chosen.rpt $::env(FLOW_REPAIR_KEEP_SLEW)] pins nets
    dict for {name net} $nets {
      if {[dict exists $clock_nets $name] || ![dict exists $wires_before $name]} continue
      set touched 0
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
      if {!$touched} {
        dict set kept_candidates $name slew
      }
    }
    repair_log "[dict size $kept_candidates] unchanged nets to keep their wires, from $pins pins over $::env(FLOW_REPAIR_KEEP_SLEW) ps at ss"
  }

  # LEGALIZATION (repair_legalize)
  repair_legalize $changed_cells [concat [dict keys $clock_nets] [dict keys $kept_candidates]]

  # INCREMENTAL GLOBAL ROUTE
  # The router takes out the detailed wires of every dirty net and routes them again where a
  # pin left its guides.
  tee -file $stage/global_route.rpt [list global_route -end_incremental \
    -congestion_report_file $stage/congestion.rpt -verbose]
  backend_overflow_check $stage/global_route.rpt $::env(FLOW_ROUTE_MAX_OVERFLOW)

  # Nets to route: every signal net with no wire, and every net that the repair made.
  proc repair_unrouted {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      lappend names [$net getName]
    }
    return $names
  }
  set rerouted {}
  foreach name [repair_unrouted] {
    dict set rerouted $name "repair"
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $wires_before $name]} {
      dict set rerouted $name "new"
    } elseif {[dict get $wires_before $name] >= 0 && [$net getWire] eq "NULL"} {
      dict set rerouted $name "repair"
    }
  }
  repair_log "[dict size $rerouted] nets to route after the incremental global route"

  # The nets kept for slew: those chosen before legalization that the incremental global route
  # left with their wires. A net over the transition now that was not chosen then is routed
  # again, since the changed cells were not kept clear of its wires.
  set kept {}
  if {$::env(FLOW_REPAIR_ROUTE) eq "all" && $::env(FLOW_REPAIR_KEEP_SLEW) > 0} {
    lassign [repair_over_slew $stage/keep_slew.rpt $::env(FLOW_REPAIR_KEEP_SLEW)] pins nets
    set late 0
    dict for {name net} $nets {
      if {[dict exists $rerouted $name] || [dict exists $clock_nets $name]} continue
      if {![dict exists $kept_candidates $name]} {
        incr late
        continue
      }
      dict set kept $name slew
    }
    set dirty 0
    foreach name [dict keys $kept_candidates] {
      if {[dict exists $rerouted $name]} {
        incr dirty
      }
    }
    repair_log "[dict size $kept] unchanged nets keep their wires, from $pins pins over $::env(FLOW_REPAIR_KEEP_SLEW) ps at ss; $dirty chosen nets routed again, $late nets over it not chosen before legalization"
  }
  repair_write_nets $stage/kept_nets.txt $kept "Unchanged signal nets that keep their wires in the all mode"

  foreach net $frozen_nets {
    $net setDoNotTouch false
  }
  set file [open $stage/changes.tcl w]
  puts $file [list set changes $changes]
  close $file
  repair_write_nets $stage/repaired.txt $rerouted

  # PIN ACCESS
  # Pin access is found once here, for every instance, and kept in the database, so that the
  # route step and each of its retries read it instead of searching again (23 min for all
  # instances in trial repair-8).
  pin_access
  repair_log "pin access done"
  write_db $stage/routable.odb
  exit
}

# RESIZE STEP
# The resize stage (flow/c0.mk) runs this step on the routed database of the size-and-buffer
# stage and the parasitics that its report step extracted, before the flavour-swap ECO. The
# resizer of the repair step judged each net that it changed on a Steiner tree, and the route
# can lay such a net far longer: in route-17, u_engine.fwd_data[17] ran 73.7 um of wire for a
# 28.1 um box and read 97.6 ps at its SLVT AND2x2 after the route, and its buffer's input
# 109.3 ps at sign-off. So each net with a pin over the target at SS on the extracted wires gets
# the smallest larger size of its driver, under which its pins read FLOW_REPAIR_SIZE_MARGIN ps
# below the target (repair_size_drivers, without buffers: a driver with no size that fits is
# left to the ECO). The sized cells are legalized with every other cell held and the held M2
# wires blocked (repair_legalize), the incremental global route gives their nets new guides,
# pin access is found again, and their nets are listed for the route step's next round, as
# a spacing check lists its nets (spacing_0.txt); a net kept for slew among them is released.
if {$step eq "resize"} {
  repair_read_design
  set block [ord::get_db_block]
  if {![file isfile $::env(FLOW_ROUTE_SPEF)]} {
    error "no routed parasitics at $::env(FLOW_ROUTE_SPEF)"
  }
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(FLOW_ROUTE_SPEF)
  }
  repair_read_constraints
  set_max_transition $::env(FLOW_DATA_SLEW) [current_design]
  set clock_nets [repair_read_nets $stage/clock_nets.txt]
  set kept_nets [repair_read_nets $stage/kept_nets.txt]
  if {![dict size $clock_nets]} {
    error "no clock nets listed in $stage/clock_nets.txt"
  }
  set clock_cells {}
  dict for {name reason} $clock_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      dict set clock_cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  repair_routing_layers
  foreach {layer adjustment} $::env(FLOW_ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {![grt::have_routes]} {
    error "$::env(FLOW_IN) has no global routes"
  }
  global_route -start_incremental

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set changed_cells {}
  repair_size_drivers $::env(FLOW_DATA_SLEW) 0 resize_chosen.rpt
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "the resize made cell $name"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      if {[dict exists $clock_cells $name]} {
        error "the resize changed $name on a clock net"
      }
      dict set changed_cells $name resize
    }
  }
  repair_log "[dict size $changed_cells] drivers resized"

  set nets {}
  if {[dict size $changed_cells]} {
    repair_legalize $changed_cells [concat [dict keys $clock_nets] [dict keys $kept_nets]]
    tee -file $stage/global_route.rpt [list global_route -end_incremental \
      -congestion_report_file $stage/congestion.rpt -verbose]
    backend_overflow_check $stage/global_route.rpt $::env(FLOW_ROUTE_MAX_OVERFLOW)
    dict for {name reason} $changed_cells {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set net_name [$net getName]
        if {[dict exists $clock_nets $net_name]} {
          error "resized cell $name is on clock net $net_name"
        }
        dict set nets $net_name [expr {[dict exists $kept_nets $net_name] ? "released" : "resized"}]
      }
    }
    pin_access
    repair_log "pin access done"
  } else {
    global_route -end_incremental
  }

  source $stage/changes.tcl
  dict set changes resize [list 0 [dict size $changed_cells] 0]
  set file [open $stage/changes.tcl w]
  puts $file [list set changes $changes]
  close $file
  repair_write_nets $stage/spacing_0.txt $nets "Nets of the cells that the resize step sized, routed again in the next round"
  set file [open $stage/spacing_0.tcl w]
  puts $file [list set spacing_markers 0]
  puts $file [list set spacing_listed [dict size $nets]]
  puts $file [list set spacing_held_only 0]
  puts $file [list set spacing_boxes {}]
  puts $file [list set spacing_marks {}]
  puts $file [list set spacing_restore {}]
  puts $file [list set spacing_resized [dict size $changed_cells]]
  close $file
  set released [llength [lsearch -all [dict values $nets] released]]
  repair_log "[dict size $nets] nets of the resized cells listed for the next round, $released of them released from the nets kept for slew"
  write_db $stage/routed.odb
  if {![dict size $nets]} {
    exit
  }
  exit 3
}

# ROUTE STEP
if {$step eq "route"} {
  read_db $::env(FLOW_IN)
  set_thread_count $::env(FLOW_THREADS)
  repair_routing_layers
  set block [ord::get_db_block]
  set attempt $::env(FLOW_REPAIR_ATTEMPT)

  # Nets whose pins had no access point in an earlier attempt of the round (DRT-1231) lose
  # their wires too.
  set access_file [expr {$round ? "$stage/access_$round.txt" : "$stage/access.txt"}]
  set access [repair_read_nets $access_file]
  dict for {name reason} $access {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to take out"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  repair_log "route round $round, attempt $attempt, [dict size $access] nets taken out for access"

  # EVERY SIGNAL NET
  # With FLOW_REPAIR_ROUTE = all, every signal net loses its wires and keeps its guides, and the
  # router lays out the whole design again. The incremental route stopped on DRT-1231 at pins
  # of untouched nets that a clip edge crosses, a new pin each session (runs/repair-9.rst).
  # The clock nets keep their wires, so the frozen tree keeps B0's slew and skew.
  set clock_nets [repair_read_nets $stage/clock_nets.txt]
  if {![dict size $clock_nets]} {
    error "no clock nets listed in $stage/clock_nets.txt"
  }
  set cleared {}
  set kept_nets {}
  if {$round > 0} {
    # A later round takes out only the nets that the spacing check listed (HELD-WIRE SPACING
    # STEP); every other net keeps its wires, and the held nets are held as in round 0.
    set kept_nets [repair_read_nets $stage/kept_nets.txt]
    set listed [repair_read_nets $stage/spacing_[expr {$round - 1}].txt]
    if {![dict size $listed]} {
      error "round $round: no nets listed in $stage/spacing_[expr {$round - 1}].txt"
    }
    # A net kept for slew that the check released is held no longer. A net that the check
    # gave its wires of the start (WIRES OF THE START) takes them back here and is held from
    # now on, like a net kept for slew.
    set released 0
    set restored {}
    dict for {name reason} $listed {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name to route again"
      }
      if {[dict exists $clock_nets $name]} {
        error "the spacing check listed clock net $name"
      }
      if {$reason eq "restored"} {
        if {[dict exists $kept_nets $name]} {
          error "the spacing check gave $name its wires of the start, but it is held already"
        }
        set refusal [repair_start_refusal $name [repair_read_nets $stage/repaired.txt]]
        if {$refusal ne ""} {
          error "$name cannot take back its wires of the start: $refusal"
        }
        repair_restore_wires $name
        dict set kept_nets $name restored
        lappend restored $name
        continue
      }
      if {$reason eq "released"} {
        if {![dict exists $kept_nets $name]} {
          error "the spacing check released $name, which is not kept for slew"
        }
        dict unset kept_nets $name
        incr released
      } elseif {[dict exists $kept_nets $name]} {
        error "the spacing check listed $name, which is kept for slew, as laid anew"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set cleared $name $reason
    }
    set reasons {}
    dict for {name reason} $cleared {
      dict incr reasons $reason
    }
    repair_log "wires of [dict size $cleared] nets taken out ($reasons), $released of them released from the nets kept for slew; [llength $restored] nets given their wires of the start and held: [expr {[llength $restored] ? [join $restored {, }] : {none}}]"

    # KEEP-OUTS
    # The router does not apply the corner-spacing rule between a wire that it lays and a held
    # one: in route-17, 6 of the 14 nets that round 1 routed again came back to the same
    # corners. A clock net's wires stay, so the square round its corner in the marker, as wide
    # on each side as its layer's corner spacing (FLOW_REPAIR_SPACING_KEEPOUT, from the kit's
    # technology LEF), is a routing obstruction on that layer while the round routes, and the
    # obstructions go before the database is written. A net given its wires of the start is
    # held in the same way.
    source $stage/spacing_[expr {$round - 1}].tcl
    set keepouts {}
    set units [$block getDbUnitsPerMicron]
    foreach box $spacing_boxes {
      lassign $box layer_name x y
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {$layer eq "NULL" || ![dict exists $::env(FLOW_REPAIR_SPACING_KEEPOUT) $layer_name]} {
        error "no keep-out for a marker on layer $layer_name (FLOW_REPAIR_SPACING_KEEPOUT)"
      }
      set margin [dict get $::env(FLOW_REPAIR_SPACING_KEEPOUT) $layer_name]
      lappend keepouts [odb::dbObstruction_create $block $layer \
        [expr {round(($x - $margin) * $units)}] [expr {round(($y - $margin) * $units)}] \
        [expr {round(($x + $margin) * $units)}] [expr {round(($y + $margin) * $units)}]]
    }
    repair_log "[llength $keepouts] keep-outs at corners of held clock nets and nets given their wires of the start in the markers of round [expr {$round - 1}]"
  } elseif {$::env(FLOW_REPAIR_ROUTE) eq "all"} {
    if {![file exists $stage/kept_nets.txt]} {
      error "no list of kept nets in $stage/kept_nets.txt"
    }
    set kept_nets [repair_read_nets $stage/kept_nets.txt]
    set unguided {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$net isSpecial] || [dict exists $clock_nets $name] || [dict exists $kept_nets $name]} continue
      set wire [$net getWire]
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$wire eq "NULL" && $pins < 2} continue
      if {$pins >= 2 && ![llength [$net getGuides]]} {
        lappend unguided $name
      }
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set cleared $name all
    }
    if {[llength $unguided]} {
      error "[llength $unguided] signal nets have no guides, such as [lrange $unguided 0 4]"
    }
    repair_log "wires of [dict size $cleared] signal nets taken out, [dict size $clock_nets] clock nets and [dict size $kept_nets] signal nets kept"
  }

  # The router's passes around violations may rip up and route again nets that kept their
  # wires and are not held (HELD NETS), so every wire is recorded here, entry by entry, to find
  # the nets that it changed.
  proc repair_wire_entries {wire} {
    set entries {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend entries [$wire getOpcode $i] [$wire getData $i]
    }
    return [join $entries ,]
  }
  set entries_before {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set entries_before [$net getName] [repair_wire_entries [$net getWire]]
    }
  }
  repair_log "wires of [dict size $entries_before] nets recorded"

  # GUIDES
  # In the incremental mode only the nets to route keep their guides while the router runs.
  # With every guide of the design, track assignment laid out all 92,000 nets again beside
  # their wires (74 s against 12 s in the probe). The other nets get their guides back, in the
  # same order, before write_db, since the incremental global route of a later repair needs
  # their usage. With FLOW_REPAIR_ROUTE = all every net keeps its guides.
  set kept_guides {}
  if {$::env(FLOW_REPAIR_ROUTE) eq "incremental"} {
    foreach net [$block getNets] {
      if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
      set saved {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
      lappend kept_guides $net $saved
      $net clearGuides
    }
    repair_log "guides set aside for [expr {[llength $kept_guides] / 2}] routed nets"
  }

  # HELD NETS
  # The router reads a net as fixed when the first path of its wire is FIXED: its passes around
  # violations then leave the net alone and its writer keeps the wire. Each clock net, and each
  # net kept for slew, is therefore routed with a wire that starts with a one-point FIXED path
  # followed by its own wire, which goes back to the net after the route.
  set held {}
  set held_clocks 0
  foreach name [concat [dict keys $clock_nets] [dict keys $kept_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to hold"
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $held $name]} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    set layer [$decoder getLayer]
    $decoder next
    lassign [$decoder getPoint] x y
    $wire detach
    set fixed [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $fixed
    $encoder newPath $layer FIXED
    $encoder addPoint $x $y
    $encoder end
    $fixed append $wire
    dict set held $name $wire
    if {[dict exists $clock_nets $name]} {
      incr held_clocks
    }
  }
  repair_log "$held_clocks clock nets and [expr {[dict size $held] - $held_clocks}] kept nets held fixed"

  # DETAILED ROUTE
  # A pin without an access point (DRT-1231) stops the router only at the end of a batch,
  # and the error that the session sees names no pin, so the pins are read from the log.
  # Their nets are listed for the next attempt, and the session ends with status 2 for make
  # to start it. Pin access is not searched again, since taking out wires moves no cell and
  # no pin, so the access points that the repair session found on this placement still hold.
  set log [expr {$round ? "$stage/detail_${round}_$attempt.log" : "$stage/detail_$attempt.log"}]
  set route_args [list -output_drc $stage/drc.rpt -output_maze $stage/maze.log -save_guide_updates \
    -no_pin_access -single_step_dr -verbose 1]

  # The passes follow the router's own schedule, one by one. Its passes near violations
  # (rip-up 2) rip up fixed nets as well, and its writer then keeps their old wires while other
  # nets may have been routed where the new ones ran, so those passes run around violations (0)
  # here. The passes that rip up every net (1) run incrementally (3), as the router runs them
  # itself once a net is fixed.
  # In the incremental mode the router routes only the nets without wires, but its first pass
  # visits every clip of the die whatever the number of nets, and its memory grows with the
  # clips done: with the stock clips of 7 gcells the probe on route-8's database passed 17 GB a
  # fifth of the way through the pass and was still rising, while clips of 3 gcells held it at
  # 15.4 GB (runs/repair-9.rst). That first pass works in clips of FLOW_REPAIR_CLIP gcells.
  set first_clip [expr {$::env(FLOW_REPAIR_ROUTE) eq "incremental" ? $::env(FLOW_REPAIR_CLIP) : 7}]
  # size, offset, maze iterations, DRC, marker and fixed-shape costs, marker decay, rip-up
  # (3 incremental, 0 around violations) and guide following
  set passes [list \
    [list 7 -2 3 8 8 8 0.95 3 1] [list 7 -5 3 8 8 8 0.95 3 1] \
    [list 7 0 8 8 32 16 0.95 0 0] [list 7 -1 8 8 32 16 0.95 0 0] [list 7 -2 8 8 32 16 0.95 0 0] \
    [list 7 -3 8 8 32 16 0.95 0 0] [list 7 -4 8 8 32 16 0.95 0 0] [list 7 -5 8 8 32 16 0.95 0 0] \
    [list 7 -6 8 8 32 16 0.95 0 0] [list 7 0 8 16 32 24 0.95 0 0] [list 7 -1 8 16 32 24 0.95 0 0] \
    [list 7 -2 8 16 32 24 0.95 0 0] [list 7 -3 8 16 32 24 0.95 0 0] \
    [list 7 -4 8 16 32 24 0.95 0 0] [list 7 -5 8 16 32 32 0.95 0 0] \
    [list 7 -6 8 16 32 32 0.95 0 0] [list 7 -3 8 8 32 32 0.95 3 0] [list 7 0 8 32 32 32 0.95 0 0] \
    [list 7 -1 8 32 32 32 0.95 0 0] [list 7 -2 8 32 32 80 0.95 0 0] \
    [list 7 -3 8 32 32 80 0.95 0 0] [list 7 -4 8 32 32 80 0.95 0 0] [list 7 -5 8 8 32 80 0.95 0 0] \
    [list 7 -6 8 32 32 80 0.95 0 0] [list 5 -2 8 8 32 80 0.95 3 0] [list 7 0 8 64 64 80 0.95 0 0] \
    [list 7 -1 8 64 64 80 0.95 0 0] [list 7 -2 8 64 64 80 0.95 0 0] \
    [list 7 -3 8 64 64 80 0.95 0 0] [list 7 -4 8 8 32 400 0.95 0 0] \
    [list 7 -5 8 64 64 400 0.95 0 0] [list 7 -6 8 64 64 400 0.95 0 0] \
    [list 3 -1 8 8 32 400 0.95 3 0] [list 7 0 8 128 128 400 0.95 0 0] \
    [list 7 -1 8 128 128 400 0.95 0 0] [list 7 -2 8 128 128 400 0.95 0 0] \
    [list 7 -3 8 8 32 400 0.95 0 0] [list 7 -4 8 128 128 400 0.95 0 0] \
    [list 7 -5 8 128 128 400 0.95 0 0] [list 7 -6 8 128 128 800 0.99 0 0] \
    [list 3 -2 8 8 32 800 0.99 3 0] [list 7 0 16 128 128 800 0.99 0 0] \
    [list 7 -1 16 128 128 800 0.99 0 0] [list 7 -2 16 8 32 800 0.99 0 0] \
    [list 7 -3 16 128 128 800 0.99 0 0] [list 7 -4 16 128 128 800 0.99 0 0] \
    [list 7 -5 16 128 128 800 0.99 0 0] [list 7 -6 16 128 128 800 0.99 0 0] \
    [list 3 0 8 8 32 800 0.99 3 0] [list 7 0 32 256 256 800 0.999 0 0] \
    [list 7 -1 32 8 32 800 0.999 0 0] [list 7 -2 32 256 256 800 0.999 0 0] \
    [list 7 -3 32 256 256 800 0.999 0 0] [list 7 -4 32 256 256 800 0.999 0 0] \
    [list 7 -5 32 256 256 800 0.999 0 0] [list 7 -6 32 256 256 800 0.999 0 0] \
    [list 3 -1 8 8 32 800 0.999 3 0] [list 7 0 64 8 32 800 0.999 0 0] \
    [list 7 -1 64 512 512 800 0.999 0 0] [list 7 -2 64 512 512 800 0.999 0 0] \
    [list 7 -3 64 512 512 800 0.999 0 0] [list 7 -4 64 512 512 800 0.999 0 0] \
    [list 7 -5 64 512 512 800 0.999 0 0] [list 7 -6 64 512 512 800 0.999 0 0]]
  proc repair_detailed_route {} {
    detailed_route {*}$::route_args
    drt::step_dr $::first_clip 0 3 8 0 8 0.95 3 1
    repair_log "first pass done, [drt::detailed_route_num_drvs] violations"
    foreach pass $::passes {
      if {[drt::detailed_route_num_drvs] == 0} break
      drt::step_dr {*}$pass
      repair_log "pass done, [drt::detailed_route_num_drvs] violations"
    }
    drt::step_end
  }
  if {[catch {tee -file $log repair_detailed_route} message]} {
    set handle [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set taken 0
    foreach {line pin_name} $pins {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route stopped on $pin_name, which has no net: $message"
      }
      set net [$iterm getNet]
      if {[$net getWire] eq "NULL"} {
        error "detailed route stopped on $pin_name, whose net [$net getName] had no wire already"
      }
      if {![dict exists $access [$net getName]]} {
        dict set access [$net getName] access
        incr taken
        repair_log "no access point at $pin_name, net [$net getName] taken out for the next attempt"
      }
    }
    if {!$taken} {
      error "detailed route failed: $message"
    }
    repair_write_nets $access_file $access
    exit 2
  }
  dict for {name wire} $held {
    $wire attach [$block findNet $name]
  }
  if {$round > 0} {
    foreach keepout $keepouts {
      odb::dbObstruction_destroy $keepout
    }
  }
  set drc [backend_drc_count $stage/drc.rpt]
  if {![design_is_routed -verbose]} {
    error "unrouted nets remain after the incremental detailed route"
  }
  repair_log "detailed route done, $drc violations"

  set router {}
  dict for {name entries} $entries_before {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [repair_wire_entries $wire] ne $entries} {
      dict set router $name router
    }
  }
  repair_log "[dict size $router] nets that kept their wires were routed again by the router"
  set clock_changed 0
  dict for {name reason} $clock_nets {
    if {[dict exists $router $name] || [dict exists $access $name]} {
      incr clock_changed
    }
  }
  repair_log "$held_clocks clock nets held fixed, $clock_changed clock nets changed"

  # dbGuide_create puts each guide first, so they are made again from the last one.
  foreach {net saved} $kept_guides {
    foreach item [lreverse $saved] {
      lassign $item layer via_layer x_min y_min x_max y_max congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] \
        $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  repair_log "guides restored"

  # REROUTED NETS
  # A later round adds its nets to the list of round 0, and its figures to round 0's.
  if {$round > 0} {
    source $stage/route.tcl
    set rerouted [dict merge [repair_read_nets $stage/rerouted.txt] $cleared $access $router]
    incr attempts [expr {$attempt + 1}]
    incr clock_changed_count $clock_changed
    lappend spacing_routed [dict size $cleared]
    set spacing_restored [concat $spacing_restored $restored]
  } else {
    set rerouted [dict merge [repair_read_nets $stage/repaired.txt] $cleared $access $router]
    set attempts [expr {$attempt + 1}]
    set clock_changed_count $clock_changed
    set spacing_routed {}
    set spacing_restored {}
  }
  repair_write_nets $stage/rerouted.txt $rerouted
  if {$round > 0} {
    repair_write_nets $stage/kept_nets.txt $kept_nets "Unchanged signal nets that keep their wires in the all mode"
  }
  set reasons {}
  dict for {name reason} $rerouted {
    dict incr reasons $reason
  }
  repair_log "nets rerouted: [dict size $rerouted] ($reasons)"
  set file [open $stage/route.tcl w]
  puts $file [list set drc $drc]
  puts $file [list set reasons $reasons]
  puts $file [list set rerouted_count [dict size $rerouted]]
  puts $file [list set attempts $attempts]
  puts $file [list set kept_count [dict size $kept_nets]]
  puts $file [list set held_clock_count $held_clocks]
  puts $file [list set clock_changed_count $clock_changed_count]
  puts $file [list set spacing_routed $spacing_routed]
  puts $file [list set spacing_restored $spacing_restored]
  close $file

  # Unchecked until flow/check_wires.py has compared its wires with the routing stage's.
  write_db $stage/routed.odb
  exit
}

# HELD-WIRE SPACING STEP
# The router holds the clock nets and the nets kept for slew fixed, and in route-16 it ended
# with no violation of its own count, while its checker, run afresh over the finished database
# with every wire read as routed, found 12 corner spacings, each between a held wire and a net
# laid anew: the router does not apply that rule between a wire that it lays and a held one.
# So after each round the router's checker runs over the whole die, and each marker with a net
# laid anew sends that net to the next round (ROUTE STEP), which takes out its wires and routes
# it again. A net kept for slew in the marker is released with it: it loses its wires too and
# is no longer held, so the router sees both. A clock net keeps its wires, and the next round
# keeps the new wire off its corner with a keep-out. A net laid anew in a marker that a round
# could not move takes back its wires of the start database, if it can, and is held from the
# next round on (below).
# The checker works in tiles of the gcell grid and also reports markers on shapes that a tile's
# edge cuts: on route-16's repaired database it gave 548 markers with the database's own
# gcells, 132 and 194 with tiles of FLOW_REPAIR_SPACING_TILES um, and the 12 were the only
# markers that both of these runs found. A marker counts when both runs find it: the same rule,
# layer and nets, with overlapping boxes.
# The session ends with status 3 when it listed nets for another round, which make then runs,
# and with status 0 when no marker with a net laid anew is left or the rounds end (below).
if {$step eq "spacing"} {
  read_db $::env(FLOW_IN)
  set_thread_count $::env(FLOW_THREADS)
  set block [ord::get_db_block]
  set clocks [repair_read_nets $stage/clock_nets.txt]
  set kept [repair_read_nets $stage/kept_nets.txt]
  set held [dict merge $clocks $kept]
  if {![dict size $held]} {
    error "no held nets listed in $stage/clock_nets.txt and $stage/kept_nets.txt"
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getWireType] ne "ROUTED"} {
      $net setWireType ROUTED
      incr unrouted
    }
  }
  repair_log "spacing check of round $round: $unrouted nets read as routed, [dict size $held] held"

  # Markers as {rule layer nets x0 y0 x1 y1} in um, read from the checker's report.
  proc spacing_markers {name tile} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
      set grid [odb::dbGCellGrid_create $block]
    }
    set die [$block getDieArea]
    set step [expr {int($tile * [$block getDbUnitsPerMicron] / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    set report $::stage/spacing_${::round}_$name.rpt
    file delete $report
    drt::check_drc -output_file $report -marker_name spacing_$name
    set count [[$block findMarkerCategory spacing_$name] getMarkerCount]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers {}
    set number {(-?[\d.]+)}
    foreach {match rule sources x0 y0 x1 y1 layer} [regexp -all -inline \
      "violation type: (\[^\n\]+)\n\tsrcs: (\[^\n\]*)\n\tbbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $text] {
      set nets {}
      foreach source [split $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      lappend markers [list $rule $layer [lsort $nets] $x0 $y0 $x1 $y1]
    }
    if {[llength $markers] != $count} {
      error "$report: [llength $markers] markers read, the checker counted $count"
    }
    repair_log "checker with tiles of $tile um: $count markers"
    return $markers
  }
  # The corner of a marker's box that lies on a shape of the held net on the marker's layer
  # (its wire's segments and the layer's boxes of its vias), in um.
  proc spacing_held_corner {name layer_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set net [$block findNet $name]
    set shapes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {![$shape isVia]} {
          if {[[$shape getTechLayer] getName] eq $layer_name} {
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
          lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    foreach {px py} [list $x0 $y0 $x1 $y1 $x0 $y1 $x1 $y0] {
      set ux [expr {round($px * $units)}]
      set uy [expr {round($py * $units)}]
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$ux >= $sx0 - 1 && $ux <= $sx1 + 1 && $uy >= $sy0 - 1 && $uy <= $sy1 + 1} {
          return [list $px $py]
        }
      }
    }
    error "no corner of the marker at $x0 $y0 $x1 $y1 on $layer_name lies on a shape of held net $name"
  }

  # Markers that both runs of the checker find.
  proc spacing_confirmed {} {
    lassign $::env(FLOW_REPAIR_SPACING_TILES) tile_a tile_b
    set first [spacing_markers a $tile_a]
    set second [spacing_markers b $tile_b]
    set confirmed {}
    foreach marker $first {
      lassign $marker rule layer nets x0 y0 x1 y1
      foreach other $second {
        lassign $other rule_b layer_b nets_b u0 v0 u1 v1
        if {$rule eq $rule_b && $layer eq $layer_b && $nets eq $nets_b && $x0 <= $u1 + 0.01
            && $u0 <= $x1 + 0.01 && $y0 <= $v1 + 0.01 && $v0 <= $y1 + 0.01} {
          lappend confirmed $marker
          break
        }
      }
    }
    return $confirmed
  }

  # The nets laid anew in a marker: neither held nor special (a supply net's wires are special
  # wires, which no round touches, so it counts as held).
  proc spacing_new {nets} {
    set new {}
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "the checker names net $name, which the database does not hold"
      }
      if {![dict exists $::held $name] && ![$net isSpecial]} {
        lappend new $name
      }
    }
    return $new
  }

  # The nets that the markers send to the next round, the keep-outs, the markers with a net
  # laid anew and the report's lines, as {listed boxes marks held_only lines}.
  proc spacing_list {confirmed} {
    set listed {}
    set boxes {}
    set marks {}
    set held_only 0
    set lines {}
    foreach marker $confirmed {
      lassign $marker rule layer nets x0 y0 x1 y1
      set new [spacing_new $nets]
      if {[llength $new]} {
        lappend marks [list $rule $layer $nets $x0 $y0 $x1 $y1]
        foreach name $new {
          dict set listed $name spacing
        }
        # The router does not apply the corner-spacing rule against a held wire, so a net kept
        # for slew in the marker is released: it loses its wires and is routed with the new
        # one. A clock net, or a net that took back its wires of the start, keeps its wires,
        # and a keep-out at its corner holds the new wire off; a short needs none, since the
        # router sees a held wire that a new one crosses.
        foreach name $nets {
          if {[dict exists $::kept $name] && [dict get $::kept $name] ne "restored"} {
            dict set listed $name released
          } elseif {[dict exists $::held $name] && $rule ni {Short {Cut Short}}} {
            lappend boxes [list $layer {*}[spacing_held_corner $name $layer $x0 $y0 $x1 $y1]]
          }
        }
      } else {
        incr held_only
      }
      lappend lines [format "%s/%s at %s %s um: %s (laid anew: %s)" $rule $layer $x0 $y0 [join $nets ", "] \
        [expr {[llength $new] ? [join $new ", "] : "none"}]]
    }
    return [list $listed $boxes $marks $held_only $lines]
  }

  set confirmed [spacing_confirmed]
  lassign [spacing_list $confirmed] listed boxes marks held_only lines

  # A marker that comes back unchanged after a round of its nets is one that the route cannot
  # move, such as a corner between a held wire and a cell pin's own shape, which the router
  # reads as fixed on both sides: in route-17, the corner of a held clock via at the end of the
  # M2 pin shape of an SDFHx1's SE pin, whose net net60970 the route had laid anew with its wire
  # ending short of that corner, where its wire of the start covered it. So each net laid anew
  # in such a marker that can take back its wires of the start (WIRES OF THE START) is listed
  # to take them back in the next round and be held from then on. That round's router rips up
  # and routes again the nets laid anew that its wires now cross, and the check after it judges
  # the result. The checker reads the database once per session, so the markers are not
  # checked again here: they are listed once more with those nets counted as held.
  set repeated 0
  set restore {}
  set refusals {}
  if {$round > 0 && [dict size $listed]} {
    set marks_now $marks
    source $stage/spacing_[expr {$round - 1}].tcl
    set repaired [repair_read_nets $stage/repaired.txt]
    foreach mark $marks_now {
      if {[lsearch -exact $spacing_marks $mark] < 0} continue
      incr repeated
      foreach name [spacing_new [lindex $mark 2]] {
        set refusal [repair_start_refusal $name $repaired]
        if {$refusal eq ""} {
          dict set restore $name restored
        } else {
          dict set refusals $name $refusal
        }
      }
    }
    set marks $marks_now
    dict for {name refusal} $refusals {
      repair_log "$name, in a marker that came back unchanged, keeps its new wires: $refusal"
    }
  }
  set first_lines {}
  if {[dict size $restore] && $round < $::env(FLOW_REPAIR_SPACING_ROUNDS)} {
    foreach name [dict keys $restore] {
      dict set kept $name restored
      dict set held $name restored
    }
    repair_log "[dict size $restore] nets to take back their wires of the start: [join [dict keys $restore] {, }]"
    set first_lines $lines
    lassign [spacing_list $confirmed] listed boxes marks held_only lines
    set listed [dict merge $listed $restore]
  } else {
    set restore {}
  }

  set file [open $stage/spacing_$round.rpt w]
  puts $file "# Markers that both checker runs found after round $round (flow/route_repair.tcl)."
  if {[dict size $restore]} {
    puts $file "# As found:"
    foreach line $first_lines {
      puts $file "#   $line"
    }
    puts $file "# To take back their wires of the start in the next round: [join [dict keys $restore] {, }];\
      the same markers with those nets counted as held:"
  }
  foreach line $lines {
    puts $file $line
  }
  close $file
  repair_write_nets $stage/spacing_$round.txt $listed "Nets in a marker of the spacing check, routed again in the next round, or given their wires of the start (restored)"
  set file [open $stage/spacing_$round.tcl w]
  puts $file [list set spacing_markers [llength $confirmed]]
  puts $file [list set spacing_listed [dict size $listed]]
  puts $file [list set spacing_held_only $held_only]
  puts $file [list set spacing_boxes $boxes]
  puts $file [list set spacing_marks $marks]
  puts $file [list set spacing_restore [dict keys $restore]]
  close $file
  set released [llength [lsearch -all [dict values $listed] released]]
  repair_log "round $round: [llength $confirmed] markers found by both runs, [dict size $listed] nets listed ($released of them released from the nets kept for slew, [dict size $restore] to take back their wires of the start), $held_only markers between held wires only"
  if {![dict size $listed]} {
    exit
  }
  if {[dict size $restore]} {
    exit 3
  }
  # The rounds end when every marker left came back unchanged and none of its nets can take
  # back its wires of the start, or after FLOW_REPAIR_SPACING_ROUNDS; the markers left go to
  # the stage's report, and sign-off's routing check judges them.
  if {$repeated == [llength $marks]} {
    puts "WARNING: round $round: the [llength $marks] markers with a net laid anew came back unchanged from round [expr {$round - 1}]; the rounds end with them ($stage/spacing_$round.rpt)"
    exit
  }
  if {$round >= $::env(FLOW_REPAIR_SPACING_ROUNDS)} {
    puts "WARNING: after $round rounds, [llength $marks] markers with a net laid anew are left ($stage/spacing_$round.rpt)"
    exit
  }
  exit 3
}

# REPORT STEP
repair_read_design
foreach script {before changes route} {
  source $stage/$script.tcl
}

# PARASITICS OF THE NEW WIRES
# Extraction follows write_db, as in the routing stage, so the database keeps the patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $stage/ote.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $stage/ote.spef
}
repair_read_constraints
set after [repair_figures after]

# REPORT
set report [open $stage/repair.rpt w]
puts $report "cells by reason (added, resized, removed)"
dict for {reason counts} $changes {
  puts $report [format "  %-8s %6d %6d %6d" $reason {*}$counts]
}
puts $report "nets rerouted: $rerouted_count ($reasons), route attempts $attempts"
puts $report "unchanged signal nets that kept their wires for slew: [expr {$kept_count - [llength $spacing_restored]}]"
puts $report "nets given their wires of the start after a spacing round: [llength $spacing_restored]\
  ([expr {[llength $spacing_restored] ? [join $spacing_restored {, }] : {none}}])"
puts $report "clock nets held fixed through the route: $held_clock_count, changed: $clock_changed_count"
puts $report "violations after detailed route: $drc"
set spacing_rounds {}
for {set k 0} {[file exists $stage/spacing_$k.tcl]} {incr k} {
  unset -nocomplain spacing_resized
  source $stage/spacing_$k.tcl
  if {[info exists spacing_resized]} {
    lappend spacing_rounds "resize: $spacing_resized drivers sized, $spacing_listed nets listed"
  } else {
    lappend spacing_rounds "$spacing_markers markers, $spacing_listed nets listed"
  }
}
if {![llength $spacing_rounds]} {
  error "no spacing check was run after the route ($stage/spacing_0.tcl)"
}
puts $report "spacing checks after each round: [join $spacing_rounds {; }]; nets routed again per round:\
  [expr {[llength $spacing_routed] ? [join $spacing_routed {, }] : {none}}]; left at the last check:\
  [llength $spacing_marks] markers with a net laid anew, $spacing_held_only between held wires only"
puts $report [format "%-6s %-7s %10s %12s %6s %10s %12s %6s %8s %8s" corner when setup "setup TNS" \
  ends hold "hold TNS" ends ">120 ps" ">80 ps"]
foreach scene {ss tt ff} {
  foreach label {before after} {
    set values [dict get [set $label] $scene]
    puts $report [format "%-6s %-7s %10.1f %12.1f %6d %10.1f %12.1f %6d %8d %8d" $scene $label {*}$values]
  }
}
puts $report "hold endpoints under $::env(FLOW_REPAIR_HOLD_WATCH) ps at ss or ff: [dict get $before watch] -> [dict get $after watch]"
puts $report [format "stage time %d s" [expr {[clock seconds] - $started}]]
close $report
puts [exec cat $stage/repair.rpt]

# ACCEPTANCE
# The stage fails rather than keep a result whose worst setup or hold slack is worse than
# the routed database's (flow/eco_accept.tcl), that has more pins over 120 ps at SS, that
# leaves a routing violation, or whose route changed a clock net.
if {$drc > 0} {
  error "the repair left $drc routing violations"
}
if {$clock_changed_count > 0} {
  error "the route changed $clock_changed_count clock nets"
}
set slew_before [lindex [dict get $before ss] 6]
set slew_after [lindex [dict get $after ss] 6]
if {$slew_after > $slew_before} {
  error "the repair left more pins over 120 ps at ss: $slew_before -> $slew_after"
}
puts [eco_accept [dict get $before setup] [dict get $after setup] [dict get $before hold] \
  [dict get $after hold] $::env(FLOW_REPAIR_TOLERANCE)]
backend_instance_count
file rename -force $::env(FLOW_IN) $::env(FLOW_OUT)
