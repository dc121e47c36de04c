==========================================
Run record: metal-only ECO of release 2.2
==========================================

1 Change
========

Release 2.2 reports a decoded symbol ID at or above SYMBOLS in IRQ_STATUS
bit 3 (doc/interface.rst, section 3). The RTL change is a registered pulse
in rtl/jb2_coder.sv and bit 3 of IRQ_STATUS and IRQ_ENABLE in
rtl/jb2_regs.sv, with the port between them. It was built on the routed
layout of release 2.1 (commit 19171aa, run signoff-11) in metal and vias
alone, with the spare cells of that layout, and no cell was added, removed,
moved or resized.

The build rebuilds release 2.1 from its commit (ECO_BASE in the Makefile,
tools/layout.mk) and synthesizes the changed RTL. flow/eco_registers.py
compares the registers of the two syntheses and stops unless the patch
builds exactly the registers that the change adds: id_range,
irq_status[3] and irq_enable[3] of the 8,809 in the new netlist against
8,806. The metal ECO stage (flow/metal_eco.tcl) then maps the patch of
flow/eco_patch.tcl onto the nearest free spares of release 2.1's routed
database, routes the changed nets again and saves the routed layout, which
the finish stage and the GDS merge take as for any release.

2 Patch
=======

The patch is the RTL change written for the spare mix, with nets named by
the release 2.1 registers whose outputs, D inputs, resets or clock gate
enables they are. The table below lists what it took from the spares.

.. table:: Spares that the release 2.2 change uses

   ================= ===== ======================= ==================================
   Part              Cells Kinds                   Groups
   ================= ===== ======================= ==================================
   compare and pulse 18    1 sg13g2_nand2b_1,      spare_coder_4, spare_coder_2,
   beside the coder        4 sg13g2_xor2_1,        spare_coder_3, spare_parser_1
                           3 sg13g2_xnor2_1,
                           8 sg13g2_mux2_1,
                           1 sg13g2_and2_1,
                           1 sg13g2_sdfrbpq_2
   registers side    19    1 sg13g2_buf_4,         spare_regs_0, spare_regs_1,
                           2 sg13g2_nor2_1,        spare_regs_2
                           3 sg13g2_nor2b_1,
                           6 sg13g2_and2_1,
                           1 sg13g2_or2_1,
                           2 sg13g2_mux2_1,
                           2 sg13g2_a21o_1,
                           1 sg13g2_sdfrbpq_1,
                           1 sg13g2_sdfrbpq_2
   antenna           3     3 sg13g2_antennanp      spare_coder_4, spare_parser_1,
                                                   spare_regs_1
   ================= ===== ======================= ==================================

The compare takes 15 gates: bit 0 gives a | ~b, and each higher bit takes
its own ID bit where ID and count differ, else the result below. The pulse
ANDs it with push_head, which is the enable of the clock gates of the
instance word that holds the ID. The registers side decodes addresses
0x04 and 0x05, forms both write strobes, clears and sets the status bit,
loads the enable bit through a multiplexer, and ORs its read-back term and
its interrupt term into the D inputs of rd_data[3] and irq with an a21o
each. The new registers' outputs keep the nets of their places in the scan
chains and take the RTL registers' names.

The first trial of the patch failed sign-off's equiv check on id_range
alone: the RTL register stands behind the coder's own clock gate, and the
spare flip-flop is on the ungated core_clk tree, so in states where that
gate was closed the two next states differed. One more multiplexer, which
holds the register while the gate's enable (that of renorm_valid's gate) is
low, made the two equal. The spare mix had room for it, and no spare was
missing.

The first record run of the patch then failed sign-off's electrical check:
three nets that it tapped, access_addr[0], a repair buffer's output and a
reset net, drove nine pins against the kit's fan-out limit of 8. The stage
now lends such a reference a net of the same signal's buffer tree that has
room, and access_addr[0], whose tree had none, takes a spare sg13g2_buf_4
for its three new loads. The change then holds 34 gates.

