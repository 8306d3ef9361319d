# ECO ACCEPTANCE
# The ECO's result is kept only if neither its worst setup nor its worst hold slack (ps, on
# extracted wires) is worse than the routed database's by more than the tolerance (ps).
# Returns the verdict line, or raises an error that names both figures.
proc eco_accept {setup_before setup_after hold_before hold_after tolerance} {
  foreach figure [list $setup_before $setup_after $hold_before $hold_after $tolerance] {
    if {![string is double -strict $figure]} {
      error "eco acceptance: '$figure' is not a figure"
    }
  }
  set line [format "setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $setup_before $setup_after $hold_before $hold_after]
  if {$setup_after < $setup_before - $tolerance || $hold_after < $hold_before - $tolerance} {
    error "the ECO made timing worse: $line"
  }
  return "eco accepted: $line"
}
