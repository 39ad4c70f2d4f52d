# SPARE CELLS
# A spare is named spare_CLUSTER_KIND_N by the placement hook. It stays a
# spare only while it is unused: every input but a flop's clock is driven by
# a tie cell of the spare set, a flop's clock is connected, and no output has
# a load. A cell that carries
# the name but is wired into the logic is reported, not passed over.
proc spare_name { inst } {
  return [regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} [$inst getName]]
}

proc spare_tie { inst } {
  return [regexp {^spare_[0-9]+_tie(lo|hi)_[0-9]+$} [$inst getName]]
}

# Returns "" for an unused spare, else what connects it.
proc spare_fault { inst } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if { [$mterm getIoType] == "OUTPUT" } {
      if { $net == "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        if { $load == $iterm } {
          continue
        }
        if { [spare_tie $inst] && [spare_name [$load getInst]] && ![spare_tie [$load getInst]] } {
          continue
        }
        return "$pin drives [[$load getInst] getName]"
      }
      if { [llength [$net getBTerms]] > 0 } {
        return "$pin drives a port"
      }
      continue
    }
    if { [spare_tie $inst] } {
      return "tie cell with input $pin"
    }
    if { $pin == "CLK" } {
      if { $net == "NULL" } {
        return "CLK is open"
      }
      continue
    }
    if { $net == "NULL" } {
      return "$pin is open"
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" || ![spare_tie $driver] } {
      return "$pin is driven by [expr { $driver == "NULL" ? "no cell" : [$driver getName] }]"
    }
  }
  return ""
}
