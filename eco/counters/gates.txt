# Gate patch of the counter change on the base's netlist. Each gate is
# mapped onto the nearest free spare of its master; each rewire moves an
# existing pin to another net. A signal pin:INSTANCE/PIN is the net on an
# existing pin; any other signal is a net of the patch.
#
#   gate NAME MASTER PIN=SIGNAL ...
#   rewire INSTANCE/PIN SIGNAL

# FULL COUNTS
# A count is full when every bit is high; its flops give their bits
# inverted. These gates come first, so that they take the spares nearest to
# their counters, since a full count holds back the event ahead of each
# counter's carry chain.
gate lookup_full0  NOR4xp75_ASAP7_75t_R Y=lookup_full0 A=pin:u_ctrl.u_regs.lookup_count[0]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.lookup_count[1]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.lookup_count[2]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.lookup_count[3]$_SDFF_PP0_/QN
gate lookup_full1  NOR4xp75_ASAP7_75t_R Y=lookup_full1 A=pin:u_ctrl.u_regs.lookup_count[4]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.lookup_count[5]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.lookup_count[6]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.lookup_count[7]$_SDFF_PP0_/QN
gate lookup_full2  NOR4xp75_ASAP7_75t_R Y=lookup_full2 A=pin:u_ctrl.u_regs.lookup_count[8]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.lookup_count[9]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.lookup_count[10]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.lookup_count[11]$_SDFF_PP0_/QN
gate lookup_full3  NOR4xp75_ASAP7_75t_R Y=lookup_full3 A=pin:u_ctrl.u_regs.lookup_count[12]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.lookup_count[13]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.lookup_count[14]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.lookup_count[15]$_SDFF_PP0_/QN
gate lookup_room   NAND4xp75_ASAP7_75t_R Y=lookup_room A=lookup_full0 B=lookup_full1 C=lookup_full2 D=lookup_full3
gate hit_full0  NOR4xp75_ASAP7_75t_R Y=hit_full0 A=pin:u_ctrl.u_regs.hit_count[0]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.hit_count[1]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.hit_count[2]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.hit_count[3]$_SDFF_PP0_/QN
gate hit_full1  NOR4xp75_ASAP7_75t_R Y=hit_full1 A=pin:u_ctrl.u_regs.hit_count[4]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.hit_count[5]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.hit_count[6]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.hit_count[7]$_SDFF_PP0_/QN
gate hit_full2  NOR4xp75_ASAP7_75t_R Y=hit_full2 A=pin:u_ctrl.u_regs.hit_count[8]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.hit_count[9]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.hit_count[10]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.hit_count[11]$_SDFF_PP0_/QN
gate hit_full3  NOR4xp75_ASAP7_75t_R Y=hit_full3 A=pin:u_ctrl.u_regs.hit_count[12]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.hit_count[13]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.hit_count[14]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.hit_count[15]$_SDFF_PP0_/QN
gate hit_room   NAND4xp75_ASAP7_75t_R Y=hit_room A=hit_full0 B=hit_full1 C=hit_full2 D=hit_full3
gate insert_full0  NOR4xp75_ASAP7_75t_R Y=insert_full0 A=pin:u_ctrl.u_regs.insert_count[0]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.insert_count[1]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.insert_count[2]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.insert_count[3]$_SDFF_PP0_/QN
gate insert_full1  NOR4xp75_ASAP7_75t_R Y=insert_full1 A=pin:u_ctrl.u_regs.insert_count[4]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.insert_count[5]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.insert_count[6]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.insert_count[7]$_SDFF_PP0_/QN
gate insert_full2  NOR4xp75_ASAP7_75t_R Y=insert_full2 A=pin:u_ctrl.u_regs.insert_count[8]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.insert_count[9]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.insert_count[10]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.insert_count[11]$_SDFF_PP0_/QN
gate insert_full3  NOR4xp75_ASAP7_75t_R Y=insert_full3 A=pin:u_ctrl.u_regs.insert_count[12]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.insert_count[13]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.insert_count[14]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.insert_count[15]$_SDFF_PP0_/QN
gate insert_room   NAND4xp75_ASAP7_75t_R Y=insert_room A=insert_full0 B=insert_full1 C=insert_full2 D=insert_full3
gate evict_full0  NOR4xp75_ASAP7_75t_R Y=evict_full0 A=pin:u_ctrl.u_regs.evict_count[0]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.evict_count[1]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.evict_count[2]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.evict_count[3]$_SDFF_PP0_/QN
gate evict_full1  NOR4xp75_ASAP7_75t_R Y=evict_full1 A=pin:u_ctrl.u_regs.evict_count[4]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.evict_count[5]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.evict_count[6]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.evict_count[7]$_SDFF_PP0_/QN
gate evict_full2  NOR4xp75_ASAP7_75t_R Y=evict_full2 A=pin:u_ctrl.u_regs.evict_count[8]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.evict_count[9]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.evict_count[10]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.evict_count[11]$_SDFF_PP0_/QN
gate evict_full3  NOR4xp75_ASAP7_75t_R Y=evict_full3 A=pin:u_ctrl.u_regs.evict_count[12]$_SDFF_PP0_/QN B=pin:u_ctrl.u_regs.evict_count[13]$_SDFF_PP0_/QN C=pin:u_ctrl.u_regs.evict_count[14]$_SDFF_PP0_/QN D=pin:u_ctrl.u_regs.evict_count[15]$_SDFF_PP0_/QN
gate evict_room   NAND4xp75_ASAP7_75t_R Y=evict_room A=evict_full0 B=evict_full1 C=evict_full2 D=evict_full3

