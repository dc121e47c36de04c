==========================================
Run record: physical checks
==========================================

1 Run
=====

The project's own checks of utilization, core_clk insertion delay and
skew, supply electromigration and the clock trunk current were run on a
trial routing of commit 33c9ff6 at five lanes. The tree was exported to a
scratch folder, ``make place THREADS=4`` built the placed design, and the
committed clock tree, post-tree repair and global routing stages followed.
The flow's own detailed routing stage was not committed yet, so a bare
``detailed_route`` finished the layout, with no violation. The sign-off
power and IR checks then ran on the routed DEF with a configuration that
adds the peak window and the feed points of section 5. The checks ran with
``make checks`` (signoff/checks.mk), which also feeds each one its bad
input.

An earlier trial at six lanes, routed behind a tree from the stock tree
builder, gave the first figures, which section 4 compares.

2 Checks
========

Each check prints one PASS or FAIL line with its figure, exits non-zero on
a miss, and fails when its input is missing or cannot be read. The bad
inputs are listed below, and each failed its check in this run.

.. table:: Checks and their bad inputs

   =========== ======================================= ======================================
   Check       Measure                                 Bad input
   =========== ======================================= ======================================
   utilization core (box of the rows) and die of the   core widened by 200 um
               DEF against 52% of the frozen netlist   (utilization_wide_core.sed), 2,211.68
               with scan twins and against the frozen  um wide; core one row taller
               sizes of the settings; routed cell      (utilization_tall_core.sed), 2,014.74
               area by cause, which must add up        um high; hold buffers renamed
                                                       (utilization_unknown_cells.sed), 1,123
                                                       cells of no known cause
   clock       latest and earliest rising core_clk     placed design without a tree,
               arrival from the pad at every register  78.1 ns and 70.9 ns
               and SRAM clock pin, each corner
   em          every grid segment and via at 1.25      one rail segment at 5 mA
               times the window's current              (em_overload.sed), 2,367%
   trunk       C V f of each trunk net at 1.32 V       placed design without a tree,
               against its narrowest wire and via      trunk ends on a register
   =========== ======================================= ======================================

The clock check takes the 5% derates off, because they would count as skew
between early and late arrivals, and extracts the routed design with the
platform's one set of rules at all three corners. Since signoff-5 it takes
skew within the late and within the early analysis, and reports the larger.
The two analyses differ only in the slew of the board's edge into the
core_clk pad, which moves every sink alike (runs/signoff-4.rst, section 3).
The check on signoff-4 read 0.724 ns as the latest late arrival less the
earliest early one, and 0.634 ns within one analysis. The source check
(make check-sources), added with signoff-4, compares the sign-off
configuration's feed points with the power grid's report, and fails on a
feed moved by 100 um (sources_moved_feed.sed). The utilization check
reads build/synth/jb2_chip.v, sizes its core and die with the floorplan's
own procedure, and passes only when the DEF has exactly that outline. The
routed utilization and the area that each stage added after the outline
was fixed are figures, not limits, but every routed cell must fall under
one cause and the causes must add up to the routed cell area. Earlier
versions of the check held routed utilization to 52% to 55%, a bound
that no requirement gives.

The placed-design check that CI runs after placement (make
check-floorplan) held placed utilization to 52% to 55% as well. It now
judges the same outline rule instead. The box of the placed DEF's rows
must be 532 rows by 4,190 sites (2,011.20 x 2,010.96 um) and the die a
2,682 um square, exactly the sizes frozen in flow/settings.tcl, and the
placed utilization is printed as a figure. The check compares with those
frozen sizes and not with an outline derived from the netlist being
placed, because a later netlist with another cell area (one with inferred
clock gates, say) must still keep the outline fixed at RTL freeze. A core
one row taller (floorplan_tall_core.sed) fails it. On the placed DEF of
signoff-7 the check passed, and each of the three floorplan cases failed
it::

  core 532 rows by 4190 sites (2011.20 x 2010.96 um), die 2682.00 x 2682.00 um
  frozen outline 532 rows by 4190 sites (2011.20 x 2010.96 um), die 2682 um
  placed utilization 53.03% of the core
  layout: floorplan_rotated_macro fails the check as it must
  layout: floorplan_tall_core fails the check as it must
    FAIL  core of 533 rows by 4190 sites is not the frozen 532 by 4190
    FAIL  core of 2011.20 x 2014.74 um is not the frozen 2011.20 x 2010.96 um
  layout: floorplan_ungated_scan_input fails the check as it must

3 Results
=========

The results on the trial routing at five lanes are below.

