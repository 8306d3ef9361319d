source flow/common.tcl
source flow/backend.tcl
flow_read_design {SS FF}
set ::clock_tree_built 1
set stage [flow_stage_dir]
set block [ord::get_db_block]

# FILL
# Every row is filled, so that the wells run unbroken to the taps. Plain fill only, since decap
# cells added after routing can break spacing to the wires.
filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {!$signals && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(FLOW_OUT)
write_def $stage/ote.def
write_verilog -remove_cells $physical $stage/ote.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $stage/ote.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage/ote.spef
}
# The SDC follows the parasitics (flow/eco.tcl, PARASITICS OF THE ROUTED WIRES).
flow_read_sdc
backend_scan_enable_paths
set_propagated_clock [all_clocks]

# REPORTS
puts "FINAL"
flow_report_timing $stage
backend_clock_report
backend_instance_count
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
flow_save_image $stage/ote.png
