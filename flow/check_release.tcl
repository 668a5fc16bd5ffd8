#!/usr/bin/env tclsh
# Memory release check: no 256x64 macro in the kit or in any netlist

set withdrawn_shape 256x64
set kit build/kit
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "-kit"} {
        set kit [lindex $argv [incr i]]
    } else {
        lappend netlists $word
    }
}

proc files_below {folder pattern} {
    set found [glob -nocomplain -types f -directory $folder $pattern]
    foreach sub [glob -nocomplain -types d -directory $folder *] {
        lappend found {*}[files_below $sub $pattern]
    }
    return [lsort $found]
}

set faults {}

# Kit: no file of the shape, and no LEF macro, Liberty cell or module of it
if {![file isdirectory $kit]} {
    lappend faults "the kit $kit does not exist (run make kit)"
} else {
    set views [files_below $kit *]
    if {![llength $views]} {
        lappend faults "the kit $kit is empty (run make kit)"
    }
    foreach view $views {
        if {[string match *$withdrawn_shape* [file tail $view]]} {
            lappend faults "the kit holds $view"
        }
    }
    set definition "(MACRO|cell\\s*\\(|module)\\s*\"?\[A-Za-z0-9_\]*$withdrawn_shape"
    set plain [lsearch -all -inline -regexp $views {\.(lef|lib|v|sv)$}]
    set packed [lsearch -all -inline -glob $views *.gz]
    foreach {command files} [list grep $plain zgrep $packed] {
        if {![llength $files]} continue
        # grep exits 1 when nothing matches, which is the good case here.
        set status [catch {exec $command -l -E $definition {*}$files} found]
        if {$status == 0} {
            foreach view [split $found \n] {
                lappend faults "the kit defines a $withdrawn_shape view in $view"
            }
        } elseif {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
            lappend faults "could not search the kit: $found"
        }
    }
}

# Netlists: no instance of a module whose name has the shape, by default in every netlist built
if {![llength $netlists]} {
    set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
    foreach folder [list $build/synth $build/pnr] {
        if {[file isdirectory $folder]} {
            lappend netlists {*}[files_below $folder *.v]
        }
    }
    if {![llength $netlists]} {
        lappend faults "no netlist found under $build/synth or $build/pnr"
    }
}
set instance "(^|\[;\\s\])(\\\\?\[A-Za-z0-9_\$\]*$withdrawn_shape\[A-Za-z0-9_\$\]*)\\s+(#\\s*\\(\[^;\]*?\\)\\s*)?(\\\\\\S+|\[A-Za-z_\]\[A-Za-z0-9_\$\]*)\\s*\\("
foreach netlist $netlists {
    if {![file readable $netlist]} {
        lappend faults "cannot read the netlist $netlist"
        continue
    }
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    foreach {all before module parameters name} [regexp -all -inline -- $instance $text] {
        lappend faults "$netlist instantiates $module as $name"
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts stderr "check-release: $fault"
    }
    puts stderr "check-release: FAILED, [llength $faults] faults"
    exit 1
}
puts "check-release: passed, kit $kit and [llength $netlists] netlists hold no $withdrawn_shape macro"
