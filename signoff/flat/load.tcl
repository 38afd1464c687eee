set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner   $::env(FLAT_CORNER)
set top      pfc_top
set block    pfc_part
set memories {fakeram_256x128 fakeregfile_32x46 fakeram7_128x64 fakeregfile_64x64}

# Gates with input pins on one net are timed one arc at a time, as sign-off
# times them.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] tools joined_inputs.tcl]

# Each product names each level's constraints folder, since a grade reads
# its own and the derivative reads release 1.1's partition constraints.
proc level_sdc {design mode} {
  return $::env(SDC_DIR_$design)/$mode.sdc
}

# LIBRARIES
# One corner a session. The kit ships a second, later SIMPLE RVT file at FF
# only, and the flow times with the first, which matches the SS and TT files.
foreach tag {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# NETLISTS AND PARASITICS
# Each level's routed netlist. Flat, the partition's parasitics are read once
# for every instance of it, found by its cell.
set design $top
if {[info exists ::env(FLAT_DESIGN)]} {
  set design $::env(FLAT_DESIGN)
}
# The top's folder can be another build of it, such as the patched top.
set level_dir [dict create $block $build/$block $top $build/$top]
if {[info exists ::env(TOP_BUILD_DIR)] && $::env(TOP_BUILD_DIR) ne ""} {
  dict set level_dir $top $::env(TOP_BUILD_DIR)
}
read_verilog [dict get $level_dir $block]/final/$block.v
if {$design eq $top} {
  read_verilog [dict get $level_dir $top]/final/$top.v
}
link_design $design

set instances {}
if {$design eq $top} {
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $block} {
      lappend instances [get_full_name $inst]
    }
  }
  if {[llength $instances] == 0} {
    error "$top places no $block"
  }
}
foreach inst $instances {
  read_spef -path $inst [dict get $level_dir $block]/final/$block.spef
}
read_spef [dict get $level_dir $design]/final/$design.spef

# TOP REGISTERS AT THE MEAN
# The port delays count from the mean clock arrival at the registers, which
# the SDC's helper takes over every register it sees. Flat, that would take
# in the partitions' registers too, while the top's budgets count from its
# own, as the top alone sees them. The helper is narrowed to the top's
# registers each time the SDC sources it.
rename source source_plain
proc source {args} {
  set result [uplevel 1 [list source_plain {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::sinks] ne ""} {
    rename ::clock_arrival::sinks ::clock_arrival::all_sinks
    proc ::clock_arrival::sinks {clock} {
      set found {}
      dict for {scene pins} [::clock_arrival::all_sinks $clock] {
        dict for {pin latency} $pins {
          if {[lsearch -exact $::instances [lindex [split [get_full_name $pin] /] 0]] < 0} {
            dict set found $scene $pin $latency
          }
        }
      }
      return $found
    }
  }
  return $result
}
