source flow/common.tcl
source flow/backend.tcl
flow_read_design {SS FF}
flow_read_sdc
backend_scan_enable_paths
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
set stage [flow_stage_dir]
set block [ord::get_db_block]

# CORRECTIONS
# Each correction to the builder's tree below can be left out by its name in FLOW_CTS_OMIT,
# so that a trial measures what it still gains: detours, corners, far_side, long_edges,
# mixed and wide_nets (and FLOW_CTS_BALANCE_PASSES = 0 for the balancing).
proc cts_keep {name} {
  return [expr {$name ni $::env(FLOW_CTS_OMIT)}]
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed high, so it is
# estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer $::env(FLOW_CLOCK_LAYER)

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which arrives well ahead of the
# registers and costs hold buffers at every SRAM input. The clock pins are taken off before
# the tree and hung on a leaf of the register tree after it.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# CLOCK GATES
# Synthesis maps every gate to the smallest ICG. After the tree each gate drives the root
# buffer of its own subtree, which sits amid the gated registers up to 100 um away, and
# ICGx1 gave up to 120 ps there. Every size has the same clock pin load, so the gates are
# swapped to a stronger size before the tree is built and balanced.
set gate_master [[ord::get_db] findMaster $::env(FLOW_CTS_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates resized to $::env(FLOW_CTS_GATE_CELL): $gates"

# TREE
# The tree builder stops splitting a region at 15 subtrees, and the last net of each branch
# then ran to 9 to 17 leaf buffers across up to 70 um (175 ps at SS). A fanout limit on the
# design is the builder's only bound on that number, and it also caps the leaf clusters.
# It holds for the tree alone: the SDC sets none, so it is lifted again afterwards. The
# builder is also given the flow's slew limit less a share for the routed wires (in s).
set_max_fanout $::env(FLOW_CTS_MAX_FANOUT) [current_design]
configure_cts_characterization -max_slew [expr {$::env(FLOW_CTS_MAX_SLEW) * 1e-12}]

# Non-default rules on the tree make repair_timing stop later with ODB-0445, so the tree is
# built without them.
clock_tree_synthesis \
  -root_buf $::env(FLOW_CTS_ROOT_BUFFER) \
  -buf_list $::env(FLOW_CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(FLOW_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(FLOW_CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(FLOW_CTS_BUFFER_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none
set_max_fanout 100000 [current_design]

# CLOCK PORT BUFFERS
# The port is driven by the SDC's BUFx4 and reached the root buffers of the register and
# gate trees over the core at 121 ps. A buffer on the pin takes that wire.
set port_master [[ord::get_db] findMaster $::env(FLOW_CTS_PORT_BUFFER)]
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $port_master clkbuf_port_[$bterm getName]]
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block clknet_port_[$bterm getName]]
    $buffered setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  }
}

# BUILDER'S BUFFER POSITIONS
# The tree keeps the builder's buffer positions. Earlier floorplans needed each tree buffer set
# at the centre of its loads and wide branch nets split into groups, because branch points
# fell on the staging SRAM in the update channel. With u_stage in the south row both only
# widened the skew after the tree (46.1 ps with them, 35.1 ps without, on floorplan-9's
# placement; runs/trials-9.rst).
proc load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro with the halo of each of its edges, as the floorplan set them.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
proc point_blocked {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set_propagated_clock [all_clocks]

# MACRO CROSSINGS
# Only M6 runs east-west over an SRAM (M1 to M4 are its obstructions) and M5 and M7 north-south,
# and the signal nets fill those tracks over the staging SRAM. Route-5's tree edges with their
# ends on opposite sides of it were routed around it instead, 2.6 to 4.3 times their length
# (clknet_leaf_42: 151.5 um for 51.2 um, 230 ps at SS), and the registers' arrivals spread by
# 259 ps. An edge crosses a macro when its ends lie on opposite sides of the macro's blocked
# box (with its halo) and both within its span, so that no L-shaped route passes it. Such an
# edge is laid around the nearer end of the box, FLOW_CTS_DETOUR_MARGIN beyond it, with a
# buffer at each corner and at most FLOW_CTS_SRAM_SPACING between buffers, so that no wire of
# the tree has to cross or pass around a macro.
proc crossed_box {x0 y0 x1 y1} {
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    set inside_y [expr {$y0 >= $by0 && $y0 <= $by1 && $y1 >= $by0 && $y1 <= $by1}]
    set inside_x [expr {$x0 >= $bx0 && $x0 <= $bx1 && $x1 >= $bx0 && $x1 <= $bx1}]
    if {$inside_y && (($x0 < $bx0 && $x1 > $bx1) || ($x1 < $bx0 && $x0 > $bx1))} {
      return [list x $box]
    }
    if {$inside_x && (($y0 < $by0 && $y1 > $by1) || ($y1 < $by0 && $y0 > $by1))} {
      return [list y $box]
    }
  }
  return ""
}

# The corners of the way around the first macro that the edge crosses, or none.
proc detour_corners {x0 y0 x1 y1} {
  set ::refused 0
  if {![cts_keep detours]} {
    return {}
  }
  set crossed [crossed_box $x0 $y0 $x1 $y1]
  if {$crossed eq ""} {
    return {}
  }
  lassign $crossed axis box
  lassign $box bx0 by0 bx1 by1
  set margin [ord::microns_to_dbu $::env(FLOW_CTS_DETOUR_MARGIN)]
  if {$axis eq "x"} {
    set low [expr {$by0 - $margin}]
    set high [expr {$by1 + $margin}]
    set y [expr {abs($y0 - $low) + abs($y1 - $low) <= abs($y0 - $high) + abs($y1 - $high) ? $low : $high}]
    set corners [list [list $x0 $y] [list $x1 $y]]
  } else {
    set low [expr {$bx0 - $margin}]
    set high [expr {$bx1 + $margin}]
    set x [expr {abs($x0 - $low) + abs($x1 - $low) <= abs($x0 - $high) + abs($x1 - $high) ? $low : $high}]
    set corners [list [list $x $y0] [list $x $y1]]
  }
  foreach corner $corners {
    if {[point_blocked {*}$corner $::blocked] || ![point_in_core {*}$corner]} {
      set ::refused 1
      return {}
    }
  }
  return $corners
}

proc point_in_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]}]
}

