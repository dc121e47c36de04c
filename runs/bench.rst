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

5 Release 2.2
=============

5.1 Run
-------

Release 2.2 adds IRQ_STATUS bit 3, ID_RANGE, which a decoded symbol ID at
or above SYMBOLS sets (interface, section 3). The RTL change is commit
2770143. The model decodes such IDs as the RTL does, the id_range case
holds nine decode pages built around them, and the eleventh run, id_range,
checks the bit and irq page by page (tb/README.rst). Sign-off's function
checks were run on commit db4c196 as run fn-id-range, ``signoff run
signoff/jb2_chip.toml --only lock,design,bench,coverage,mutants --out
build/s-func -j 4``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 342 s
   SIGNOFF PARTIAL jb2_chip (not signed off): 5 passed; not run: gatesim, ...

The eleven runs simulate for 15.2 s together by the simulator's wall-time
lines (id_range 1.6 s), against the 40 s that sign-off allows.

5.2 Cycle counts
----------------

The change adds a register beside the INSTANCE header and no cycle to any
path, and the cases of the ten earlier runs are unchanged. The figures are
given below against run fn-6-lanes.

.. table:: Throughput figures of release 2.2, core_clk cycles

   ============================ ======= ============= =============
   Figure                       Limit   2.0           2.2
                                        (fn-6-lanes)  (fn-id-range)
   ============================ ======= ============= =============
   bench_refine_cycles          3,400   3,178         3,178
   bench_exact_cycles           700     531           531
   bench_decode_refine_cycles   3,400   3,229         3,229
   bench_decode_exact_cycles    700     91            91
   ============================ ======= ============= =============

The power windows are also unchanged: peak 182,786 to 186,709 ns, exact
129,288 to 151,748 ns and the four BIST groups as in section 2.

5.3 Checks added
----------------

Each check of the id_range run was seen to fail on a bad input, run in the
simulator of tools/README.rst on a patched copy of the RTL. The patches
were scratch files and are not kept.

.. table:: Bad inputs of the id_range run

   =========================================== ==========================================
   Bad input                                   Result
   =========================================== ==========================================
   release 2.0's RTL (commit f0ff0d0)          49 failed checks: IRQ_ENABLE reads 0x0007,
                                               bit 3 never set, irq never rises. No
                                               output word differs
   report at every INSTANCE header             34 failed checks: bit 3 set after pages 4
                                               to 6, which hold no ID at or above SYMBOLS
   ``>`` in place of ``>=`` in the comparison  21 failed checks: ID 192 at 192 symbols and
                                               ID 0 at none do not report
   irq not masked by IRQ_ENABLE bit 3          2 failed checks: irq high while masked
   bit 3 not cleared by a write of 1           47 failed checks
   reference slot 0 for every ID at or above   205 failed checks, 122 output words differ.
   SYMBOLS (size lookup of jb2_reduce)         decode_refine passes with it
   =========================================== ==========================================

The first row shows that release 2.0 already decoded the case's pages to
the words that the model gives, so the outcome of interface section 3 holds
for both releases and only the report is new. The last row shows that only
the id_range case checks which slot such an ID reads.

5.4 Coverage and mutants
------------------------

Coverage and the mutants check are given below against run fn-6-lanes.

.. table:: Function figures of release 2.2

   ============================== ======================= =======================
   Figure                         2.0, fn-6-lanes         2.2, fn-id-range
   ============================== ======================= =======================
   Lines                          97.666%, 2,218 of 2,271 97.671%, 2,223 of 2,276
   Branches                       94.078%, 969 of 1,030   94.186%, 972 of 1,032
   Mutants caught, whole draw     27 of 30 (90%)          27 of 30 (90%)
   Mutants caught, control logic  17 of 20 (85%)          17 of 20 (85%)
   Bench runs                     10                      11
   RTL simulation, all runs       15.0 s                  15.2 s
   ============================== ======================= =======================

