source flow/common.tcl
source flow/backend.tcl
source flow/eco_accept.tcl
flow_read_design {SS FF}
set ::clock_tree_built 1
set stage [flow_stage_dir]
set block [ord::get_db_block]

# POST-ROUTE ECO
# Only threshold-voltage flavours change here. An R, L and SL cell of one function and size
# share one outline and one pin layout in the kit, so a swap leaves every cell and wire where
# it is and nothing is routed again. The earlier form of this stage resized and buffered and
# then routed the whole design again from the guides, and on route-3's database that route
# took setup from -292 to -766 ps. The result is kept only if neither worst slack is worse
# than before (flow/eco_accept.tcl).

# PARASITICS OF THE ROUTED WIRES
# The routing stage's extracted file is read, one corner at a time. Extraction here would
# rewrite the routed wires before write_db: in the first eco-8 run it dropped the router's
# 162,499 patches, and sign-off then found 7,286 M1.S.2 and 29,056 V1.M2.EN.2 violations
# among others, and an LVS failure. No wire changes in this stage, so the file stays exact.
if {![file isfile $::env(FLOW_ROUTE_SPEF)]} {
  error "no routed parasitics at $::env(FLOW_ROUTE_SPEF)"
}
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_ROUTE_SPEF)
}
# The SDC is read once the routed parasitics are in. Its port budgets count from the register
# nearest the mean clock arrival, chosen when the SDC is read, and sign-off chooses it on the
# extracted wires. Read before the parasitics, on route-12's routed database the choice fell on
# another register, and the path from ing_valid to the clock gate of ingress slot 1 read
# +13.8 ps where sign-off read -1.0 ps; read after them, -0.2 ps.
flow_read_sdc
backend_scan_enable_paths
set_propagated_clock [all_clocks]

proc eco_reports {stage label} {
  puts "$label"
  file mkdir $stage/$label
  flow_report_timing $stage/$label
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/$label/electrical.rpt
  backend_clock_report
}
eco_reports $stage before
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

# FLAVOURS
# Slowest to fastest. A twin must exist in the loaded Liberty and have the same outline.
set ::eco_flavours {R L SL}
set ::eco_changes {}
set ::eco_original {}

proc eco_twin {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $::eco_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::eco_flavours]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex $::eco_flavours $index]
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]
      || [$master getHeight] != [[$inst getMaster] getHeight]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc eco_swap {inst step reason} {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} {
    return 0
  }
  set twin [eco_twin $inst $step]
  if {$twin eq ""} {
    return 0
  }
  set name [$inst getName]
  set from [[$inst getMaster] getName]
  if {![dict exists $::eco_original $name]} {
    dict set ::eco_original $name $from
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  if {[[$inst getMaster] getName] ne $twin} {
    error "eco: $name is still [[$inst getMaster] getName] after the swap to $twin"
  }
  lappend ::eco_changes [list $name $from $twin $reason]
  return 1
}

# The database instance of a timer pin; NULL for a port.
proc eco_inst_of_pin {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return "NULL"
  }
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    return "NULL"
  }
  return [$iterm getInst]
}

# The database instance of a pin named as the timer reports it. The database keeps the
# brackets of a register's name escaped.
proc eco_inst_of_name {name} {
  set cut [string last / $name]
  if {$cut < 0} {
    return [list "NULL" ""]
  }
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  return [list $inst [string range $name [expr {$cut + 1}] end]]
}

# The instances on a path's data pins, launch and capture registers included.
proc eco_path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set inst [eco_inst_of_pin $pin]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set insts [$inst getName] $inst
    }
  }
  return [dict values $insts]
}