# The corner of an L-shaped way from one point to another that meets no macro, or "" where
# both ways meet one. A macro whose halo holds either end does not count.
proc open_corner {x0 y0 x1 y1} {
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    set open 1
    foreach box $::blocked {
      lassign $box bx0 by0 bx1 by1
      if {[point_blocked $x0 $y0 [list $box]] || [point_blocked $x1 $y1 [list $box]]} continue
      foreach {ax ay bx by} [list $x0 $y0 $cx $cy $cx $cy $x1 $y1] {
        if {min($ax, $bx) <= $bx1 && max($ax, $bx) >= $bx0 && min($ay, $by) <= $by1 && max($ay, $by) >= $by0} {
          set open 0
        }
      }
    }
    if {$open} {
      return $corner
    }
  }
  return ""
}

# The length of the edge from one point to another along its way around.
proc path_length {from to} {
  set points [concat [list $from] [detour_corners {*}$from {*}$to] [list $to]]
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# The buffer positions on the edge from one point to another: one at each corner of the way
# around, and each leg cut into equal steps of at most the spacing. The ends are not included.
# An edge whose buffers would stand on a macro on the straight line takes an L-shaped way that
# meets none, with a buffer at its corner.
# Each call builds an edge, and the edges laid around a macro, and those whose way around
# was refused (a corner on another macro or outside the core), are counted.
proc path_points {from to spacing} {
  set corners [detour_corners {*}$from {*}$to]
  if {[llength $corners]} {
    incr ::detours
  } elseif {$::refused} {
    incr ::detours_refused
  } elseif {[cts_keep corners]} {
    lassign $from ax ay
    lassign $to bx by
    set steps [expr {max(1, int(ceil(double(abs($bx - $ax) + abs($by - $ay)) / $spacing)))}]
    for {set index 1} {$index < $steps} {incr index} {
      set share [expr {double($index) / $steps}]
      if {[point_blocked [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}] $::blocked]} {
        set corner [open_corner $ax $ay $bx $by]
        if {$corner ne ""} {
          set corners [list $corner]
          incr ::corners
        }
        break
      }
    }
  }
  set ends [concat [list $from] $corners [list $to]]
  set points {}
  foreach a [lrange $ends 0 end-1] b [lrange $ends 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set distance [expr {abs($bx - $ax) + abs($by - $ay)}]
    set steps [expr {max(1, int(ceil(double($distance) / $spacing)))}]
    for {set index 1} {$index <= $steps} {incr index} {
      set share [expr {double($index) / $steps}]
      lappend points [list [expr {int($ax + $share * ($bx - $ax))}] [expr {int($ay + $share * ($by - $ay))}]]
    }
  }
  return [lrange $points 0 end-1]
}
set ::detours 0
set ::detours_refused 0
set ::corners 0

