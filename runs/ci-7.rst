ci-7: CI placement without timing repair
========================================

``env -i PATH=... HOME=<empty folder> FLOW_HOME=... .ci/run`` in a clean
clone of commit f1eaf32. No other run shared the machine::

   ci: 7 passed, 0 failed

It passed in 13 min 6 s, against 22 min 37 s for ci-6 on the same build
inputs.

Change
------

CI's layout part judges the floorplan, the pins, the macros, the scan
chains, the tap legality and the constraint coverage (``signoff run --early``
and ``make check-floorplan``); none of these depends on timing repair. Run
ci-6 spent 237 s of its 264 s floorplan in the floorplan's setup repair and
369 s in timing- and routability-driven global placement. ``make ci-layout``
now runs synthesis as ``make signoff`` does, since CI judges its area, and
places with ``REMOVE_ABC_BUFFERS=1`` (the floorplan removes the synthesis
buffers instead of repairing setup), ``GPL_TIMING_DRIVEN=0``,
``GPL_ROUTABILITY_DRIVEN=0`` and ``RSMP_PLACE_REPAIR=0`` as before. The
sign-off flow is unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - ci-6
     - ci-7
   * - synthesis (``1_2_yosys``, one thread)
     - 5:50
     - 5:46
   * - floorplan
     - 4:24
     - 0:27
   * - global placement
     - 6:09
     - 0:57
   * - resizing and detailed placement
     - 2:08
     - 2:09
   * - ``signoff run --early``
     - 2:11
     - 1:57
   * - whole run
     - 22:37
     - 13:06

The early run judged 112,013 placed cells against ci-6's 119,646, since the
synthesis buffers are removed rather than sized, with the same 60,110 timed
endpoints, 18 exceptions and 1,016 excepted endpoints. The floorplan check
passed on every item, with 58.3% of the core filled after placement (ci-6:
59.5%) and 53.8% at synthesis as before. The function checks
(``--only lock,design,bench,coverage,mutants``) ran beside it as in ci-6 and
ended within the layout part's time (mutants 392 s).

The same command in a clean clone of commit 6579a8b, which adds route-14's
record and changes documents only, passed again in 13 min 41 s with no
other run on the machine.
