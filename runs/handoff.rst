==========================================
Run record: hand-off folder
==========================================

1 Run
=====

The hand-off folder was gathered from a copy of the build that repeated
signoff-6, made by ``make signoff`` in a fresh clone of commit 3d59ffb
(runs/signoff-6.rst). The build was copied into a scratch folder with its
file dates, and its content stamps were dated back, so that make rebuilt no
layout stage. ``make netlist-sims SIM_NETLIST=build/views/jb2_chip.v
THREADS=4`` ran the netlist simulations again with the rules of commit
b8cb945, and ``make handoff`` gathered the folder with those of commit
6dc5767.

2 Simulation netlist
====================

Two netlists for simulation leave the flow. The ECO stage writes
build/flow/jb2_chip.route.v, which make signoff simulated until now, and
make views writes build/views/jb2_chip.v from the final database, the one
that is also streamed to GDS and abstracted to LEF, SPEF and Liberty. The
views' netlist is the delivered one, and make signoff now simulates it, so
that the simulated and the delivered netlist are the same file. In this
build the two netlists are equal byte for byte, so the choice changes no
result today. It keeps them together once a later stage changes the final
database.

Each run on a netlist now writes the netlist's SHA-256 as the first line of
its log. The results on build/views/jb2_chip.v are listed below, with the
wall time of each target on four threads.

.. table:: Netlist simulations on build/views/jb2_chip.v

   ========== ============================================= ========== ========
   Target     Runs                                          Wall time  Result
   ========== ============================================= ========== ========
   scan-sim   14 chains, then the cut chain                 2.5 s      pass
   bist-sim   clean and 15 faults, then the blind collar    6.4 s      pass
   reset-x    RTL, netlist, then the unreset interrupt      1.5 s      pass
   ========== ============================================= ========== ========

The three targets in one call of make netlist-sims took 9.4 s. Below the
checksum line, every log equals the one that the release build's own run
on jb2_chip.route.v left, except for the netlist's name in the reset
check's PASS line::

   netlist sha256 aa00be27a017347254be607536ae6442a486f9b4e22d5d3f018a899069e6d10d build/views/jb2_chip.v
   PASS scan-sim: 14 chains, 1057 bits shifted in each direction around one capture
   PASS bist-sim: all ports pass clean, and 15 planted faults each set exactly their own fail bit, at 5 lanes
   PASS reset-x on jb2_chip.v: no control output unknown in 11.3 us after reset, 2268 changes judged

3 Hand-off check
================

make handoff first ran its check on three bad lists, and each was refused
with the check's own FAIL lines::

   handoff_missing_em fails the hand-off check as it must
   FAIL handoff: checks/em.log: build/checks-not-run/em.log is missing
   handoff_placed_netlist fails the hand-off check as it must
   FAIL handoff: sims/scan.log ran on build/views/jb2_chip.v (sha256 aa00be27a0173472), not on the delivered views/jb2_chip.v, build/flow/jb2_chip.place.v (sha256 cbc07783210af44a)
   handoff_seal_ring_gds fails the hand-off check as it must
   FAIL handoff: jb2_chip.gds: build/flow/sealring.gds differs from the build/flow/jb2_chip.gds that sign-off read (sha256 534d1c4ccd06c3e0)

The placed netlist case failed the same way for bist.log and
reset_x_netlist.log. The real list then passed, and the folder was
written::

   PASS handoff: 32 files, 360 MB, commit 6dc57671d887 (clean tree) in build/handoff

The activity window of the folder is the workload run (test=workload) from
162,586 ns to 166,509 ns, 3,923 ns long, as the bench figures
peak_start_ns and peak_end_ns give it. Sign-off's power check states the
same window.

The logs that the release build's own simulations left carry no checksum
line, because they were written before it existed. The check refused them
(``sims/scan.log ... does not record the checksum of the netlist it ran
on``), so a build made before commit b8cb945 needs make netlist-sims again
before make handoff.

The views are taken from the lists of tools/views.mk. A scratch edit of
that file, not committed, named one SPEF for each corner
(jb2_chip_CORNER.spef). The check then refused the three missing files,
and with three copies of the single SPEF put under those names the folder
held 34 files and 518 MB.

4 Not checked
=============

The check judges the presence, size and checksums of the files and the
listed result lines, and not the figures in them. The IR, electromigration
and trunk limits stay with sign-off and the project's own checks. No view
in the folder has been read by a receiving team's tools. The SPEF and
Liberty for each corner under their new names were tried only with copies
of the single SPEF. The commit in the manifest is the one checked out when
the folder was gathered (6dc5767). The build itself was made from commit
3d59ffb, and its sources are held by their checksums in
signoff/report.json.

5 Release 2.0
=============

After make signoff and make views in the clean checkout of commit f0ff0d0
(run signoff-10), make handoff ran the comparison of the timing models
with sign-off first. All 190 arcs of each model, the 14 recovery and
removal arcs of rst_n and jtag_trst_n among them, lie within 1 ps on the
safe side of sign-off at every corner, and the four bad cases of
tests/cases/views_*.py failed the comparison as they must. The hand-off
check then refused its three bad lists and passed the folder:

.. code-block:: text

   handoff_missing_em fails the hand-off check as it must
   handoff_placed_netlist fails the hand-off check as it must
   handoff_seal_ring_gds fails the hand-off check as it must
   PASS handoff: 34 files, 449 MB, commit f0ff0d025f81 (clean tree) in build/handoff

The netlist simulations in the folder (scan shift through all 14 chains,
BIST of all eleven SRAMs with a fault in each of the sixteen ports, and
the four-state reset check) ran on the hand-off netlist of that build. As
before, the check judges files, checksums and result lines, and no view
has been read by a receiving team's tools.
