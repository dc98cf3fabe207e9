# Prints the clocks that an SDC creates, with their periods, from plain tclsh. Every
# command that the SDC calls and Tcl lacks returns an empty string, and source does
# nothing, so that the sign-off helper is not read.
set file [lindex $argv 0]

proc unknown {args} {
    return ""
}

proc source {args} {
    return ""
}

proc create_clock {args} {
    set name ""
    set period ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -name { set name [lindex $args [incr index]] }
            -period { set period [lindex $args [incr index]] }
            -waveform { incr index }
        }
    }
    puts "CLOCK $name $period"
}

set handle [open $file]
set text [read $handle]
close $handle
uplevel #0 $text
puts "CLOCKS done"
