source [file dirname [file normalize [info script]]]/load.tcl

set out $::env(FLAT_OUT)
set sdc_file $::env(MBIST_SDC)
file mkdir $out

set core_clock      clk
set bist_controller u_ctrl.u_mbist_ctrl   ;# top only
set scan_pins       {SI SE}               ;# held by scan_en = 0 in this mode

# OBJECT NAMES
proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    return [get_name $object]
  }
  return $name
}

proc object_names {value} {
  set names {}
  foreach item $value {
    if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
      lappend names [object_name $item]
    }
  }
  return $names
}

# Objects of a command by the point that they stand for.
proc named_points {arguments} {
  set points [dict create from {} to {} through {} objects {}]
  set point objects
  foreach argument $arguments {
    if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $argument -> option]} {
      set point $option
      continue
    }
    dict set points $point [lsort -unique [concat [dict get $points $point] [object_names $argument]]]
    set point objects
  }
  return $points
}

# SOURCE LINES
# Each exception command is wrapped while the mode's SDC is read, to note the
# line that called it and the objects that it named. A file that read_sdc
# reads itself is evaluated one command at a time, without a file in the
# frame, so its line is found by the command's text.
set exception_commands {
  set_false_path set_multicycle_path set_max_delay set_min_delay
  set_disable_timing set_clock_groups set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
}
set traced {}
set used_lines {}

proc file_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc caller_line {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [string match *.sdc [dict get $frame file]]} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  set text [string trim [lindex [split [dict get [info frame [expr {[info frame] - 2}]] cmd] \n] 0]]
  set number 0
  foreach line [file_lines $::sdc_file] {
    incr number
    if {[string trim $line] eq $text && [lsearch -exact $::used_lines $number] < 0} {
      lappend ::used_lines $number
      return [list [file normalize $::sdc_file] $number]
    }
  }
  return [list $::sdc_file ?]
}