# The buffers from inst up to the first net that no buffer drives (the port's or a gate's), and
# that net.
proc tree_chain {inst} {
  set chain {}
  while {1} {
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $chain $net]
    }
    set inst $driver
  }
}

# FEEDS ON THE FAR SIDE OF A MACRO
# The builder clusters sinks without regard to the macros. With u_stage facing east, its east
# registers hung on level-5 buffers west of it through 4 repeaters round its south end, and
# two leaves there drove registers back on the west side the same way (route-8, 173.3 ps of
# core_clk skew after the tree). A load on the far side of a macro from its driver, or with no
# L-shaped way to it, is moved to the buffer of the same tree on its own side whose arrival,
# plus FLOW_CTS_FEED_STAGE for each buffer of the new edge, comes nearest the driver's, with
# 0.1 ps for each um. A load stays where no buffer beats the way around by that measure.
if {[cts_keep far_side]} {
  estimate_parasitics -placement
  set pins {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set node_arrivals {}
  dict for {key entries} [backend_clock_arrivals $pins] {
    if {[lindex $key 1] ne "ss"} continue
    foreach entry $entries {
      dict set node_arrivals {*}$entry
    }
  }

  set feeds {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_port_* [$inst getName]]
        || ![string match BUF* [[$inst getMaster] getName]]} continue
    set pin [get_full_name [sta::find_pin [$inst getName]/Y]]
    if {![dict exists $node_arrivals $pin]} continue
    lappend feeds [list $inst [[lindex [tree_chain $inst] 1] getName] [dict get $node_arrivals $pin] \
      {*}[load_centre [$inst findITerm Y]]]
  }

  # Loads that stay on the far side of a macro from their driver are gathered under one buffer
  # for each macro side, at their centre, so that one edge goes around instead of one for each
  # load. In the first trial of this pass without a buffer for the near side, the far registers
  # arrived up to 162 ps after the near ones on the same net (core_clk skew 161.9 ps after four
  # balancing passes).
  set spacing [ord::microns_to_dbu $::env(FLOW_CTS_SRAM_SPACING)]
  set gathered 0
  set fed 0
  foreach net [sta::find_all_clk_nets] {
    if {[llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set output $iterm
      }
    }
    if {$driver eq ""} continue
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set master [$driver getMaster]
      set top [[lindex [tree_chain $driver] 1] getName]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set master $port_master
      set top [$net getName]
    } else {
      continue
    }
    lassign [load_centre $output] from_x from_y
    set sides {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      lassign [load_centre $iterm] x y
      set crossed [crossed_box $from_x $from_y $x $y]
      if {$crossed ne ""} {
        lassign $crossed axis box
        dict lappend sides [list $box [expr {$axis eq "x" ? ($x > $from_x) : ($y > $from_y)}]] $iterm
      } elseif {[open_corner $from_x $from_y $x $y] eq ""} {
        dict lappend sides [list around [expr {$x > $from_x}] [expr {$y > $from_y}]] $iterm
      }
    }

    set driver_pin [get_full_name [sta::find_pin [$driver getName]/[[$output getMTerm] getName]]]
    dict for {side loads} $sides {
      set points [lmap iterm $loads {load_centre $iterm}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      if {[point_blocked $x $y $::blocked]} {
        lassign [lindex $points 0] x y
      }
      set load [lindex $loads 0]
      set buffered [expr {[llength $loads] > 1 || ![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]
        || [[$load getMTerm] getName] ni {A CLK}}]
      set moving [lmap iterm $loads {[$iterm getInst] getName}]
      set distance [path_length [list $from_x $from_y] [list $x $y]]
      set stages [expr {max(1, int(ceil(double($distance) / $spacing))) - 1 + $buffered}]
      set best ""
      set best_error [expr {$stages * $::env(FLOW_CTS_FEED_STAGE) + 0.1 * [ord::dbu_to_microns $distance]}]
      foreach feed $feeds {
        lassign $feed feeder feeder_top arrival feeder_x feeder_y
        if {$feeder_top ne $top || ![dict exists $node_arrivals $driver_pin]
            || [crossed_box $feeder_x $feeder_y $x $y] ne "" || [open_corner $feeder_x $feeder_y $x $y] eq ""} continue
        set distance [expr {abs($feeder_x - $x) + abs($feeder_y - $y)}]
        set stages [expr {max(1, int(ceil(double($distance) / $spacing))) - 1 + $buffered}]
        set error [expr {abs($arrival + $stages * $::env(FLOW_CTS_FEED_STAGE)
          - [dict get $node_arrivals $driver_pin]) + 0.1 * [ord::dbu_to_microns $distance]}]
        if {$error >= $best_error} continue
        # A feed below one of the moved buffers would close a loop.
        set below 0
        foreach name [lindex [tree_chain $feeder] 0] {
          if {$name in $moving} {
            set below 1
          }
        }
        if {$below} continue
        set best $feeder
        set best_error $error
        set best_distance $distance
      }
      if {$best eq ""} {
        if {[lindex $side 0] eq "around"} {
          dict unset sides $side
        }
        continue
      }

      set feed_net [[$best findITerm Y] getNet]
      if {$buffered} {
        incr gathered
        set buffer [odb::dbInst_create $block $master clkbuf_side_$gathered]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set side_net [odb::dbNet_create $block clknet_side_$gathered]
        $side_net setSigType CLOCK
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $side_net
        }
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm Y] connect $side_net
      } else {
        $load disconnect
        $load connect $feed_net
      }
      incr fed
      dict unset sides $side
      puts [format "%s: %d loads fed from %s, %.1f um away, cost %.1f ps" [$net getName] \
        [llength $loads] [$best getName] [ord::dbu_to_microns $best_distance] $best_error]
    }

    # The loads on the driver's side then get a buffer of their own as well, so that the
    # balancing below can delay them to meet the far side, which it can't do for a register
    # on the driver's own net.
    if {[dict size $sides]} {
      set crossing [concat {*}[dict values $sides]]
      set near {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]
            || $iterm in $crossing} continue
        lappend near $iterm
      }
      if {[llength $near]} {
        dict set sides near $near
      }
    }
    dict for {side loads} $sides {
      if {[llength $loads] < 2 && $side ne "near"} continue
      set points [lmap iterm $loads {load_centre $iterm}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      if {[point_blocked $x $y $::blocked]} {
        lassign [lindex $points 0] x y
      }
      incr gathered
      set buffer [odb::dbInst_create $block $master clkbuf_side_$gathered]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set side_net [odb::dbNet_create $block clknet_side_$gathered]
      $side_net setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $side_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $side_net
    }
  }
  puts "load groups beyond a macro fed on their side: $fed; side buffers: $gathered"
}

