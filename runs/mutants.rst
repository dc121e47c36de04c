==========================================
Run record: testbench mutants
==========================================

1 Run
=====

Release 2.0 sets N_LANES to 6. The sign-off command's function checks were
run on its RTL (commit fce17c3, unchanged since) with the testbench and cases
of commit fd72c58, as run fn-6-lanes::

   signoff run signoff/jb2_chip.toml --only lock,design,bench,coverage,mutants \
       --out build/signoff-fn -j 3

It passed every check that it ran:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 474 s
   SIGNOFF PARTIAL jb2_chip (not signed off): 5 passed; not run: gatesim, ...

The draw comes from the text of each expression, and only the lane count
changed in the RTL, so the draw holds the same places as release 1.1's
with seven survivors on a first run of the six-lane testbench (commit
f8523d2). Five of them were release 1.0's. Two were new: 91 and 109.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 555 s
           all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
           control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

2 Survivor answered
===================

Survivor 91 changes what the chip puts out, and the dictionary case now
catches it.

.. table:: Survivor caught by a new case

   ====== ================================ ========================================== =============
   Number Change                           Why the cases missed it                    Caught by
   ====== ================================ ========================================== =============
   91     jb2_match_lane.sv:326, lane 0's  best_differs is then written only in the   dictionary
          scan_window inverted as the      window cycle, where no result is valid, so (run hangs,
          condition of the best_valid      it keeps 0 and lane 0 reports every best   output stops
          clear, in the logic of           candidate as of the same size. Only a zero at word 1,324
          best_differs                     score against a lane 0 symbol of another   of 1,330)
                                           size shows it, as an exact match in place
                                           of a refinement. No case at six lanes
                                           held a component whose best candidate
                                           was such a symbol of bank 0
   ====== ================================ ========================================== =============

The dictionary case now ends with one copy a bank that is a column wider
than its symbol (symbols 132, 127, 170, 81, 106 and 155, one in each of
banks 0 to 5). Its score is zero and its size differs, so each must be a
refinement of its symbol. Run alone with mutant 91, the dictionary run
fails with 1,042 output words that differ.

3 Survivors left
================

The six survivors below change no output that the testbench can see. Four
of them were left with the same reasons in release 1.0 (section 7.3), and
they still hold at six lanes.

.. table:: Remaining survivors

   ====== ================================ ===============================================================
   Number Change                           Reason
   ====== ================================ ===============================================================
   0      jb2_match_lane.sv:319, lane 0's  Equivalent, as in section 7.3.
          best_valid not reset
   95     jb2_match_lane.sv:326, window    Equivalent, as in section 7.3.
          condition stuck at 0 in the
          enable of lane 2's best_slot
   101    jb2_coder.sv:974, ref_restart    Equivalent, as in section 7.3.
          not reset
   7      jb2_mbist_ctrl.sv:126, count     A test ends a few cycles sooner, which no pin shows, as in
          inverted in the core-side BIST   section 7.3.
          sequencer
   22     jb2_clock_gate.sv:12, test       Scan only, as in section 7.3. The scan shift simulation of the
          enable stuck at 0 on lane 1's    placed six-lane netlist shifts every chain through these gates
          size table entry 29              (netlist_sims.rst).
   109    jb2_bist_collar.sv:40, in_range  u_inq's port B is then never read or written during BIST, so
          stuck at 0 in the access of      the march of that port compares nothing and reports a pass.
          u_inq's port B collar            A memory that works reads the same either way, and the queue
                                           is emptied by the datapath reset that ends the lock, so only
                                           a fault in the SRAM would show it. The testbench cannot plant
                                           one, since it drives the pins alone. The netlist BIST
                                           simulation forces bit 6 of u_inq's B_DOUT to 1 and requires
                                           port 13's fail bit, which this mutant would clear
                                           (netlist_sims.rst), but that simulation does not count for
                                           sign-off's draw.
   ====== ================================ ===============================================================

4 Mutants of lane 5
===================

