===============================================
Run record: pre-closure, full router extraction
===============================================

1 Run
=====

The layout of commit 87d4ed7 was built from nothing with ``make signoff
THREADS=8``. Against signoff-6 it keeps the outline as numbers in the
settings, calls the router's own settings through hooks, and lets the ECO
stage and the routed reports take the router's full extraction in place of
its quicker one for timing (runs/port_paths.rst).

The verdict was SIGNOFF FAIL, with 27 checks passed and electrical failed.

.. code-block:: text

   FAIL  electrical   capacitance/func/slow_1p08V_125C: 5 pins over; worst
         u_core.u_search.g_lane[4].u_lane.u_bank.rdata[52]$_DFF_P_/Q 344.1 fF
         (at most 300), u_core.u_search.g_lane[4].u_lane.u_bank.rdata[50]$_DFF_P_/Q
         339.9 fF (at most 300)
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL jb2_chip (not signed off): 27 passed; failed: electrical

The same five pins failed in the shift and mbist modes at the slow corner,
and two of them at the typical corner.

2 Cause
=======

The router's timer sees its full extraction only once it is written as a
SPEF and read back, which the ECO stage did not do. Repair therefore saw
pin loads alone. The ECO changed 35 cells where signoff-6's changed 8, and
the five bank read registers of lane 4, whose outputs run about 500 um from
bank 4 into channel B, kept their long routes unbuffered. The router's
routed setup WNS of +0.698 ns counted no wire either.

3 Fix
=====

The ECO stage and the routed reports now extract the routed DEF in
OpenROAD as sign-off does and read the SPEF back (commit e69bda6). On the
detail-routed database of this run the ECO then changed the same 8 cells
as in signoff-6, among them the buffer on the lane 4 read data.

.. table:: Figures of pre-closure against signoff-6

   ============================ ============ ============
   Figure                       signoff-6    pre-closure
   ============================ ============ ============
   electrical                   pass         5 pins over
   setup slack, func            +0.500 ns    +0.494 ns
   hold slack                   +0.063 ns    +0.087 ns
   cell area                    920,686 um2  920,710 um2
   power, peak window           111.13 mW    111.14 mW
   DRC, LVS                     clean        clean
   ============================ ============ ============

The project's own checks of this run still included the old utilization
band, which failed at 55.34% as before. The netlist simulations and the
power runs passed.