# LONG TREE EDGES
# A branch buffer at the centre of its loads can still stand far from one of them:
# clkbuf_3_5_0 read 110 ps at SS at the end of an edge of about 90 um. Every edge of the tree
# longer than FLOW_CTS_SRAM_SPACING gets repeaters on the straight line to its load, or on
# its way around a macro (MACRO CROSSINGS above), at most that far apart, of the driver's
# size (of the port buffer's after a clock gate). The balancing below evens out the delay
# they add.
if {[cts_keep long_edges]} {
  set spacing [ord::microns_to_dbu $::env(FLOW_CTS_SRAM_SPACING)]
  set repeaters 0
  foreach net [sta::find_all_clk_nets] {
    if {[llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set repeater_master [$driver getMaster]
      set output [$driver findITerm Y]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set repeater_master $port_master
      set output [$driver findITerm GCLK]
    } else {
      continue
    }
    lassign [load_centre $output] from_x from_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      set points [path_points [list $from_x $from_y] [load_centre $iterm] $spacing]
      if {![llength $points]} continue
      $iterm disconnect
      set previous $net
      foreach point $points {
        incr repeaters
        set buffer [odb::dbInst_create $block $repeater_master clkbuf_repeat_$repeaters]
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block clknet_repeat_$repeaters]
        $previous setSigType CLOCK
        [$buffer findITerm Y] connect $previous
      }
      $iterm connect $previous
    }
  }
  puts "tree edge repeaters: $repeaters; edges around a macro: $::detours, ways around refused: $::detours_refused, L-shaped: $::corners"
}

