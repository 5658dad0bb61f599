Flow runs
=========

Each row is one run of the flow on the full design at 909 ps. Slack is setup
at SS (slow corner) with scan flops, clock gates, 5% derates and 27 ps of
uncertainty, on wires estimated from placement. Hold is not judged before the
clock tree is built. Overflow is the global placer's final overflow. Area is
the standard-cell area that the resizer reports, macros included, with the
core utilization.

======  =======  =====  ==========  ========  =========  =====  ========  ==========  =====================
Run     Lanes    Stage  WNS (ps)    TNS (ns)  Failing    Hold   Overflow  DRC         Area (um2), util.
======  =======  =====  ==========  ========  =========  =====  ========  ==========  =====================
r01     8        place  -172.5      -163.5    1,663      n/a    0.192     not routed  28,725, 55%
r02     6        place  -37.2       -2.97     165        n/a    0.194     not routed  25,313, 56%
r03     6        place  -31.2       -6.78     418        n/a    0.195     not routed  25,327, 56%
r04     6        cts    -5.0        -0.008    n/a        -0.5   n/a       not routed  n/a
r04     6        grt    -18.3       -0.041    n/a        +8.3   0         not routed  n/a
r05     6        place  -17.7       -0.051    n/a        n/a    0.194     not routed  25,327, 56%
r05     6        cts    -18.4       -0.037    n/a        -6.6   n/a       not routed  n/a
r05     6        grt    -39.4       -0.074    2          -2.1   0         not routed  n/a
r06     6        place  -6.8        -0.023    n/a        n/a    n/a       not routed  n/a
r06     6        cts    -18.6       n/a       n/a        -31.1  n/a       not routed  n/a
======  =======  =====  ==========  ========  =========  =====  ========  ==========  =====================

Records of the runs that decided something:

- :doc:`r01_trial_placement`
- :doc:`r02_placement`
- :doc:`r03_scan_chains`
- :doc:`r04_clock_tree`
- :doc:`r05_full_pass`
- :doc:`r06_port_registers`

``runs/signoff.csv`` is written by ``signoff run signoff/spt_tile.toml
--record``. It holds the main figures of the whole sign-off run on r05, which
later runs are compared with.
