# Metal-only ECO: the patch's netlist edits on the released layout, with no cell added or moved

source flow/load.tcl

set block [ord::get_db_block]
set patch $::env(ECO_PATCH)

# patch lines
# Names keep their backslashes as the database stores them, so a line is split on blanks and never
# read as a Tcl list.
set problems {}
proc problem {line text} {
  lappend ::problems [list $line $text]
}
proc count {number thing} {
  return "$number $thing[expr {$number == 1 ? "" : "s"}]"
}
set uses {}
set connects {}
set channel [open $patch]
set number 0
while {[gets $channel text] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $text {}]]
  switch -- [lindex $words 0] {
    "" {}
    use {
      if {[llength $words] != 2} {
        problem $number "use takes one instance"
      } elseif {[dict exists $uses [lindex $words 1]]} {
        problem $number "[lindex $words 1] is used twice"
      } else {
        dict set uses [lindex $words 1] $number
      }
    }
    connect {
      if {[llength $words] != 4} {
        problem $number "connect takes an instance, a pin and a net"
      } else {
        lappend connects [list $number {*}[lrange $words 1 end]]
      }
    }
    default {
      problem $number "unknown edit [lindex $words 0]"
    }
  }
}
close $channel
if {![dict size $uses] && ![llength $connects]} {
  error "eco patch: $patch holds no edit"
}

# spares that the patch uses
proc is_spare {name} {
  return [regexp {^spare_[^\\]+_[0-9]+_[0-9]+_[A-Za-z0-9]+$} $name]
}
dict for {name line} $uses {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    problem $line "no instance $name"
  } elseif {![is_spare $name] || [string match *_tie $name]} {
    problem $line "$name is no spare gate"
  } elseif {![$inst isDoNotTouch]} {
    problem $line "spare $name is not dont_touch, so it may be in use already"
  }
}

# pin moves
set moves {}
set created {}
foreach edit $connects {
  lassign $edit line inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    problem $line "no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    problem $line "$inst_name has no pin $pin_name"
    continue
  }
  if {[dict exists $moves $iterm]} {
    problem $line "$inst_name/$pin_name is moved twice"
    continue
  }
  set master [$inst getMaster]
  set direction [[$iterm getMTerm] getIoType]
  if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
    problem $line "$inst_name/$pin_name is a [$iterm getSigType] pin"
    continue
  }
  if {[is_spare $inst_name]} {
    if {![dict exists $uses $inst_name]} {
      problem $line "$inst_name is a spare that no use line names"
      continue
    }
    if {$direction ni {INPUT OUTPUT}} {
      problem $line "$inst_name/$pin_name is neither input nor output"
      continue
    }
  } else {
    if {$direction ne "INPUT"} {
      problem $line "$inst_name/$pin_name is not an input of an existing gate"
      continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      problem $line "$inst_name is a [$master getType] cell, not a gate"
      continue
    }
    if {[$inst isDoNotTouch]} {
      problem $line "$inst_name is dont_touch"
      continue
    }
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    dict set created $net_name $line
  } elseif {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    problem $line "$net_name is a [$net getSigType] net"
    continue
  } elseif {[$net isDoNotTouch] && ![string match spare_*_low $net_name]} {
    problem $line "$net_name is dont_touch"
    continue
  } elseif {[$iterm getNet] eq $net} {
    problem $line "$inst_name/$pin_name is on $net_name already"
    continue
  }
  dict set moves $iterm [list $line $net_name]
}
dict for {name line} $uses {
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set moved 0
  foreach edit $connects {
    if {[lindex $edit 1] eq $name} {
      set moved 1
    }
  }
  if {!$moved} {
    problem $line "spare $name is used but none of its pins is moved"
  }
}
if {[llength $problems]} {
  foreach problem [lsort -integer -index 0 $problems] {
    puts "eco patch: $patch line [lindex $problem 0]: [lindex $problem 1]"
  }
  error "eco patch: [count [llength $problems] problem] in $patch, nothing applied"
}

# pins of the nets that the edits touch, before them
proc pin_names {net} {
  set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set before {}
dict for {iterm move} $moves {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set before [$net getName] [pin_names $net]
  }
  set net [$block findNet [lindex $move 1]]
  if {$net ne "NULL"} {
    dict set before [$net getName] [pin_names $net]
  }
}

# edits
dict for {name line} $uses {
  [$block findInst $name] setDoNotTouch 0
}
foreach name [dict keys $created] {
  odb::dbNet_create $block $name
}
# The low nets are dont_touch, which forbids every connection change, so each is freed for the edit
# and held again after it.
set freed {}
dict for {iterm move} $moves {
  foreach net [list [$iterm getNet] [$block findNet [lindex $move 1]]] {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set freed [$net getName] $net
    }
  }
}
dict for {iterm move} $moves {
  $iterm disconnect
  $iterm connect [$block findNet [lindex $move 1]]
}
foreach net [dict values $freed] {
  $net setDoNotTouch 1
}

# touched nets, each with one driver
proc drivers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr count
    }
  }
  return $count
}
set touched {}
foreach name [lsort [concat [dict keys $before] [dict keys $created]]] {
  set net [$block findNet $name]
  set pins [pin_names $net]
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  if {$old eq $pins} {
    continue
  }
  set gained 0
  foreach pin $pins {
    if {$pin ni $old} {
      set gained 1
    }
  }
  set lost 0
  foreach pin $old {
    if {$pin ni $pins} {
      set lost 1
    }
  }
  if {![dict exists $before $name]} {
    dict set touched $name new
  } elseif {$lost} {
    dict set touched $name [expr {$gained ? "changed" : "lost"}]
  } else {
    dict set touched $name gained
  }
  set count [drivers $net]
  if {$count != 1} {
    lappend problems "$name has $count drivers"
  } elseif {[llength $pins] < 2} {
    puts "eco patch: $name is left with its driver alone"
  }
}
dict for {name line} $uses {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      lappend problems "spare $name drives no net"
    }
  }
}
if {[llength $problems]} {
  foreach text $problems {
    puts "eco patch: $text"
  }
  error "eco patch: [count [llength $problems] problem] after applying $patch"
}

dict for {name change} $touched {
  puts "eco patch: touched $name ($change): [join [pin_names [$block findNet $name]]]"
}
puts [format "eco patch: %d spares used, %d pins moved, %d nets created, %d nets touched" \
  [dict size $uses] [dict size $moves] [dict size $created] [dict size $touched]]

write_db $::env(RESULTS_DIR)/7_1_patch.odb
write_def $::env(RESULTS_DIR)/7_1_patch.def
# One touched net a line, with its change: new, gained (pins only added), lost (pins only removed) or changed
set channel [open $::env(RESULTS_DIR)/7_1_patch.nets w]
dict for {name change} $touched {
  puts $channel "$name $change"
}
close $channel