# READ WINDOW
# A read at 0x0008 to 0x000B: access_valid, not access_write, bits 15 to 4
# low, bit 3 high and bit 2 low.
gate window_high  NAND4xp75_ASAP7_75t_R Y=address_high A=pin:u_ctrl.u_ring_handshake.access_address[15]$_DFFE_PP_/QN B=pin:u_ctrl.u_ring_handshake.access_address[14]$_DFFE_PP_/QN C=pin:u_ctrl.u_ring_handshake.access_address[13]$_DFFE_PP_/QN D=pin:u_ctrl.u_ring_handshake.access_address[12]$_DFFE_PP_/QN
gate window_mid   NAND4xp75_ASAP7_75t_R Y=address_mid A=pin:u_ctrl.u_ring_handshake.access_address[11]$_DFFE_PP_/QN B=pin:u_ctrl.u_ring_handshake.access_address[10]$_DFFE_PP_/QN C=pin:u_ctrl.u_ring_handshake.access_address[9]$_DFFE_PP_/QN D=pin:u_ctrl.u_ring_handshake.access_address[8]$_DFFE_PP_/QN
gate window_low   NAND4xp75_ASAP7_75t_R Y=address_low A=pin:u_ctrl.u_ring_handshake.access_address[7]$_DFFE_PP_/QN B=pin:u_ctrl.u_ring_handshake.access_address[6]$_DFFE_PP_/QN C=pin:u_ctrl.u_ring_handshake.access_address[5]$_DFFE_PP_/QN D=pin:u_ctrl.u_ring_handshake.access_address[4]$_DFFE_PP_/QN
gate window_read  NAND4xp75_ASAP7_75t_R Y=not_read_8 A=pin:_28581_/Y B=pin:u_ctrl.u_ring_handshake.access_write$_DFFE_PP_/QN C=pin:_23414_/Y D=pin:u_ctrl.u_ring_handshake.access_address[2]$_DFFE_PP_/QN
gate window      NOR4xp75_ASAP7_75t_R  Y=counter_read A=address_high B=address_mid C=address_low D=not_read_8
gate window_n    INVx1_ASAP7_75t_R     Y=counter_read_n A=counter_read

# CLEAR ON READ
# One clear for each counter, by address bits 1 and 0.
gate lookup_clear NOR3x1_ASAP7_75t_R Y=lookup_clear A=counter_read_n B=pin:_23417_/Y C=pin:_23416_/Y
gate hit_clear    NOR3x1_ASAP7_75t_R Y=hit_clear A=counter_read_n B=pin:_23417_/Y C=pin:u_ctrl.u_ring_handshake.access_address[0]$_DFFE_PP_/QN
gate insert_clear NOR3x1_ASAP7_75t_R Y=insert_clear A=counter_read_n B=pin:u_ctrl.u_ring_handshake.access_address[1]$_DFFE_PP_/QN C=pin:_23416_/Y
gate evict_clear  NOR3x1_ASAP7_75t_R Y=evict_clear A=counter_read_n B=pin:u_ctrl.u_ring_handshake.access_address[1]$_DFFE_PP_/QN C=pin:u_ctrl.u_ring_handshake.access_address[0]$_DFFE_PP_/QN

