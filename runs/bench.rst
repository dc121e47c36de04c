==========================================
Run record: testbench at six lanes
==========================================

1 Run
=====

Release 2.0 has six match lanes, so the dictionary holds 192 symbols in six
banks of 32. The model was set to six lanes and every case was generated
again (model/README.rst). The testbench takes the dictionary's size from
the specification, and its ten runs were run by sign-off's bench check on
the RTL of commit fce17c3 with the testbench and cases of commit fd72c58
(run fn-6-lanes, ``signoff run signoff/jb2_chip.toml --only
lock,design,bench,coverage,mutants --out build/signoff-fn -j 3``). Every run
passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 91 s

The ten runs simulate for 15.0 s together by the simulator's own wall-time
lines (resets 3.8 s, mixed 2.9 s, carry 2.3 s), against the 40 s that
sign-off allows. The rest of the check's 91 s is the build of the bench.

2 Cycle counts
==============

The cases are not the same as release 1.1's. The workload and exact cases
now load 192 symbols of 30 to 32 rows, 32 in each bank, where release 1.1
loaded 160. The symbols, the components and their code therefore differ,
and the first three components of each case match symbols of bank 5. To
compare on one case as well, the four throughput runs were also run with
the same build of the testbench on the RTL of release 2.0 and release
1.1's cases (commit 9371111), in a scratch folder. The table gives the
figures beside release 1.1's own, from run signoff-9 (runs/signoff.csv).

.. table:: Throughput figures, core_clk cycles

   ============================ ======= ============= ============= =============
   Figure                       Limit   1.1, 5 lanes, 2.0, 6 lanes, 2.0, 6 lanes,
                                        1.1 case      1.1 case      2.0 case
                                        (signoff-9)   (scratch)     (fn-6-lanes)
   ============================ ======= ============= ============= =============
   bench_refine_cycles          3,400   3,187         3,187         3,178
   bench_exact_cycles           700     530           451           531
   bench_decode_refine_cycles   3,400   3,230         3,230         3,229
   bench_decode_exact_cycles    700     89            89            91
   ============================ ======= ============= ============= =============

On release 1.1's case the refinement and decode figures are unchanged,
since they are set by the coder. The exact figure falls by 79 cycles,
because 160 symbols over six banks leave at most 27 in a bank, and a lane
takes 16 cycles a symbol (27 against 32, 80 cycles). On the case of
release 2.0 every bank again holds 32 candidates, and the exact figure
returns to 531. The refinement figures move by a few cycles with the
components' pixels and code. Every figure stays within the specification's
limit.

The other figures of the bench, the power windows, are listed below. The
peak window of the workload run found 32 candidates for a 32-row component
in each of the six banks.

.. table:: Power windows, ns

   ==================== ================= =================
   Window               1.1 (signoff-9)   2.0 (fn-6-lanes)
   ==================== ================= =================
   peak                 162,586-166,509   182,786-186,709
   exact                109,098-131,508   129,288-151,748
   BIST group 0         18,317-59,367     18,317-59,367
   BIST group 1         67,517-108,967    67,517-108,967
   BIST group 2         117,117-202,267   117,117-202,267
   BIST group 3         210,417-277,167   210,417-277,167
   ==================== ================= =================

The peak and exact windows start later because the 32 more symbols take
longer to load. The BIST windows are the same, since bank 5 is tested in
the same March as banks 3 and 4 (group 1, MBIST_CTRL 0x038).

3 Checks added for six lanes
============================

The checks below were added or changed for the six-lane dictionary. Each
was seen to fail once on a bad input.

.. table:: Six-lane checks

   ==================== ========================================= =======================================
   Run or case          Check                                     Bad input that failed it
   ==================== ========================================= =======================================
   spi                  192 symbols leave OVERFLOW clear in       parser that overflows at 192 symbols:
                        IRQ_STATUS and STATUS and SYMBOLS at 192; six checks fail (SYMBOLS reads 191,
                        the 193rd sets IRQ_STATUS bit 2, STATUS   OVERFLOW and irq set early)
                        bit 7 and irq, SYMBOLS stays 192; a
                        194th sets them again after clearing
   workload, exact      components 0 to 2 match symbols that      the four patches of section 4 of
                        only bank 5 can match                     runs/mutants.rst
   dictionary           a copy a bank one column wider than its   sign-off's mutant 91, which had
                        symbol must be a refinement               survived: 1,042 output words differ
   bist-sim (netlist)   a fault planted in all sixteen ports,     the bench built with N_LANES = 5 on
                        each in its own group                     the six-lane placed netlist: faults
                                                                  planted in 15 of the 16 ports
   ==================== ========================================= =======================================

4 Not run
=========

The bench's gate-level runs (sign-off's gatesim check) were not run for
this record. The scratch runs of release 1.1's cases are not a sign-off
run, and only their four throughput figures were read.
