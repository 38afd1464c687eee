source [file dirname [file normalize [info script]]]/steps.tcl

# Among hardened blocks, repair_design buffers every net into or over a block
# against crosstalk that no limit asks for (RSZ-9972, RSZ-9976). At the top
# that added 8,700 buffers at global route and crowded the spine, so these
# cures are turned off as soon as a stage has read its database.
rename read_db read_db_plain
proc read_db {args} {
  read_db_plain {*}$args
  set_signoff_parts -noise_cures 0
}
source $::env(STAGE_SCRIPT)
