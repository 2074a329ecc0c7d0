# Counts the markers in a marker report of the detailed router and stops with
# an error unless there are none. A missing report is an error too, since the
# router writes one, empty when clean, at the end of every pass.
proc route_marker_count {report} {
  if {![file exists $report]} {
    error "markers: no marker report at $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^violation type:} $text]
  set lines [regexp -all -line {^\S} $text]
  if {$lines != $count} {
    error "markers: $report has [expr {$lines - $count}] lines that open no marker"
  }
  return $count
}