proc eco_worst {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# CLOCK
# The tree as a graph of its cells: the sinks and child cells that each tree cell drives.
set sink_pins [backend_clock_sinks]
set sink_names {}
foreach pin $sink_pins {
  dict set sink_names [get_full_name $pin] 1
}
set port_names {}
foreach pin [backend_port_sinks] {
  dict set port_names [get_full_name $pin] 1
}
set tree_children {}
set tree_sinks {}
set tree_parent {}
foreach net [sta::find_all_clk_nets] {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  set dname [$driver getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set pname [$load getName]/[[$iterm getMTerm] getName]
    set sta_pin [sta::find_pin $pname]
    if {$sta_pin ne "NULL" && $sta_pin ne ""} {
      set pname [get_full_name $sta_pin]
    }
    if {[dict exists $sink_names $pname]} {
      dict lappend tree_sinks $dname $pname
    } elseif {[$load getName] ne $dname} {
      dict lappend tree_children $dname [$load getName]
      dict set tree_parent [$load getName] $dname
    }
  }
}

# Cells that drive a clock net change only in the clock steps.
set clock_cells {}
foreach name [concat [dict keys $tree_children] [dict keys $tree_sinks]] {
  dict set clock_cells $name 1
}

# Arrivals at both corners, as scene -> {pin ps}, and the mean over all registers.
proc eco_core_arrivals {} {
  set ::eco_arrivals {}
  set ::eco_mean {}
  dict for {key entries} [backend_clock_arrivals $::sink_pins] {
    lassign $key clock scene
    if {$clock ne "core_clk"} continue
    set times {}
    foreach entry $entries {
      dict set ::eco_arrivals $scene {*}$entry
      lappend times [lindex $entry 1]
    }
    dict set ::eco_mean $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach scene {ss ff} {
    if {![dict exists $::eco_arrivals $scene]} {
      error "eco: no core_clk arrivals at $scene"
    }
  }
}

# Lowest and highest arrival of the sinks below a tree cell at one corner, and whether late
# or early port registers lie below it, as {low high late early}.
proc eco_subtree {name scene} {
  if {[dict exists $::eco_subtree_memo $scene,$name]} {
    return [dict get $::eco_subtree_memo $scene,$name]
  }
  set arrivals [dict get $::eco_arrivals $scene]
  set mean [dict get $::eco_mean $scene]
  set spread $::env(FLOW_ECO_PORT_SPREAD)
  set low inf
  set high -inf
  set late 0
  set early 0
  if {[dict exists $::tree_sinks $name]} {
    foreach pin [dict get $::tree_sinks $name] {
      if {![dict exists $arrivals $pin]} continue
      set t [dict get $arrivals $pin]
      set low [expr {min($low, $t)}]
      set high [expr {max($high, $t)}]
      if {[dict exists $::port_names $pin]} {
        if {$t > $mean + $spread} { set late 1 }
        if {$t < $mean - $spread} { set early 1 }
      }
    }
  }
  if {[dict exists $::tree_children $name]} {
    foreach child [dict get $::tree_children $name] {
      lassign [eco_subtree $child $scene] clow chigh clate cearly
      set low [expr {min($low, $clow)}]
      set high [expr {max($high, $chigh)}]
      set late [expr {$late || $clate}]
      set early [expr {$early || $cearly}]
    }
  }
  set result [list $low $high $late $early]
  dict set ::eco_subtree_memo $scene,$name $result
  return $result
}

# Top down from the roots. A cell is changed when a port register below it is out of the
# window at either corner and no sink below it comes nearer than FLOW_ECO_CLOCK_FLOOR ps to
# the other side of the mean at either corner after the estimated step.
proc eco_clock_visit {name shift} {
  set floor $::env(FLOW_ECO_CLOCK_FLOOR)
  set step $::env(FLOW_ECO_CLOCK_STEP)
  set inst [[ord::get_db_block] findInst $name]
  set late 0
  set early 0
  set faster_ok 1
  set slower_ok 1
  foreach scene {ss ff} {
    lassign [eco_subtree $name $scene] low high scene_late scene_early
    set mean [dict get $::eco_mean $scene]
    set late [expr {$late || $scene_late}]
    set early [expr {$early || $scene_early}]
    if {$low + $shift - $step < $mean - $floor} { set faster_ok 0 }
    if {$high + $shift + $step > $mean + $floor} { set slower_ok 0 }
  }
  if {$late && $faster_ok} {
    if {[eco_swap $inst 1 clock-late]} {
      set shift [expr {$shift - $step}]
    }
  } elseif {$early && $slower_ok} {
    if {[eco_swap $inst -1 clock-early]} {
      set shift [expr {$shift + $step}]
    }
  }
  if {[dict exists $::tree_children $name]} {
    foreach child [dict get $::tree_children $name] {
      eco_clock_visit $child $shift
    }
  }
}

# The tree cells above the port register furthest from the mean at a corner.
proc eco_clock_chain {scene} {
  set arrivals [dict get $::eco_arrivals $scene]
  set mean [dict get $::eco_mean $scene]
  set worst ""
  set worst_offset 0
  dict for {pin t} $arrivals {
    if {[dict exists $::port_names $pin] && abs($t - $mean) > $worst_offset} {
      set worst $pin
      set worst_offset [expr {abs($t - $mean)}]
    }
  }
  if {$worst eq ""} return
  puts [format "eco clock: tree above %s (%.1f ps from the mean at %s)" $worst $worst_offset $scene]
  set name ""
  dict for {cell pins} $::tree_sinks {
    if {$worst in $pins} {
      set name $cell
    }
  }
  while {$name ne ""} {
    lassign [eco_subtree $name $scene] low high late early
    set inst [[ord::get_db_block] findInst $name]
    puts [format "  %-50s %-22s sinks %.1f to %.1f ps, late %d early %d, faster %s" $name \
      [[$inst getMaster] getName] $low $high $late $early [eco_twin $inst 1]]
    set name [expr {[dict exists $::tree_parent $name] ? [dict get $::tree_parent $name] : ""}]
  }
}

set spread $::env(FLOW_ECO_PORT_SPREAD)
set roots {}
foreach name [dict keys $tree_children] {
  if {![dict exists $tree_parent $name]} {
    lappend roots $name
  }
}
puts "eco clock: [dict size $tree_children] tree cells with children, roots: $roots"
# With FLOW_ECO_TREE = 0 (a frozen tree) neither the clock passes nor the SRAM branches below
# change a tree cell.
set tree_passes [expr {$::env(FLOW_ECO_TREE) ? $::env(FLOW_ECO_CLOCK_PASSES) : 0}]
for {set pass 1} {$pass <= $tree_passes} {incr pass} {
  eco_core_arrivals
  set out 0
  foreach scene {ss ff} {
    set mean [dict get $::eco_mean $scene]
    set count 0
    set worst 0
    dict for {pin t} [dict get $::eco_arrivals $scene] {
      if {[dict exists $port_names $pin]} {
        set worst [expr {max($worst, abs($t - $mean))}]
        if {abs($t - $mean) > $spread} {
          incr count
        }
      }
    }
    incr out $count
    puts [format "eco clock pass %d at %s: mean %.1f ps, %d port registers beyond %s ps, up to %.1f" \
      $pass $scene $mean $count $spread $worst]
  }
  if {!$out} break
  set before [llength $eco_changes]
  set ::eco_subtree_memo {}
  foreach root $roots {
    eco_clock_visit $root 0
  }
  if {[llength $eco_changes] == $before} {
    puts "eco clock: no tree cell left to change"
    foreach scene {ss ff} {
      eco_clock_chain $scene
    }
    break
  }
}
lassign [eco_worst] setup hold
puts [format "eco after clock: setup %.1f ps, hold %.1f ps, %d changes" $setup $hold [llength $eco_changes]]

# SETUP
proc eco_setup_ends {margin} {
  return [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $margin]
}

# An SRAM that starts missing paths: the tree cells that serve only its clock pin.
proc eco_macro_branch {macro} {
  set cells {}
  set iterm [$macro findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set net [$iterm getNet]
  while {1} {
    set driver "NULL"
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]]} break
    lappend cells $driver
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

proc eco_macro_write_slack {macro} {
  set pins [get_pins -quiet -of_objects [get_cells [$macro getName]] -filter "direction == input"]
  set worst inf
  foreach pe [find_timing_paths -path_delay max -scenes ss -to $pins -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$pe slack] * 1e12)}]
  }
  return $worst
}

