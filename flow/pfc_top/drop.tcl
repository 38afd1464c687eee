source [file dirname [file dirname [file normalize [info script]]]]/load.tcl

load_stage place_detail
set out [stage_dir drop]
file mkdir $out
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, and the solver stops without one.
foreach {layer resistance} $sheet_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}

# MACRO AND PARTITION POWER
# Their views carry no usable power, so each takes its planned figure.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power $master] / 1000.0}]
  }
}

# BUMPS
# A bump feeds the grid only where its whole pad lies on the die and off the
# notch, which the plan gives as shares of the die box, if it has one.
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set notch_box {}
if {[llength $notch] > 0} {
  lassign $notch share_left share_bottom share_right share_top
  set notch_box [list [expr {$share_left * $die_right}] [expr {$share_bottom * $die_top}] \
    [expr {$share_right * $die_right}] [expr {$share_top * $die_top}]]
}
proc on_die {x y} {
  set reach [expr {$::bump_pad / 2}]
  if {$x - $reach < 0 || $y - $reach < 0 || $x + $reach > $::die_right || $y + $reach > $::die_top} {
    return 0
  }
  if {[llength $::notch_box] == 0} {
    return 1
  }
  lassign $::notch_box left bottom right top
  return [expr {!($x + $reach > $left && $x - $reach < $right && $y + $reach > $bottom && $y - $reach < $top)}]
}

lassign $bump_origin bump_x bump_y
set half_pitch [expr {$bump_pitch / 2}]
set report [open $out/drop.rpt w]
foreach {net shift volts} [list VDD 0.0 $supply_voltage VSS $half_pitch 0.0] {
  set bumps {}
  for {set x [expr {$bump_x + $shift}]} {$x < $die_right} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_y + $shift}]} {$y < $die_top} {set y [expr {$y + $bump_pitch}]} {
      if {[on_die $x $y]} {
        lappend bumps [list $x $y]
      }
    }
  }
  set sources [open $out/$net.vsrc w]
  foreach bump $bumps {
    puts $sources [format "%.3f, %.3f, %.1f, %.3f" {*}$bump $bump_pad $volts]
  }
  close $sources

  # Feed points for sign-off: every M9 strap under a pad, at the pad's centre
  # and both ends.
  set points [open $out/$net.points w]
  foreach bump $bumps {
    lassign $bump x y
    foreach dx $bump_straps {
      foreach dy $bump_straps {
        puts $points [format "\[\"M9\", %.1f, %.1f\]" [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  close $points

  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.rpt

  # The worst drop is read back from the voltage of every supply pin.
  set channel [open $out/$net.voltage.csv]
  gets $channel
  set worst 0.0
  set where {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $x $y]
    }
  }
  close $channel
  puts $report [format "%-4s %3d bumps  worst drop %5.2f mV  %.2f %% of %.2f V  at %s (%s, %s)  limit %.1f %%" \
    $net [llength $bumps] [expr {$worst * 1000}] [expr {100 * $worst / $supply_voltage}] \
    $supply_voltage {*}$where $drop_limit_pct]
}
close $report
report_power > $out/power.rpt
