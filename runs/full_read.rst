==========================================
Run record: full-read power windows
==========================================

1 Run
=====

From release 3.2 the lane banks' power depends on the data, because a lane
leaves a symbol unread once its partial score is above the search's bound
(specification, section 16.3). The workload's peak window, in which the
lanes skip about 40% of the pairs, was the only refinement load that
sign-off measured (91.68 mW, run signoff-15). A stream in which no pair is
skipped, which section 16.3 takes to draw release 3.1's power, had not been
measured. The workload run now ends with a full_read phase that sends such
a stream (tb/README.rst, section 3, and model/README.rst, section 3).

Run full-read-1 is the testbench of commit 06fbc76, and full-read-power
the power checks on release 3.2's layout, which release 3.2.1 keeps. These
are the commands that were run:

* ``signoff run signoff/jb2_chip.toml --only design,bench``: design and
  bench passed, with all 12 runs passing. On the loaded machine the
  workload run took 2.63 s of CPU against 1.72 s for release 3.2's bench,
  and the 12 runs 32.9 s against 29.2 s, under the 40 s that sign-off
  allows.
* ``signoff run signoff/jb2_chip.toml --only power -j 4``, once with the
  configuration's own window and once for each full-read window, set with
  ``-D power_from`` and ``-D power_to``. They ran on a copy of the
  synthesis and layout folders of run signoff-15's build. The peak and
  full_read windows were run at commit eee38aa, whose testbench prints
  the same windows, and the full_read_peak window at 06fbc76.
* signoff/sram_power.py on each of the three runs, for the SRAM clock
  energy of specification section 16.5.

The share of cycles in which each bank is read was counted by a probe bound
into jb2_match_lane in a simulation of the workload run outside the
testbench, since the testbench may not reach into dut. The probe counted
cycles with the bank enable high, scan reads, skipped pairs and reference
reads, and it is not part of the repository.

2 Results
=========

The testbench figures of the workload run are listed below.

.. table:: Figures of the workload run, full-read-1

   ======================= ======= ==========================================
   FIGURE                  Value   Meaning
   ======================= ======= ==========================================
   refine_cycles           3,178   unchanged
   peak window             179,528 unchanged, 463 cycles
                           to
                           183,232
   full_read_cycles        3,178   limit 3,400
   full_read window        588,388 five whole component intervals, 15,885
                           to      cycles
                           715,468
   full_read_peak window   614,578 the search burst, 463 cycles
                           to
                           618,282
   ======================= ======= ==========================================

Over the whole full_read phase every lane asked for 6,144 pairs (12
components of 32 symbols of 16 pairs) and skipped none. In the workload's
own part each lane skipped 2,154 to 2,178 pairs. The windows and their
power are listed below. Sign-off's figure includes the configuration's
SRAM clock energy (power.macro_mw, 28.15 mW in every window). The figure
with each SRAM copy's own gap is the timer's instance total plus the gap
that signoff/sram_power.py gives for that window.

.. table:: Power by window, full-read-power, typical corner, 8.0 ns

   ============== ========= ======= ====== ========= ========== ===========
   Window         Bank read Skipped Timer  Own gap   Sign-off's With own
                  cycles    pairs   (mW)   (mW)      figure     gap (mW)
                                                     (mW)
   ============== ========= ======= ====== ========= ========== ===========
   peak           59.6 to   179 to  63.53  23.00     91.68      86.53
                  60.7%     183
   full_read      16.1 to   0       34.70  11.19     62.85      45.89
                  16.2%
   full_read_peak 99.4 to   0       101.88 3.61      130.03     105.49
                  100%
   ============== ========= ======= ====== ========= ========== ===========

The peak window gave 91.68 mW, as in run signoff-15, so the copied layout
is release 3.2's. The bank read cycles of the full_read window are 2,560
scan reads in 15,885 cycles, with 16 reference reads in five of the six
banks. In the full_read_peak window each bank makes 460 scan reads in 463
cycles.

3 Findings
==========

The full_read window spreads each search over the whole component
interval. A lane reads its 32 symbols in 512 of the 3,178 cycles and is
idle while the coder codes the rest, so the window draws less than the
peak window (62.85 against 91.68 mW), though no pair is skipped. Taken as
the sign-off window it would lower the sign-off power.

The search burst of the same stream is the highest load that the read rule
allows. It draws 105.49 mW with each SRAM's own gap, above the target of
100 mW (specification, section 16.4) and under the limit of 110 mW. With
the configuration's fixed SRAM clock energy sign-off gives 130.03 mW,
since power.macro_mw was sized for banks that read in about 60% of the
cycles and counts 3.35 mW a bank where the gap is at most 0.11 mW.

On the full_read window the context memories' gap is 2.837 mW, above the
configuration's 2.55 mW for RM_IHPSG13_2P_512x32_c2_bm_bist, so
signoff/sram_power.py fails that window. It passes the other two.

4 Not checked
=============

At this run the testbench's bank-read check was a stand-in that counted
no read, so only the probe above and the generator's replay of the rule
showed that no pair was skipped. Release 3.2.1's check (tb/README.rst,
section 9) now fails the phase on any skipped pair and prints 6,144 pairs
read and none skipped in each lane (runs/signoff-16.rst). The cycle limit and the window were seen to fail on bad inputs in
scratch runs: a limit of 3,100 cycles failed with "full_read_cycles is
3178 cycles, above the specification's 3100", and a full_read case of three
components failed with "the input queue never filled" and "only 0
component intervals after the queue filled". Static IR drop and
electromigration were not run at the full_read_peak power. Gate-level
simulation, coverage and mutants were not run with the longer workload
run. The sign-off configuration still takes the peak window.