The lanes are one module, and sign-off draws a mutant in a module once, so
its draw never changes one lane alone. Four mutants of lane 5 and its read
path are kept as patches, each applied to a copy of the RTL by
``make mutant-bank5``. The target runs the workload, exact, decode_refine,
decode_exact, mixed, dictionary and carry runs on an unpatched copy and on
each patched one, and fails unless every run passes unpatched and each
mutant fails at least one run. The results of commit fd72c58 are below.

.. table:: Own mutants of lane 5

   ============================= ======================================== =====================================
   Case (tests/cases)            Change                                   Runs that fail
   ============================= ======================================== =====================================
   unpatched copy                none                                     none (all seven pass)
   mutant_bank5_read.sed         bit 40 of bank 5's read data stuck at 1, workload, exact, decode_refine,
                                 for the score and the reference window   mixed, dictionary, carry
   mutant_bank5_select.sed       lane 5's best candidate never valid in   workload, exact, mixed, dictionary,
                                 the reduction                            carry
   mutant_bank5_reference.sed    a reference read of bank 5 takes bank    workload, decode_refine, mixed,
                                 4's word                                 dictionary, carry
   mutant_bank5_size.sed         a size lookup of bank 5 takes bank 4's   decode_refine, decode_exact, mixed,
                                 width                                    dictionary, carry
   ============================= ======================================== =====================================

The target took 68 s. A patch that changes only a comment of jb2_reduce.sv
was run through the same target as a bad input and failed it as a survivor.
The runs use the simulator named in tools/README.rst, not sign-off's, and
its figures can differ from sign-off's by a cycle (exact_cycles 530 against
531 on the same case).

5 Coverage
==========

Coverage of run fn-6-lanes is given below beside release 1.0's from commit
ee7e8c4 (section 7.4). A module's instances count as one, so the sixth lane
adds no line of its own. 33 points in constant functions or in code that
constants switch off are not counted.

.. table:: Coverage

   ============== ======================= =======================
   Figure         ee7e8c4, five lanes     fn-6-lanes, six lanes
   ============== ======================= =======================
   Lines          97.71%                  97.666%, 2,218 of 2,271
   Branches       94.27%                  94.078%, 969 of 1,030
   ============== ======================= =======================

The uncovered lines and branches are listed in
build/signoff-fn/coverage/uncovered.txt. They are the same kinds as before:
the BIST collar's mismatch, the coder's window miss and restart, the
probability table's last entries, the TAP's pause states and the default
arms of case statements.

6 Results
=========

The figures of the six-lane runs are compared below with release 1.0's last
run.

.. table:: Before and after

   ============================== ================ ================ ================
   Figure                         ee7e8c4,         f8523d2,         fn-6-lanes,
                                  five lanes       six lanes        fd72c58
   ============================== ================ ================ ================
   Mutants caught, whole draw     27 of 30 (90%)   27 of 30 (90%)   27 of 30 (90%)
   Mutants caught, control logic  18 of 20 (90%)   16 of 20 (80%)   17 of 20 (85%)
   Own mutants of lane 5          none             none             4 of 4
   Line coverage                  97.71%           97.666%          97.666%
   Branch coverage                94.27%           94.078%          94.078%
   Bench runs                     10               10               10
   RTL simulation, all runs       14.6 s           not kept         15.0 s
   Mutants check                  156 s            555 s            474 s
   ============================== ================ ================ ================

The simulation times are the sum of the runs' wall-time lines on a shared
machine, so they vary with its load. The mutants check ran with three cores
(-j 3). The gate-level runs of the testbench were not run for this record.

7 Release 1.0 at five lanes
===========================

7.1 Run
-------

The sign-off command's function checks were run on the five-lane RTL with
``signoff run signoff/jb2_chip.toml --only lock,design,bench,coverage,mutants``,
once on the testbench of commit a63cc52 and once with the dictionary and
carry runs of commit ee7e8c4. The RTL was the same in both, so the draw of
mutants was the same. Each run took about 3.5 minutes. The first failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 155 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

7.2 Survivors answered
----------------------

Three survivors change what the chip puts out, but no case reached them.
They are listed below with the test that now catches each.

