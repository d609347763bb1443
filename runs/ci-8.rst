ci-8: CI on commit 5e0455a
================================

``env -i PATH=... HOME=<empty folder> FLOW_HOME=... .ci/run`` in a clean
clone of commit 5e0455a, with no other run on the machine::

   ci: 7 passed, 0 failed

It passed in 12 min 21 s (ci-7: 13 min 6 s on f1eaf32). The commits since
ci-7 add the ECO's targets and configuration, which CI does not run, so its
checks are those of ci-7. The ECO is checked only by ``make signoff``.

ci-9: the same on commit e7e4197
--------------------------------

After the Makefile gained the picture target and the fix of ``make signoff``'s
own-script folders, CI ran again the same way on a clean clone of commit
e7e4197 and passed (``ci: 7 passed, 0 failed``) in 13 min 8 s.

ci-10: the same on the release 1.1 commit d03759f
-------------------------------------------------

After run route-16, CI ran the same way on a clean clone of commit d03759f,
the release 1.1 commit, with no other run on the machine, and passed
(``ci: 7 passed, 0 failed``) in 16 min 40 s. The commit adds only a run
record to e7e4197, so its checks are those of ci-9; the time was not broken
down by step, and the difference from ci-9's 13 min 8 s was not traced.

ci-11: the same on commit 57a7a55
---------------------------------

CI ran the same way on a clean clone of commit 57a7a55, which adds only run
records and README wording to d03759f, and passed (``ci: 7 passed,
0 failed``) in 16 min 2 s.

ci-12: the same on commit c6d8a39
---------------------------------

CI ran the same way on a clean clone of commit c6d8a39, which adds release
1.2's swap, its configuration and targets that CI does not run, with no other
run on the machine, and passed (``ci: 7 passed, 0 failed``) in 18 min 41 s.
Of that, synthesis took 8 min 2 s, floorplan and placement 6 min 43 s and the
early sign-off run 2 min 51 s, while the function checks ran beside
synthesis (the mutant check 466 s). The checks are those of ci-11, and every
step took 10 to 30% longer than there (synthesis 8 min 2 s against 7 min 5 s,
global placement 88 s against 71 s, the early run 171 s against 144 s, the
mutant check 466 s against 439 s), so the machine ran slower as a whole; why
was not traced. The margin to the 20 minutes aimed at is now 1 min 19 s.

ci-13: the same on commit f40ab1d
---------------------------------

After ``make signoff`` gained ``make leak-signoff``, CI ran the same way on a
clean clone of commit f40ab1d, with no other run on the machine, and passed
(``ci: 7 passed, 0 failed``) in 17 min 47 s (synthesis 7 min 38 s, global
placement 86 s, the early run 171 s, the mutant check 436 s).

ci-14: the same on commit 19383c4
---------------------------------

After run route-17, CI ran the same way on a clean clone of commit 19383c4,
which adds the ratio-code proof of run ratio-2 and a Makefile comment to the
release 1.2 commit, with no other run on the machine, and passed (``ci: 7
passed, 0 failed``) in 11 min 7 s (synthesis 4 min 30 s, global placement
52 s, the early run 104 s, the mutant check 326 s). The checks are those of
ci-13, and every step took 25 to 45% less time than there, so the machine's
speed, not the project, moved the times of ci-12 and ci-13. Why the machine
ran slower in those runs was not traced.

ci-15: the same on commit 4c5afb5
---------------------------------

CI ran the same way on a clean clone of commit 4c5afb5, which adds only run
records and README wording to 19383c4, with no other run on the machine, and
passed (``ci: 7 passed, 0 failed``) in 10 min 50 s.
