set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level/settings.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
  source $::env(SETTINGS_OVERRIDE)
}

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# HARDENED BLOCKS
# A level that places hardened blocks names them in block_masters and reads
# their LEF and one Liberty file a corner from block_views.
if {![info exists block_masters]} {
  set block_masters {}
}
foreach master $block_masters {
  read_lef $block_views/$master.lef
}

# TIMING LIBRARIES
# The macros ship a typical view only, which the SDC derates.
foreach vt $cell_vts {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach master $block_masters {
  read_liberty $block_views/${master}_$corner.lib
}
set_dont_use $dont_use

proc stage_dir {stage} {
  return $::build/$stage
}

proc load_stage {stage} {
  read_db [stage_dir $stage]/$::level.odb
}

proc save_stage {stage} {
  file mkdir [stage_dir $stage]
  write_db [stage_dir $stage]/$::level.odb
}

# Reads the SDC and stops on any endpoint, register or clock that it leaves
# untimed. Scan inputs of the flops float and scan outputs are tied low until
# the chains are stitched, so they are let off until then. Where each corner
# is a mode of its own, every mode reads the SDC with its corner in
# port_scene, and each mode's findings go to a report of its own.
proc read_constraints {report {stitched 1}} {
  if {![info exists ::corner_scenes]} {
    read_mode_constraints $report $stitched
    return
  }
  foreach scene $::corner_scenes {
    set_mode $scene
    set ::port_scene $scene
    read_mode_constraints [file rootname $report]_$scene.rpt $stitched
  }
  unset ::port_scene
  set_mode [lindex $::corner_scenes 0]
}

proc read_mode_constraints {report stitched} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  # Once the chains are stitched, every repair keeps the scan enable tree's
  # fanout limit, or its rebuffering widens the tree's nets again.
  if {$stitched} {
    set_max_fanout $::scan_enable_fanout [current_design]
  }
  # A level can add constraints that its flow alone needs, such as the
  # budgets of the blocks that it places.
  if {[file exists $::flow_dir/$::level/constraints.tcl]} {
    source $::flow_dir/$::level/constraints.tcl
  }
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -generated_clocks > $report
  set findings {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || [string match {\[WARNING *} $name]} {
      continue
    }
    if {!$stitched && ([string match "$::scan_out_port\\\[*" $name] || [string match */SI $name])} {
      continue
    }
    # An endpoint that only a set_max_delay times, such as a synchronizer's
    # first stage behind an asynchronous pin, is listed without a clocked
    # arrival but has a slack.
    set pin [get_pins -quiet $name]
    if {$pin ne "" && abs([get_property $pin slack_max]) < 1e20} {
      continue
    }
    lappend findings $name
  }
  close $channel
  if {[llength $findings] > 0} {
    error "constraints leave [llength $findings] endpoints or clock pins untimed,\
      first [lindex $findings 0] (see $report)"
  }
}

# Repairs slew and capacitance, then setup, then hold, on the parasitics
# estimated last. The delay cells are free for the hold repair alone.
proc repair_setup_and_hold {} {
  repair_design
  set_area_per_period $::area_per_period
  repair_timing -setup -setup_margin $::setup_margin
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin {*}[hold_repair_options]
  set_dont_use $::hold_cells
}

# Joins every supply pin to its rail and stops on one that stays loose. Run it
# after any step that adds cells.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins are not on their rail, first [lindex $loose 0]"
  }
}