.. table:: Survivors caught by the new runs

   ====== ================================ ========================================== =============
   Number Change                           Why the cases missed it                    Caught by
   ====== ================================ ========================================== =============
   29     jb2_mq.sv:255, one AND of the    A byte after 0xFF that takes a carry       carry
          decoder's carry increment stuck  (0x80 to 0x8F) comes about once in 5,000
          at 0, so a carry that runs past  coded bytes, and the decode cases held
          bit 13, 17, 21 or 25 of the      none
          code register stops there
   30     jb2_match_lane.sv:287, bit 6 of  The error is 64 a word pair and cancels    carry
          lane 1's accumulator inverted    over the 16 pairs while the partial sums
          as it is added                   stay below 64. Scores near THRESHOLD in
                                           the old cases were all below 64, and the
                                           larger ones stayed far above it
   92     jb2_match_lane.sv:175, lane 1's  Entry 24 takes the size of every other     dictionary
          entry 24 written by every slot   bank 1 symbol instead of symbol 121's own,
          but its own                      and no case decided anything on symbol
                                           121's size
   ====== ================================ ========================================== =============

The carry run sets THRESHOLD to 200 and takes scores of 200 and 201 against
one 32-row symbol in each bank, with the differing pixels in the top rows,
spread, or in the bottom rows. Its last refinements are picked by the case
generator from random trials until the coded data holds four carried bytes
after 0xFF, and the region is then decoded. The dictionary run loads 160
symbols of different sizes, so that slot s of every bank holds height s + 1,
codes an exact copy of each and decodes the region, whose INSTANCE headers
read back every size table entry.

7.3 Survivors left
------------------

The five survivors below change no output that the bench can see. Three of
them are equivalent, which the command could not prove within its time.

.. table:: Remaining survivors

   ====== ================================ ===============================================================
   Number Change                           Reason
   ====== ================================ ===============================================================
   0      jb2_match_lane.sv:319, lane 0's  Equivalent. The lane's clock is gated off while no search runs,
          best_valid not reset             and the first cycle of every search clears best_valid before
                                           any score arrives. The reduction reads it only after the search.
   95     jb2_match_lane.sv:326, window    Equivalent. A lane's last result is valid in the third of the
          condition stuck at 0 in the      four drain cycles that end a search, so no result is ever valid
          enable of lane 2's best_slot     in the window cycle of the next.
   101    jb2_coder.sv:974, ref_restart    Equivalent. It is a one-cycle pulse. While it is high the coder
          not reset                        is not idle, so its clock gate stays open and the first edge
                                           of any reset clears it.
   7      jb2_mbist_ctrl.sv:126, count     Each core-side march enters and drains in one cycle instead of
          inverted in the core-side BIST   two. Accesses then keep one cycle clear of a BIST_EN change
          sequencer                        instead of two, which the SRAM's simulation model does not
                                           check, and a test ends 2 to 4 cycles (at most 34 ns) sooner, far
                                           below the 2.5 us of one MBIST_STATUS read. Status is unchanged.
   22     jb2_clock_gate.sv:12, test       Scan only. Every functional run holds scan_en low. The scan
          enable stuck at 0 on lane 1's    shift simulation of the netlist (netlist_sims.rst) shifts every
          size table entry 29              chain through these gates.
   ====== ================================ ===============================================================

7.4 Results
-----------

The figures of the two runs are compared below.

.. table:: Before and after

   ============================== ================ ================
   Figure                         a63cc52          ee7e8c4
   ============================== ================ ================
   Mutants caught, whole draw     25 of 30 (83%)   27 of 30 (90%)
   Mutants caught, control logic  17 of 20 (85%)   18 of 20 (90%)
   Line coverage                  97.58%           97.71%
   Branch coverage                93.98%           94.27%
   Bench runs                     8                10
   RTL simulation, all runs       11.0 s           14.6 s
   Mutants check                  155 s            156 s
   ============================== ================ ================

Every run passes on the RTL. The dictionary run takes 0.7 s and the carry
run 1.6 s. Survivor 7 would need a memory fault or a BIST duration known to
a few cycles, and neither the specification nor the chip's pins give one,
so it is left open. The gate-level runs of the bench were not repeated for
this record.

8 Release 2.1
======


9.1 Run
-------

