=========================================
Run record: signoff-8, release 1.0.1
=========================================

1 Run
=====

Commit de5cf10 was checked out afresh beside the locked limits, with an
empty build folder, and built with ``make signoff THREADS=8`` (3,600 s).
``make views`` then had nothing to do, ``make handoff`` ran the comparison
of the views with sign-off and gathered the hand-off folder (100 s), and
``signoff run signoff/jb2_chip.toml --release --out
build/signoff-release/jb2_chip`` judged the same build (1,386 s). Against
signoff-7 only the timing models, their comparison with sign-off, the
placed-design check and the records changed. The layout scripts are those
of release 1.0.

Both runs gave SIGNOFF PASS with 30 checks passed and none failed or open.
The lock, goals and record checks passed in both.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 96 s
   PASS  slack        60 of 60 items passed, 104 s
   PASS  clocks       36 of 36 items passed, 177 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  lvs          26 of 26 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1477 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS jb2_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own steps all passed: the netlist simulations, the checks
and the power runs (4 passed, 0 failed). The release run printed the same
verdict and figures.

2 Same layout as release 1.0
============================

Every figure of sign-off's report equals that of signoff-7, but the
simulator's run time. The files of the two builds compare as below.

.. table:: Files of signoff-8 against signoff-7

   ============================ =============================================
   File                         Against signoff-7
   ============================ =============================================
   synthesized netlist          same bytes
   final DEF                    same bytes (SHA-256 177c3ec40b2f566e...)
   jb2_chip.v, jb2_chip.pg.v    same bytes (29be636911241bea..., 7fbdb604...)
   LEF, SDC of each mode        same bytes
   SPEF of each corner          same but for the DATE line
   GDS                          same records but the dates of the library
                                and of its 631 structures
   Liberty of each corner       new models (runs/views.rst, section 8)
   ============================ =============================================

The netlists and LEF carry the checksums of release 1.0's hand-off
manifest. The manifest holds no DEF, and the final DEF was compared with
that of signoff-7 directly.

.. table:: Figures of signoff-7 and signoff-8

   ================================ ============ ============
   Figure                           signoff-7    signoff-8
   ================================ ============ ============
   setup slack, func and mbist      +0.493 ns    +0.493 ns
   setup slack, shift               +2.030 ns    +2.030 ns
   hold slack, fast corner          +0.059 ns    +0.059 ns
   static IR drop                   0.424%       0.424%
   power, peak window               111.13 mW    111.13 mW
   exact stream                     90.93 mW     90.93 mW
   BIST groups 0 to 3               52.39, 44.17 52.39, 44.17
                                    31.79, 28.16 31.79, 28.16
   clock insertion, skew, slow      3.235, 0.414 3.235, 0.414
                                    ns           ns
   supply electromigration          40.1%        40.1%
   clock trunk                      19.1%        19.1%
   DRC, LVS                         clean        clean
   placed utilization               53.03%       53.03%
   routed utilization               55.34%       55.34%
   ================================ ============ ============

The placed-design check now holds the placed rows to the frozen 532 rows
by 4,190 sites and the 2,682 um die, and prints the placed utilization as
a figure (runs/checks.rst).

3 Timing models
===============

make handoff first ran the comparison of section 11 of the integration
notes, and both bad cases failed it as they must::

   views: bad case views_setup_falling fails: compare views: slow_1p08V_125C:
          the model lacks comp_data[0] setup_rising rise_constraint from comp_clk
   views: bad case views_release_1_0 fails: compare views: slow_1p08V_125C:
          code_data[14] rising_edge cell_rise from comp_clk, late: model
          6.7180 ns below sign-off 7.3183 ns

The timing run reproduced 19, 19 and 20 of sign-off's port paths at the
slow, typical and fast corners with no difference at 0.1 ps. All 176 arcs of
each model passed, each 1 ps on the safe side of sign-off's figure. The
table below gives the late arc of code_data[14] of the release 1.0 models
(runs/views.rst, section 9) beside the new models' differences.

.. table:: Models less sign-off, signoff-8

   =============== ==================== ============= ==============
   Corner          Release 1.0 model,   Release 1.0.1 Release 1.0.1
                   code_data[14] late   every arc     largest share
   =============== ==================== ============= ==============
   slow_1p08V_125C -0.600 ns            +/-0.001 ns   +0.71%
   typ_1p20V_25C   -0.358 ns            +/-0.001 ns   +1.82%
   fast_1p32V_m40C -0.231 ns            +/-0.001 ns   +10.99%
   =============== ==================== ============= ==============

The largest share of every corner is 1 ps on a small requirement: the
hold of code_ready at the slow corner and the recovery of spi_cs_n at the
typical and fast corners (0.009 ns at the fast one).

4 Open
======

* The models hold no arc for rst_n and jtag_trst_n, which the constraints
  bound by a max_delay alone, and no pulse width, period or clock tree
  tables on the clock pins.
* The models were read in OpenSTA only. No design above the die has used
  them.
* The placement departures from the plan's first floorplan and the 314
  hold buffers that no mode needs stay as in release 1.0, since this
  release keeps its layout.
