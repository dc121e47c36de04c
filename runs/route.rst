==========================================
Run record: clock trees, routing and GDS
==========================================

1 Run
=====

This is the first pass of the chip from the placed database to GDS at five
lanes. The final run was made in the checkout with ``make gds THREADS=8`` at
commit e7b56be, after the constraints had bounded the scan inputs in the
functional mode. The earlier runs below were made on the same scripts in a
scratch copy of the tree. The whole layout, from the floorplan to the GDS,
took 6.5 minutes. Global routing took about 2 minutes, the detailed router
itself 19 s, and the detailed route stage with its antenna rounds, checks
and extraction about 3.5 minutes.

2 Clock trees
=============

core_clk enters at the southwest pad and is carried by three sg13g2_buf_16
to a root in the middle of channel B. The trunk nets may use Metal5 and
TopMetal1, and every other net is held to Metal2 to Metal5 by net. The
positions below are the lower left corners of the placed cells.

.. table:: Core clock trunk

   ================ ================================== ====================
   Cell             Place                              Position (um)
   ================ ================================== ====================
   core_clk pad     south edge, westmost               331, 140
   clock_channel    channel C, above the pad           371, 680
   clock_turn       channel B, west end                371, 1,194
   clock_root       channel B, middle of the core      1,341, 1,198
   ================ ================================== ====================

Below the root, the tree builder makes the trees in two passes. The first
builds every net behind a clock gate and the inverted clocks of the SPI and
the TAP, and the second builds the taps, the root's output, a buffer beside
the comp_clk pad and the pads of spi_sclk and jtag_tck, with the delay
behind each gate counted. The comp_clk pad drives the code_clk output pad
directly, so that the forwarded clock carries none of the tree. Clusters
hold at most 8 sinks and the skew bound is 0.2 ns.

The insertion delay is counted from the pad pin to every register and SRAM
clock pin of core_clk. Spread is the latest arrival less the earliest at one
corner. The table gives it with the 5% derates of the constraints, which
count a late and an early edge against each other, and without them.

.. table:: core_clk insertion delay and spread (ns)

   ============== ======= ============== ============== ============== ==============
   Stage          Corner  Insertion      Spread         Insertion      Spread
                          with derates   with derates   no derates     no derates
   ============== ======= ============== ============== ============== ==============
   after the tree slow    2.664          0.503          2.537          0.263
   after the tree typ     1.837          0.386          1.749          0.222
   after the tree fast    1.353          0.337          1.289          0.219
   routed         slow    2.746          0.820          2.615          0.588
   routed         typ     1.816          0.583          1.730          0.431
   routed         fast    1.280          0.442          1.219          0.337
   ============== ======= ============== ============== ============== ==============

The insertion delay stays under 3.5 ns at every corner. The routed spread
meets 0.7 ns without derates, and misses it by 0.12 ns at the slow corner
with them. comp_clk reaches its registers 1.37 to 1.52 ns after its pad at
the slow corner, without derates.

3 Results
=========

The figures at each step are listed below for the functional mode, over all
three corners. Slack before routing uses estimated wires, and the routed
slack uses parasitics extracted with the flow's rules.

.. table:: Results by stage

   ================= ========== ========= ========== ================================ ======= ========
   Stage             WNS (ns)   TNS (ns)  Hold (ns)  Overflow                         Markers Antennas
   ================= ========== ========= ========== ================================ ======= ========
   after the tree    +0.881     0         +0.100     n/a                              n/a     n/a
   global route      +0.548     0         +0.100     none beyond free tracks          n/a     n/a
   detailed route    -2.683     -28.723   +0.053     n/a                              0       2
   ================= ========== ========= ========== ================================ ======= ========

Global routing left 741 gcell edges over the adjusted capacity by 1,652
tracks, all with free tracks. The detailed route has no router marker and
no wiring fault, and no net beside the trunk has wire on TopMetal1. The
finish placed 138,071 fillers and 234,324 metal fill shapes in the core,
checked the 72 bond pads, and the GDS took the seal ring and 8,723 tiles of
Activ and GatPoly fill.

