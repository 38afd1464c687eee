# Writes broken copies of the SS views into a folder laid out as the
# hand-off: the partition's Liberty cell under another name, so that its four
# instances in the top find none, and the top's lkp_rsp_hit pin renamed in
# its abstract and its Liberty view.
lassign $argv source target

proc rewrite {from to pairs} {
  set channel [open $from]
  set text [read $channel]
  close $channel
  file mkdir [file dirname $to]
  set channel [open $to w]
  puts -nonewline $channel [string map $pairs $text]
  close $channel
}

rewrite $source/pfc_part/pfc_part.lef $target/pfc_part/pfc_part.lef {}
rewrite $source/pfc_part/pfc_part_SS.lib $target/pfc_part/pfc_part_SS.lib {{cell ("pfc_part")} {cell ("pfc_part_old")}}
rewrite $source/pfc_top/pfc_top.lef $target/pfc_top/pfc_top.lef {{PIN lkp_rsp_hit} {PIN lkp_rsp_hit_n} {END lkp_rsp_hit} {END lkp_rsp_hit_n}}
rewrite $source/pfc_top/pfc_top_SS.lib $target/pfc_top/pfc_top_SS.lib {{pin("lkp_rsp_hit")} {pin("lkp_rsp_hit_n")}}