set margin $::env(FLOW_ECO_SETUP_MARGIN)
set macros_done {}
for {set pass 1} {$pass <= $::env(FLOW_ECO_SETUP_PASSES)} {incr pass} {
  lassign [eco_worst] setup hold
  set ends [eco_setup_ends $margin]
  puts [format "eco setup pass %d: %d endpoints under %s ps, worst %.1f ps" $pass [llength $ends] $margin $setup]
  if {![llength $ends]} break
  # The path ends belong to the timer's search and go stale at its next query or once a
  # cell changes, so the cells are gathered first and changed afterwards.
  set before [llength $eco_changes]
  set cells {}
  set macros {}
  foreach pe $ends {
    foreach pin [[$pe path] pins] {
      set inst [eco_inst_of_pin $pin]
      if {$inst eq "NULL"} continue
      if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
      } elseif {![dict exists $clock_cells [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  dict for {macro inst} $macros {
    if {[dict exists $macros_done $macro]} continue
    dict set macros_done $macro 1
    set branch [eco_macro_branch $inst]
    set room [eco_macro_write_slack $inst]
    set need [expr {$::env(FLOW_ECO_CLOCK_STEP) * [llength $branch] + $margin}]
    puts [format "eco setup: %s clock branch of %d cells, write side %.1f ps, needs %.1f" \
      $macro [llength $branch] $room $need]
    if {$::env(FLOW_ECO_TREE) && $room > $need} {
      foreach cell $branch {
        eco_swap $cell 1 clock-sram
      }
    }
  }
  dict for {name inst} $cells {
    eco_swap $inst 1 setup
  }
  if {[llength $eco_changes] == $before} {
    puts "eco setup: no cell left to change on the missing paths"
    break
  }
}
lassign [eco_worst] setup hold
puts [format "eco after setup: setup %.1f ps, hold %.1f ps, %d changes" $setup $hold [llength $eco_changes]]

# SLEW
# A driver is made faster only while its output keeps FLOW_ECO_SLEW_HOLD_ROOM ps of hold
# slack, since the hold step below can slow only cells with setup room.
proc eco_slew_pins {report} {
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set pins [eco_slew_pins $stage/slew_$pass.rpt]
  puts "eco slew pass $pass: [llength $pins] pins over the limit"
  set drivers {}
  foreach name $pins {
    lassign [eco_inst_of_name $name] inst mterm
    if {$inst eq "NULL"} {
      error "eco: no instance for the slew pin $name"
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && ![[$driver getMaster] isBlock]
          && ![dict exists $clock_cells [$driver getName]]} {
        set output [sta::find_pin [$driver getName]/[[$other getMTerm] getName]]
        if {[get_property $output slack_min] > $::env(FLOW_ECO_SLEW_HOLD_ROOM)} {
          dict set drivers [$driver getName] $driver
        }
      }
    }
  }
  set before [llength $eco_changes]
  dict for {name driver} $drivers {
    eco_swap $driver 1 slew
  }
  if {[llength $eco_changes] == $before} break
}
lassign [eco_worst] setup hold
puts [format "eco after slew: setup %.1f ps, hold %.1f ps, %d changes" $setup $hold [llength $eco_changes]]

# HOLD
# The cell whose output has the most setup room at SS takes the step, while that room stays
# above FLOW_ECO_HOLD_SETUP_ROOM ps.
set hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
set room_limit $::env(FLOW_ECO_HOLD_SETUP_ROOM)
for {set pass 1} {$pass <= $::env(FLOW_ECO_HOLD_PASSES)} {incr pass} {
  lassign [eco_worst] setup hold
  set ends [find_timing_paths -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  puts [format "eco hold pass %d: %d endpoints under %s ps at SS or FF, worst %.1f ps" $pass [llength $ends] $hold_margin $hold]
  if {![llength $ends]} break
  set before [llength $eco_changes]
  set candidates {}
  foreach pe $ends {
    set pins {}
    foreach pin [[$pe path] pins] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
    lappend candidates $pins
  }
  set chosen {}
  foreach pins $candidates {
    set best "NULL"
    set best_room -inf
    foreach pin $pins {
      set inst [eco_inst_of_pin $pin]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [eco_twin $inst -1] eq ""
          || [dict exists $clock_cells [$inst getName]]} continue
      set room [get_property $pin slack_max]
      if {$room > $best_room} {
        set best $inst
        set best_room $room
      }
    }
    if {$best ne "NULL" && $best_room > $room_limit} {
      dict set chosen [$best getName] $best
    }
  }
  dict for {name inst} $chosen {
    eco_swap $inst -1 hold
  }
  if {[llength $eco_changes] == $before} {
    puts "eco hold: no cell with setup room left on the missing paths"
    break
  }
}
lassign [eco_worst] setup hold
puts [format "eco after hold: setup %.1f ps, hold %.1f ps, %d changes" $setup $hold [llength $eco_changes]]

# CHANGES
set file [open $stage/changes.tsv w]
puts $file "# Cells changed by the post-route ECO (flow/eco.tcl), in order: instance, from, to, step."
foreach change $eco_changes {
  puts $file [join $change \t]
}
close $file
set counts {}
foreach change $eco_changes {
  dict incr counts [lindex $change 3]
}
set flavour_counts {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavour_counts $flavour
  }
}
puts "eco changes by step: $counts; [dict size $eco_original] cells changed"
puts "eco flavours after: $flavour_counts of [llength [$block getInsts]] instances"

# The placement must be unchanged: a swap that moved or resized a cell would need routing.
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "unrouted nets after the ECO"
}

# REPORTS AND ACCEPTANCE
# The repaired design is kept only if neither its worst setup nor its worst hold slack on the
# extracted wires is worse than the routed database's by more than FLOW_ECO_TOLERANCE ps.
# Otherwise the stage fails and writes nothing, and the flow runs with FLOW_ECO = 0.
eco_reports $stage after
set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [eco_accept $setup_before $setup_after $hold_before $hold_after $::env(FLOW_ECO_TOLERANCE)]
write_db $::env(FLOW_OUT)
backend_instance_count