# The reason is the trailing comment of the line, or else the nearest comment
# block above it within its paragraph. Labels in capitals are left out.
proc written_reason {file number} {
  if {$number eq "?"} {
    return ""
  }
  set lines [file_lines $file]
  if {[regexp {;\s*#\s*(.*)$} [lindex $lines [expr {$number - 1}]] -> trailing]} {
    return [string trim $trailing]
  }
  set block {}
  for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
    set line [string trim [lindex $lines $index]]
    if {$line eq ""} {
      break
    }
    if {[string index $line 0] eq "#"} {
      set block [linsert $block 0 [string trim [string range $line 1 end]]]
    } elseif {[llength $block] > 0} {
      break
    }
  }
  set sentences [lsearch -all -inline -not -regexp $block {^[^a-z]*$}]
  return [join $sentences " "]
}

foreach command $exception_commands {
  if {[info commands $command] eq ""} {
    continue
  }
  rename $command ${command}_plain
  proc $command {args} [string map [list COMMAND $command] {
    lassign [caller_line] file number
    lappend ::traced [dict create command COMMAND file $file line $number \
      points [named_points $args] reason [written_reason $file $number]]
    uplevel 1 [list COMMAND_plain {*}$args]
  }]
}

read_sdc $sdc_file
write_sdc -no_timestamp $out/${design}_written.sdc

# CONSTRAINTS AS THE TIMER HOLDS THEM
# The written SDC is evaluated command by command in a child interpreter,
# where each query resolves to the netlist's objects and each exception is
# recorded with its options. A command that is neither an exception nor a
# known constraint stops the check, as does a query that matches nothing.
set objects [dict create]
set exceptions {}
set input_clocks [dict create]
set output_clocks [dict create]
set clock_masters [dict create]

proc resolve {query args} {
  set found [$query -quiet {*}$args]
  if {[llength $found] == 0} {
    error "$query $args matches nothing"
  }
  set ids {}
  foreach object $found {
    set id @[dict size $::objects]
    dict set ::objects $id [list [string range $query 4 end] $object [object_name $object]]
    lappend ids $id
  }
  return $ids
}

proc ids {value} {
  return [regexp -all -inline {@[0-9]+} $value]
}

proc kind {id} {
  return [lindex [dict get $::objects $id] 0]
}

proc handle {id} {
  return [lindex [dict get $::objects $id] 1]
}

proc name {id} {
  return [lindex [dict get $::objects $id] 2]
}

set value_options {
  -from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through
  -group -name -comment -clock -clocks -master_clock -source -reference_pin -type -pulse
}

proc parse_options {command arguments} {
  set parsed [dict create flags {} values {} through {} from {} to {} groups {} objects {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {[string index $argument 0] eq "-" && ![string is double -strict $argument]} {
      if {[lsearch -exact $::value_options $argument] < 0} {
        dict lappend parsed flags $argument
        continue
      }
      incr index
      if {$index >= [llength $arguments]} {
        error "$command: $argument has no value"
      }
      set value [lindex $arguments $index]
      switch -glob -- $argument {
        *_from - -from       { dict set parsed from [concat [dict get $parsed from] [ids $value]] }
        *_to - -to           { dict set parsed to [concat [dict get $parsed to] [ids $value]] }
        *_through - -through { dict lappend parsed through [ids $value] }
        -group               { dict lappend parsed groups [ids $value] }
        -clock - -clocks - -master_clock - -source {
          dict set parsed $argument [ids $value]
        }
        default              { dict set parsed $argument $value }
      }
      continue
    }
    if {[llength [ids $argument]] > 0} {
      dict set parsed objects [concat [dict get $parsed objects] [ids $argument]]
    } else {
      dict lappend parsed values $argument
    }
  }
  return $parsed
}

proc record_exception {command args} {
  set parsed [parse_options $command $args]
  dict set parsed command $command
  lappend ::exceptions $parsed
}

proc record_delay {table command args} {
  set parsed [parse_options $command $args]
  if {![dict exists $parsed -clock]} {
    return
  }
  set clocks [lmap id [dict get $parsed -clock] {name $id}]
  foreach id [dict get $parsed objects] {
    if {[kind $id] eq "ports"} {
      dict lappend ::$table [name $id] {*}$clocks
    }
  }
}

proc record_clock {command args} {
  set parsed [parse_options $command $args]
  set master ""
  foreach option {-master_clock -source} {
    if {[dict exists $parsed $option]} {
      set master [lmap id [dict get $parsed $option] {name $id}]
    }
  }
  dict set ::clock_masters [dict get $parsed -name] $master
}

set parser [interp create]
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells get_lib_pins} {
  $parser alias $query resolve $query
}
foreach command $exception_commands {
  $parser alias $command record_exception $command
}
$parser alias set_input_delay record_delay input_clocks set_input_delay
$parser alias set_output_delay record_delay output_clocks set_output_delay
$parser alias create_clock record_clock create_clock
$parser alias create_generated_clock record_clock create_generated_clock
foreach command {
  current_design set_units set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_load set_driving_cell set_input_transition set_timing_derate
  set_max_transition set_max_capacitance set_max_fanout set_max_area set_fanout_load
  set_port_fanout_number set_wire_load_model set_wire_load_mode set_operating_conditions
  set_resistance set_ideal_network set_clock_gating_check set_min_pulse_width group_path
} {
  $parser eval [list proc $command args {}]
}

set failures {}
set text ""
set number 0
foreach line [file_lines $out/${design}_written.sdc] {
  incr number
  append text $line \n
  if {![info complete $text]} {
    continue
  }
  set command [string trim $text]
  set text ""
  if {$command eq "" || [string index $command 0] eq "#"} {
    continue
  }
  if {[catch {$parser eval $command} message]} {
    lappend failures "written SDC line $number: $message"
  }
}
interp delete $parser

# BIST CONTROLLER, COLLARS AND MEMORIES
# The collars are the memory wrappers, whose instance is the macro's name
# without its last part. Their muxes and the controller's logic keep no names
# after flattening, so the combinational cells in the fan-in and fan-out of
# the memories and of the wrappers' and controller's registers count with
# them.
proc clock_pins {cell} {
  return [get_pins -of_objects $cell -filter "is_register_clock"]
}

# A memory's write clock is a clock but no register clock to the timer.
proc data_inputs {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]
        && [lsearch -exact $::scan_pins [get_name $pin]] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc cell_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# A port has no cell, and a pin of a partition instance is hierarchical.
proc leaf_cell {pin_name} {
  set cell [cell_of $pin_name]
  if {$cell eq "" || [lsearch -exact $::instances $cell] >= 0} {
    return ""
  }
  return $cell
}

set memories [get_cells -hier -filter "is_memory"]
if {[llength $memories] == 0} {
  error "$design holds no memory"
}
set prefixes {}
foreach memory $memories {
  set name [get_full_name $memory]
  lappend prefixes [string range $name 0 [string last . $name]]
}
if {$design eq $top} {
  lappend prefixes $bist_controller.
}
set prefixes [lsort -unique $prefixes]

set bist_cells [dict create]
set sequential $memories
set all_cells [get_cells -hier *]
foreach cell $all_cells {
  set name [get_full_name $cell]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      dict set bist_cells $name 1
      if {[llength [clock_pins $cell]] > 0} {
        lappend sequential $cell
      }
      break
    }
  }
}
foreach memory $memories {
  dict set bist_cells [get_full_name $memory] 1
}
if {$design eq $top && [llength [lsearch -all -glob [dict keys $bist_cells] $bist_controller.*]] == 0} {
  error "no cell of the BIST controller $bist_controller"
}