# MIXED NETS
# A net that drives both tree buffers (repeaters, side buffers) and registers can't be
# balanced: the balancing adds delay on edges into tree nodes, and a register on the same net
# as a late branch stays early. In route-7's tree the 400 earliest registers filled whole
# leaves, up to 60 ps below a target that every edge met. The registers and macro clock pins
# of such a net are moved under a buffer of their own at their centre: 14 nets, and the
# earliest register came from 635.0 to 670.6 ps against a mean of 689.5 ps (trial t9).
if {[cts_keep mixed]} {
  set gathered 0
  foreach net [sta::find_all_clk_nets] {
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set nodes 0
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        continue
      } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        incr nodes
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || !$nodes || ![llength $sinks]} continue
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set master [$driver getMaster]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set master $port_master
    } else {
      continue
    }
    set points [lmap iterm $sinks {load_centre $iterm}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {[point_blocked $x $y $::blocked]} {
      lassign [lindex $points 0] x y
    }
    incr gathered
    set buffer [odb::dbInst_create $block $master clkbuf_mixed_$gathered]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sink_net [odb::dbNet_create $block clknet_mixed_$gathered]
    $sink_net setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $sink_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
  }
  puts "registers of mixed tree nets moved under $gathered buffers"
}

# WIDE NETS
# The builder leaves the top of each gated subtree as one net from a BUFx24 to 16 BUFx24 branch
# buffers over up to 33 by 25 um, since its H-tree levels there are too short to buffer. Such
# a net read 57.6 ps at SS on placement estimates, 83.7 ps on global routes and 80.9 ps routed
# (route-10, u_migrate's row clock 3, against DR-15's 75 ps). Where a net drives more than
# FLOW_CTS_WIDE_LOADS buffers and nothing else, its loads are split in halves along the longer
# side of their spread until each group is small enough, and each group but the first gets a
# copy of the driver, fed from the driver's input. The copies stand beside the driver: set at
# their groups' centres in a trial, they left the feeding gate (an ICGx4) a net of two BUFx24
# up to 39 um apart, at 64.5 ps on placement estimates. No stage is added, so the subtree
# keeps its latency.
proc split_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {load_centre $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms point $points {list [lindex $point $axis] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

if {[cts_keep wide_nets]} {
  set wide 0
  set copies 0
  foreach net [sta::find_all_clk_nets] {
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $::env(FLOW_CTS_WIDE_LOADS)
        || ![string match BUF* [[$driver getMaster] getName]]} continue
    set leaves [lmap iterm $loads {expr {![string match BUF* [[[$iterm getInst] getMaster] getName]]}}]
    if {[tcl::mathop::+ {*}$leaves]} continue
    incr wide
    set input [[$driver findITerm A] getNet]
    set groups [split_groups $loads $::env(FLOW_CTS_WIDE_LOADS)]
    foreach group [lrange $groups 1 end] {
      incr copies
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_wide_$copies]
      $copy setLocation {*}[$driver getLocation]
      $copy setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block clknet_wide_$copies]
      $group_net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $group_net
    }
  }
  puts "wide tree nets split: $wide, driver copies $copies"
}

