# ----------------------------------------------------------------------------
# eco_patch.tcl    release 2.2 change mapped for the spare cells
# ----------------------------------------------------------------------------

# A decoded symbol ID at or above SYMBOLS sets IRQ_STATUS bit 3. The gates
# below are the change of rtl/jb2_coder.sv and rtl/jb2_regs.sv written for
# the spare mix, and equivalence with the resynthesized RTL proves them.
#
# Nets are named by reference:
#   q:REG      output of the register of that name in release 2.1
#   d:REG      the net on that register's D pin in release 2.1
#   reset:REG  the net on that register's RESET_B pin
#   gate:REG   the enable of the clock gate in front of that register
#   new:NAME   output of a register below
#   eco:NAME   output of a gate below

# Rounds of spare diodes on nets that the new routes take over the antenna
# ratio
set eco_antenna_rounds 3

# The kit's fan-out limit, which a net that the change taps must keep
set eco_max_fanout 8

# Each part takes the spares nearest to one register of its unit
set eco_parts {
  coder u_core.u_coding.u_coder.decoded_id[0]
  regs  u_core.u_regs.irq_status[0]
}

# New registers: name, net name of the RTL register, part, D, reset
set eco_registers {
  id_range u_core.u_coding.u_coder.id_range coder eco:id_next     reset:u_core.u_coding.u_coder.decoded_id[0]
  status3  u_core.u_regs.irq_status[3]      regs  eco:status_next reset:u_core.u_regs.irq_status[0]
  enable3  u_core.u_regs.irq_enable[3]      regs  eco:enable_next reset:u_core.u_regs.irq_enable[0]
}

# Gates: name, master, part, input pins and nets, output pin, and the
# register whose D pin the output takes over, if any

# decoded_id >= symbol_count, from bit 0 up: bit 0 gives a | ~b, and each
# higher bit takes its own a where a and b differ, else the result below.
# push_head is the enable of the clock gates of the instance word that
# holds the ID. The RTL register stands behind the coder's own clock gate
# (the one in front of renorm_valid), and the spare is on the ungated tree,
# so its D holds while that gate's enable is low.
set id u_core.u_coding.u_coder.decoded_id
set sc u_core.u_search.u_parser.symbol_count
set eco_gates [list \
  ge0   sg13g2_nand2b_1 coder [list A_N q:$id\[0\] B q:$sc\[0\]] Y {} \
  x1    sg13g2_xor2_1   coder [list A q:$id\[1\] B q:$sc\[1\]] X {} \
  ge1   sg13g2_mux2_1   coder [list A0 eco:ge0 A1 q:$id\[1\] S eco:x1] X {} \
  x2    sg13g2_xor2_1   coder [list A q:$id\[2\] B q:$sc\[2\]] X {} \
  ge2   sg13g2_mux2_1   coder [list A0 eco:ge1 A1 q:$id\[2\] S eco:x2] X {} \
  x3    sg13g2_xnor2_1  coder [list A q:$id\[3\] B q:$sc\[3\]] Y {} \
  ge3   sg13g2_mux2_1   coder [list A0 q:$id\[3\] A1 eco:ge2 S eco:x3] X {} \
  x4    sg13g2_xnor2_1  coder [list A q:$id\[4\] B q:$sc\[4\]] Y {} \
  ge4   sg13g2_mux2_1   coder [list A0 q:$id\[4\] A1 eco:ge3 S eco:x4] X {} \
  x5    sg13g2_xor2_1   coder [list A q:$id\[5\] B q:$sc\[5\]] X {} \
  ge5   sg13g2_mux2_1   coder [list A0 eco:ge4 A1 q:$id\[5\] S eco:x5] X {} \
  x6    sg13g2_xnor2_1  coder [list A q:$id\[6\] B q:$sc\[6\]] Y {} \
  ge6   sg13g2_mux2_1   coder [list A0 q:$id\[6\] A1 eco:ge5 S eco:x6] X {} \
  x7    sg13g2_xor2_1   coder [list A q:$id\[7\] B q:$sc\[7\]] X {} \
  ge7   sg13g2_mux2_1   coder [list A0 eco:ge6 A1 q:$id\[7\] S eco:x7] X {} \
  event sg13g2_and2_1   coder [list A gate:u_core.u_coding.u_coder.item_words\[48\] B eco:ge7] X {} \
  id_next sg13g2_mux2_1  coder [list A0 new:id_range A1 eco:event S gate:u_core.u_coding.u_coder.renorm_valid] X {} \
]
unset id sc

# Register side: access_addr[0] drives the fan-out limit already and takes
# a spare buffer for its three new loads. Address 0x04 or 0x05
# (access_addr 000010x), the write
# strobes of each, the status bit's clear and set, the enable's load, the
# read-back term and the interrupt term
set ra u_core.u_regs
lappend eco_gates \
  addr0  sg13g2_buf_4    regs [list A q:$ra.access_addr\[0\]] X {} \
  high2  sg13g2_nor2_1   regs [list A q:$ra.access_addr\[6\] B q:$ra.access_addr\[5\]] Y {} \
  high1  sg13g2_nor2_1   regs [list A q:$ra.access_addr\[4\] B q:$ra.access_addr\[3\]] Y {} \
  low    sg13g2_nor2b_1  regs [list A q:$ra.access_addr\[1\] B_N q:$ra.access_addr\[2\]] Y {} \
  high   sg13g2_and2_1   regs [list A eco:high2 B eco:high1] X {} \
  irqreg sg13g2_and2_1   regs [list A eco:high B eco:low] X {} \
  write  sg13g2_and2_1   regs [list A q:$ra.access B q:$ra.access_write] X {} \
  wirq   sg13g2_and2_1   regs [list A eco:write B eco:irqreg] X {} \
  wen    sg13g2_and2_1   regs [list A eco:wirq B eco:addr0] X {} \
  one    sg13g2_nor2b_1  regs [list A eco:addr0 B_N q:$ra.access_wdata\[3\]] Y {} \
  clear  sg13g2_and2_1   regs [list A eco:wirq B eco:one] X {} \
  kept   sg13g2_nor2b_1  regs [list A eco:clear B_N new:status3] Y {} \
  status_next sg13g2_or2_1 regs [list A eco:kept B new:id_range] X {} \
  enable_next sg13g2_mux2_1 regs [list A0 new:enable3 A1 q:$ra.access_wdata\[3\] S eco:wen] X {} \
  readsel sg13g2_mux2_1  regs [list A0 new:status3 A1 new:enable3 S eco:addr0] X {} \
  read3  sg13g2_a21o_1   regs [list A1 eco:irqreg A2 eco:readsel B1 d:$ra.rd_data\[3\]] X $ra.rd_data\[3\] \
  irqnew sg13g2_a21o_1   regs [list A1 new:status3 A2 new:enable3 B1 d:$ra.irq] X $ra.irq
unset ra
