source flow/common.tcl
flow_read_design {SS FF}
flow_read_sdc
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)

# PORT BUFFERS
# Inserted before placement, so that the scan_en buffer gets its tree during timing-driven
# placement (repair does not buffer a net that a port drives).
buffer_ports

# GLOBAL PLACEMENT
# In routability mode the placer estimates congestion with the global router's layer
# adjustments, so they are set here as in the global-route stage.
set mode {}
if {$::env(FLOW_PLACE_ROUTABILITY)} {
  foreach {layer adjustment} $::env(FLOW_ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  lappend mode -routability_driven
}
global_placement -timing_driven {*}$mode -density $::env(FLOW_PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(FLOW_PLACE_KEEP_RESIZE)
write_db $::env(FLOW_OUT)

# CONSTRAINT CHECKS
flow_check_setup [flow_stage_dir]/check_setup.rpt

# TIMING
estimate_parasitics -placement
flow_report_timing [flow_stage_dir]
