set platform $::env(PLATFORM_DIR)
set corner   $::env(HANDOFF_CORNER)
set handoff  $::env(HANDOFF_DIR)
set work     $::env(HANDOFF_WORK)
set level    $::env(HANDOFF_LEVEL)
set netlist  $::env(HANDOFF_NETLIST)
set design   $::env(HANDOFF_DESIGN)
set report   $::env(HANDOFF_REPORT)
set memories {fakeram_256x128 fakeregfile_32x46 fakeram7_128x64 fakeregfile_64x64}

# KIT
# One corner a session. The kit ships a second, later SIMPLE RVT file at FF
# only, and the flow times with the first, which matches the SS and TT files.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
foreach tag {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# HAND-OFF VIEWS
read_lef $handoff/$level/$level.lef
read_liberty $handoff/$level/${level}_$corner.lib
read_verilog $netlist
link_design $design

set channel [open $report w]
set failures 0

# CELLS
# Every instance of the netlist needs a LEF master and a Liberty cell.
set missing_lef 0
set missing_lib 0
set instances [get_cells *]
foreach inst $instances {
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    puts $channel "no LEF master: $name ($ref)"
    incr missing_lef
  }
  if {[llength [get_lib_cells -quiet -of_objects $inst]] == 0} {
    puts $channel "no Liberty cell: $name ($ref)"
    incr missing_lib
  }
}
set placed [llength [get_cells -quiet -filter "ref_name == $level" *]]
puts $channel [format "%-28s %s" "views" "$level.lef, ${level}_$corner.lib"]
puts $channel [format "%-28s %s" "netlist" "[file tail $netlist], linked as $design"]
puts $channel [format "%-28s %d" "instances" [llength $instances]]
puts $channel [format "%-28s %d" "instances of $level" $placed]
puts $channel [format "%-28s %d" "missing LEF masters" $missing_lef]
puts $channel [format "%-28s %d" "missing Liberty cells" $missing_lib]
if {$missing_lef > 0 || $missing_lib > 0 || $placed == 0} {
  incr failures
}

# PINS
# The LEF pins and the Liberty pins of the view must be the routed block's
# signal ports, bit for bit and with their directions.
set expected [dict create]
set ports [open $work/${level}_ports.tsv]
foreach line [split [string trim [read $ports]] \n] {
  lassign [split $line \t] name direction
  dict set expected $name $direction
}
close $ports
if {[dict size $expected] == 0} {
  error "no ports listed in $work/${level}_ports.tsv"
}

set summary [list "$placed of $level in [file tail $netlist]" \
  "[expr {$missing_lef + $missing_lib}] instances without LEF or Liberty"]
set lef_pins [dict create]
foreach mterm [[[ord::get_db] findMaster $level] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_pins [dict create]
foreach pin [get_lib_pins ${level}_$corner/$level/*] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}

foreach {view pins} [list LEF $lef_pins Liberty $lib_pins] {
  set absent {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $pins $name]} {
      lappend absent $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned $name
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set line [format "%d of %d, %d missing, %d extra, %d with another direction" \
    [dict size $pins] [dict size $expected] [llength $absent] [llength $extra] [llength $turned]]
  puts $channel [format "%-28s %s" "$view pins" $line]
  lappend summary "$view pins $line"
  foreach name [concat $absent $extra $turned] {
    puts $channel "  $name"
  }
  if {[llength $absent] + [llength $extra] + [llength $turned] > 0} {
    incr failures
  }
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts $channel "read-back $verdict"
close $channel
puts "read-back $level $corner $verdict: [join $summary {; }]"
if {$failures > 0} {
  error "the $corner views of $level do not read back cleanly, see $report"
}
