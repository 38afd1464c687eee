# PORT BUFFERS KEPT
# Timing repair removed the port buffer of lkp_req_valid, which then met the
# logic directly, against sign-off's rule that every port meet a buffer. The
# net between each input port and its buffer is held, so repair may still
# size the buffer but no longer takes it out.
foreach port [get_ports -filter "direction == input"] {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact {clk ring_clk} [get_full_name $port]] < 0} {
    $net setDoNotTouch 1
  }
}
