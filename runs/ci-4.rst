ci-4: CI after the clock-tree changes of route-11
=================================================

``env -i PATH=... HOME=<empty folder> FLOW_HOME=... .ci/run`` in a clean
clone of commit 3004830, which carries the clock-tree hooks of route-11. CI
runs synthesis, placement and the early sign-off, so the hooks themselves are
not exercised there. Route-11's own power scripts shared the machine for the
first 10 minutes.

::

   ci: 7 passed, 0 failed

It took 20 min 37 s, against 20 min 10 s for ci-3.
