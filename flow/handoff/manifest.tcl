lassign $argv handoff

set commit [exec git rev-parse --short HEAD]
set tree [expr {[exec git status --porcelain] eq "" ? "clean" : "modified"}]

# KINDS OF FILE
# Level, kind, corner or mode and a note, from the file's place and name.
proc describe {path} {
  set level [lindex [file split $path] 0]
  set name [file tail $path]
  set root [file rootname $name]
  if {$level eq "base"} {
    switch -glob -- $name {
      *.def { return [list $level def - "routed layout of the spare-cell base, the metal-only change's start"] }
      *.gds { return [list $level gds - "the spare-cell base merged with the kit's cells; the memories are empty cells"] }
    }
  }
  switch -glob -- $name {
    *_spares.tsv {
      return [list $level spares - "every spare and tie cell with its master and place, and the gate of the change that uses it"]
    }
    *_spares.sdc {
      return [list $level sdc - "set_dont_touch for the spare and tie cells, which the DEF and the netlist do not carry"]
    }
    *_masks.rpt {
      return [list $level masks - "masks that the metal-only change alters against the base, layer by layer"]
    }
    *.odb  { return [list $level database - "routed database of the layout tool"] }
    *.def  { return [list $level def - "routed layout"] }
    *.gds  { return [list $level gds - "merged with the kit's cells; the memories are empty cells"] }
    *.v    { return [list $level netlist - "final netlist without taps and fill"] }
    *.lef  { return [list $level abstract - "abstract of the routed layout"] }
    *.spef {
      return [list $level spef RC "the flow's one extraction corner (the kit's rcx_patterns.rules), for every timing corner"]
    }
    *.lib  {
      set corner [lindex [split $root _] end]
      set note "timing view, written with this corner's libraries alone"
      if {$level eq "pfc_top"} {
        append note " and the partition's view of the same corner"
      }
      return [list $level liberty $corner $note]
    }
    *.sdc  {
      return [list $level sdc [lindex [split $root _] end] "written by the timer from the mode's constraints on the final netlist"]
    }
    budgets_*.rpt {
      return [list $level budgets [lindex [split $root _] end] \
        "port budgets of each partition instance in the routed top, checked against pfc_part/pfc_part_func.sdc"]
    }
    *.rpt  { return [list $level check - "read-back or comparison report of the hand-off"] }
  }
  error "no description for $path"
}

proc quoted {text} {
  return "\"[string map {\" \"\"} $text]\""
}

set files {}
foreach level [lsort [glob -type d -directory $handoff -tails *]] {
  foreach file [lsort [glob -nocomplain -type f -directory $handoff/$level -tails *]] {
    lappend files $level/$file
  }
}
if {[llength $files] == 0} {
  error "nothing to list in $handoff"
}

set channel [open $handoff/MANIFEST.csv w]
puts $channel "file,level,kind,corner_or_mode,commit,tree,bytes,sha256,note"
foreach path $files {
  lassign [describe $path] level kind view note
  set sum [lindex [exec sha256sum $handoff/$path] 0]
  puts $channel [join [list $path $level $kind $view $commit $tree [file size $handoff/$path] $sum [quoted $note]] ,]
}
close $channel
puts "manifest: [llength $files] files at $commit ($tree tree)"
