# Holds the flow's last stage to clean routing and met timing, unless signoff/pending lists the miss
# usage: tclsh flow/check_flow.tcl FINAL_LOG ROUTE_LOG ECO_LOG PENDING [KEY_PREFIX]

lassign $argv final_log route_log eco_log pending_file prefix
if {$prefix eq ""} {
    set prefix flow
}

proc read_file {path} {
    if {![file readable $path]} {
        puts "check-flow: FAIL: cannot read $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set final_text [read_file $final_log]
set route_text [read_file $route_log]
set eco_text [read_file $eco_log]
set pending {}
if {[file exists $pending_file]} {
    foreach line [split [read_file $pending_file] \n] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
            lappend pending $key
        }
    }
}

# figures of the last stage
set pattern {^\S+: setup WNS .*worst setup slack (-?[0-9.]+) ps; worst hold slack (-?[0-9.]+) ps}
set setup ""
foreach line [split $final_text \n] {
    regexp $pattern $line -> setup hold
}
if {$setup eq ""} {
    puts "check-flow: FAIL: no slack line in $final_log"
    exit 1
}

set violations ""
foreach line [split $route_text \n] {
    regexp {Number of violations = ([0-9]+)} $line -> violations
}
if {$violations eq ""} {
    puts "check-flow: FAIL: no violation count in $route_log"
    exit 1
}

# An ECO that repaired something routed again, and its count replaces the router's.
if {[regexp -line {^eco: nothing to repair} $eco_text]} {
    puts "check-flow: the ECO stage found nothing to repair"
} else {
    set eco_violations ""
    foreach line [split $eco_text \n] {
        regexp {Number of violations = ([0-9]+)} $line -> eco_violations
    }
    if {$eco_violations eq ""} {
        puts "check-flow: FAIL: no violation count and no word of an unchanged database in $eco_log"
        exit 1
    }
    set violations $eco_violations
}

set failures 0
foreach {key value bad} [list ${prefix}_setup_slack $setup [expr {$setup < 0}] \
                             ${prefix}_hold_slack $hold [expr {$hold < 0}] \
                             ${prefix}_router_drc $violations [expr {$violations > 0}]] {
    if {!$bad} {
        puts "check-flow: PASS: $key $value"
    } elseif {$key in $pending} {
        puts "check-flow: OPEN: $key $value, listed in $pending_file"
    } else {
        puts "check-flow: FAIL: $key $value, not listed in $pending_file"
        incr failures
    }
}
exit [expr {$failures > 0}]
