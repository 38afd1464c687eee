# JOINED INPUTS
# Time the input pins of a gate that share one net one arc at a time, as
# sign-off does. By default laypnr switches such pins together, and an AO32
# or OA332 with two pins on one net then reads 6 to 11 ps faster than in
# sign-off, which makes input hold through it look worse than it is.
# OpenROAD's viewer, which draws the pictures from the same settings, has no
# such command and times nothing.
if {[info commands set_joint_inputs] ne ""} {
  set_joint_inputs 0
}