set inputs {}
set outputs {}
foreach cell $sequential {
  lappend inputs {*}[data_inputs $cell]
  lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set register_cells [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_cells [cell_of [get_full_name $pin]] 1
}
foreach pin [concat [get_fanin -to $inputs -flat -trace_arcs all] [get_fanout -from $outputs -flat -trace_arcs all]] {
  set cell [leaf_cell [get_full_name $pin]]
  if {$cell ne "" && ![dict exists $register_cells $cell]} {
    dict set bist_cells $cell 1
  }
}

proc bist_members {cells} {
  set found {}
  foreach cell $cells {
    if {[dict exists $::bist_cells $cell]} {
      lappend found $cell
    }
  }
  return $found
}

# LAUNCH AND CAPTURE
# A register or memory launches and captures on the clocks at its clock pins,
# a port on the clocks of its delays. Any other point counts with the
# registers and ports behind it (launch) or ahead of it (capture).
proc pin_clocks {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc cell_clocks {cell} {
  set clocks {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    lappend clocks {*}[pin_clocks $pin]
  }
  return $clocks
}

proc port_clocks {table port} {
  if {[dict exists [set ::$table] $port]} {
    return [dict get [set ::$table] $port]
  }
  return {}
}

proc point_clocks {point table} {
  set name [get_full_name $point]
  if {[string first / $name] < 0} {
    return [port_clocks $table $name]
  }
  return [cell_clocks [get_cells -of_objects $point]]
}

proc side_clocks {ids side} {
  set table [dict get {launch input_clocks capture output_clocks} $side]
  set clocks {}
  set pins {}
  foreach id $ids {
    set object [handle $id]
    switch [kind $id] {
      clocks { lappend clocks [name $id] }
      ports  { lappend clocks {*}[port_clocks $table [name $id]] }
      cells {
        if {[llength [clock_pins $object]] > 0} {
          lappend clocks {*}[cell_clocks $object]
        } else {
          lappend pins {*}[get_pins -of_objects $object \
            -filter "direction == [expr {$side eq "launch" ? "input" : "output"}]"]
        }
      }
      pins {
        set cell [get_cells -of_objects $object]
        set direction [get_property $object direction]
        set clocked [expr {[llength [clock_pins $cell]] > 0}]
        if {[get_property $object is_register_clock] || ($clocked && $side eq "launch" && $direction eq "output")
            || ($clocked && $side eq "capture" && $direction eq "input")} {
          lappend clocks {*}[cell_clocks $cell]
        } else {
          lappend pins $object
        }
      }
      nets    { lappend pins {*}[get_pins -of_objects $object] }
      default { error "[kind $id] [name $id] is no point of a path" }
    }
  }
  if {$side eq "launch"} {
    lappend clocks {*}[clocks_behind $pins]
  } else {
    lappend clocks {*}[clocks_ahead $pins]
  }
  return [lsort -unique $clocks]
}

proc clocks_behind {pins} {
  set clocks {}
  if {[llength $pins] > 0} {
    foreach point [get_fanin -to $pins -flat -startpoints_only -trace_arcs all] {
      lappend clocks {*}[point_clocks $point input_clocks]
    }
  }
  return [lsort -unique $clocks]
}

proc clocks_ahead {pins} {
  set clocks {}
  if {[llength $pins] > 0} {
    foreach point [get_fanout -from $pins -flat -endpoints_only -trace_arcs all] {
      lappend clocks {*}[point_clocks $point output_clocks]
    }
  }
  return [lsort -unique $clocks]
}

# PATHS
# The cells on the paths that an exception can match: the fan-out of its
# start, the fan-in of its end and the cones around each -through point,
# taken together.
proc registers_of {clock} {
  set cells {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[lsearch -exact [pin_clocks $pin] $clock] >= 0} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

proc outputs_of {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc start_pins {ids} {
  set pins {}
  foreach id $ids {
    set object [handle $id]
    switch [kind $id] {
      clocks {
        foreach cell [registers_of [name $id]] {
          lappend pins {*}[outputs_of $cell]
        }
      }
      ports { lappend pins $object }
      cells { lappend pins {*}[outputs_of $object] }
      pins {
        if {[get_property $object is_register_clock]} {
          lappend pins {*}[outputs_of [get_cells -of_objects $object]]
        } else {
          lappend pins $object
        }
      }
      nets { lappend pins {*}[get_pins -of_objects $object] }
    }
  }
  return $pins
}

proc end_pins {ids} {
  set pins {}
  foreach id $ids {
    set object [handle $id]
    switch [kind $id] {
      clocks {
        foreach cell [registers_of [name $id]] {
          lappend pins {*}[data_inputs $cell]
        }
      }
      ports { lappend pins $object }
      cells {
        if {[llength [clock_pins $object]] > 0} {
          lappend pins {*}[data_inputs $object]
        } else {
          lappend pins {*}[get_pins -of_objects $object -filter "direction == input"]
        }
      }
      pins { lappend pins $object }
      nets { lappend pins {*}[get_pins -of_objects $object] }
    }
  }
  return $pins
}

proc through_pins {ids} {
  set pins {}
  foreach id $ids {
    switch [kind $id] {
      cells - nets { lappend pins {*}[get_pins -of_objects [handle $id]] }
      pins         { lappend pins [handle $id] }
      default      { error "[kind $id] [name $id] can't be passed through" }
    }
  }
  return $pins
}

proc pin_set {pins} {
  set names [dict create]
  foreach pin $pins {
    dict set names [get_full_name $pin] 1
  }
  return $names
}

proc path_cells {from to throughs} {
  set cones {}
  if {[llength $from] > 0} {
    set pins [start_pins $from]
    if {[llength $pins] == 0} {
      return {}
    }
    lappend cones [pin_set [get_fanout -from $pins -flat -trace_arcs all]]
  }
  if {[llength $to] > 0} {
    set pins [end_pins $to]
    if {[llength $pins] == 0} {
      return {}
    }
    lappend cones [pin_set [get_fanin -to $pins -flat -trace_arcs all]]
  }
  foreach through $throughs {
    set pins [through_pins $through]
    lappend cones [pin_set [concat [get_fanin -to $pins -flat -trace_arcs all] \
      [get_fanout -from $pins -flat -trace_arcs all]]]
  }
  set region [lindex $cones 0]
  foreach cone [lrange $cones 1 end] {
    set region [dict filter $region script {pin value} {dict exists $cone $pin}]
  }
  set cells {}
  foreach pin [dict keys $region] {
    set cell [leaf_cell $pin]
    if {$cell ne ""} {
      lappend cells $cell
    }
  }
  return [lsort -unique $cells]
}

proc object_cells {ids} {
  set cells {}
  foreach id $ids {
    switch [kind $id] {
      cells { lappend cells [name $id] }
      pins  { lappend cells [leaf_cell [name $id]] }
      nets {
        foreach pin [get_pins -of_objects [handle $id]] {
          lappend cells [leaf_cell [get_full_name $pin]]
        }
      }
      lib_cells {
        foreach cell [get_cells -hier -filter "ref_name == [get_name [handle $id]]"] {
          lappend cells [get_full_name $cell]
        }
      }
    }
  }
  return [lsort -unique [lsearch -all -inline -not -exact $cells ""]]
}

# CORE CLOCK AND ITS GENERATED CLOCKS
if {![dict exists $clock_masters $core_clock]} {
  lappend failures "the mode has no clock $core_clock"
}
set core_family [list $core_clock]
set grown 1
while {$grown} {
  set grown 0
  dict for {clock master} $clock_masters {
    if {[lsearch -exact $core_family $clock] < 0 && [llength $master] > 0
        && [lsearch -exact $core_family [lindex $master 0]] >= 0} {
      lappend core_family $clock
      set grown 1
    }
  }
}

proc on_core {clocks} {
  foreach clock $clocks {
    if {[lsearch -exact $::core_family $clock] >= 0} {
      return 1
    }
  }
  return 0
}

# JUDGEMENT
# An exception fails where the core clock both launches and captures its
# paths, or where it names, or its paths pass, a cell of the BIST controller,
# a collar or a memory. Case analysis stands on ports alone.
set rows {}
set settings {}
foreach exception $exceptions {
  set command [dict get $exception command]
  set from [dict get $exception from]
  set to [dict get $exception to]
  set throughs [dict get $exception through]
  set named [concat $from $to {*}$throughs [dict get $exception objects] {*}[dict get $exception groups]]
  set problems {}
  set launch {}
  set capture {}
  set passed {}

  switch -glob $command {
    set_case_analysis - set_logic_* {
      foreach id [dict get $exception objects] {
        if {[kind $id] ne "ports"} {
          lappend problems "holds [name $id] constant inside the design"
        }
      }
      if {[llength $problems] == 0} {
        lappend settings "$command [join [dict get $exception values]] [join [lmap id $named {name $id}]]"
        continue
      }
    }
    set_clock_groups {
      set groups [dict get $exception groups]
      set launch [lsort -unique [lmap id [concat {*}$groups] {name $id}]]
      set capture $launch
      set cut 0
      foreach group $groups {
        incr cut [on_core [lmap id $group {name $id}]]
      }
      if {$cut > 1} {
        lappend problems "cuts $core_clock from its own generated clocks"
      }
      foreach first $groups {
        foreach second $groups {
          if {$first ne $second} {
            lappend passed {*}[bist_members [path_cells $first $second {}]]
          }
        }
      }
    }
    set_disable_timing - set_sense - set_clock_sense {
      set cells [object_cells [dict get $exception objects]]
      set pins {}
      foreach cell $cells {
        lappend pins {*}[get_pins -of_objects [get_cells $cell]]
      }
      foreach id [dict get $exception objects] {
        if {[kind $id] eq "pins"} {
          lappend pins [handle $id]
        }
      }
      set inputs {}
      set outputs {}
      foreach pin $pins {
        lappend launch {*}[pin_clocks $pin]
        lappend capture {*}[pin_clocks $pin]
        if {[get_property $pin direction] eq "input"} {
          lappend inputs $pin
        } else {
          lappend outputs $pin
        }
      }
      set launch [lsort -unique [concat $launch [clocks_behind $inputs]]]
      set capture [lsort -unique [concat $capture [clocks_ahead $outputs]]]
      if {[on_core $launch] && [on_core $capture]} {
        lappend problems "cuts paths launched and captured on $core_clock"
      }
      set passed [bist_members $cells]
    }
    default {
      if {[llength $from] + [llength $to] + [llength $throughs] == 0} {
        lappend problems "applies to every path"
      }
      if {[llength $from] > 0} {
        set launch [side_clocks $from launch]
      } elseif {[llength $throughs] > 0} {
        set launch [clocks_behind [through_pins [lindex $throughs 0]]]
      } else {
        set launch [clocks_behind [end_pins $to]]
      }
      if {[llength $to] > 0} {
        set capture [side_clocks $to capture]
      } elseif {[llength $throughs] > 0} {
        set capture [clocks_ahead [through_pins [lindex $throughs end]]]
      } else {
        set capture [clocks_ahead [start_pins $from]]
      }
      if {[on_core $launch] && [on_core $capture]} {
        lappend problems "applies to paths launched and captured on $core_clock"
      }
      set listed [bist_members [object_cells $named]]
      if {[llength $listed] > 0} {
        lappend problems "names cells of the BIST controller, collars or memories ([llength $listed]),\
          first [lindex $listed 0]"
      }
      if {[llength $from] + [llength $to] + [llength $throughs] > 0} {
        set passed [bist_members [path_cells $from $to $throughs]]
      }
    }
  }
  if {[llength $passed] > 0} {
    lappend problems "its paths pass cells of the BIST controller, collars or memories\
      ([llength [lsort -unique $passed]]), first [lindex $passed 0]"
  }

  # The SDC lines and reasons are those of the wrapped commands that named
  # some of the same objects at each point.
  set points [dict create \
    from [lmap id $from {name $id}] to [lmap id $to {name $id}] \
    through [lmap id [concat {*}$throughs] {name $id}] \
    objects [lmap id [concat [dict get $exception objects] {*}[dict get $exception groups]] {name $id}]]
  set sources {}
  set reasons {}
  foreach call $traced {
    if {[dict get $call command] ne $command} {
      continue
    }
    set shared 1
    dict for {point names} $points {
      set called [dict get $call points $point]
      if {[llength $names] == 0 && [llength $called] == 0} {
        continue
      }
      set common 0
      foreach name $names {
        if {[lsearch -exact -sorted $called $name] >= 0} {
          set common 1
          break
        }
      }
      set shared [expr {$shared && $common}]
    }
    if {$shared} {
      lappend sources "[file tail [dict get $call file]]:[dict get $call line]"
      lappend reasons [dict get $call reason]
    }
  }
  if {[llength $sources] == 0} {
    lappend problems "no line of the mode's SDC sets it"
  }
  lappend rows [dict create command $command flags [dict get $exception flags] \
    values [dict get $exception values] launch $launch capture $capture \
    from [lmap id $from {name $id}] through [lmap through $throughs {lmap id $through {name $id}}] \
    to [lmap id $to {name $id}] objects [lmap id [dict get $exception objects] {name $id}] \
    sources [lsort -unique $sources] reason [join [lsort -unique [lsearch -all -inline -not -exact $reasons ""]] " "] \
    problems $problems]
  foreach problem $problems {
    lappend failures "exception [llength $rows] ($command): $problem"
  }
}

# REPORT
proc clock_text {clocks} {
  return [expr {[llength $clocks] == 0 ? "unclocked" : [join $clocks ,]}]
}

proc object_count {row} {
  set parts {}
  foreach key {from to objects} {
    if {[llength [dict get $row $key]] > 0} {
      lappend parts "[llength [dict get $row $key]] [expr {$key eq "objects" ? "named" : $key}]"
    }
  }
  foreach through [dict get $row through] {
    lappend parts "[llength $through] through"
  }
  return [join $parts ", "]
}

set report [open $out/$design.rpt w]
puts $report "Exceptions of $sdc_file on $design ([expr {$design eq $top ? "flat, with the partitions' netlists" : "its own netlist"}])"
puts $report ""
set header [format "%-3s %-44s %-13s %-13s %-18s %s" # exception launch capture objects verdict]
puts $report $header
puts $header
set index 0
foreach row $rows {
  incr index
  set title [join [concat [dict get $row command] [dict get $row values] [dict get $row flags]]]
  set verdict [expr {[llength [dict get $row problems]] == 0 ? "pass" : "FAIL"}]
  set line [format "%-3d %-44s %-13s %-13s %-18s %s" $index $title [clock_text [dict get $row launch]] \
    [clock_text [dict get $row capture]] [object_count $row] $verdict]
  puts $report $line
  puts $line
}
if {[llength $rows] == 0} {
  puts $report "none"
  puts "none"
}
puts $report ""
set index 0
foreach row $rows {
  incr index
  puts $report "$index [join [concat [dict get $row command] [dict get $row values] [dict get $row flags]]]"
  puts $report "  set at   [join [dict get $row sources] {, }]"
  puts $report "  reason   [expr {[dict get $row reason] eq "" ? "none written" : [dict get $row reason]}]"
  puts $report "  launch   [clock_text [dict get $row launch]]"
  puts $report "  capture  [clock_text [dict get $row capture]]"
  foreach problem [dict get $row problems] {
    puts $report "  FAIL     $problem"
  }
  foreach key {from to objects} {
    foreach name [dict get $row $key] {
      puts $report "  [format %-8s $key] $name"
    }
  }
  foreach through [dict get $row through] {
    foreach name $through {
      puts $report "  through  $name"
    }
  }
  puts $report ""
}
puts $report "Case analysis of the mode"
foreach setting $settings {
  puts $report "  $setting"
}
puts $report ""
puts $report "[dict size $bist_cells] of [llength $all_cells] cells counted with the BIST controller,\
  collars and memories, under [join $prefixes {, }]"
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "mbist exceptions FAIL $design: problems [llength $failures], see $out/$design.rpt"
  exit 1
}
puts "mbist exceptions PASS $design: [llength $rows] exceptions, none on $core_clock to $core_clock\
  or through the BIST controller, collars or memories, see $out/$design.rpt"
