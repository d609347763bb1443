ci-5: CI with the hand-off targets
==================================

``env -i PATH=... HOME=<empty folder> FLOW_HOME=... .ci/run`` in a clean
clone of commit 6f3c6f7, which adds the hand-off targets and route-12's
records to the checkout of ci-4. No other run shared the machine.

::

   ci: 7 passed, 0 failed

It took 18 min 51 s, against 20 min 37 s for ci-4, which shared the machine
with route-11's own scripts.