# LATENCY BALANCING
# The builder balances each gate's subtree on its own, and the subtrees hang at different
# depths: after the moves above the registers' arrivals at SS spread over 144 ps, from the
# ingress slot gates (about 385 ps) to the far leaves of the ungated tree (520 ps). Delay is
# added where a subtree is early, as high in the tree as it can be shared: each tree node
# knows the latest register arrival below it, and the edge into a child gets buffers for the
# gap between the tree's latest arrival and the child's, less what the edges above it already
# added. Buffers of FLOW_CTS_BALANCE_BUFFER are set at the child, FLOW_CTS_BALANCE_STEP ps
# each in the first pass and then their measured mean, and FLOW_CTS_BALANCE_PASSES passes
# each start from the new arrivals. Balancing each edge to its parent's latest with rounded
# counts overshot, and each overshoot raised the target of the whole tree (mean insertion
# 613 ps against a target near 500). With the edges round the macros, re-measuring the target
# in each pass let it rise by about 10 ps a pass (694 to 754 ps in eight passes, route-6), so
# the target of each clock is now the one measured in the first pass, and the counts are
# rounded down: a subtree comes up to the target from below and no pass raises it.
proc tree_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc tree_node {inst} {
  set master [[$inst getMaster] getName]
  return [expr {([string match BUF* $master] || [string match ICG* $master])
    && [tree_output $inst] ne "NULL" && [[tree_output $inst] getNet] ne "NULL"}]
}

# A node's load counts as a tree node only through its clock input: the A pin of a buffer or
# the CLK pin of a gate. A gate's enable is data.
proc tree_child {iterm} {
  return [expr {[tree_node [$iterm getInst]] && [[$iterm getMTerm] getName] in {A CLK}}]
}

proc subtree_latest {inst} {
  if {[dict exists $::balance_latest [$inst getName]]} {
    return [dict get $::balance_latest [$inst getName]]
  }
  set latest ""
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[tree_node $load] && ![tree_child $iterm]} continue
    if {[tree_child $iterm]} {
      set time [subtree_latest $load]
    } else {
      set name [get_full_name [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]]
      set time [expr {[dict exists $::balance_arrivals $name] ? [dict get $::balance_arrivals $name] : ""}]
    }
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  dict set ::balance_latest [$inst getName] $latest
  return $latest
}

proc pin_arrival_ss {name} {
  dict for {key entries} [backend_clock_arrivals [list [sta::find_pin $name]]] {
    if {[lindex $key 1] eq "ss"} {
      return [lindex $entries 0 1]
    }
  }
  return ""
}

set balance_master [[ord::get_db] findMaster $::env(FLOW_CTS_BALANCE_BUFFER)]
set balance_targets {}
set balanced 0
set step $::env(FLOW_CTS_BALANCE_STEP)
set last_added {}
for {set pass 1} {$pass <= $::env(FLOW_CTS_BALANCE_PASSES)} {incr pass} {
  estimate_parasitics -placement
  # A register later than the clock's 99th percentile counts as that percentile, so that a
  # few far leaves do not set the target for the whole tree.
  set ::balance_arrivals {}
  dict for {key entries} [backend_clock_arrivals [backend_clock_sinks]] {
    if {[lindex $key 1] ne "ss"} continue
    set times [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set clip [lindex $times [expr {int(0.99 * ([llength $times] - 1))}]]
    foreach entry $entries {
      dict set ::balance_arrivals [lindex $entry 0] [expr {min([lindex $entry 1], $clip)}]
    }
    puts [format "latency balancing pass %d: %s target %.1f ps at SS" $pass [lindex $key 0] $clip]
  }
  # The step is the mean delay of the balancing buffers of the previous pass.
  if {[llength $last_added]} {
    set delays {}
    foreach name [lrange $last_added 0 399] {
      set a [pin_arrival_ss $name/A]
      set y [pin_arrival_ss $name/Y]
      if {$a ne "" && $y ne ""} {
        lappend delays [expr {$y - $a}]
      }
    }
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set ::balance_latest {}
  set edges {}
  # From each port buffer down: a child needs the root's target less its own latest and
  # less the delay already added above it. Counts are rounded down, and what is left is
  # carried down, so that a register ends within one step below the target.
  set stack {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_port_* [$inst getName]] && [subtree_latest $inst] ne ""} {
      if {![dict exists $balance_targets [$inst getName]]} {
        dict set balance_targets [$inst getName] [subtree_latest $inst]
      }
      lappend stack [list $inst [dict get $balance_targets [$inst getName]] 0.0]
    }
  }
  while {[llength $stack]} {
    set stack [lassign $stack entry]
    lassign $entry inst target above
    foreach iterm [[[tree_output $inst] getNet] getITerms] {
      if {[$iterm isOutputSignal] || ![tree_child $iterm]} continue
      set child [subtree_latest [$iterm getInst]]
      if {$child eq ""} continue
      set count [expr {max(0, int(floor(($target - $child - $above) / $step)))}]
      if {$count > 0} {
        lappend edges [list $iterm $count]
      }
      lappend stack [list [$iterm getInst] $target [expr {$above + $count * $step}]]
    }
  }
  set added 0
  set last_added {}
  foreach edge $edges {
    lassign $edge iterm count
    set previous [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    $iterm disconnect
    for {set index 1} {$index <= $count} {incr index} {
      incr balanced
      set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$balanced]
      lappend last_added [$buffer getName]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block clknet_balance_$balanced]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
    }
    $iterm connect $previous
    incr added $count
  }
  puts [format "latency balancing pass %d: step %.1f ps, %d edges, %d buffers" $pass $step [llength $edges] $added]
  if {!$added} break
}

