# Which flops go on the chains, and their scan twins

proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The kit's scan flops have QN only, so only flops with QN are swapped, and keep their polarity.
proc scan_swaps {block} {
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] || [scan_excluded [$inst getName]]} {
      continue
    }
    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_\w+)$} $master -> edge drive suffix]} {
      error "[$inst getName]: $master has no scan twin with the same polarity"
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
      error "[$inst getName]: no scan twin SDF${edge}x${drive}_$suffix in the kit"
    }
    lappend swaps $inst $twin
  }
  return $swaps
}
