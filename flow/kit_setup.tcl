#!/usr/bin/env tclsh
# Release-applied ASAP7 kit: the installed platform without the withdrawn 256x64 shape

set platform [file join $::env(FLOW_HOME) platforms asap7]
set kit [expr {[llength $argv] ? [lindex $argv 0] : "build/kit"}]
file mkdir $kit
set kit [file normalize $kit]

# The release withdraws every view of this shape, whatever its kind.
set withdrawn_shape *256x64*

proc files_below {root {prefix ""}} {
    set found {}
    foreach path [lsort [glob -nocomplain -directory [file join $root $prefix] *]] {
        set relative [string trimleft [file join $prefix [file tail $path]] /]
        if {[file isdirectory $path]} {
            lappend found {*}[files_below $root $relative]
        } else {
            lappend found $relative
        }
    }
    return $found
}

proc sha256 {root files} {
    set sums {}
    if {![llength $files]} { return $sums }
    set text [exec sha256sum -- {*}[lmap name $files { file join $root $name }]]
    foreach line [split $text \n] name $files {
        dict set sums $name [lindex $line 0]
    }
    return $sums
}

proc write_if_changed {path text} {
    if {[file exists $path]} {
        set channel [open $path r]
        set old [read $channel]
        close $channel
        if {$old eq $text} { return 0 }
    }
    file mkdir [file dirname $path]
    set channel [open $path.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.new $path
    return 1
}

# Platform views, less the withdrawn shape
set kept {}
set left_out {}
foreach name [files_below $platform] {
    if {[string match $withdrawn_shape $name]} {
        lappend left_out $name
    } else {
        lappend kept $name
    }
}
if {![llength $left_out]} {
    puts stderr "kit: no view of the shape $withdrawn_shape found in $platform"
}
foreach name $left_out {
    puts "kit: left out $name (withdrawn shape)"
}

# Copies, made only where the content differs
set rewritten {KLayout/asap7.lyt}
set source_sums [sha256 $platform $kept]
set present [lmap name $kept { expr {[file exists [file join $kit $name]] ? $name : [continue]} }]
set kit_sums [sha256 $kit $present]
set copied 0
foreach name $kept {
    if {$name in $rewritten} continue
    if {[dict exists $kit_sums $name] && [dict get $kit_sums $name] eq [dict get $source_sums $name]} continue
    file mkdir [file dirname [file join $kit $name]]
    file copy -force [file join $platform $name] [file join $kit $name]
    incr copied
}

# KLayout technology with the kit's own LEF paths
set lefs [list [file join $kit lef asap7_tech_1x_201209.lef]]
foreach vt {R L SL} {
    lappend lefs [file join $kit lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set macros {fakeram7_128x64 fakeregfile_128x64}
foreach macro $macros {
    lappend lefs [file join $kit lef $macro.lef]
}
set channel [open [file join $platform KLayout asap7.lyt] r]
set technology [read $channel]
close $channel
set lef_entries [join [lmap lef $lefs { string cat "<lef-files>" $lef "</lef-files>" }] "\n   "]
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>[file join $kit KLayout]/</base-path>" technology
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
write_if_changed [file join $kit KLayout asap7.lyt] $technology

# LVT and SLVT cell models, renamed from the RVT ones, since the platform ships RVT models alone
set generated {}
foreach name $kept {
    if {![string match verilog/stdcell/*.v $name]} continue
    set channel [open [file join $platform $name] r]
    set model [read $channel]
    close $channel
    if {![regexp {_ASAP7_75t_R\M} $model]} continue
    foreach {vt suffix} {LVT L SLVT SL} {
        if {[string match *RVT* $name]} {
            set twin [string map [list RVT $vt] $name]
        } else {
            set twin [file rootname $name]_$suffix.v
        }
        regsub -all {_ASAP7_75t_R\M} $model _ASAP7_75t_$suffix twin_model
        write_if_changed [file join $kit $twin] $twin_model
        lappend generated $twin
    }
}

# Views by role, for the project's scripts
set library_dir [file join $kit lib NLDM]
set views "# Views of the release-applied kit\n"
append views "set kit_dir $kit\n"
append views "set kit_tech_lef [lindex $lefs 0]\n"
append views "set kit_cell_lefs [list [lrange $lefs 1 3]]\n"
append views "set kit_macros [list $macros]\n"
append views "set kit_macro_lefs [list [lrange $lefs 4 end]]\n"
append views "set kit_macro_libs [list [lmap macro $macros { file join $library_dir $macro.lib }]]\n"
foreach corner {SS TT FF} {
    foreach vt {LVT RVT SLVT} {
        set libraries {}
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            # The platform holds SIMPLE RVT FF twice, under two dates with one content.
            set match [lsort [glob -nocomplain -tails -directory $library_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
            set contents [lsort -unique [lmap name $match { dict get $source_sums lib/NLDM/$name }]]
            if {[llength $contents] != 1} {
                puts stderr "kit: expected one $group $vt $corner library, found [llength $match] files: $match"
                exit 1
            }
            lappend libraries [file join $library_dir [lindex $match 0]]
        }
        append views "set kit_libs($corner,$vt) [list $libraries]\n"
    }
}
append views "set kit_gds [list [lmap vt {R L SL} { file join $kit gds asap7sc7p5t_28_${vt}_220121a.gds }]]\n"
append views "set kit_lyt [file join $kit KLayout asap7.lyt]\n"
append views "set kit_lyp [file join $kit KLayout asap7.lyp]\n"
append views "set kit_rc_tcl [file join $kit setRC.tcl]\n"
append views "set kit_rcx_rules [file join $kit rcx_patterns.rules]\n"
append views "set kit_cell_models [list [lmap name [lsort [concat [lsearch -all -inline $kept verilog/stdcell/*.v] $generated]] { file join $kit $name }]]\n"
append views "set kit_macro_models [list [lmap macro $macros { lindex [glob -directory [file join $kit verilog] $macro.*] 0 }]]\n"
write_if_changed [file join $kit kit_views.tcl] $views

# Files that the kit no longer holds
set manifest_name kit.manifest
set expected [concat $kept $generated kit_views.tcl $manifest_name]
set removed 0
foreach name [files_below $kit] {
    if {$name ni $expected} {
        file delete [file join $kit $name]
        puts "kit: removed stale $name"
        incr removed
    }
}

# Manifest, rewritten only when the content changes, so that make sees a change only then
set listed [lsort [concat $kept $generated kit_views.tcl]]
set manifest ""
dict for {name sum} [sha256 $kit $listed] {
    append manifest "$sum  $name\n"
}
set changed [write_if_changed [file join $kit $manifest_name] $manifest]
puts "kit: [llength $listed] files in $kit ($copied copied, [llength $generated] generated, $removed removed), [expr {$changed ? "content changed" : "content unchanged"}]"