# LOOKUP_COUNT
# A full count takes no event. A read restarts the count at the event of
# that edge: bit 0 takes the event and the others clear through their
# existing reset term. The carry chain starts at a NOR2 of the inverted
# event and bit 0, which is one gate less than the release's AND2 behind
# the event's own AND2.
gate lookup_take   AND2x2_ASAP7_75t_R Y=lookup_taken A=pin:_30030_/Y B=lookup_room
gate lookup_take_n NAND2x1_ASAP7_75t_R Y=lookup_taken_n A=pin:_30030_/Y B=lookup_room
gate lookup_carry  NOR2x1_ASAP7_75t_R Y=lookup_carry1 A=lookup_taken_n B=pin:u_ctrl.u_regs.lookup_count[0]$_SDFF_PP0_/QN
gate lookup_keep   NOR2x1_ASAP7_75t_R Y=lookup_keep A=pin:rebuffer4437/Y B=lookup_clear
gate lookup_start   AND2x2_ASAP7_75t_R Y=lookup_event_live A=pin:rebuffer6434/Y B=pin:_30030_/Y
gate lookup_next_n  AOI21x1_ASAP7_75t_R Y=lookup_next0_n A1=lookup_clear A2=lookup_event_live B=pin:_30032_/Y
gate lookup_next   INVx1_ASAP7_75t_R Y=lookup_next0 A=lookup_next0_n
rewire _30032_/A2 lookup_taken
rewire _30032_/B3 lookup_taken_n
rewire remap10011/B lookup_carry1
rewire _30036_/A1 lookup_carry1
rewire u_ctrl.u_regs.lookup_count[0]$_SDFF_PP0_/D lookup_next0
rewire _30032_/A1 lookup_keep
rewire _30032_/B1 lookup_keep
rewire _30036_/B lookup_keep
rewire _30039_/A lookup_keep
rewire _30042_/B lookup_keep
rewire _30045_/B lookup_keep
rewire _30048_/A lookup_keep
rewire _30050_/B lookup_keep
rewire _30053_/A lookup_keep
rewire _30056_/B lookup_keep
rewire _30059_/B lookup_keep
rewire _30062_/B lookup_keep
rewire _30065_/B lookup_keep
rewire _30068_/B lookup_keep
rewire _30071_/B lookup_keep
rewire remap10153/C lookup_keep
rewire _30077_/A1 lookup_keep
rewire _30077_/B1 lookup_keep

# HIT_COUNT
gate hit_take   AND2x2_ASAP7_75t_R Y=hit_taken A=pin:_29982_/Y B=hit_room
gate hit_take_n NAND2x1_ASAP7_75t_R Y=hit_taken_n A=pin:_29982_/Y B=hit_room
gate hit_keep   NOR2x1_ASAP7_75t_R Y=hit_keep A=pin:rebuffer4437/Y B=hit_clear
gate hit_start   AND2x2_ASAP7_75t_R Y=hit_event_live A=pin:rebuffer6434/Y B=pin:_29982_/Y
gate hit_next_n  AOI21x1_ASAP7_75t_R Y=hit_next0_n A1=hit_clear A2=hit_event_live B=pin:_29984_/Y
gate hit_next   INVx1_ASAP7_75t_R Y=hit_next0 A=hit_next0_n
rewire _29984_/A2 hit_taken
rewire _29984_/B3 hit_taken_n
rewire remap11735/B hit_taken_n
rewire u_ctrl.u_regs.hit_count[0]$_SDFF_PP0_/D hit_next0
rewire _29984_/A1 hit_keep
rewire _29984_/B1 hit_keep
rewire _29988_/B hit_keep
rewire _29991_/A hit_keep
rewire _29994_/B hit_keep
rewire _29997_/B hit_keep
rewire _30000_/A hit_keep
rewire _30002_/B hit_keep
rewire _30005_/A hit_keep
rewire _30008_/B hit_keep
rewire _30011_/B hit_keep
rewire _30014_/B hit_keep
rewire _30017_/B hit_keep
rewire _30020_/B hit_keep
rewire _30023_/B hit_keep
rewire remap10150/C hit_keep
rewire remap10161/A hit_keep