4 Changes during the run
========================

4.1 Gated branches
------------------

With every tree net built in one call, the branches behind the clock gates
were not balanced against the registers on the root, and the candidate
buffers' 1,024 registers each came 1.4 ns behind their gates. The gated
nets are now built first and the taps after them, and the skew bound was
then lowered from 0.35 to 0.2 ns. These runs were at six lanes with
placement parasitics, and the spread counts from the core_clk port.

.. table:: Tree build, slow corner with derates

   ============================== =============== ===========
   Build                          Insertion (ns)  Spread (ns)
   ============================== =============== ===========
   one pass, skew bound 0.35      3.869           1.988
   two passes, skew bound 0.35    3.091           0.710
   two passes, skew bound 0.2     3.131           0.597
   ============================== =============== ===========

4.2 Congestion under u_inq
--------------------------

Strip 2 reaches the east end of the core, and u_inq stood 40 um above its
pins, so every wire between channel A and the lower channels passed
through the 27 um left under u_inq. Global routing overflowed there beyond
the free tracks: 929 gcell edges exceeded the adjusted capacity by 2,434
tracks, and 168 had more wires than free tracks, the tightest area near
(1886.4, 1728.0) um (the router's warning stands in tools/README.rst,
section 5).

This was a fault of the floorplan, which was mended there: u_inq now stands
120 um above strip 2. The layer adjustments were also lowered from 0.65,
0.5 and 0.15 on Metal2, Metal3 and above to 0.5, 0.35 and 0.1, because
every remaining edge over the adjusted capacity lay at the west margin and
in the gaps between banks, where no pins need the reserved tracks.

.. table:: Global route overflow

   ==================== ===================== ================ ==============
   u_inq above strip 2  Adjustments           Over adjusted    Over free
   ==================== ===================== ================ ==============
   40 um                0.65, 0.5, 0.15       1,237 edges      177 edges
   40 um                0.5, 0.35, 0.1        929 edges        168 edges
   120 um               0.5, 0.35, 0.1        612 edges        none
   ==================== ===================== ================ ==============

4.3 TopMetal1
-------------

The detailed router may lift a late net onto any layer under its top layer,
and TopMetal1 is the only vertical layer over the SRAMs. The first route
put 28 nets beside the trunk on TopMetal1. Held to Metal2 to Metal5 by net,
7 nets still used it for antenna bridges. With antennas cured by diodes, 3
nets still stepped onto it where they crossed the edge of an SRAM. While
routing, TopMetal1 is now blocked everywhere but in a 20 um corridor around
the trunk's run north from the pad, and no other net uses it.

4.4 Trunk antenna
-----------------

The first trunk net, from the pad over u_ctx2 to the repeater in channel
C, reached an antenna ratio of 412 on TopMetal1 against 200, and the repair
passed it over because the trunk is kept from repair. The repair may now
put a diode on the trunk, and it did.

5 Open items
============

The routed setup misses are all on port paths, and all four nets of these
ports carry about 1.6 pF of extracted wire capacitance between the bond pad
and the I/O cell, where the placement's estimate had none. The board's
sg13g2_buf_4 then takes 1.8 to 2.1 ns into each input pad and the output
pads drive 6.6 pF. The worst paths are listed below.

.. table:: Routed setup misses, slow corner

   ============================================ ==========
   Endpoint                                     Slack (ns)
   ============================================ ==========
   u_port_tx.head, from code_ready              -2.683
   u_port_tx.slot1_full, from code_ready        -2.48
   u_port_tx.slot0_full, from code_ready        -2.46
   comp_ready output                            -0.760
   ============================================ ==========

Sign-off's extraction gives these nets no wire, and the 1.6 pF came from
the router's quicker extraction for timing. The drawn bond pad adds 0.10
to 0.35 pF, and every port budget holds with it (runs/port_paths.rst). The
ECO stage and the routed reports now take the full extraction.

