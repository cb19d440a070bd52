# ============================================================================
# abstract_pin_off_edge.tcl : abstract with one CA pin moved off its edge
# ============================================================================

# tclsh abstract_pin_off_edge.tcl INPUT.lef OUTPUT.lef
# ca_data[0] is moved 2 um from the notch's edge into the L, as a view
# edited by hand might be. The scratch chip must reject it.
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

set pin {ca_data[0]}
set start [string first "  PIN $pin\n" $text]
set end   [string first "  END $pin\n" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "$input has no pin $pin"
    exit 1
}
set body [string range $text $start $end]
if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body rect x0 y0 x1 y1]} {
    puts stderr "pin $pin has no rectangle"
    exit 1
}
set moved [format "RECT %.3f %s %.3f %s ;" [expr {$x0 - 2.0}] $y0 [expr {$x1 - 2.0}] $y1]
set body [string map [list $rect $moved] $body]

set channel [open $output w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$body[string range $text [expr {$end + 1}] end]"
close $channel