The survivors are the six of release 2.0 (runs/mutants.rst, section 3).
The only mutant of the draw on a changed line is number 12, bit 0 of
events_last stuck at 0 in the END_DONE edge detection of jb2_regs.sv line
199, which the command proved equivalent. No mutant falls on the ID_RANGE
logic itself, so the bad inputs of section 5.3 stand in for the draw there.
Every added line and branch is covered.

5.5 Not checked
---------------

The following were not run or are not judged by any run:

* The gate-level runs of the testbench (sign-off's gatesim check).
* The rule that a report in the same cycle as a write of 1 to bit 3 wins.
  It is read from the RTL, where the report is ORed in after the clear, as
  for the other bits, and no run aligns the two.
* irq against the first reporting INSTANCE header, which race at the pins.
  The run judges irq at every other header of the page.
* Counts of 129 to 191 symbols, and of 3 to 127 other than 5, whose
  out-of-range IDs read slots left by an earlier page. Page 8 of the case
  covers one such ID at 5 symbols.
* Slot contents after power-up, which the simulator's SRAM models leave
  unknown. Every slot that the case reads was written by an earlier page.
* The model's self-test decodes with the same view of the reference that
  its encoder used, so an error in that view passes the self-test. Only the
  id_range run compares it with the RTL.

5.6 Checks after the review
---------------------------

The review of the release 2.2 function (design review, section 6) led to
three further checks in the bench, with no change to the RTL or the cases.
The id_range run now holds page 1's reporting INSTANCE header at the port
and clears the bit while it waits, then runs all nine pages back to back
under random back-pressure and reads IRQ_STATUS after each END record has
left. Every other run ends with a read of IRQ_STATUS.ID_RANGE, which must
be clear. Sign-off's function checks were run on commit e6e1383 as run
fn-id-review, ``signoff run signoff/jb2_chip.toml --only
lock,design,bench,coverage,mutants --out build/s-rev -j 3``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 448 s
   SIGNOFF PARTIAL jb2_chip (not signed off): 5 passed; not run: gatesim, ...

The figures of the run are given below against run fn-id-range.

.. table:: Function figures after the review

   ============================== ======================= =======================
   Figure                         fn-id-range             fn-id-review
   ============================== ======================= =======================
   Lines                          97.671%, 2,223 of 2,276 97.759%, 2,225 of 2,276
   Branches                       94.186%, 972 of 1,032   94.283%, 973 of 1,032
   Mutants caught, whole draw     27 of 30                27 of 30
   Mutants caught, control logic  17 of 20                18 of 20
   RTL simulation, all runs       15.2 s                  21.2 s
   RTL simulation, id_range       1.6 s                   2.5 s
   ============================== ======================= =======================

The throughput figures and power windows are those of section 5.2. The
control draw gains mutant 109, which the bist_fault run has caught since
run fn-inq-fault, and the survivors are 0, 7, 22, 95 and 101. The
simulation times are the simulator's wall-time lines of this run, on a
machine shared with other work.

Each new check was seen to fail on a bad input, run in the simulator of
tools/README.rst on a patched copy of the RTL. The patches were scratch
files and are not kept.

.. table:: Bad inputs of the checks after the review

   =========================================== ==========================================
   Bad input                                   Result
   =========================================== ==========================================
   SYMBOLS cleared when the parser takes a     id_range fails in the back-to-back pages:
   PAGE header, not when the page starts       226 output words differ from page 2 on and
                                               the output stops in page 8. The pages run
                                               one at a time still pass
   ``>`` in place of ``>=`` in the comparison  id_range fails with the header held: irq
                                               low and IRQ_STATUS 0x0001 while it waits,
                                               beside the failures of section 5.3
   a report at every job start                 workload fails its closing read with
                                               IRQ_STATUS 0x0009
   =========================================== ==========================================

The following stay unchecked by any run: a SYMBOL record after the last
CODE record of a decode page, coded data cut short before its marker or
decoded out of step with its encoder, refined sizes that wrap, a datapath
reset in the cycles around a report, a clear while a reporting header
waits in the coder behind a full output queue, and encode pages of 0 and 1
symbols. Their outcomes are read from the RTL (interface, sections 3.3 to
3.5). The gate-level runs of the bench were not run for this record.

6 Release 3.1 timing runs
=========================

6.1 Runs
--------

Release 3.0's speed grade review left three timing relations without a
simulation: the JTAG host's release of jtag_trst_n, the comp_clk phase
against core_clk (design review, G10) and a context word written and read
one core period apart (G8). The testbench and three make targets now cover
them (tb/README.rst, section 7). The targets were run on commit 910c101
with the RTL of release 3.1 (commit d511f7e) as runs bench-phases-1,
bench-trst-1 and context-sim-1. Every run passed, and every bad input
failed as it must:

.. code-block:: text

   PASS decode_exact at 8.0 ns, comp_clk from 3.3 ns
   ...
   PASS mixed at 8.474 ns, comp_clk from 12.05 ns
   bad input tests/cases/phases_queue_never_full.sed fails as it must, in 8 of 16 runs
   PASS bist with jtag_trst_n released under TMS high
   bad input tests/cases/jtag_release_tms_low.sed fails as it must: BENCH FAIL bist: DR scan from Test-Logic-Reset after jtag_trst_n reads 0x00000000, at 984067 ns
   PASS context-sim: 20060 decisions at 8.000 ns, 11373 reads of the lane and 4174 of another lane of the word written one period before
   bad input context_write_late fails as it must: FAIL context-sim: 11323 failed checks

The results are summed up below.

.. table:: Timing runs of release 3.1

   ============== ================================= ====== =============================
   Run            Runs                              Result Bad input
   ============== ================================= ====== =============================
   bench-phases-1 decode_exact and mixed, 8 starts, 32 of  fails mixed at all 8 starts at
                  2 periods                         32     8.0 ns, decode_exact at none
   bench-trst-1   bist at 8.0 ns                    pass   fails at the DR scan
   context-sim-1  20,060 decisions at 8.0 ns        pass   11,323 failed checks
   ============== ================================= ====== =============================

6.2 JTAG host
-------------

The JTAG host released jtag_trst_n with TMS where its last scan had left
it, low in Run-Test/Idle. The interface requires TMS high while jtag_trst_n
rises (section 1), since the TAP leaves reset without a synchronizer. The
host now raises TMS as it asserts jtag_trst_n and holds it until its next
step. The TAP states that the old host gave were legal, because Run-Test/
Idle follows Test-Logic-Reset on TMS low, so no run had failed on it.

The bist run ends with the check. jtag_trst_n is released 10 ns after a
falling edge of jtag_tck with the TAP in Run-Test/Idle and MBIST_STATUS
selected, TMS stays high for two rising edges, and a DR scan follows with
no IR scan. With the old host the first edge after the release takes the
TAP to Run-Test/Idle, and by the TAP's state table the same TMS sequence
then reaches Pause-IR where it should reach Shift-DR. jtag_tdo stays low
outside the shift states, so the scan reads 0x00000000 in place of IDCODE. The check comes after the BIST
windows, which stay where they were (bist_group0_start_ns 18,317 ns).

6.3 comp_clk phase
------------------

``+comp_phase_ns`` sets the start of comp_clk's waveform, 3.3 ns when
absent, so every earlier run keeps its edges. At 8.0 ns the eight starts
place comp_clk's rising edges at offsets 0.25 ns apart after core_clk's
(tb/README.rst, section 7). decode_exact_cycles moves with the
start, as shown below, and stays far within the specification's limit of
700.

.. table:: decode_exact_cycles by start of comp_clk

   ============ ===== ===== ===== ===== ===== ===== ===== =====
   Period (ns)  3.3   4.55  5.8   7.05  8.3   9.55  10.8  12.05
   ============ ===== ===== ===== ===== ===== ===== ===== =====
   8.0          91    90    91    91    91    91    92    91
   8.474        91    92    91    92    91    91    91    91
   ============ ===== ===== ===== ===== ===== ===== ===== =====

As a probe outside the target, all twelve runs were also run at the eight
starts at 8.0 ns. 88 of the 96 runs passed, and the spi run failed at every
start on its check that the unused address 0x09 reads 0, which the REVISION
register of release 3.1 now answers with 1. No other check failed.
bench_refine_cycles stayed 3,178 and bench_exact_cycles 530 at every start,
and bench_decode_refine_cycles ranged from 3,227 to 3,229.

6.4 Context word one period apart
---------------------------------

jb2_context reads the next decision's word at the edge after the write
through port B, and takes the state from the SRAM's output register with
no bypass (specification, section 12.10). jb2_context_tb drives the unit
with the RTL's own SRAM wrapper, clock gates and BIST collars, and the
kit's functional models of the 512x32 two-port SRAM and the cells. Every
state read one period after a write of its word matched the write, in the
lane written and in the others. With the write-back through a register,
the write lands at the edge of the next read, and the read returns the
old state.

6.5 Sign-off's bench check
--------------------------

Sign-off's bench check was run on commit 910c101 as run bench-3.1-timing,
``signoff run signoff/jb2_chip.toml --only lock,design,bench --out
build/signoff-bench``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        17 of 18 items passed, 33 s
           fail run/test=spi: BENCH FAIL spi: unused address 0x09: register 0x09 reads 0x0001, expected 0x0000 under mask 0xffff

The spi run's failure is the REVISION register of release 3.1, which the
spi run does not yet expect. The cycle counts are those of release 3.0
(3,178, 530, 3,227 and 91). make bench-periods gave 22 of 24 runs passed,
with spi failing at both periods on the same check, so its bad input was
not reached.

6.6 Not checked
---------------

The following stay unchecked:

* Metastability. The runs are zero-delay, so a phase changes only the order
  of the two clocks' edges, and a synchronizer never resolves late. The kit's
  Liberty gives no resolution constant, so no MTBF figure is given.
* Edges of comp_clk and core_clk at the same instant. The eight starts
  leave at least 0.1 ns between them at 8.0 ns.
* The SRAM's own timing between a write through port B and a read of the
  same word through port A. The kit's functional model writes at once, and
  its Liberty gives no constraint between A_CLK and B_CLK, only a minimum
  pulse width of 0.4 ns on each. Setup, hold and pulse width are sign-off's
  timing checks.
* jtag_trst_n released at a rising edge of jtag_tck, which the run does
  not align. With TMS high the TAP stays in Test-Logic-Reset at any such
  edge.
* The phase sweep on the netlist, and the other ten runs in the target.

7 Release 3.1 END runs
======================

Release 3.1 ends coded data that has no marker at its END record and adds
REVISION at 0x09 (RTL commit d511f7e). The bench gains the end run and the
end_cut case, the spi run reads REVISION, and design.json runs decode_refine
and decode_exact as one run, decode, since sign-off takes at most twelve
runs (tb/README.rst, sections 2 and 8). Sign-off's function checks were run
as run fn-end, ``signoff run signoff/jb2_chip.toml --only
lock,design,bench,coverage,mutants --out build/signoff-ci``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 190 s
   SIGNOFF PARTIAL jb2_chip (not signed off): 5 passed; not run: gatesim, ...

The figures are given below against run fn-id-review of section 5.6.

.. table:: Function figures of release 3.1

   ============================== =============== ===============
   Figure                         fn-id-review    fn-end
   ============================== =============== ===============
   Lines                          97.759%         98.117%
   Branches                       94.283%         94.407%
   Mutants caught, whole draw     27 of 30        27 of 30
   Mutants caught, control logic  18 of 20        18 of 20
   RTL simulation, all runs       21.2 s          26.3 s
   ============================== =============== ===============

The throughput figures of run fn-end are 3,178, 530, 3,227 and 91 cycles
(refine, exact, decode_refine, decode_exact), the same as release 3.0's in
runs/signoff.csv and within the limits of 3,400 and 700.

The new runs are listed below with their outcome in run fn-end, except
end_sweep, which was run alone in the simulator that sign-off uses.

.. table:: Runs of release 3.1

   ========================= ============================================ =========
   Run or part               Check                                        Outcome
   ========================= ============================================ =========
   end, pages 0 to 8         four cuts and their whole pages, word for    pass
                             word, END_DONE after each
   end, first CODE word      5 INSTANCE records and END count 5           pass
   end, lone END after       page 7 word for word after rst_n, the        pass
   each reset                datapath reset and both
   spi                       REVISION reads 1, also after a write         pass
   end_sweep, first try      207 trials, 20 before the END word moved,    fail
                             187 between, 0 after the END record left
   end_sweep, datapath reset 198 trials, 4 before, 190 between, 4 after   pass
                             END_DONE (section 7.1)
   end_sweep, rst_n          198 trials, 4 before, 191 between, 3 after   pass
                             END_DONE (section 7.1)
   ========================= ============================================ =========

The first end_sweep run failed because its last trial came too early, and
make mutant-end failed because mutant_end_stuffed survived every run. Both
were then reworked as sections 7.1 and 7.2 give.

The lone END after a reset closes no page and the model raises StreamError
on it. The RTL writes a CODE record of 0xFF 0x7F 0xFF 0xAC and an encode END
record with count 0, which the bench prints and does not judge. The model
also raises StreamError on every cut before the first instance, so that cut
is judged only by its record counts. The gate-level runs of the bench were
not run.

7.1 Reset sweep around END
--------------------------

The first end_sweep run aimed the datapath reset at a cycle by starting the
CTRL write 150 ns plus the frame's length before it. The reset starts
sooner after the write than that, so every trial reset 13 cycles earlier
than aimed, and none came after the END record left. The run now takes the
reset's cycle from the pins (comp_ready falling) and the END word's move
and END_DONE from the source's accept and irq, places the window from a
trial without a reset and one with, and fails unless the trials' reset
cycles are one apart and reach past both events (tb/README.rst, section 8).
It also sweeps rst_n. The run stays out of design.json and is run by make
bench-end-resets, which gave, at 8.0 ns in about 20 s:

.. code-block:: text

   PASS end_sweep with datapath: 198 trials with the datapath reset in cycles -1 to 196, 4 before the END word moved, 190 between, 4 after END_DONE, 0 steps not one cycle apart
   PASS end_sweep with rst_n: 198 trials with rst_n in cycles -1 to 196, 4 before the END word moved, 191 between, 3 after END_DONE, 0 steps not one cycle apart
   bad input tests/cases/end_resets_data_end_kept.sed fails as it must: BENCH FAIL output: word 556 is 0x67cf, expected 0x61cb
   bad input tests/cases/end_resets_window_short.sed fails as it must: BENCH FAIL end_sweep: END sweep: the window of the datapath reset, cycles -1 to 190, does not reach past the END word's move in cycle 2 and END_DONE in cycle 193 (4 before, 188 between, 0 after, 0 gaps), at 8575768 ns

In the trial without a reset the END word moves 2 cycles and END_DONE is
seen 193 cycles after the release, and the datapath reset aimed at cycle 2
starts in cycle -11. The two sweeps compare with the first try as follows.

.. table:: Reset sweeps around END

   ============================ ============== ============== ==============
   Figure                       First try      Datapath reset rst_n
   ============================ ============== ============== ==============
   Trials                       207            198            198
   Reset cycles, from release   not measured   -1 to 196      -1 to 196
   Before the END word moved    20             4              4
   Between                      187            190            191
   After the END record left    0              4              3
   or END_DONE
   Outcome                      fail           pass           pass
   ============================ ============== ============== ==============

Every trial was followed by page 7 word for word with END_DONE set. The
bad input that keeps data_end through the datapath reset fails in a page
after a reset, which shows that some trials reset while data_end was set.
The sweep was run on the RTL only, at 8.0 ns only, and with one phase of
comp_clk and the SPI frame against core_clk. rst_n and the datapath reset
were not swept together, and jtag_trst_n was not swept.

7.2 END mutants
---------------

mutant_end_stuffed changes ``~ones`` to ``~marker`` in the stuffed term of
jb2_mq. It can differ only with data_end high, 0xFF as the last byte taken
and a byte of 0x8F or less held. The coding unit sets data_end only with no
byte held and no byte follows END, so the chip never has that state and no
testbench run can catch the case. jb2_mq_tb (tb/README.rst, section 8)
checks the decoder's data_end input on the unit alone, with that state
among its trials, and make mutant-end now runs it on each copy beside the
end, spi, decode and mixed runs. On the RTL it printed:

.. code-block:: text

   mq-unit: 180 trials, 49751 decisions, 27000 of them after data_end
   mq-unit: data_end rose with no byte held in 55 trials, with a byte held in 125, 63 of them a stuffed byte after 0xFF and 9 a marker
   PASS mq-unit: 49751 decisions match the reference, 27000 after data_end, and no byte was taken after data_end

On mutant_end_stuffed its first failures were these lines, and it ended
with ``FAIL mq-unit: 3673 failed checks``.

.. code-block:: text

   ERROR: tests/netlist/jb2_mq_tb.sv:112: trial 1: decision 197: new state 0x57, expected 0x54
   ERROR: tests/netlist/jb2_mq_tb.sv:112: trial 1: decision 197: bit 1, expected 0 after data_end

make mutant-end then caught every case, in 1 min 35 s. The first try had
caught nine cases and failed on mutant_end_stuffed. The runs that fail on
each case are listed below.

.. table:: Verdicts of make mutant-end

   ============================ ========================= =========
   Case                         Testbench runs that fail  jb2_mq_tb
   ============================ ========================= =========
   unpatched                    none                      pass
   mutant_end_clear             end                       pass
   mutant_end_empty_held        end                       fail
   mutant_end_empty_phase       end, spi, mixed           fail
   mutant_end_kind              end                       pass
   mutant_end_refill            end                       fail
   mutant_end_revision_address  spi                       pass
   mutant_end_revision_value    spi                       pass
   mutant_end_set               end                       pass
   mutant_end_stuffed           none                      fail
   mutant_end_take              end                       fail
   ============================ ========================= =========

The cases outside jb2_mq (clear, kind, set and the REVISION cases) leave
the unit's file as it is, so jb2_mq_tb passes on them by construction.
jb2_mq_tb runs on the RTL alone, not on a netlist, and its reference
decoder is the testbench's own, not the model's. Sign-off's bench check,
``signoff run signoff/jb2_chip.toml --only lock,design,bench``, passed on
commit 4b7f34b with 18 of 18 items in 38 s, and its cycle counts are
unchanged (3,178, 530, 3,227 and 91).

7.3 Decoded values past a cut and the END cases
-----------------------------------------------

In run fn-end the model raised StreamError on values that the decoder forms
from the 1 bits past a cut (an RI of 8, a refined size outside 1 to 32, OOB
in a refinement delta, an IADS after SBNUMINSTANCES instances), so 178 cuts
were passed over and the cut before the first instance was judged by its
record counts alone. The model also raised StreamError on a lone END after
a reset, whose words were printed and not judged.

The model now decodes these values as the coder does (model/README.rst,
section 1), and a lone END after a reset gives the coder's CODE record of
0xFF 0x7F 0xFF 0xAC and an encode END record of count 0. The end_cut case
was written again by model/gen_cases.py with 20 pages and the lone END, and
the end run judges every page word for word, the five cuts among them, and
the timing trials of tb/README.rst, section 8. The other cases came out of
the generator unchanged. Sign-off's function checks were run as run
fn-end-model, ``signoff run signoff/jb2_chip.toml --only
lock,design,bench,coverage,mutants --out build/signoff-ci``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 182 s
   SIGNOFF PARTIAL jb2_chip (not signed off): 5 passed; not run: gatesim, ...

The figures are given below against run fn-end.

.. table:: Function figures before and after the model change

   ============================== =============== ===============
   Figure                         fn-end          fn-end-model
   ============================== =============== ===============
   Lines                          98.117%         98.205%
   Branches                       94.407%         94.503%
   Mutants caught, whole draw     27 of 30        27 of 30
   Mutants caught, control logic  18 of 20        18 of 20
   RTL simulation, all runs       26.3 s          25.3 s
   end run, wall time             not recorded    3.5 s
   Cuts judged word for word      4 of 5          5 of 5
   ============================== =============== ===============

The cycle counts stay 3,178, 530, 3,227 and 91. The run that gave these
figures printed the offsets of the timing trials from -1 to 0 because of how
sign-off's simulator orders negative keys. The testbench was then changed to
keep the lowest and highest offsets as it runs, and ``signoff run
signoff/jb2_chip.toml --only lock,design,bench --out build/signoff-bench``
passed with it (bench 18 of 18, 26.1 s of simulation), printing the lines
below.

.. code-block:: text

   END timing: region ends 1753 core cycles after the last data word, END record 22 cycles after a late END word
   END timing: 14 trials with END before the region's end, 10 at or after it, offsets -5 to 2 core cycles, 8 of them met
   lone END after rst_n: 5 output words checked

The internal cycles of the timing trials were read once by a probe, a
module outside the repository that printed mq_decode_stop, end_waiting,
byte_empty and data_end, with the end run in the simulator of
tools/README.rst at 8.0 and 8.474 ns and a fixed span of gaps. At 8.0 ns the
set of data_end met its clear in three of four starts, at pin offsets of -2
and -1, and data_end was set 1 cycle before the stop at the fourth. With one
word of 0xFF7F the decoder waited for bytes in every trial, so END decided
the region's end, and with three or four it still held a byte when it
stopped, so data_end could not be set. Two words were therefore taken. A
bad input that narrows the sweep to its centre gap failed the run with
``END timing: no trial with the END word -2 core cycles from the region's
end``.

make mutant-end caught nine of its ten cases with the new end run, each by
the end run or, for REVISION, by spi. mutant_end_stuffed still survives
every run, so the target fails as before (section 7).

Two points stay open. The decoder keeps RDW, RDH, RDX and RDY in 18 bits
and forms GRREFERENCEDX and DY from them in 18 bits, so a stream with a
value of magnitude 2^17 or more, which T.88 allows, can read a reference
window that the specification's "any RDX and RDY" does not give. The model
follows the decoder, and no case holds such a value. The model raises
StreamError on an END after a closed page and before the next PAGE, where
the coder writes an END record from the last page's state, and no run sends
one. The gate-level runs of the bench were not run.


8 Release 3.2 lockstep with release 3.1
=======================================

8.1 Check
---------

Release 3.2 changes the RTL only where the lanes read their banks
(specification, section 16.3), and every output pin must stay as in release
3.1 in every cycle. The testbench compares output words and cycle counts
with the model's, so ``make lockstep`` also compares the two RTLs pin by
pin. It takes release 3.1's RTL from git at commit 1af7823, each file of
that commit's design.json, and renames the project's modules and package
with the prefix ``r31_``. The kit's cells and SRAM models keep their
names, so both chips use the same models. A renamed copy that still names a
module of the RTL under test stops the target, since release 3.1's chip
would then take that module from release 3.2. That guard was seen to fail once, by
hand, on a copy in which jb2_core named jb2_search again.

tests/netlist/jb2_lockstep.sv is bound into jb2_chip. It drives
r31_jb2_chip from the chip's input pins and compares the output ports of
both chips (comp_ready, code_clk, code_data, code_valid, spi_miso, irq and
jtag_tdo) at both edges of core_clk, comp_clk, spi_sclk and jtag_tck. Both
chips are sampled in the step before each edge. The first difference is
reported by ``$error`` with the time, the edge, the port and both values.
The queue SRAM model of the testbench plants the bist_fault run's fault in
both chips, because it matches only the end of the instance path. The
checker also counts the bank reads that the lanes under test leave out, so
each run shows whether it exercised the change.

Every run of design.json's bench is run at 8.0 ns in the simulator of
tools/README.rst. A run passes with exit status 0, a BENCH PASS line, no
BENCH FAIL line and a LOCKSTEP PASS line. The bad input
tests/cases/lockstep_skip_first_pair.sed stops lane 5 from reading any pair
once the search has a bound, so its later symbols score as exact matches.
The checker must report a difference on it in at least one run.

8.2 Results
-----------

The check was run on commit d1e0737 as run lockstep-1 (``make ci-lockstep``),
which took 125 s for the twelve runs and the bad input together. Every run
passed with no difference. The first lines of its output were these:

.. code-block:: text

   release 3.1 at 1af7823: 30 files, modules renamed r31_*
   PASS workload: 54831 core_clk, 43864 comp_clk, 80 spi_sclk and 4386 jtag_tck cycles, no difference, 13016 bank reads skipped

The cycles compared in each run are given below. Each cycle is compared at
its rising and its falling edge.

.. table:: Runs of lockstep-1

   ============ ======== ======== ======== ======== ========== ==========
   Run          core_clk comp_clk spi_sclk jtag_tck Bank reads Verdict
                cycles   cycles   cycles   cycles   skipped
   ============ ======== ======== ======== ======== ========== ==========
   workload     54,831   43,864   80       4,386    13,016     pass
   exact        22,511   18,008   80       1,801    3,492      pass
   decode       70,636   56,508   128      5,651    0          pass
   mixed        287,135  229,707  80       22,971   8,020      pass
   resets       244,636  195,708  7,020    19,571   0          pass
   spi          26,950   21,559   3,075    2,156    0          pass
   bist         123,458  98,766   328      9,876    0          pass
   bist_fault   9,658    7,726    32       772      0          pass
   dictionary   72,533   58,026   80       5,803    35,414     pass
   carry        136,117  108,893  80       10,889   262        pass
   id_range     142,615  114,092  2,600    11,409   0          pass
   end          201,378  161,102  4,632    16,110   0          pass
   ============ ======== ======== ======== ======== ========== ==========

The bad input was caught in five runs, and the testbench failed in the same
five. The first difference of each is given below.

.. table:: First differences on lockstep_skip_first_pair.sed

   ============ ============== ======== ========== ================ ===========
   Run          Time (ns)      Edge     Port       Under test       Release 3.1
   ============ ============== ======== ========== ================ ===========
   workload     128,988.7      core_clk comp_ready 1                0
   exact        176,320.7      core_clk code_data  0x4011           0x0000
   mixed        807,328.7      core_clk code_data  0x0000           0x337B
   dictionary   262,600.7      core_clk comp_ready 1                0
   carry        21,600.7       core_clk code_data  0x4020           0x0000
   ============ ============== ======== ========== ================ ===========

Sign-off's bench check was run on the same commit as run bench-3.2-rtl,
``signoff run signoff/jb2_chip.toml --only lock,design,bench --out
build/signoff-bench``, and kept the cycle counts of release 3.1 (3,178,
530, 3,227 and 91):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 61 s

8.3 Skip start
--------------

A lane's own partial score reaches its sum_over flag four cycles after the
pair is read, so at the fifth pair the flag holds the current symbol's
first pair, and before it the flag can still hold the symbol before. Three
probes outside the target moved the first pair that can be skipped, on
copies of the RTL with the same runs. A skip from the first, third or
fourth pair each gave a difference in mixed alone, first at 909,028.7 ns on
code_data (0x2153 against 0x4011), and the testbench failed mixed on each
of them too. The other eleven runs passed with no difference. The fifth pair of release 3.2 is therefore the earliest that
gives release 3.1's output on these runs, with no cycle to spare, and only
mixed holds a case that shows a skip one pair too early.

8.4 Not checked
---------------

The following stay unchecked:

* Stimuli outside the twelve runs. The lockstep is a simulation of the
  testbench's cases at 8.0 ns with comp_clk from 3.3 ns, not a proof, and
  the end_sweep run, the other core period and the other comp_clk phases
  were not run with the checker.
* A pulse on an output that starts and ends between two sampled edges. With
  core_clk running, successive edges are at most 4 ns apart.
* Unknown levels. An X in the same bit of both chips compares as equal.
* The netlist. The checker runs on the RTL only, and not in sign-off's
  simulator.
* Internal state. A lane's own best score can differ from release 3.1's by
  design (specification, section 16.3), and only the pins are compared.