Two signal nets (net9983 and net9989, behind repair buffers) keep an
antenna ratio of 215 on Metal3 against 200 after three rounds of diode
repair. The routed spread of core_clk with derates misses 0.7 ns by 0.12 ns
at the slow corner. Evening out the routed tree (the router's own
repair of a routed clock tree, with a skew bound) has not been tried.

The lanes' search logic is placed against the strips: lane 4's XOR and
population count stood in channel A, since the one broadcast register of
the candidate rows drives every lane, and its bank's read data crossed
strips 2 and 3 to reach it. On global routes that cost -0.9 ns at lane 4's
counters. The paths met once extracted, but a broadcast register in each
channel, as the plan has it, would remove those crossings.

The kit's density rules were run on the final GDS and fail. GatPoly
(15.39%, at least 15%) and Metal3 to TopMetal2 pass. Activ (34.30%, at
least 35%), Metal1 (29.86%) and Metal2 (23.16%, both at least 35%) are under
their global minimums, and the window rules M1.j, M2.j, M1Fil.h, M2Fil.h and
M3Fil.h fail. The metal fill covers the core only, and the free area outside
the cells, where the GDS takes its front-end fill, is 0.38 mm2 of the
7.19 mm2 die. The sign-off command was not run on the routed database, and
its configuration still names the placed DEF. DRC and LVS of the GDS were
not run.

6 Sign-off misses of the first whole run
========================================

The first whole sign-off run, on the GDS of commit b535403, failed shift
hold and recovery, slew, two antennas, the top routing layer, the kit's
density rules and, in the project's electromigration check, the supply
feeds. Each was mended in the layout scripts, and the whole layout was then
built again with ``make gds THREADS=8``, which took about 17 minutes, 5 of
them in the GDS fill. The scratch routes named below were made in a copy of
the build folder, each from the tree on. Their sign-off runs read the same
configuration with the scratch DEF in place of the final one.

6.1 Shift mode
--------------

The repair behind the tree read the functional constraints alone. Shift hold
was therefore never repaired, and the scan chain links and the scan inputs
missed by up to 2.10 ns at the slow corner. The rst_n paths through the
test-mode bypass were only built for the functional mode, where the
synchronizers drive the reset pins, and in shift mode reached 3,195 reset
pins 8.65 ns after the pad against their 8.0 ns bound::

   8.6481   data arrival time
   7.7259   data required time
  -0.9222   slack (VIOLATED)

Every stage from the tree on now reads the three modes, each at the three
corners, and setup and hold repair work over the nine scenes. The shift
recovery then meets, and the hold of the chain links is repaired.

Fifteen endpoints stayed open after that: the heads of the 12 core_clk
chains and three code_ready registers. In func, comp_data[0] to [11] are
bounded at 8.0 ns including their 4.5 ns input delay, so that pad, wire and
setup have about 3.2 ns at the slow corner, while in shift the same wires
start at 0 ns against the core_clk pad and the chain heads take their clock
about 2.7 ns later. The input pad also falls 0.55 ns slower than it rises,
so no delay met both. code_ready was timed against code_clk in func and
against comp_clk in shift, and met neither hold nor func setup with the same
buffers.

Each scan input now reaches its chain head through an AND gate with
test_mode, placed beside the pad (specification, section 8.1). In func and
mbist the scan path is constant and the bound on it is gone, so shift hold
buffers can stand there. The code port is timed against code_clk in shift
mode as in func. The hold buffers on these paths are no longer taken off,
and signoff-4 met hold in every mode (runs/signoff-4.rst).

6.2 Slew and load
-----------------

