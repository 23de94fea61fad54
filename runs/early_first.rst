Early sign-off of the placed design
===================================

``signoff run signoff/einbeck_lzp.toml --early`` was run on the DEF of global placement of the
full RTL (48,136 cells after synthesis, chains stitched), in both modes, with ideal clocks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 28 s
            note: only taps were judged, by the rows and by the 50445 of 50733 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 275 s
    PASS  constrained  19 of 19 items passed, 275 s
    PASS  sdc          23 of 23 items passed, 276 s
    figures: timed_endpoints=38031 exceptions=14 excepted_endpoints=1810 max_delays_ns=1.25
    SIGNOFF PARTIAL einbeck_lzp (not signed off): 5 passed

So the budgets from the mean clock arrival, the driver and load on every port, the derates
(10% on the macros), the bounds of 1,250 ps on the crossings and the resets with their hold
paths cut, and the case analysis of both modes are accepted, and every exception matches
paths. The run took about 5 minutes. Slack, clocks and the grid are judged only by a whole run
on a routed layout.
