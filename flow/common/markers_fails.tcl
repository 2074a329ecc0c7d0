# The marker gate of the top's route stage must stop on the marker report
# that run r27's route stage left (28 markers at the input banks' pins), on
# a missing report and on a report with a line that opens no marker, and
# let an empty report through.
source flow/common/markers.tcl

set scratch $::env(SCRATCH)
file mkdir $scratch
set failures {}

set count [route_marker_count runs/r27/forestay_fec_route_markers.rpt]
if {$count != 28} {
  lappend failures "r27's report counted $count markers, not 28"
}

set empty $scratch/empty.rpt
close [open $empty w]
if {[route_marker_count $empty] != 0} {
  lappend failures "an empty report counted markers"
}

if {![catch {route_marker_count $scratch/missing.rpt}]} {
  lappend failures "a missing report passed"
}

set spoiled $scratch/spoiled.rpt
set stream [open $spoiled w]
puts $stream "violation type: Metal Spacing\n\tsrcs: net:a net:b\nsummary: 1 marker"
close $stream
if {![catch {route_marker_count $spoiled}]} {
  lappend failures "a report with an unparsed line passed"
}

if {[llength $failures]} {
  error "markers: [join $failures {; }]"
}
puts "markers: the gate stopped on r27's report ($count markers), a missing report and an unparsed line, and passed an empty report"