Three pins reached a slew of 2.522 ns against 2.507 ns. The estimates that
repair used took the platform's plain wire values, which load the long
routes round the strips less than the extraction does, and sign-off's slow
corner extracts about 11% above the nominal rules. Later routes showed the
same cause at other pins, up to 3.07 ns of slew and 358 fF against 300 fF.
Estimates behind the tree now follow the extraction rules, repair keeps 30%
of each slew and load limit in hand, and each leaf cluster of the tree stays
within 100 um. The last change followed a leaf whose cluster spanned strip 2
and gave three clock pins 166 ps of slew against 150 ps at the typical
corner. The tree's insertion delay after the build is 2.81 ns with a spread
of 0.51 ns at the slow corner, against 2.66 and 0.50 ns before.

6.3 Antennas
------------

Diodes alone left net9983 and net9989 at ratios of 215 and 206 on Metal3,
and later routes left up to four nets at ratios of 300 to 385. After one
round of diodes, the nets still over the ratio now take a bridge or a
repeater. TopMetal1 is still blocked outside the trunk's corridor then, so
the bridges stay on Metal5 and below. The flow's check and sign-off find no
antenna on the final route.

6.4 Signal pins
---------------

The bond pad carries its pin from Metal2 to TopMetal2, and the 52 signal
ports stood on TopMetal2, which sign-off's routing check allows only for
the supply. The finish stage now puts each signal port's pin on TopMetal1
of the same bond pad. No metal changes.

6.5 Density
-----------

The metal fill of the finish stage covers the core, where routing leaves
Metal2 at 19 to 26%, and the GDS took front-end fill only outside the seal
ring's 70 um allowance. The GDS now takes metal tiles on Metal1 to Metal3
wherever a layer leaves room over the standard cells and in the free area,
0.42 um from other metal and 0.8 um from each other, in sizes of 3.5, 2 and
1 um. Macros, pad cells and bond pads keep their own metal. Both kinds of
fill now reach up to 4.9 um from the seal ring itself. The kit's density
deck (``run_drc.py --density_only``) passed on a scratch GDS with 1.2 um
between tiles, whose figures are below. Sign-off's drc check passed the GDS
of signoff-4, with 0.8 um between tiles, with no marker.

.. table:: Density of the kit's rules, whole die

   ========== ======= =========== ======= ==========
   Layer      Before  Scratch GDS Bound   Windows
   ========== ======= =========== ======= ==========
   Activ      34.30%  35.24%      35-55%  pass
   Metal1     29.86%  37.88%      35-60%  pass
   Metal2     23.16%  35.65%      35-60%  pass
   Metal3     41.54%  50.85%      35-60%  pass
   ========== ======= =========== ======= ==========

6.6 Supply feeds
----------------

The ring meets the east and west pads through TopMetal2 straps that reach
the pad ring's rails, but its north and south sides are TopMetal2 as well,
and nothing joined them to the pads on those edges. The north and south
pads fed the core only along the pad ring. The Metal1 rails also ran into
the ring, and beside the west ring they carried up to 116% of the bar.

The pad ring holds VDD on TopMetal2 and VSS on TopMetal1, each in its own
band of every pad cell, and VSS has no TopMetal2 there. VDD now takes the
outer ring, so each north and south VDD pad gets a 10 um TopMetal2 strap from
the ring to its VDD band without crossing VSS. The VSS straps of the mesh
under a north or south VSS pad run on to its VSS band on TopMetal1, over the
VDD ring. A 10 um strap of TopMetal2 holds 96 mA at the bar and a 5 um
TopMetal1 strap 45 mA, against the 31.3 mA of a pad feed. The rails now stop
at the core, so that the ring feeds them only through the mesh.

The power grid stage writes the feed points of each supply pad to
reports/power_sources.toml in the build folder, in the form of the sign-off
configuration's [power] sources. Every one of the six VDD and six VSS pads
has at least one.

6.7 Results
-----------

On the layout of signoff-4 the supply electromigration check passed, with
the worst segment at 39.8% of the bar, and the static IR drop fell from
0.531% to 0.409%. Every figure of that run is in runs/signoff-4.rst.
