#!/usr/bin/env tclsh
# Prints one field of the design file (top, files or inc), as words for make. DESIGN names the file,
# design.json by default.

package require json

set field [lindex $argv 0]
if {$field ni {top files inc}} {
    puts stderr "design_files: ask for top, files or inc"
    exit 1
}

set design_file [expr {[info exists ::env(DESIGN)] && $::env(DESIGN) ne "" ? $::env(DESIGN) : "design.json"}]

# Before design.json is written, the RTL folder stands in for it.
if {![file exists $design_file]} {
    puts stderr "design_files: no $design_file, taking rtl/*.sv"
    set design [dict create top sfq_slice files [lsort [glob rtl/*.sv]] inc {}]
} else {
    set channel [open $design_file r]
    set design [json::json2dict [read $channel]]
    close $channel
}

set value [dict get $design $field]
if {$value eq "null"} {
    set value {}
}
puts [join $value " "]
