==========================================
Run record: placement guides
==========================================

1 Run
=====

In the release 1.0 layout the placer put the coder and MQ coder in channel
B, the parser and the lanes' size tables east of bank 4 and further south,
and the emitter in channel B about 600 um west of u_outq (runs/signoff-7.rst,
section 6). The first plan of the specification's section 9.1 put the coder
in channel C, the parser beside u_inq and the emitter east of bank 4, and
gave each lane's size table the channel that its bank faces. Run
placement-guides holds these units to those places and compares the result
with the placer's own choice.

Every variant was placed from the synthesized netlist of the release 1.0
build (commit e69bda6) with the guides of commit 532fc73, each in a build
folder of its own,
with ``make place THREADS=4`` and PLACE_GUIDES naming the guided units.
Without guides the placed DEF is byte for byte that of release 1.0.

2 Guides
========

flow/global_place.tcl finds the strips and the three channels from the SRAM
rows and the queues by their masters. Each guide is an OpenROAD region with
a group that holds the unit's named cells, found by instance name
(settings.tcl, unit_guides). The placer keeps every cell outside a group
out of its region, also with the region set to inclusive or suggested, so a
guide over a whole channel pushed the candidate buffers and the context
logic out of it, and detailed placement then failed 3,238 sites short. Each
guide is therefore only as wide as its unit's named cells need at the
placement density of 0.60, over the height of its band, and centred as the
table below gives. The unnamed gates of synthesis join no group and are
placed around the guide.

.. table:: Guides (um)

   ========== ====== ============ ======================== ===========================
   Guide      Cells  Area (um2)   Box                      Centred on
   ========== ====== ============ ======================== ===========================
   coder      1,254  79,607       741.6, 564.2 to          middle of the context
                                  1,320.5, 793.4           strips, channel C
   emitter    601    23,767       2,033.2, 1,364.6 to      u_outq, east part of
                                  2,240.2, 1,555.9         strip 3
   parser     257    16,321       2,022.6, 2,027.4 to      u_inq, above its pins
                                  2,250.8, 2,146.6
   sizes_0    672    23,631       623.7, 1,957.3 to        bank 0, upper half of
                                  831.8, 2,146.6           channel A
   sizes_4    672    23,631       607.5, 1,192.9 to        bank 4, upper half of
                                  848.0, 1,356.6           channel B
   ========== ====== ============ ======================== ===========================

sizes_1 to sizes_3 lie like sizes_0 at their own banks, lane 2's in the
lower half of channel A.

3 Results at placement
======================

The table below compares the placed designs. Wire is the legalized HPWL of
detailed placement. Slack is the placement's timing report (slow corner,
ideal clocks, functional endpoints). Power is the router's report at the
slow corner with every net toggling at 0.1 of the clock, which weighs each
net by its load: switching is that of the register and gate outputs, and
total includes the SRAMs, pads and clock.

.. table:: Placement with and without guides

   ============ ========== ========= =========== ============ ============
   Guides       Wire (m)   WNS (ns)  TNS (ns)    Switching    Total power
                                                 power (mW)   (mW)
   ============ ========== ========= =========== ============ ============
   none         2.635      -0.429    -4.101      5.31         98.9
   emitter      2.673      -0.457    -4.536      5.35         99.0
   parser       2.741      -0.614    -7.926      5.44         99.1
   sizes        2.986      -0.426    -5.697      5.71         99.4
   coder        3.392      -0.573    -17.146     6.14         99.9
   all four     4.088      -1.274    -65.594     6.98         101.0
   ============ ========== ========= =========== ============ ============

Every guide adds wire, from 1.4% for the emitter to 29% for the coder, and
all four together 55%. Without guides, and with the emitter, the parser or
the size tables alone, the worst path is the comp_clk path from u_port_tx.head to
the code port. With the coder held to channel C the worst paths stay
inside the coder, from u_mq.fill[0] to u_coder.work_job[25] at -0.573 ns,
on nets of up to 0.09 pF and slews of up to 1.5 ns between the guide and
the coder's gates outside it. With all four guides the worst path is
u_coder.issued_phase[0] to issued_range[1] at -1.274 ns.

The coder pulls the units it reads after it. With the coder in channel C
the candidate buffers left channel A for the east end of channel B (their
median cell moved from 1,359, 1,984 to 1,987, 1,448 um), and the reference
window moved 1,000 um east. The coder reads the candidate rows, the
reference window and the context memories, and channel B lies between
them. The parser writes every bank and every size table, and beside u_inq
it stands two strips from bank 4.

4 Global route
==============

The placements with all four guides and without guides were taken on
through the clock tree, the repair behind it and global routing (``make
build/guides/flow/8_global_route.odb`` with the same folders and the flow
of commit 532fc73). The table below compares them.

.. table:: Clock tree and global route with and without guides

   =================================== ============= ===============
   Figure                              No guides     All four guides
   =================================== ============= ===============
   setup WNS after the tree repair     +0.756 ns     -0.564 ns
   setup TNS after the tree repair     0             -2.438 ns
   wire after the tree repair (HPWL)   2.842 m       4.450 m
   global route wirelength             4.690 m       7.412 m
   gcell edges over the adjusted       645 (1,549    18,075 short of
   capacity                            tracks), all  free tracks
                                       with free
                                       tracks
   global route                        passed        failed
   =================================== ============= ===============

With the guides, global routing stopped on congestion that no later stage
could clear, with 8% of the die asking for more tracks than detailed
routing can fill. The tightest gcell, at 979.2, 518.4 um, is over u_ctx2
just south of the coder's guide, where only Metal5 is open.

5 Outcome
=========

The guides are left off (settings.tcl, guided_units), and the layout keeps
the placer's own choice. Section 9.1 of the specification now gives the
units where this placement puts them, with the reason. That revision
changes the floorplan plan and is not yet reviewed in
doc/design_review.rst.

6 Not checked
=============

Each guide was tried at one place and one size. A guide holds only the
named cells, so part of the coder's cost comes from splitting its registers
from its gates, and no guide of the gates was tried. Power is the uniform
activity estimate above, not the sign-off power with the bench's activity.
The guided layouts were not routed in detail or signed off.