# SRAMS ON THE REGISTER TREE
# Each SRAM hangs on a buffer of the ungated register tree through a chain of buffers at most
# FLOW_CTS_SRAM_SPACING apart, whose last one stands at the clock pin. A fakeram clock pin
# loads 25 fF. One BUFx6f halfway along a 75 um feed gave 150 ps there, and the peer macros
# in the north band are up to 75 um from the nearest ungated leaf. The buffer is chosen for
# the SRAM's arrival, taken as the buffer's own plus FLOW_CTS_SRAM_STAGE for each buffer of
# the chain, to come nearest the registers' mean, with 0.1 ps for each um of feed. The
# nearest buffer at any level fed dir_bank2 from a level-4 buffer of the gate tree, 170 ps
# ahead of the registers.
proc tree_root {inst} {
  set net [lindex [tree_chain $inst] 1]
  return [expr {[llength [$net getBTerms]] ? [$net getName] : ""}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set feeders {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && ![string match clkbuf_port* [$inst getName]]
      && ![string match clkbuf_feed* [$inst getName]] && ![string match clkbuf_balance* [$inst getName]]} {
    dict lappend feeders [tree_root $inst] $inst
  }
}

estimate_parasitics -placement
set means {}
dict for {key entries} [backend_clock_arrivals [backend_clock_sinks]] {
  if {[lindex $key 1] eq "ss"} {
    set times [lmap entry $entries {lindex $entry 1}]
    dict set means [lindex $key 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}
set feeder_arrivals {}
dict for {root buffers} $feeders {
  if {$root eq ""} continue
  foreach buffer $buffers {
    set pin [sta::find_pin [$buffer getName]/Y]
    dict for {key entries} [backend_clock_arrivals [list $pin]] {
      if {[lindex $key 1] eq "ss"} {
        dict set feeder_arrivals [$buffer getName] [lindex [lindex $entries 0] 1]
      }
    }
  }
}

set sram_buffer [[ord::get_db] findMaster $::env(FLOW_CTS_SRAM_BUFFER)]
set spacing [ord::microns_to_dbu $::env(FLOW_CTS_SRAM_SPACING)]
set reach [ord::microns_to_dbu 3]
foreach entry $srams {
  lassign $entry inst root
  lassign [centre [[$inst findITerm clk] getBBox]] x y
  foreach candidate [all_clocks] {
    if {[get_full_name [get_property $candidate sources]] eq $root} {
      set clock [get_name $candidate]
    }
  }
  set best ""
  set best_error 0
  foreach feeder [dict get $feeders $root] {
    lassign [centre [$feeder getBBox]] feeder_x feeder_y
    set distance [path_length [list $feeder_x $feeder_y] [list $x $y]]
    set count [expr {max(1, int(ceil(double($distance) / $spacing)))}]
    set arrival [expr {[dict get $feeder_arrivals [$feeder getName]] + $count * $::env(FLOW_CTS_SRAM_STAGE)}]
    set error [expr {abs($arrival - [dict get $means $clock]) + 0.1 * [ord::dbu_to_microns $distance]}]
    if {$best eq "" || $error < $best_error} {
      set best $feeder
      set best_error $error
      set best_distance $distance
      set from [list $feeder_x $feeder_y]
    }
  }
  if {$best eq ""} {
    error "no buffer of the $root tree for [$inst getName]"
  }

  set name [string map {.u_macro "" . _} [$inst getName]]
  set corners [detour_corners {*}$from $x $y]
  set points {}
  if {[llength $corners]} {
    # Around a macro: the steps of the way around, and the last buffer on the last leg, at
    # most 3 um before the pin.
    set points [path_points $from [list $x $y] $spacing]
    lassign [lindex [concat [list $from] $corners $points] end] px py
    set leg [expr {abs($x - $px) + abs($y - $py)}]
    set last [expr {$leg > $reach ? 1.0 - double($reach) / $leg : 1.0}]
    lappend points [list [expr {int($px + $last * ($x - $px))}] [expr {int($py + $last * ($y - $py))}]]
  } else {
    set count [expr {max(1, int(ceil(double($best_distance) / $spacing)))}]
    set last [expr {$best_distance > $reach ? 1.0 - double($reach) / $best_distance : 1.0}]
    for {set index 1} {$index <= $count} {incr index} {
      set share [expr {$index == $count ? $last : double($index) / $count}]
      lappend points [list [expr {int([lindex $from 0] + $share * ($x - [lindex $from 0]))}] \
        [expr {int([lindex $from 1] + $share * ($y - [lindex $from 1]))}]]
    }
  }
  set count [llength $points]
  set previous [[$best findITerm Y] getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_${name}_$index]
    $buffer setLocation {*}[lindex $points [expr {$index - 1}]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block clk_sram_${name}_$index]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
  }
  [$inst findITerm clk] connect $previous
  puts [format "%-40s fed from %-32s %6.1f um away through %d buffers, cost %5.1f ps" \
    [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance] $count $best_error]
}
puts "edges around a macro in all: $::detours, ways around refused: $::detours_refused"
global_connect

# LEGALIZATION
detailed_placement
write_db $stage/tree.odb

# PORT BUDGETS FROM THE TREE
# The SDC is read again so that the port delays count from the registers' real mean arrival.
# The repairs work to the flow's own transition targets, and the reports flag any pin over them.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc
backend_scan_enable_paths
flow_repair_targets
estimate_parasitics -placement
puts "BEFORE REPAIR"
flow_report_timing $stage
backend_clock_report

# A trial of the tree alone (FLOW_CTS_TREE_ONLY = 1) ends here.
if {$::env(FLOW_CTS_TREE_ONLY)} {
  write_db $::env(FLOW_OUT)
  exit
}

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS without breaking FF and hold at FF
# without breaking SS.
# The setup repair here works on the worst endpoint only and skips the last sizing pass over
# all endpoints. On placement estimates its TNS work does not survive the first global route:
# route-7's tree stage took end-point TNS from -31,998 to -1,775 ps in 98 min, and the first
# route read -30,816 ps again after repair_design, so the repair session on the global routes
# does that work. In a probe of route-7's tree database (3 threads), the repair reached
# -96.7 ps in its first 70 moves (4 min) and -91.4 ps after 3,020 (about 100 min).
# The threshold-voltage pass over the critical cells is left out: with the tree frozen it ran
# on past 50 min without a move in two trials (cts9 and t9, runs/trials-9.rst), where the same
# repair without it reached -59.4 ps from -191.6 ps in 80 moves.
backend_freeze_tree 1
repair_design
repair_timing -setup -setup_margin $::env(FLOW_TREE_SETUP_MARGIN) -repair_tns 0 -skip_last_gasp \
  -skip_crit_vt_swap
write_db $stage/setup.odb

# The HB delay cells are freed for hold repair only. A delay cell there replaces two or three
# buffers, and the buffers alone overfill the rows beside the SRAM pins.
# Hold repair may stop at its buffer limit (RSZ-0060). What it leaves is in the reports.
unset_dont_use [get_lib_cells $::env(FLOW_HOLD_CELLS)]
if {[catch {repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $::env(FLOW_DONT_USE)
backend_freeze_tree 0
detailed_placement -max_displacement $::env(FLOW_HOLD_DISPLACEMENT)
check_placement -verbose
write_db $::env(FLOW_OUT)

# REPORTS
estimate_parasitics -placement
puts "AFTER REPAIR"
flow_report_timing $stage
backend_clock_report
backend_instance_count
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
