proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level  [setting LEVEL]
set outdir [setting SYNTH_DIR]
file mkdir $outdir $outdir/reports

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# The standard cells come first, since the first library sets the time unit.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting MACRO_LIBS] {
  read_liberty $lib
}
set_dont_use [setting DONT_USE]

# SOURCES
read_rtl -top $level [setting RTL_FILES]
foreach box [setting SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}

# REGISTERS
# Registers keep their names and polarity, so that the RTL check and the
# equivalence proof can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# An SDC may only source files below its own folder and the folders named
# here. A speed grade's SDC sources its level's own from the folder beside
# it, so every folder of SYNTH_SDC_DIR (separated by colons) is named.
set sdc_folders {}
foreach folder [split [setting SYNTH_SDC_DIR .] :] {
  lappend sdc_folders -read_dir $folder
}
read_sdc {*}$sdc_folders [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $outdir/stages

# OUTPUTS
write_netlist $outdir/$level.v
report_cell_usage > $outdir/reports/cells.rpt
report_design_area > $outdir/reports/area.rpt
report_results > $outdir/reports/results.rpt
report_checks -path_count 20 > $outdir/reports/paths.rpt
report_worst_slack -max > $outdir/reports/slack.rpt
