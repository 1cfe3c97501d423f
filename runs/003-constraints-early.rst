003 Constraints against the early sign-off check
================================================

The placed DEF of depth 8 was run through the early sign-off check with a
trial configuration that names ``constraints/func.sdc`` for ``func`` and
``constraints/shift.sdc`` for ``shift``. The first run failed three items::

   fail uncertainty/func: core_clk setup: 0.026667 ns (above 0 and at least 0.0267)
   fail paths: 1 of 15 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:157
   fail input_delay/func: scan_in[0], scan_in[10], ... no [[timing.port]] gives input_ns

The setup uncertainty had been computed as 3% of the period, which rounds
below the limits' figures, so the limits' values are now written as they
stand. The bound from ``rst_n`` to the handshake outputs matched nothing,
because the timer does not pass through the clear pins of the reset
synchronizers, and it was removed. The scan ports had delays in ``func``,
which no port budget allows, and without them the ports were unconstrained.
In function the scan inputs are now held low by case analysis, and each chain
drives its scan output through an AND gate with ``scan_en``, so the output is
constant in function as the RTL has it. The layout flow still times the scan
ports in function through ``constraints/func_scan.sdc``.

The check also found, through the flow's own CI check, that the scan flops
made after the grid had no supply connection; every stage now runs
``global_connect`` before it saves.

========================  ========================  ================
Item                      Before                    After
========================  ========================  ================
constrained               19 of 19 (scan delays)    19 of 19
exceptions                2 of 3                    3 of 3
sdc                       21 of 24                  24 of 24
verdict                   SIGNOFF FAIL              SIGNOFF PARTIAL
placed WNS, depth 8       -57.6 ps                  +2.6 ps
========================  ========================  ================

The early check leaves out slack, clock latencies, reference pins and
whether port delays count from the right clock; these wait for a routed run.
