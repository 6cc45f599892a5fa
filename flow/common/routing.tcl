# ==============================================================================
# routing.tcl : router violation counts
# ==============================================================================

# Violations that a router report lists, one marker each
proc count_route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  return [regexp -all -line {^\s*violation type:} $text]
}
