if {[llength $argv] != 3} {
  error "usage: tclsh abstract_pins.tcl REFERENCE_LEF ABSTRACT_LEF REPORT"
}
lassign $argv reference_file abstract_file report_file

# READER
# Returns the macro's size and, for each pin, its direction, use and shapes.
# Shapes are kept as "LAYER RECT x1 y1 x2 y2" or "LAYER POLYGON ..." in
# database units, sorted, so that two pins compare as lists. Any statement
# that the reader does not know stops it, so a pin can never be skipped.
proc read_abstract {file} {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set units 1000
  set macro ""
  set size ""
  set pins [dict create]
  set block ""
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $text]
    set keyword [lindex $words 0]
    set where "$file line $number"

    switch -- $block {
      units {
        if {$keyword eq "DATABASE" && [lindex $words 1] eq "MICRONS"} {
          set units [lindex $words 2]
        } elseif {$text ne "END UNITS"} {
          error "$where: unexpected line in UNITS: $text"
        }
        if {$text eq "END UNITS"} {
          set block ""
        }
        continue
      }
      obstruction {
        if {$keyword eq "END"} {
          set block macro
        } elseif {$keyword ni {LAYER RECT POLYGON}} {
          error "$where: unexpected line in OBS: $text"
        }
        continue
      }
      pin {
        switch -- $keyword {
          DIRECTION { dict set pins $pin direction [lindex $words 1] }
          USE       { dict set pins $pin use [lindex $words 1] }
          SHAPE     { dict set pins $pin shape [lindex $words 1] }
          PORT      { set block port }
          END {
            if {[lindex $words 1] ne $pin} {
              error "$where: END of another pin inside $pin: $text"
            }
            set block macro
          }
          default { error "$where: unexpected line in pin $pin: $text" }
        }
        continue
      }
      port {
        switch -- $keyword {
          LAYER { set layer [lindex $words 1] }
          CLASS { }
          RECT - POLYGON {
            if {$layer eq ""} {
              error "$where: shape before any LAYER in pin $pin"
            }
            set values [lrange $words 1 end]
            if {[lindex $values end] eq ";"} {
              set values [lrange $values 0 end-1]
            }
            set coordinates {}
            foreach value $values {
              if {![string is double -strict $value]} {
                error "$where: coordinate '$value' is no number"
              }
              lappend coordinates [expr {round($value * $units)}]
            }
            if {($keyword eq "RECT" && [llength $coordinates] != 4) || [llength $coordinates] % 2} {
              error "$where: malformed $keyword: $text"
            }
            set entry [dict get $pins $pin]
            dict lappend entry shapes [list $layer $keyword {*}$coordinates]
            dict set pins $pin $entry
          }
          END {
            set block pin
            set layer ""
          }
          default { error "$where: unexpected line in a port of $pin: $text" }
        }
        continue
      }
      macro {
        switch -- $keyword {
          CLASS - FOREIGN - ORIGIN - SYMMETRY - SITE { }
          SIZE {
            if {[llength $words] < 4 || [lindex $words 2] ne "BY"} {
              error "$where: malformed SIZE: $text"
            }
            set size [list [expr {round([lindex $words 1] * $units)}] [expr {round([lindex $words 3] * $units)}]]
          }
          PIN {
            set pin [lindex $words 1]
            if {[dict exists $pins $pin]} {
              error "$where: pin $pin stands twice"
            }
            dict set pins $pin [dict create direction - use SIGNAL shape - shapes {}]
            set block pin
          }
          OBS { set block obstruction }
          END {
            if {[lindex $words 1] ne $macro} {
              error "$where: unexpected END inside macro $macro: $text"
            }
            set block done
          }
          default { error "$where: unexpected line in macro $macro: $text" }
        }
        continue
      }
    }

    switch -- $keyword {
      VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE { }
      UNITS { set block units }
      MACRO {
        if {$macro ne ""} {
          error "$where: a second macro [lindex $words 1] after $macro"
        }
        set macro [lindex $words 1]
        set block macro
      }
      END {
        if {$text ne "END LIBRARY"} {
          error "$where: unexpected line: $text"
        }
      }
      default { error "$where: unexpected line: $text" }
    }
  }
  if {$block ne "done"} {
    error "$file ends inside [expr {$macro eq "" ? "its header, with no macro" : "macro $macro"}]"
  }
  if {[dict size $pins] == 0} {
    error "$file holds no pins"
  }
  dict for {name pin} $pins {
    if {[llength [dict get $pin shapes]] == 0} {
      error "pin $name of $file has no shape"
    }
    dict set pins $name shapes [lsort [dict get $pin shapes]]
  }
  return [list $macro $size $units $pins]
}