3 Routing and masks
===================

96 nets were routed again: the new nets of the patch, the D nets of
rd_data[3] and irq, and the tie nets that the rewired pins left. The new
net of id_range, which runs from the coder to the registers unit, went over
the antenna ratio at three gates, and three spare diodes beside them
cleared it in one round. No tie cell was left without a load. The stage
found every one of release 2.1's 44,399 cells with its master, place and
orientation.

The GDS merge of a metal-only release takes the front-end fill of its base.
Its own fill keeps clear of every top-cell instance, via cells among them,
so in the first build 15 Activ and GatPoly fill tiles moved where the new
routes placed vias, which make check-masks caught as a change of two base
layers. make check-masks compares the two GDS files by child cell, by the
instances of the top cell and by the XOR of the top cell's own shapes on
each layer. On the final build it lists these masks, all of them metal or
via:

.. code-block:: text

   masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   PASS mask changes: 9 masks changed, all of them metal or via

Metal1 changes through the pads of Via1 cells only, and TopMetal1,
TopMetal2, TopVia1 and TopVia2 keep every shape. The check's bad case adds
one Activ box to the new GDS and fails as it must. Sign-off's frozen check
compared the final DEF with release 2.1's and passed its base_layers, pins
and outline items.

4 Scan and test
===============

The three new registers are spare scan flip-flops that release 2.1 stitched
into its core_clk chains, so the 14 chains keep their count and lengths
(701 or 702 flip-flops in each core_clk chain). Their D
cones, the 34 gates of the patch, are observed at capture through them and
through rd_data[3] and irq, which were in the chains already. Their tied
faults of release 2.1 become ordinary faults of the new logic. The scan
shift and BIST runs of make netlist-sims pass on the final netlist (run
signoff-12). No fault simulation was run, so the coverage is not given as
a figure.

5 Not checked
=============

The patch was written by hand from the RTL change and is judged by
sign-off's equiv and rtl checks and by the bench on the final netlist
(gatesim), not by a tool that derives patches. The spare clock gates and
the sg13g2_dfrbpq_1 spares were not used.

6 Base of the next metal-only change
====================================

Release 3.0 is a full mask set at the 8.0 ns core period, built from the
RTL of release 2.2, which already holds the ID_RANGE logic. The metal ECO
stage is left out of its build (ECO_BASE is empty in the Makefile) and its
sign-off configuration has no frozen table.

A metal-only change on release 3.0 sets ECO_BASE to release 3.0's commit
(in the Makefile, or as ``make ECO_BASE=<commit>``). The build then
rebuilds release 3.0's layout from that commit in build/base, maps the
change onto its spares with flow/metal_eco.tcl, keeps its front-end fill
in the GDS, compares the masks with make check-masks, and takes the base's
netlist, placed DEF and scan chains in the own checks and simulations. The
configuration gains a frozen table again, with start =
"build/base/build/flow/jb2_chip.final.def" and keep = ["base_layers",
"pins", "outline"].