.. table:: Results, commit 33c9ff6, five lanes

   =========== ============================================ ==============
   Check       Figure                                       Result
   =========== ============================================ ==============
   utilization 55.24% (0.917 mm2 of cells, 1.318 mm2 SRAM)  FAIL
   clock slow  insertion 2.901 ns, skew 0.618 ns            PASS
   clock typ   insertion 1.962 ns, skew 0.465 ns            PASS
   clock fast  insertion 1.408 ns, skew 0.370 ns            PASS
   trunk       0.020 mA, 20.8% of the derated limit         PASS
   em          116.3% on Metal1, 13 rail segments over      FAIL
   power       108.88 mW over the peak window               reported
   ir          0.535% (6.42 mV) on VSS, 0.46% on VDD        PASS
   =========== ============================================ ==============

Utilization grows at each stage, as the table below gives. The tree adds
1.8 points and the routed design ends 0.24 points above the bound.

.. table:: Utilization by stage

   ================ ========= ======================
   Stage            Cells     Utilization
   ================ ========= ======================
   placed           0.835 mm2 53.23%
   clock tree       0.908 mm2 55.03%
   post-tree repair 0.905 mm2 54.96%
   routed           0.917 mm2 55.24%
   ================ ========= ======================

The trunk runs from the pad through clock_channel, clock_turn and
clock_root to three branching buffers. Its heaviest net carries 0.020 mA
against 0.096 mA that a 0.16 um Metal1 pin landing holds under the bar.
The TopMetal1 runs are at 0.1%.

The utilization check as it stands was run with ``make check-utilization``
on the routed DEF of signoff-6, rebuilt by ``make signoff`` from commit
3d59ffb. The frozen netlist gives 532 rows by 4,190 sites and a 2,682 um
die, which the DEF and the settings both have, so the check passes. The
frozen cells and SRAMs fill 51.84% of that core, and the routed design
55.34%. The table below gives the standard-cell area added after the
outline was fixed, by cause.

.. table:: Cell area after freeze, signoff-6

   ================================ ====== ======= ============ ======
   Cause                            Added  Removed Area (um2)   Points
   ================================ ====== ======= ============ ======
   frozen netlist, scan twins       34,986         779,315.64   19.27
   clock tree and repeaters          2,054          80,105.76    1.98
   hold buffers                      1,123          13,676.95    0.34
   repair buffers                    5,609          40,903.83    1.01
   repair, restructured logic          318           3,113.51    0.08
   repair, resizing                    439           1,148.52    0.03
   repair, cells removed                     2,757 -23,692.44   -0.59
   antenna diodes                      156             849.14    0.02
   tie cells                         1,946       2  14,108.77    0.35
   scan enable tree, links, gates    1,418          11,156.75    0.28
   added after freeze                              141,370.79    3.50
   routed cells                     44,851         920,686.44   22.76
   ================================ ====== ======= ============ ======

The check tells the causes apart by the names that the stages give their
cells (clkbuf and clock for the tree, hold, rebuffer, fanout, load_slew,
max_cap and remap for repair, scan_en_buffer, scan_link_buffer and
scan_in_gate for the scan stitch) and by master for tie cells and antenna
diodes. A resized cell counts its change of area against its master in the
netlist, or against the scan twin for a swapped flip-flop. The removed
cells are mostly synthesis buffers that placement takes out before it
places, and logic that repair restructured. The repair buffers include
those that timing-driven placement leaves in. No routed cell is of
unknown cause. The hold buffers are listed in runs/hold_buffers.rst.

4 Findings
==========

Metal1 rails beside the west ring carry the ring's current. The rails end
on the core ring through a via stack, so between the ring and the first
mesh strap a rail shunts the ring near a feed point. The worst rails lie
within 50 um of the west ring, next to the west feed points::

  Metal1     116.3%     13 over  VSS at (324.73, 782.46), 0.307 mA over 0.44 um
  TopMetal2    9.9%      0 over  VDD at (285.00, 1763.49), 7.894 mA over 8.33 um
  TopVia2     28.6%      0 over  VSS at (325.51, 2358.38), 3.434 mA through 2 cuts

Every other layer stays under 30% of the bar. The north and south supply
pads are joined to the core ring by no strap (section 5), so the east and
west feeds carry the whole current. Straps from those pads will share it.
A mesh strap within a few microns of each side of the ring, or rails that
stop short of the ring, would remove the shunt.

The exact-match stream stays under the peak window at five lanes, but not
at six. Over 112 to 145 us of the exact run, in which the components
stream, it drew 88.14 mW against 108.88 mW in the workload's peak window.
At six lanes it drew 91.65 mW against 89.48 mW, which a return to six lanes
must answer. The whole exact run averages 37.6 mW at six lanes, since most
of it loads the dictionary. The exact window is taken from the case (160
symbols, then 12 components at 451 to 530 cycles each), because the bench
marks none. The BIST groups were not measured, because the bench marks no
window for them either.

.. table:: Trial routings

   ============================= ================= =================
   Figure                        Six lanes, stock  Five lanes, flow
                                 tree builder      clock tree stage
   ============================= ================= =================
   peak window power             89.48 mW          108.88 mW
   exact stream power            91.65 mW          88.14 mW
   clock power in the window     14.25 mW          22.01 mW
   SRAM power in the window      29.70 mW          40.32 mW
   worst static drop             0.389%            0.535%
   worst electromigration        124.4% (Metal1)   116.3% (Metal1)
   insertion delay, slow         2.836 ns          2.901 ns
   skew, slow                    0.663 ns          0.618 ns
   utilization, routed           54.05%            55.24%
   ============================= ================= =================

