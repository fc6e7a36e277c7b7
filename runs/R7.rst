Run R7: release 1.2 at a7d1898, one make signoff
================================================

Release run R6 signed off the top only in a second sign-off at 1c8b00f,
after our fault script had failed in its own run. R7 is ``make signoff`` in
a fresh clone of a7d1898 (R6's flow with the fault script of 1c8b00f) with
an empty build folder and the locked files beside it, 8 threads, started
before release run R8: 12:45 to 15:35 (2 h 50 min of wall time). From 13:43
on, release run R8 ran beside it at 7 threads, and before that two to three
development runs of the top (3 to 4 threads).

Steps (``R7/steps.txt``)
------------------------

- slice build 3,849 s, top build 3,819 s.
- ``ibc_slice``: SIGNOFF PASS, 29 checks passed.
- ``ibc_top``: SIGNOFF PASS, 30 checks passed.
- Flat timing: setup and hold met; its clock-slew check failed with 67 spine
  pins over 60 ps at TT, as in R6.
- Own checks passed: four-state simulation, scan shift, collar proof,
  scan-input proof, BIST on both final netlists, hand-off views, test note,
  pin table. Failed: ``targets`` (top hold buffers 2,005 and the three
  spreads) and ``slice_budgets`` (``job_data`` into ``u_slice_nw``, -18.2 ps).

Repeatability
-------------

R7's final DEFs are byte for byte those of R6 at both levels, and its
sign-off figures are R6's (slice power 51.3176 mW, top 218.374 mW, top setup
+7.8 ps and hold +8.5 ps). Every R6 figure in the README and in
``runs/R6/`` is therefore also R7's. Release runs R5 and R6 had given
different tree-stage databases from the same inputs at the same thread
count; R5 ran beside an orphaned route of R4, R6 and R7 beside lighter
loads. Why the results differed then is not known.

Release 1.2 is signed off at both levels by this one ``make signoff``.
