# Reads the fast corner beside the slow one that load.tcl has read, and times
# both as scenes of the one mode. Hold is repaired and judged at both.
proc read_fast_corner {} {
  set slow {}
  set fast {}
  foreach vt $::cell_vts {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend slow {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${::corner}_nldm_*.lib*]
      # The kit ships a second, later SIMPLE RVT file at FF only. The first
      # release is the one that matches the SS and TT files.
      lappend fast [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${::fast_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib $fast {
    read_liberty $lib
  }

  # The memories have one typical view, which serves both scenes.
  foreach master $::macro_masters {
    lappend slow $::platform/lib/NLDM/$master.lib
    lappend fast $::platform/lib/NLDM/$master.lib
  }
  # A hardened block has a timing view of its own for each corner.
  foreach master $::block_masters {
    read_liberty $::block_views/${master}_$::fast_corner.lib
    lappend slow $::block_views/${master}_$::corner.lib
    lappend fast $::block_views/${master}_$::fast_corner.lib
  }
  # Where corner_modes is set, each corner is a mode of its own, so that the
  # constraints can measure the clock tree at that corner alone, as sign-off
  # does in a session for each corner.
  if {[info exists ::corner_modes] && $::corner_modes} {
    set ::corner_scenes [list $::corner $::fast_corner]
    foreach scene $::corner_scenes libraries [list $slow $fast] {
      set_mode $scene
      define_scene $scene -mode $scene -liberty $libraries
    }
    set_mode $::corner
  } else {
    define_scene $::corner -liberty $slow
    define_scene $::fast_corner -liberty $fast
  }

  # Linking the scenes warns of arcs that one corner's files lack. Build the
  # timing graph now, so that the warnings stay out of the constraint report.
  report_worst_slack -max > /dev/null
}

# Writes the worst and total negative setup and hold slack of each scene.
proc report_scenes {file} {
  set channel [open $file w]
  puts $channel [format "%-6s %-6s %10s %12s" scene check wns tns]
  foreach name [list $::corner $::fast_corner] {
    set scene [sta::find_scene $name]
    foreach {side check} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $channel [format "%-6s %-6s %10.1f %12.1f" $name $check $worst $total]
    }
  }
  close $channel
}
