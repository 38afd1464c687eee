# Scan twin of a plain flop master, or "" if it has none. Both keep D, CLK
# and QN, so a twin drops into the same connections.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x$drive$suffix
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x\d_ASAP7} $master_name]
}

proc scan_excluded {inst_name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# The clock port that a register pin hangs from, traced back through buffers,
# inverters and clock gates. Gated clocks belong to their master.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next ""
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