# INSERT_COUNT
# Bit 2's gate takes the reset inverted, so it gets the keep term inverted.
gate insert_take   AND2x2_ASAP7_75t_R Y=insert_taken A=pin:_30078_/Y B=insert_room
gate insert_take_n NAND2x1_ASAP7_75t_R Y=insert_taken_n A=pin:_30078_/Y B=insert_room
gate insert_keep   NOR2x1_ASAP7_75t_R Y=insert_keep A=pin:rebuffer4437/Y B=insert_clear
gate insert_keep_n OR2x2_ASAP7_75t_R Y=insert_keep_n A=pin:rebuffer4437/Y B=insert_clear
gate insert_start   AND2x2_ASAP7_75t_R Y=insert_event_live A=pin:rebuffer6434/Y B=pin:_30078_/Y
gate insert_next_n  AOI21x1_ASAP7_75t_R Y=insert_next0_n A1=insert_clear A2=insert_event_live B=pin:_30080_/Y
gate insert_next   INVx1_ASAP7_75t_R Y=insert_next0 A=insert_next0_n
rewire _30080_/A2 insert_taken
rewire _30080_/B3 insert_taken_n
rewire remap11736/B insert_taken_n
rewire u_ctrl.u_regs.insert_count[0]$_SDFF_PP0_/D insert_next0
rewire _30080_/A1 insert_keep
rewire _30080_/B1 insert_keep
rewire _30084_/B insert_keep
rewire _30086_/B insert_keep_n
rewire _30090_/C insert_keep
rewire _30094_/C insert_keep
rewire _30098_/C insert_keep
rewire _30102_/C insert_keep
rewire _30106_/C insert_keep
rewire _30110_/C insert_keep
rewire _30113_/A1 insert_keep
rewire _30113_/B1 insert_keep
rewire _30117_/C insert_keep
rewire _30121_/C insert_keep
rewire _30125_/C insert_keep
rewire _30128_/A1 insert_keep
rewire _30128_/B1 insert_keep
rewire _30132_/C insert_keep
rewire _30134_/A1 insert_keep
rewire _30134_/B1 insert_keep

# EVICT_COUNT
# This counter's chain is the longest, so bits 8 and up take their carry
# from a NAND4 of the event and bits 0 to 7, held back only while bits 8 to
# 15 are all high. With bits 0 to 7 high too that is a full count, and the
# chain no longer waits for the full-count gate at its root.
gate evict_take   AND2x2_ASAP7_75t_R Y=evict_taken A=pin:_30223_/Y B=evict_room
gate evict_take_n NAND2x1_ASAP7_75t_R Y=evict_taken_n A=pin:_30223_/Y B=evict_room
gate evict_keep   NOR2x1_ASAP7_75t_R Y=evict_keep A=pin:rebuffer4437/Y B=evict_clear
gate evict_start   AND2x2_ASAP7_75t_R Y=evict_event_live A=pin:rebuffer6434/Y B=pin:_30223_/Y
gate evict_next_n  AOI21x1_ASAP7_75t_R Y=evict_next0_n A1=evict_clear A2=evict_event_live B=pin:_30225_/Y
gate evict_next   INVx1_ASAP7_75t_R Y=evict_next0 A=evict_next0_n
gate evict_upper_n NAND2x1_ASAP7_75t_R Y=evict_upper_room A=evict_full2 B=evict_full3
gate evict_carry8  NAND4xp75_ASAP7_75t_R Y=evict_carry8_n A=pin:_30223_/Y B=evict_full0 C=evict_full1 D=evict_upper_room
rewire remap10065/A evict_carry8_n
rewire _30248_/B evict_carry8_n
rewire _30249_/A evict_carry8_n
rewire _30225_/A2 evict_taken
rewire _30225_/B3 evict_taken_n
rewire remap10002/A evict_taken_n
rewire u_ctrl.u_regs.evict_count[0]$_SDFF_PP0_/D evict_next0
rewire _30225_/A1 evict_keep
rewire _30225_/B1 evict_keep
rewire _30229_/B evict_keep
rewire _30232_/A evict_keep
rewire _30235_/B evict_keep
rewire _30238_/B evict_keep
rewire _30241_/B evict_keep
rewire _30244_/A evict_keep
rewire _30247_/A evict_keep
rewire _30250_/B evict_keep
rewire _30253_/B evict_keep
rewire _30256_/B evict_keep
rewire _30259_/B evict_keep
rewire _30262_/B evict_keep
rewire _30265_/B evict_keep
rewire remap10156/C evict_keep
rewire remap10163/A evict_keep
