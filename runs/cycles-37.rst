==========================================
Run record: cycle counts at large values
==========================================

1 Run
=====

The throughput figures of the bench come from streams whose integer values
are small. An integer of 4,436 or more in magnitude takes 38 decisions in
place of at most 18, and in decode every integer of an instance can be that
large. Run cycles-37 measures the refinement and exact figures of streams
built for the largest decision counts, to give the bounds of specification
section 4.

Each case was run by the testbench's decode_refine run, with the simulator
line, SRAM models and seed of make bench-periods (tools/simulation.mk) on
two threads, and with these arguments:

.. code-block:: text

   --top jb2_tb +test=decode_refine +period_ns=P +comp_phase_ns=Q
   P: 8.0, 8.474
   Q: 0.5, 1.7, 3.3, 4.9, 6.1, 7.3, 8.8, 9.6

The runs used a scratch copy of commit 9318656, in which the files
tests/cases/decode_refine.cfg.hex, .in.hex and .out.hex were replaced by
each case in turn. The run takes encode or decode from the case's
configuration. The unchanged case gave 3,227 cycles at 8.0 ns, as in
release 3.2.1. The cases were written with the model's own procedures
(model/jb2_model.py), and their expected output is the model's. They are
not kept in the repository.

2 Cases
=======

Every case has 14 instances of 32x32, SBSTRIPS 8 and 192 symbols, so
symbol IDs take 8 decisions. Each instance starts a strip of its own with
CURT 7, and the strip and first-S deltas change sign from one instance to
the next. The encode cases load symbols of 1 to 12 columns and 30 to 32
rows with THRESHOLD 2,047 (refined) or copies of 32x32 symbols (exact).
The decode cases load symbols of 1x1 (refined) or 32x32 (exact).

.. table:: Cases

   ============= ====== ==================================================
   Case          Stream Values of each instance
   ============= ====== ==================================================
   enc_far       encode strip and first-S deltas 7,000, RDW 20 to 31
   enc_one_far   encode strip delta 7,000, first-S delta 4,000
   enc_exact_far encode exact matches, both deltas 7,000
   dec_4435      decode both deltas 4,435, RI 1, RDW and RDH 31, RDX and
                        RDY 4,435
   dec_339       decode as dec_4435 with RDX and RDY 339
   dec_83        decode as dec_4435 with RDX and RDY 83
   dec_formed    decode both deltas 4,436, RDX and RDY 4,436, the rest as
                        dec_4435
   dec_any       decode as dec_formed with CURT coded as 4,439, RI 4,436
                        and RDW and RDH 4,447
   dec_exact     decode unrefined, both deltas 4,436, CURT coded as 4,439
   ============= ====== ==================================================

3 Results
=========

The table gives the decisions of one instance beside its 1,024 pixels,
counted from the model's decision trace, and the figures of the 16 runs of
each case. The counted cycles are three a decision. Each case's output
matched the model word for word in every run. The bench failed each run
whose figure is above 3,400 on its own limit check, and on no other.

.. table:: Decisions and cycles of one instance

   ============= ========= ======= ============ =================
   Case          Integer   Pixels  Counted      Measured, cycles
                 and ID                         (16 runs)
   ============= ========= ======= ============ =================
   enc_far       121       1,024   3,435        3,435 to 3,436
   enc_one_far   101       1,024   3,375        3,375
   enc_exact_far 99        0       297          530 to 531
   dec_4435      115       1,024   3,417        3,428 to 3,430
   dec_339       105       1,024   3,387        3,399 to 3,400
   dec_83        99        1,024   3,369        3,381 to 3,383
   dec_formed    195       1,024   3,657        3,669 to 3,670
   dec_any       316       1,024   4,020        4,033 to 4,034
   dec_exact     130       0       390          392
   ============= ========= ======= ============ =================

The integer decisions of enc_far are the closing IADS OOB (4), IADT and
IAFS (38 each), IAIT (7), IAID (8), IARI (4), IARDW (10) and IARDH, IARDX
and IARDY (4 each). RI is coded by the integer procedure, so it takes 4
decisions and not 1. In decode the same list has IADT and IAFS at 18, IARDW
and IARDH at 10 and IARDX and IARDY at 18 in dec_4435, and every integer at
38 in dec_any.

Encode takes exactly three cycles a decision. A refined decoded instance
takes 12 or 13 cycles beyond that, and an unrefined one 2. The exact encode
figure is set by the search, 32 symbols of 16 cycles a lane, as in the
bench. Within the decode bounds of section 4 (dec_339) the figure reaches
the limit of 3,400 and leaves no cycle to spare.

4 Not checked
=============

* Four and five lanes. At four lanes symbol IDs take 7 decisions, so each
  figure would be about three cycles lower, and five lanes keep 8.
* Any netlist. The runs are on the RTL alone.
* Streams other than these nine. The decode overhead of 12 or 13 cycles was
  seen in these cases and clock phases only.