flow/metal_eco.tcl, flow/eco_registers.py, flow/mask_changes.py and the
reference syntax of flow/eco_patch.tcl (q:, d:, reset:, gate:, new: and
eco: nets, parts by register, antenna rounds and the fan-out limit of 8)
serve any change. The rest of flow/eco_patch.tcl is release 2.2's change
and must be written again for the next one: its two parts (the coder's
decoded_id[0] and the registers' irq_status[0]), the three new registers,
the 34 gates and the nets of release 2.1's netlist that they tap. On
release 3.0 those registers already exist, so the register comparison of
flow/eco_registers.py would refuse the old patch.

7 Release 3.1
=============

Release 3.1 lets an END record end coded data that has no marker and adds
the REVISION register at 0x09 (specification, section 15). The RTL change
is the register data_end of rtl/jb2_coding.sv with end_waiting from the
coder and byte_empty from the MQ decoder, the term ones = marker |
data_end in the decoder's byte intake, and REVISION in rtl/jb2_regs.sv. It
is built on the routed layout of release 3.0 (commit 8401dc2, run
signoff-13), which ECO_BASE in the Makefile names and the build rebuilds
in build/base. The frozen table of the sign-off configuration holds the
base layers, pins and outline to that layout.

flow/eco_registers.py found the one register that the change adds, of
8,810 in the new netlist against 8,809:

.. code-block:: text

   eco registers: 8809 in the base netlist, 8810 in the new one
     added   u_core.u_coding.data_end
   PASS eco registers: the patch builds the 1 registers that the new RTL adds

7.1 Patch
---------

The patch of flow/eco_patch.tcl takes 15 spares. The metal ECO stage
gained two references for it: the functional loads of a register's output,
which the OR gate takes over from marker while marker's scan path to the
next flip-flop stays, and the spare tie-high cell nearest a part, which
gives REVISION its value.

.. table:: Spares that the release 3.1 change uses

   ============== ================ =========================== ======================================
   Part           Cell             Spare                       Function
   ============== ================ =========================== ======================================
   data_end       sg13g2_sdfrbpq_1 spare_coder_3_sdfrbpq_1_22  the new register, on a core_clk chain
   ones           sg13g2_or2_1     spare_coder_3_or2_1_8       marker or data_end, marker's loads
   end_kind       sg13g2_and2_1    spare_coder_3_and2_1_6      END job in the slot (bits 91 and 90)
   running        sg13g2_or2_1     spare_coder_0_or2_1_8       decoder phase not off
   empty          sg13g2_nor2b_1   spare_coder_0_nor2b_1_12    running and no byte held
   end_empty      sg13g2_and2_1    spare_coder_3_and2_1_7      both of the above
   end_held       sg13g2_a21o_1    spare_coder_0_a21o_1_16     set with slot_valid, or hold
   end_next       sg13g2_nor2b_1   spare_coder_3_nor2b_1_12    cleared by mq_decode_stop
   high           sg13g2_nor2_1    spare_regs_0_nor2_1_4       access_addr[6:5] zero
   middle         sg13g2_nor2_1    spare_regs_0_nor2_1_5       access_addr[4] and [2] zero
   low            sg13g2_nor2b_1   spare_regs_0_nor2b_1_12     access_addr[1] zero, [0] one
   upper          sg13g2_and2_1    spare_regs_0_and2_1_6       high and middle
   lower          sg13g2_and2_1    spare_regs_0_and2_1_7       low and access_addr[3]
   revision       sg13g2_and2_1    spare_regs_1_and2_1_6       address 0x09
   read0          sg13g2_a21o_1    spare_regs_0_a21o_1_16      into rd_data[0]'s D, value from
                                                               spare_regs_0_tiehi0
   ============== ================ =========================== ======================================

By kind the change takes one sg13g2_sdfrbpq_1, five sg13g2_and2_1, three
sg13g2_nor2b_1, two each of sg13g2_or2_1, sg13g2_nor2_1 and sg13g2_a21o_1,
from groups spare_coder_3, spare_coder_0, spare_regs_0 and spare_regs_1.
No diode, buffer, clock gate or sg13g2_dfrbpq_1 spare was used. The
register's clock is the ungated core_clk leaf of its group, as in the RTL,
where data_end stands on the coding unit's ungated clock.

In the first build the OR gate came after the six gates of data_end in
the list, and the nearest free OR gate was then in spare_coder_0, 270 um
from marker. It now comes first and takes the OR gate of spare_coder_3,
beside data_end.

That build also failed sign-off's equiv and rtl checks on marker alone.
marker's output had four functional loads, three of them the stuffed,
refill and take-byte terms and the fourth the hold term of marker's own D
input, a NAND gate whose output reaches no other register. The OR gate had
taken all four, so marker was set whenever data_end was, which the RTL
never does. The stage now leaves on the register's output any load whose
logic reaches no register but that one, and printed for this patch:

.. code-block:: text

   metal eco: _35955_ holds u_core.u_coding.u_mq.marker and keeps its output

make eq then proved the patched netlist equal to the RTL, where the first
build had ended unproved with one differing point.

7.2 Routing and masks
---------------------

45 nets were routed again, and the antenna check found no violation, so
no diode was needed. Every one of release 3.0's 44,709 cells kept its
master, place and orientation. make check-masks compares the GDS with
release 3.0's and gives:

.. code-block:: text

   masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   PASS mask changes: 9 masks changed, all of them metal or via

make check-spares finds the 1,139 spares of the 33 groups in place, 15 of
them used.

7.3 Timing of the new cells
---------------------------

The stage's own timing on its extraction gives setup +0.355 ns and hold
+0.031 ns over all modes and corners, the same worst paths as release 3.0.
metal_eco.paths.txt gives the worst path through each new cell.

.. table:: Worst slack through the new cells (ns), stage extraction

   ============================ ============== ============== ============== ==============
   Through                      Setup, slow    Hold, slow     Setup, fast    Hold, fast
   ============================ ============== ============== ============== ==============
   ones (marker's loads)        +0.96          +1.04          +4.87          +0.40
   data_end's D                 +4.28          +0.56          +6.38          +0.14
   other data_end gates         +4.28          +1.30          +6.38          +0.42
   REVISION gates               +1.95          +0.91          +5.39          +0.29
   ============================ ============== ============== ============== ==============

7.4 Scan
--------

data_end takes a spare scan flip-flop that release 3.0 stitched into a
core_clk chain, so the 14 chains keep their lengths. Its D cone, the six
gates end_kind to end_next, is observed at capture through data_end. The
OR gate is observed through the decoder's registers that marker's loads
feed, the code register and its fill count among them, and the REVISION
gates through rd_data[0], which is on a chain. data_end's output reaches
the OR gate and its own D cone only, so it is observed through them and
through its place in the chain. The tie-high input of read0 cannot be
controlled, so its stuck-at-1 fault is a tied fault, as are the faults of
the spares that stay unused. No fault simulation was run, so no coverage
figure is given.

8 Base of the next metal-only change, release 3.2
=================================================

Release 3.2 is a full mask set, built from release 3.1's RTL with the
lane-bank read rule (specification, section 16). Its build leaves the
metal ECO stage out (ECO_BASE is empty in the Makefile), and its sign-off
configuration has no frozen table, since every layer is new. Release 3.1
stays buildable from its own commit, 1af7823, whose Makefile sets ECO_BASE
to release 3.0's commit and whose configuration keeps release 3.1's frozen
table.

A metal-only change on release 3.2 sets ECO_BASE to release 3.2's commit
(``make ECO_BASE=<commit>`` or in the Makefile) and adds the frozen table
again, with start = "build/base/build/flow/jb2_chip.final.def" and keep =
["base_layers", "pins", "outline"]. The build then rebuilds release 3.2's
layout in build/base, including its synchronizer placement and its hold
buffer removal, and maps the change onto release 3.2's spares, which the
spares stage places again as in release 3.1, as many and of the same kinds.

flow/metal_eco.tcl, flow/eco_registers.py, flow/mask_changes.py and the
reference syntax of flow/eco_patch.tcl (q:, d:, reset:, gate:, loads:,
tiehi:, new: and eco: nets, parts by register, antenna rounds and the
fan-out limit of 8) serve any change. The rest of flow/eco_patch.tcl is
release 3.1's change alone: the data_end register, its set and clear
gates, the OR gate of marker and data_end and the REVISION gates, with the
nets of release 3.0's netlist that they tap. Release 3.2's netlist already
holds that logic, so the register comparison of flow/eco_registers.py
would refuse the old patch, and the next change writes the patch anew.
