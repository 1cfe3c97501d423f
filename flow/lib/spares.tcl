# A spare cell (spare_g<NN>_<role>_<k>, release 1.3 on) is free while every input
# pin of it is on a tie net of its own group, a net that spare_g<NN>_tiehi_<k> or
# spare_g<NN>_tielo_<k> drives, and its output reaches no other pin. A tie cell is
# free while its net reaches only inputs of free spares of its own group. Any other
# spare is in use and is checked as a functional cell. SPARE_RULE=name leaves out
# every spare_* instance by name, as the checks of 1.3 did, so that a fault target
# can show what that misses.

proc spare_rule {} {
  set rule [expr {[info exists ::env(SPARE_RULE)] && $::env(SPARE_RULE) ne "" ? $::env(SPARE_RULE) : "pins"}]
  if {$rule ni {pins name}} {
    error "SPARE_RULE \"$rule\" is neither pins nor name"
  }
  return $rule
}

# the group number of the tie cell that drives a net, or nothing
proc spare_tie_group {net} {
  set name [$net getName]
  if {![info exists ::spare_tie_groups($name)]} {
    set group ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]
          && [regexp {^spare_g([0-9][0-9])_tie(hi|lo)_[1-9][0-9]*$} [[$iterm getInst] getName] -> number]} {
        set group $number
      }
    }
    set ::spare_tie_groups($name) $group
  }
  return $::spare_tie_groups($name)
}

proc spare_free {inst} {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    return 0
  }
  if {[spare_rule] eq "name"} {
    return 1
  }
  if {![regexp {^spare_g([0-9][0-9])_([a-z0-9]+)_[1-9][0-9]*$} $name -> group role]} {
    return 0
  }

  # A tie cell is used once its net reaches anything but an input of a free
  # spare of its own group. Any other spare reads its own ties and drives nothing.
  set tie [regexp {^tie(hi|lo)$} $role]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [spare_tie_group $net] ne $group} {
        return 0
      }
      continue
    }
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set load [$other getInst]
      if {!$tie || ![$other isInputSignal] || ![string match spare_g${group}_* [$load getName]]
          || ![spare_free $load]} {
        return 0
      }
    }
  }
  return 1
}
