proc names {args} {
    set listing [tee -q -s result.string select -list {*}$args]
    set found {}
    foreach line [split $listing "\n"] {
        if {[regexp {^[^/ ]+/(\S+)$} $line -> name]} {
            lappend found $name
        }
    }
    return $found
}

proc one {what args} {
    set found [names {*}$args]
    if {[llength $found] != 1} {
        puts "PROOF ERROR: expected one $what, found [llength $found]: $found"
        exit 2
    }
    return [lindex $found 0]
}
