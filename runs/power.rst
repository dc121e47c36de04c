==========================================
Run record: power runs
==========================================

1 Run
=====

Sign-off power is taken over the workload's peak window, in which all
lanes search, refinement pixels are coded and both ports stream. The
exact-match stream and every BIST group must draw less than that window.
The testbench marks a window for each of them (tb/README.rst, section 3),
and ``make -j 2 power-runs`` (signoff/power.mk) runs sign-off's power
check once for each window and compares the results with the peak window.

The figures below are those of run signoff-7, the release build of commit
e69bda6, where make signoff ran the six power runs on the final DEF, two
at a time with four cores each (120 to 200 s a run). Each run is the power
check alone: the run's activity on the final netlist from a zero-delay
simulation, extracted parasitics, the functional mode and the typical
corner. The peak run keeps the configuration's own run and window, the
others set theirs with ``-D power_run``, ``-D power_from`` and
``-D power_to``. Release 1.0.1 keeps this layout, so the figures hold for
it too.

2 Results
=========

The windows and their power are listed below, as read from report.json of
each run folder. Every run annotated all 166,706 pins and ran core_clk at
8.474 ns.

.. table:: Power by window, signoff-7, commit e69bda6, five lanes

   ====== ======== ==================== ======== ========= ======= ======= =======
   Window Run      Window (ns)          Length   Power     Clock   SRAMs   Of peak
   ====== ======== ==================== ======== ========= ======= ======= =======
   peak   workload 162,586 to 166,509    3.92 us 111.13 mW 24.50   40.32   100%
   exact  exact    109,098 to 131,508   22.41 us  90.93 mW 17.75   37.13   81.8%
   bist0  bist      18,317 to  59,367   41.05 us  52.39 mW  9.54   24.46   47.1%
   bist1  bist      67,517 to 108,967   41.45 us  44.17 mW  9.54   16.27   39.7%
   bist2  bist     117,117 to 202,267   85.15 us  31.79 mW  9.54    3.93   28.6%
   bist3  bist     210,417 to 277,167   66.75 us  28.16 mW  9.52    0.42   25.3%
   ====== ======== ==================== ======== ========= ======= ======= =======

Clock and SRAM power are in mW. The groups are u_bank0 to u_bank2 (bist0),
u_bank3 and u_bank4 (bist1), the three context memories (bist2) and the
two queues (bist3). The target printed this summary::

  peak  111.13 mW, the sign-off power
  PASS exact 90.93 mW, below the peak window
  PASS bist0 52.39 mW, below the peak window
  PASS bist1 44.17 mW, below the peak window
  PASS bist2 31.79 mW, below the peak window
  PASS bist3 28.16 mW, below the peak window
  PASS power-runs

The peak run gave the same 111.13 mW as the power check of the whole
sign-off run, so the configuration's defaults still give the sign-off
window. The README's figures agree with these files to the last digit.

The table below sets these figures beside those of the earlier power runs
on the routed design of commit b535403 (run signoff-1). The windows are
the same. Almost all of the rise is in the clock network, by 2.5 mW in
the peak window and 1.9 mW in every BIST group. Since signoff-5 the tree's
nets have been cut into lengths of at most 400 um by repeaters
(runs/clock.rst).

.. table:: Power by window, signoff-1 and signoff-7

   ====== ================= =================
   Window signoff-1 (mW)    signoff-7 (mW)
   ====== ================= =================
   peak   108.77            111.13
   exact   88.67             90.93
   bist0   50.45             52.39
   bist1   42.21             44.17
   bist2   29.87             31.79
   bist3   26.19             28.16
   ====== ================= =================

3 Findings
==========

The exact stream comes closest. Its lanes search almost without a break,
because each exact match takes 530 cycles and nearly all of them are
search, so its SRAM power is within 3.2 mW of the peak window's. It draws
20.2 mW less than the peak window, mostly in the registers (8.5 mW) and
the clock (6.8 mW), since the coder codes only the integer procedures and
the reference window stays idle.

A BIST group draws at most half the peak window. About 16.8 mW of every
group's figure is the clock network (9.5 mW) and the pads (7.2 mW), which
run in any window. The three low banks are the largest group, at 8.2 mW a
bank. By that figure all five banks in one group would draw about 69 mW,
an estimate that no run shows, so the host is told to test them in two
groups, as the bench does.

4 Not checked
=============

The decode streams were not measured. Decode refinement codes no search,
so it is expected below the workload, but no run shows it. The BIST runs
use the functional mode's constraints, since the BIST mode's constraints
only hold the controllers' state, and the activity comes from the
simulation in either mode. Glitch power is left out, because the activity
comes from a zero-delay simulation. The figures are for five lanes, and a
return to six lanes must repeat these runs. A new routing changes every
figure, so make signoff repeats the runs on each routed design that is to
be signed off.
