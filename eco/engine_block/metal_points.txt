# Where each port of the parts in metal_logic.sv meets the grade's routed design
#
# tap PORT INSTANCE PIN: the input is the net on that pin
# net PORT NET: the input is that net
# cut INPUT OUTPUT INSTANCE PIN: the pin leaves its net, which becomes the input, and the
#   output drives the pin
# drive OUTPUT INSTANCE PIN: the pin leaves its net, and the output drives it
# intercept INPUT OUTPUT INSTANCE PIN: the input is the net that the output pin drives, and
#   its loads other than scan inputs move to the output's net
# register Q D WIDTH PART [NAME]: spare flops of that part, whose QN drive Q and whose D is driven
#   by D, and the name of the register that each holds (%d for the bit), for the equivalence check
# part NAME XMIN XMAX YMIN YMAX [KIND ...]: the box (um) in which the cells of a part take their
#   spares, and the kinds of spare that its synthesis may use (all gates where none are named)

# Parts of the logic: beside the register block, between it and the tracker's read stage,
# and at the tracker's compare stage
part engine_block_register 0 42 80 180
part engine_block_bits 10 45 100 160
part engine_block_tree 40 112 105 200
part engine_block_judge 40 112 112 200
part engine_block_status 100 135 225 252
part engine_block_hold 85 125 165 215

# Register write
tap rst[0] rebuffer9305 Y
tap rst[1] rebuffer17760 Y
tap rst[2] rebuffer9232 Y
tap rst[3] rebuffer9248 Y
tap request_seen_n u_regs.u_request_sync.q$_DFF_P_ QN
tap ack_n u_regs.reg_ack$_SDFFE_PP0P_ QN
tap write_n u_ring_node.packet[40]$_DFFE_PP_ QN
tap address_n[0] u_ring_node.packet[32]$_DFFE_PP_ QN
tap address_n[1] u_ring_node.packet[33]$_DFFE_PP_ QN
tap address_n[2] u_ring_node.packet[34]$_DFFE_PP_ QN
tap address_n[3] u_ring_node.packet[35]$_DFFE_PP_ QN
tap address_n[4] u_ring_node.packet[36]$_DFFE_PP_ QN
tap address_n[5] u_ring_node.packet[37]$_DFFE_PP_ QN
tap address_n[6] u_ring_node.packet[38]$_DFFE_PP_ QN
tap address_n[7] u_ring_node.packet[39]$_DFFE_PP_ QN
tap wdata_n[0] u_ring_node.packet[0]$_DFFE_PP_ QN
tap wdata_n[1] u_ring_node.packet[1]$_DFFE_PP_ QN
tap wdata_n[2] u_ring_node.packet[2]$_DFFE_PP_ QN
tap wdata_n[3] u_ring_node.packet[3]$_DFFE_PP_ QN
tap wdata_n[4] u_ring_node.packet[4]$_DFFE_PP_ QN
tap wdata_n[5] u_ring_node.packet[5]$_DFFE_PP_ QN
tap wdata_n[6] u_ring_node.packet[6]$_DFFE_PP_ QN
tap wdata_n[7] u_ring_node.packet[7]$_DFFE_PP_ QN
tap wdata_n[8] u_ring_node.packet[8]$_DFFE_PP_ QN
tap wdata_n[9] u_ring_node.packet[9]$_DFFE_PP_ QN
tap wdata_n[10] u_ring_node.packet[10]$_DFFE_PP_ QN
tap wdata_n[11] u_ring_node.packet[11]$_DFFE_PP_ QN
tap wdata_n[12] u_ring_node.packet[12]$_DFFE_PP_ QN
tap wdata_n[13] u_ring_node.packet[13]$_DFFE_PP_ QN
tap wdata_n[14] u_ring_node.packet[14]$_DFFE_PP_ QN
tap wdata_n[15] u_ring_node.packet[15]$_DFFE_PP_ QN
register block_n block_next 16 engine_block_bits u_regs.engine_block[%d]$_SDFFE_PP0P_

# Read data: the inverters in front of the read data flops (all but bit 1) give the read
# word's complement, and are left driving nothing
tap read_word_n[0] _115951_ A
drive read_next[0] u_regs.reg_rdata[0]$_DFF_P_ D
cut read_word1 read_next[1] u_regs.reg_rdata[1]$_DFF_P_ D
tap read_word_n[2] _122110_ A
drive read_next[2] u_regs.reg_rdata[2]$_DFF_P_ D
tap read_word_n[3] _107015_ A
drive read_next[3] u_regs.reg_rdata[3]$_DFF_P_ D
tap read_word_n[4] _107017_ A
drive read_next[4] u_regs.reg_rdata[4]$_DFF_P_ D
tap read_word_n[5] _107158_ A
drive read_next[5] u_regs.reg_rdata[5]$_DFF_P_ D
tap read_word_n[6] _107160_ A
drive read_next[6] u_regs.reg_rdata[6]$_DFF_P_ D
tap read_word_n[7] _107019_ A
drive read_next[7] u_regs.reg_rdata[7]$_DFF_P_ D
tap read_word_n[8] _107021_ A
drive read_next[8] u_regs.reg_rdata[8]$_DFF_P_ D
tap read_word_n[9] _107023_ A
drive read_next[9] u_regs.reg_rdata[9]$_DFF_P_ D
tap read_word_n[10] _107025_ A
drive read_next[10] u_regs.reg_rdata[10]$_DFF_P_ D
tap read_word_n[11] _107027_ A
drive read_next[11] u_regs.reg_rdata[11]$_DFF_P_ D
tap read_word_n[12] _107029_ A
drive read_next[12] u_regs.reg_rdata[12]$_DFF_P_ D
tap read_word_n[13] _117465_ A
drive read_next[13] u_regs.reg_rdata[13]$_DFF_P_ D
tap read_word_n[14] _117467_ A
drive read_next[14] u_regs.reg_rdata[14]$_DFF_P_ D
tap read_word_n[15] _117469_ A
drive read_next[15] u_regs.reg_rdata[15]$_DFF_P_ D

# Tracker: the read stage's engine and kind, the judgement's flop, and the compare stage's
# status, whose QN loads other than the scan chain move to the judged status
tap engine_n[0] u_tracker.r1[144]$_DFF_P_ QN
tap engine_n[1] u_tracker.r1[145]$_DFF_P_ QN
tap engine_n[2] u_tracker.r1[146]$_DFF_P_ QN
tap engine_n[3] u_tracker.r1[147]$_DFF_P_ QN
tap kind_n u_tracker.r1[175]$_DFF_P_ QN
register blocked_n blocked_next 1 engine_block_hold u_tracker.c_blocked$_DFF_P_
intercept status_n[0] status_judged_n[0] u_tracker.c[149]$_DFF_P_ QN
intercept status_n[1] status_judged_n[1] u_tracker.c[150]$_DFF_P_ QN
intercept status_n[2] status_judged_n[2] u_tracker.c[151]$_DFF_P_ QN
