First bench runs on the complete RTL
====================================

``signoff run signoff/asrc.toml --only design,bench`` on commit 6129752 passed
five of the twelve runs (workload, idle, phase31, registers, reference). The
seven failures came from three controller faults, each diagnosed against the
specification:

* The re-centring at a stream start used ``P`` from the increment held before
  the start-up division (rate_down at 320958 ns: read position 15.4756 where
  15.919 was due), so the loop error stayed near 0.44 frames and never locked.
* A frame whose window had just become invalid still played, with stale
  history (restart, tick 114: read pointer 78 with newest complete frame 77).
* ``rst_ain_n`` alone neither muted nor restarted the stream, so frames played
  windows that spanned the flush.

The specification was made explicit on each point, and the controller was
changed: the start frame waits for the division before forming ``P``, the
frame timer adds a check cycle so each frame's window is judged before the
frame runs, and losing the input period measurement ends the stream. After
that eleven runs passed; phase31 failed because its braking estimate counted
whole frames and fired only by chance, which was a bench fault. With that
fixed, commit 69049be passes all twelve runs in 24 s.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs passed
   * - 6129752
     - 5 of 12
   * - 68de774
     - 11 of 12
   * - 69049be
     - 12 of 12
