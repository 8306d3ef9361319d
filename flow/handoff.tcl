# HAND-OFF VIEWS
# One session writes one view of the finished block for chip integration:
#   FLOW_HANDOFF_VIEW = lef  the abstract (pins, blockages over the used layers)
#   FLOW_HANDOFF_VIEW = lib  the timing view of one corner, FLOW_HANDOFF_CORNER (SS or FF)
# Each timing view is written in a session that loads that corner alone: with both corners
# loaded, the fast view would take the slow clock-to-output arcs and hide hold misses at the
# top level.
source flow/common.tcl
set view $::env(FLOW_HANDOFF_VIEW)
if {$view eq "lef"} {
  flow_read_design {SS}
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
  exit
}
if {$view ne "lib"} {
  error "FLOW_HANDOFF_VIEW is lef or lib, not $view"
}
set corner $::env(FLOW_HANDOFF_CORNER)
flow_read_design [list $corner]
read_spef $::env(FLOW_HANDOFF_SPEF)

# CONSTRAINTS OF THE VIEW
# The functional SDC, with the clock ports left without a driving cell: the timing model
# would count that cell's delay (about 25 ps) into every arc from a clock, and the top level
# times its own clock drive. The file of the view is written beside it, and the edit must
# apply exactly once.
set ::clock_tree_built 1
set file [open $::env(FLOW_SDC)]
set sdc [read $file]
close $file
set from {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]}
set to {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]}
set edits [string first $from $sdc]
if {$edits < 0 || [string first $from $sdc [expr {$edits + 1}]] >= 0} {
  error "$::env(FLOW_SDC): the driving-cell line of the inputs is not there exactly once"
}
set view_sdc [file rootname $::env(FLOW_OUT)].sdc
set file [open $view_sdc w]
puts -nonewline $file [string map [list $from $to] $sdc]
close $file
tee -variable log [list read_sdc $view_sdc]
if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $log line]} {
  error "$view_sdc names objects that do not exist: $line"
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ote_[string tolower $corner] -cell_name ote $::env(FLOW_OUT)