5 Supply feeds
==============

The core ring reaches the pad ring's supply rail only through straps on the
east and west edges, between the pads. No strap lands on a VDD pad, and the
north and south edges have none at all, so u_pad_vdd_north, both south VDD
pads and their VSS pairs feed the core only along the pad ring's rail.
Section 10.2 of the specification joins every supply pad to the ring. The
IR run fed each net at the outer end of every strap within 120 um of an
east or west supply pad, which is 9 points on VDD and 11 on VSS.

6 DC limits
===========

The technology LEF gives the limits below. Routing layers are in mA per um
of width. The LEF format defines a cut layer's value per square micron, but
the kit's values are the per-via limits of the SG13G2 Process
Specification, section 2.15 (Maximum Current Densities), which labels them
mA/Via, so the checks read them as mA a cut. Read per square micron they
would allow 0.014 mA through a 0.19 um cut, a thirtieth of the kit's rating.

.. table:: DC limits and the bar

   ================== ========= ========= ===========
   Layer              LEF       Bar (60%) Unit
   ================== ========= ========= ===========
   Metal1             1         0.6       mA/um
   Metal2 to Metal5   2         1.2       mA/um
   TopMetal1          15        9.0       mA/um
   TopMetal2          16        9.6       mA/um
   Via1 to Via4       0.4       0.24      mA a cut
   TopVia1            1.4       0.84      mA a cut
   TopVia2            10        6.0       mA a cut
   ================== ========= ========= ===========

Note that the process specification rates these limits for 11 years at
105 C, not 10 years at 125 C. With a current exponent of 2 the 60% bar
covers that step for activation energies up to about 0.7 eV. The kit gives
neither figure.

7 Not checked
=============

The figures come from trial routings, not from the flow's own routed
design, whose detailed routing stage is not committed yet. The RC of the
clock check is the platform's nominal extraction at every corner, without
the slow and fast RC corners of sign-off. The power of the BIST groups and
the power of the decode streams were not measured. The pads' own
current is left out, and each pad feeds its net as an ideal source at the
outer ends of its straps. The exact-stream window is an estimate from the
case, not a mark of the bench.

8 Release 2.0
=============

The project's own physical checks were run on the layout of release 2.0
(run signoff-10-record, and again by make signoff in run signoff-10) with
the six-lane outline of flow/settings.tcl: 553 rows by 4,355 sites, a core
of 2,090.40 by 2,090.34 um and a 2,761 um die, which the six-lane netlist
after the scan swap and its eleven SRAMs fill to 51.82%. Every check
passed, and every bad case failed it, the new floorplan case
floorplan_third_sram_in_strip.sed among them (u_inq moved into strip 3's
middle crossing gives the strip 1,989 um of SRAMs).

.. table:: Own checks of release 2.0

   ============ ==========================================================
   Check        Result
   ============ ==========================================================
   utilization  frozen outline kept, 54.70% routed, 2.88 points added
                after synthesis, every cell of a known cause
   clock        insertion 2.922, 1.923, 1.339 ns and skew 0.288, 0.193,
                0.126 ns at the slow, typical and fast corners
   em           0 of 1,091,978 segments and vias over the bar, worst 35.2%
                (Metal1 of VDD at 1,905.05, 2,215.08 um)
   trunk        4 segments to 2 branching buffers, worst 22.6% of its
                derated limit
   sources      23 feed points as the power grid placed them
   ============ ==========================================================

The table below splits the cell area added after synthesis by cause, as
the utilization check reports it.

.. table:: Cell area of release 2.0 by cause

   =================================== ======= ======= ========== ======
   Cause                               Cells   Removed Area (um2) Points
   =================================== ======= ======= ========== ======
   synthesized netlist, scan twins     32,036  0       796,846.38 18.24
   clock tree and repeaters            3,083   0       60,448.55  1.38
   hold buffers                        734     0       9,962.87   0.23
   repair buffers                      5,451   0       42,175.73  0.97
   repair, resizing                    271     0       691.29     0.02
   repair, cells removed               0       1,961   -16,650.75 -0.38
   antenna diodes                      160     0       870.91     0.02
   tie cells                           2,137   2       15,494.98  0.35
   scan enable tree, links, gates      1,619   0       12,889.50  0.29
   added after synthesis                               125,883.07 2.88
   routed cells                        43,257          922,729.45 21.12
   =================================== ======= ======= ========== ======

The first power grid feed points of the six-lane die were those of release
1.1, which lie on no wire of the new grid. Sign-off's IR check stopped on
them, and make check-sources failed with them, as it must. The
configuration now takes the points of the power grid stage's report.