proc microns {shape units} {
  lassign $shape layer kind
  set values [lmap value [lrange $shape 2 end] {format %.3f [expr {double($value) / $units}]}]
  return "$layer $kind [join $values { }]"
}

proc layers {shapes} {
  return [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
}

# COMPARISON
foreach {file prefix} [list $reference_file reference_ $abstract_file ""] {
  if {[catch {read_abstract $file} result]} {
    puts "abstract pins FAIL: $result"
    exit 1
  }
  lassign $result ${prefix}macro ${prefix}size ${prefix}units ${prefix}pins
}

if {$units != $reference_units} {
  error "$abstract_file has $units database units a micron, $reference_file $reference_units"
}

set findings {}
if {$macro ne $reference_macro} {
  lappend findings "macro: $macro, reference $reference_macro"
}
if {$size ne $reference_size} {
  lappend findings [format "size: %.3f x %.3f um, reference %.3f x %.3f um" \
    {*}[lmap value [concat $size $reference_size] {expr {double($value) / $units}}]]
}

set counts [dict create missing 0 extra 0 direction 0 use 0 layer 0 shape 0]
dict for {name expected} $reference_pins {
  if {![dict exists $pins $name]} {
    dict incr counts missing
    lappend findings "missing: $name"
    continue
  }
  set actual [dict get $pins $name]
  foreach key {direction use} {
    if {[dict get $actual $key] ne [dict get $expected $key]} {
      dict incr counts $key
      lappend findings "$key: $name [dict get $actual $key], reference [dict get $expected $key]"
    }
  }
  set shapes [dict get $actual shapes]
  set expected_shapes [dict get $expected shapes]
  if {[layers $shapes] ne [layers $expected_shapes]} {
    dict incr counts layer
    lappend findings "layer: $name on [join [layers $shapes] /], reference [join [layers $expected_shapes] /]"
  } elseif {$shapes ne $expected_shapes} {
    dict incr counts shape
    set moved {}
    foreach shape $shapes {
      if {$shape ni $expected_shapes} {
        lappend moved [microns $shape $units]
      }
    }
    set gone {}
    foreach shape $expected_shapes {
      if {$shape ni $shapes} {
        lappend gone [microns $shape $units]
      }
    }
    lappend findings "shape: $name [join $moved {, }], reference [join $gone {, }]"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $reference_pins $name]} {
    dict incr counts extra
    lappend findings "extra: $name"
  }
}

# REPORT
set supply 0
dict for {name pin} $reference_pins {
  if {[dict get $pin use] in {POWER GROUND}} {
    incr supply
  }
}
set channel [open $report_file w]
puts $channel "abstract   $abstract_file"
puts $channel "reference  $reference_file"
puts $channel [format "pins       %d of %d (%d signal, %d supply in the reference)" [dict size $pins] \
  [dict size $reference_pins] [expr {[dict size $reference_pins] - $supply}] $supply]
dict for {key count} $counts {
  puts $channel [format "%-10s %d" $key $count]
}
foreach finding $findings {
  puts $channel "  $finding"
}
set verdict [expr {[llength $findings] == 0 ? "PASS" : "FAIL"}]
puts $channel "abstract pins $verdict"
close $channel

set summary [join [lmap {key count} $counts {string cat $count " " $key}] ", "]
if {$verdict eq "PASS"} {
  puts "abstract pins PASS: [dict size $pins] pins equal in name, direction, use, layers and shapes to $reference_file"
} else {
  puts "abstract pins FAIL: [llength $findings] [expr {[llength $findings] == 1 ? "difference" : "differences"}] from $reference_file ($summary)"
  foreach finding [lrange $findings 0 19] {
    puts "  $finding"
  }
  exit 1
}
