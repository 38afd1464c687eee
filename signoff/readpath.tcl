source [file dirname [file dirname [file normalize [info script]]]]/flow/load.tcl

# The routed database of the level, or a netlist given in READPATH_NETLIST.
if {[info exists ::env(READPATH_NETLIST)]} {
  read_verilog $::env(READPATH_NETLIST)
  link_design $level
} else {
  read_db $build/final/$level.odb
}

# Every output of a memory is read data. Each must reach the D pins of
# flip-flops and nothing else. Buffers and delay cells that the layout put on
# the wire are followed, since they carry the bit unchanged, and are counted.
# Inverters that the timing repair puts on a wire in pairs carry it unchanged
# too, so they are followed as well, and a flop that the bit reaches through
# an odd number of inverters is a fault.
proc is_repeater {master} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} $master]
}

proc is_inverter {master} {
  return [regexp {^INV[^_]*_ASAP7} $master]
}

proc is_flop_data {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^(DFF|SDF)[HL]} [$master getName]] && [[$iterm getMTerm] getName] eq "D"}]
}

set report [open $build/readpath.rpt w]
set faults 0
set checked 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $macro_masters} {
    continue
  }
  set repeaters 0
  set flops 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    incr checked
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    # Each entry is a net and the number of inverters, modulo 2, between
    # the read data pin and that net.
    set nets [list [list [$iterm getNet] 0]]
    if {[$iterm getNet] eq "NULL"} {
      puts $report "$pin drives nothing"
      continue
    }
    while {[llength $nets] > 0} {
      lassign [lindex $nets 0] net inverted
      set nets [lrange $nets 1 end]
      if {[llength [$net getBTerms]] > 0} {
        puts $report "$pin reaches port [[lindex [$net getBTerms] 0] getName]"
        incr faults
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getSigType] ne "SIGNAL"} {
          continue
        }
        set load_master [[$load getInst] getMaster]
        set inverter [is_inverter [$load_master getName]]
        if {[is_flop_data $load]} {
          if {$inverted} {
            puts $report "$pin reaches [[$load getInst] getName]/D through an odd number of inverters"
            incr faults
          } else {
            incr flops
          }
        } elseif {$inverter || [is_repeater [$load_master getName]]} {
          incr repeaters
          set next [expr {$inverter ? 1 - $inverted : $inverted}]
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [list [$output getNet] $next]
            }
          }
        } else {
          puts $report "$pin reaches [[$load getInst] getName]/[[$load getMTerm] getName] ([$load_master getName])"
          incr faults
        }
      }
    }
  }
  puts $report [format "%-40s %-18s %4d flop D pins, %3d repeaters" [$inst getName] [$master getName] $flops $repeaters]
}
puts $report "$checked read data pins, $faults faults"
close $report

if {$checked == 0} {
  error "$level has no memory read data pins"
}
if {$faults > 0} {
  error "$faults read data pins of $level reach other logic than flop D pins, see $build/readpath.rpt"
}
