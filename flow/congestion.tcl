# ============================================================================
# congestion.tcl - overflow left by a global route
# ============================================================================

# The router writes the report only where edges overflow. Each entry takes
# a type, a source, a comment and a box line, and any other line stops the
# stage unread.
proc check_congestion {report} {
  if {![file exists $report]} {
    return
  }
  set handle [open $report]
  set overflow 0
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr overflow
    } elseif {![regexp {^\s*(srcs:.*|comment:.*|bbox = .*|)$} $line]} {
      error "unread line in $report: $line"
    }
  }
  close $handle
  if {$overflow} {
    error "$overflow global-route edges overflow, see $report"
  }
}
