==========================================
Run record: clock gating in synthesis
==========================================

1 Run
=====

Run clock-gating synthesizes the unchanged RTL with inferred clock gates
and takes the netlist through placement and the clock tree, with 4 threads,
on the commits that follow release 1.0 (e69bda6). The gates are
sg13g2_slgcp_1, as behind jb2_clock_gate, and an enable gets gates where it
holds at least 4 registers (doc/specification.rst, section 11.3). For
comparison the release 1.0 netlist was placed and given its tree by the same
scripts in a build of its own. The stages after the tree were not run.

2 Synthesis
===========

The first builds with gating switched on gave no gate at all. Synthesis
keeps the multiplexer of every enable whose registers an exception names,
and crossings.sdc bounds each crossing from all flip-flops of the launching
clock, so every register was named. With the crossing bounds restated
between clocks there was still no gate, and only 12 bits were counted, as
late or untimed. The clear of nearly every register passes the test-mode multiplexer of its reset synchronizer,
and test_mode and the pad resets had no input delay, so the clear counted
as untimed. The synthesis script now restates the crossing bounds between
clocks and times rst_n, jtag_trst_n and test_mode to core_clk in place of
their own bounds. The constraint files are unchanged, and sign-off and the
layout read them as written. The log then gives:

.. code-block:: text

   572 clock gates for 2958 bits, of which 0 keep a multiplexer; no gate
   for 162 bits in small sets and 12 with a late or untimed enable

Synthesis ties each inferred gate's test enable low. The scan swap joins
all 572 to scan_en, and the scan enable tree then drives 9,006 pins against
8,434 before. The table below compares the two netlists.

.. table:: Synthesized netlists

   ============================== ============ ============
   Figure                         Release 1.0  Gated
   ============================== ============ ============
   cells                          35,068       30,256
   logic cells, sign-off's count  32,684       28,422
   registers                      8,310        8,310
   buffers                        2,300        1,750
   clock gates, RTL               185          185
   clock gates, inferred          0            572
   core cells (um2)               659,579.76   630,865.07
   scan growth (um2)              119,735.88   119,735.88
   estimated clock miss (ns)      0.70         0.71
   ============================== ============ ============

Synthesis splits an enable of more than 7 registers into several gates,
within the kit's fan-out limit of 8, so 16 gates drive 2 or 3 registers
(48 in all) and 556 drive 4 to 7 (2,910). The minimum width was chosen from four
builds that differ only in it.

.. table:: Inferred gates by minimum bank width

   ===== ============== ================ ===========
   Width Inferred gates Gated registers  Cells
   ===== ============== ================ ===========
   2     580            2,979            30,265
   4     572            2,958            30,256
   8     384            2,681            30,612
   16    284            2,052            31,867
   ===== ============== ================ ===========

3 Equivalence and checks
========================

Equivalence takes the synthesis hints and reads a library clock gate as
the enable of its registers. The results below were run on the gated
netlists.

.. table:: Equivalence and sign-off checks

   ====================================== ===========================================
   Check                                  Result
   ====================================== ===========================================
   make eq, synthesized netlist           equivalent, exit 0, 21 s
   make eq, placed netlist                equivalent, exit 0
   sign-off design, size                  pass (28,422 logic cells)
   sign-off structure                     pass, 6 of 6 items
   sign-off crossings                     pass, 18 of 18 items
   sign-off rtl                           pass, 7 of 7 items, 50 of 27,679 points
                                          on random cycles as in release 1.0
   sign-off equiv, placed against         pass, 6 of 6 items
   synthesized
   sign-off gatesim, both netlists        pass, 20 of 20 items
   sign-off early on the placed DEF       partial, lock, constrained, exceptions
                                          and sdc pass
   floorplan check and its two cases      pass, both cases fail
   outline, grown netlist case            stops the floorplan
   utilization, release 1.0 routed DEF    pass, all three cases fail
   scan shift, placed netlist             pass, 14 chains, cut chain fails
   memory BIST, placed netlist            pass, blind collar fails
   four-state reset, placed netlist       pass, unreset irq fails
   ====================================== ===========================================

The constraints needed no change for the gates. Functional and BIST modes
hold scan_en low by case analysis, so an inferred gate follows its enable,
and shift mode leaves scan_en free, so that shift (scan_en high, every gate
open) and capture are both timed, the gates' enable checks included. make
-k ci passed all six steps on the gated build.

Structure, crossings, rtl, equiv and gatesim read the placed DEF
(-D layout_def=build/flow/jb2_chip.place.def), as no final DEF exists yet.
The utilization check needs a routed DEF for its verdict of record. On the
placed DEF it passes, and its cause table gives the placed figures below.
Its three cases were run on the routed DEF of release 1.0 with that
netlist.

4 Placement and clock tree
==========================

The outline is the frozen one in both builds. The gated netlist would fill
51.13% of the frozen core, against 51.84% for the release 1.0 netlist.

.. table:: Placement and clock tree, slow corner

   ================================== ============ ============
   Figure                             Release 1.0  Gated
   ================================== ============ ============
   placed cells                       41,270       36,259
   placed cell area (um2)             827,067.02   797,329.01
   placed utilization                 53.03%       52.29%
   placed setup WNS (ns)              -0.429       -0.443
   placed setup TNS (ns)              -4.101       -3.759
   cells after the tree               44,397       40,189
   setup WNS after the tree (ns)      +0.756       +0.506
   hold WNS after the tree (ns)       +0.100       +0.100
   insertion delay, clock check (ns)  3.523        3.702
   skew, clock check (ns)             0.205        0.684
   ================================== ============ ============

The placed WNS is the code_data outputs with ideal clocks, as in run
place-5-lanes. The clock check reads the tree with placement parasitics,
which is pessimistic: the release 1.0 tree read 3.523 ns here and 3.235 ns
routed in signoff-7. At the typical corner the gated tree gives 2.558 ns
and 0.483 ns, at the fast corner 1.883 ns and 0.365 ns.

.. code-block:: text

   late latest 3.702 ns at u_core.u_coding.u_reference.window_slot[3]$_DFFE_PN0P_/CLK
   late earliest 3.018 ns at u_core.u_coding.u_emit.row_fresh$_DFFE_PN0P_/CLK
   FAIL clock slow_1p08V_125C: insertion 3.702 ns (limit 3.5), skew 0.684 ns (limit 0.7)

The tree builder did not balance the 572 new gated branches against the
free ones. The spread of core_clk arrivals after the tree is 1.014 ns at
the slow corner with derates, against 0.523 ns for the release 1.0 netlist,
and the latest sinks now sit behind inferred gates. The gated netlist
leaves 0.18 ns more insertion delay and 0.48 ns more skew for the tree to
recover.

5 Not run
=========

Routing, sign-off timing, power and IR drop were not run on the gated
netlist, so the peak-window power of release 1.1 is not measured here.
Sign-off's equiv and gatesim checks were run on the placed netlist, not on
a final one.