Release 2.1 leaves the RTL of release 2.0 unchanged. The function checks
were run with the testbench of commit 4aeaa7e as run fn-inq-fault::

   signoff run signoff/jb2_chip.toml --only lock,design,bench,coverage,mutants \
       --out build/s-mut -v -j 3

It passed every check that it ran:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 397 s
           pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL jb2_chip (not signed off): 5 passed; not run: gatesim, ...

The same command on the release 2.0 testbench (commit 548b376, run
fn-base) drew the same mutants and left survivor 109 with the five others
of section 3.

9.2 Survivor answered
---------------------

Survivor 109 holds in_range at 0 in u_inq's port B collar, so the march of
that port neither writes nor reads and reports a pass. Only a fault in the
SRAM shows it, and the testbench drives the pins alone. The queue SRAMs are
now simulated through tb/jb2_tb_queue_sram.sv, which the sign-off
configuration names as their model. It keeps the kit's array model and can
hold one read data bit of one port stuck at 0 or 1 (tb/README.rst,
section 5). The new bist_fault run holds bit 6 of u_inq's B_DOUT at 1, as
the netlist BIST simulation does for port 13, runs the queue group alone and
requires port 13's fail bit and no other. With mutant 109 it fails:

.. code-block:: text

   FAULT jb2_tb.dut.u_core.u_in_queue.u_sram.u_sram: B_DOUT[6] stuck at 1
   BENCH FAIL bist_fault: BIST of the queues with a fault in port 13: fail bits 0x0000, expected 0x2000, at 75967 ns

The run was seen to fail on bad inputs too. Before the model compared only
the end of its path, it planted nothing and the run failed in the same way,
and without the fault plusargs it fails because no queue port is named.
The collar's sticky fail (jb2_bist_collar.sv, lines 105 and 106) is now
reached, which adds two lines and one branch to the coverage.

Sign-off's flattened netlists name the macro
u_u_core.u_in_queue.u_sram.u_sram. The gate-level runs were not part of
this run. bist_fault was run by hand on the synthesized netlist of release
2.0, with sign-off's gate-level build command and the new model, and passed
from zeros, from ones and from a random start. The final netlist was not
run.

9.3 Results
-----------

The figures are compared below with those of release 2.0.

.. table:: Release 2.0 and release 2.1

   ============================== ======================= =======================
   Figure                         fn-6-lanes, fd72c58     fn-inq-fault, 4aeaa7e
   ============================== ======================= =======================
   Mutants caught, whole draw     27 of 30 (90%)          27 of 30 (90%)
   Mutants caught, control logic  17 of 20 (85%)          18 of 20 (90%)
   Line coverage                  97.666%, 2,218 of 2,271 97.754%, 2,220 of 2,271
   Branch coverage                94.078%, 969 of 1,030   94.175%, 970 of 1,030
   Bench runs                     10                      11
   RTL simulation, all runs       15.0 s                  16.6 s
   Mutants check                  474 s                   397 s
   ============================== ======================= =======================

Survivors 0, 7, 22, 95 and 101 remain, for the reasons of section 3. Mutant
91 is counted as hung in this run, not as caught by a failed check. The
dictionary run with it waits for its watchdog, about 18.5 s of CPU time,
and the command stopped it at its 16 s limit before it printed. In run
fn-base the limit was 19 s and the run failed at output word 209. Both
count as caught. The model plants faults in the two queue SRAMs alone, so
the banks and context memories still take faults only in the netlist BIST
simulation (netlist_sims.rst).
=======
9 Release 2.2
=============

Run fn-id-range took the mutants check on the RTL of release 2.2 (commit
db4c196), with the id_range run added to the testbench. It printed the
first line below, and its report gave the two items that follow:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 342 s
   all:     90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The survivors are those of section 3 (0, 7, 22, 95, 101 and 109), with the
same reasons. No mutant of the draw falls on the ID_RANGE logic, and the
bad inputs that the id_range run was seen to fail on are listed in
runs/bench.rst, section 5.3, with the coverage of the run. make
mutant-bank5 was run again on the same commit and gave the results of
section 4 (51 s), with every run passing unpatched and each of the four
patches caught by the same runs. Its runs do not include id_range.
