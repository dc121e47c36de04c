# ----------------------------------------------------------------------------
# eco_patch.tcl    release 3.1 change mapped for the spare cells
# ----------------------------------------------------------------------------

# An END record ends coded data that has no marker, and REVISION at 0x09
# reads 1. The gates below are the change of rtl/jb2_coding.sv,
# rtl/jb2_coder.sv, rtl/jb2_mq.sv and rtl/jb2_regs.sv written for the spare
# mix, and equivalence with the resynthesized RTL proves them.
#
# Nets are named by reference:
#   q:REG      output of the register of that name in release 3.0
#   d:REG      the net on that register's D pin in release 3.0
#   reset:REG  the net on that register's RESET_B pin
#   gate:REG   the enable of the clock gate in front of that register
#   tiehi:PART output of the spare tie-high cell nearest to the part
#   new:NAME   output of a register below
#   eco:NAME   output of a gate below
#
# A gate's target is the register whose D pin its output takes over, or
# loads:REG for every functional load of that register's output (the scan
# path to the next flip-flop stays).

# Rounds of spare diodes on nets that the new routes take over the antenna
# ratio
set eco_antenna_rounds 3

# The kit's fan-out limit, which a net that the change taps must keep
set eco_max_fanout 8

# Each part takes the spares nearest to one register of its unit
set eco_parts {
  mq   u_core.u_coding.u_mq.marker
  regs u_core.u_regs.rd_data[0]
}

# New registers: name, net name of the RTL register, part, D, reset
set eco_registers {
  data_end u_core.u_coding.data_end mq eco:end_next reset:u_core.u_coding.u_mq.marker
}

# Gates: name, master, part, input pins and nets, output pin, and the
# register or loads that the output takes over, if any

# data_end: set while an END job waits in the coder's slot (kind 2'b11,
# bits 91:90 of the job word) and the decoder runs (phase not 0) with no
# code byte held, cleared by mq_decode_stop. It is on the ungated clock, as
# in the RTL. ones = marker | data_end takes marker's place in the byte
# intake, which is in the third cycle of the context loop, so it takes the
# spare OR gate nearest marker before the other gates are placed.
set coder u_core.u_coding.u_coder
set mq    u_core.u_coding.u_mq
set eco_gates [list \
  ones      sg13g2_or2_1   mq [list A q:$mq.marker B new:data_end] X loads:$mq.marker \
  end_kind  sg13g2_and2_1  mq [list A q:$coder.slot_job\[91\] B q:$coder.slot_job\[90\]] X {} \
  running   sg13g2_or2_1   mq [list A q:$mq.decoder_phase\[0\] B q:$mq.decoder_phase\[1\]] X {} \
  empty     sg13g2_nor2b_1 mq [list A q:$mq.held_valid B_N eco:running] Y {} \
  end_empty sg13g2_and2_1  mq [list A eco:end_kind B eco:empty] X {} \
  end_held  sg13g2_a21o_1  mq [list A1 q:$coder.slot_valid A2 eco:end_empty B1 new:data_end] X {} \
  end_next  sg13g2_nor2b_1 mq [list A q:$coder.mq_decode_stop B_N eco:end_held] Y {} \
]
unset coder mq

# REVISION: access_addr 0001001, and bit 0 of the value from a tie-high
# cell into the read data's D input
set regs u_core.u_regs
lappend eco_gates \
  high      sg13g2_nor2_1  regs [list A q:$regs.access_addr\[6\] B q:$regs.access_addr\[5\]] Y {} \
  middle    sg13g2_nor2_1  regs [list A q:$regs.access_addr\[4\] B q:$regs.access_addr\[2\]] Y {} \
  low       sg13g2_nor2b_1 regs [list A q:$regs.access_addr\[1\] B_N q:$regs.access_addr\[0\]] Y {} \
  upper     sg13g2_and2_1  regs [list A eco:high B eco:middle] X {} \
  lower     sg13g2_and2_1  regs [list A eco:low B q:$regs.access_addr\[3\]] X {} \
  revision  sg13g2_and2_1  regs [list A eco:upper B eco:lower] X {} \
  read0     sg13g2_a21o_1  regs [list A1 eco:revision A2 tiehi:regs B1 d:$regs.rd_data\[0\]] X $regs.rd_data\[0\]
unset regs
