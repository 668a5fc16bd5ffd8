#!/usr/bin/env tclsh
# Prints one field of design.json (top, files or inc), as words for make

package require json

set field [lindex $argv 0]
if {$field ni {top files inc}} {
    puts stderr "design_files: ask for top, files or inc"
    exit 1
}

# Before design.json is written, the RTL folder stands in for it.
if {![file exists design.json]} {
    puts stderr "design_files: no design.json, taking rtl/*.sv"
    set design [dict create top sfq_slice files [lsort [glob rtl/*.sv]] inc {}]
} else {
    set channel [open design.json r]
    set design [json::json2dict [read $channel]]
    close $channel
}

set value [dict get $design $field]
if {$value eq "null"} {
    set value {}
}
puts [join $value " "]
