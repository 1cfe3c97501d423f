016 The first 1.1 ECO rounds
============================

Run 016 is the development of the 1.1 round (``make eco``) on the routed
database of 1.0, whose DEF has the SHA-256 of run 014's, timed with the
parasitics of run 014's sign-off. Each round took under a minute at 8
threads. The sign-off runs were ``signoff run signoff/quetzal_dts_eco.toml
-j 8`` on the result, the last with ``--record`` on commit ``a9f0708``.

Hold cells
----------

The first round closed the AXI output hold with ``repair_timing -hold
-hold_margin 5``. It inserted 510 hold buffers and resized 58 cells for 43
endpoints, and left the outputs 40.8 ps past the margin, since the repair
pads ends that already meet it. Resized cells are not locked, so they would
also have moved. The round now puts ``BUFx2_ASAP7_75t_R`` cells in front of
each short output one at a time and times it again after each, which took
109 cells and sized nothing.

Two faults of the first scripts were found by sign-off and mended:

- The hold cell's instance and its net had one name, which Verilog cannot
  hold, and Yosys stopped on the netlist that sign-off writes from the DEF.
- The chain first moved the port onto a new net, so the old net kept the
  port's name and the netlist joined the port to both ends of the chain
  (``equiv`` failed on 42 outputs and found 109 loops). The port now keeps
  its net, and the cell goes between that net and its driver.

``frozen`` then failed on the eight removed gates, which the configuration
now names, and on ``FILLER_*``, which matched no change: sign-off does not
count fill.

Results
-------

::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  crossings    9 of 9 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 130 of 'Min. horizontal spacing between M4 : 40nm' ...
   PASS  mutants      2 of 2 items passed
           note: survivor 10 (all): ... resets.acknowledge_sync.stable[3] stuck at 1
   PASS  goals        9 of 9 items passed
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 28 passed; open: drc

Setup was +45.1 ps at SS, as in 1.0, and hold +5.4 ps, on ``axi_rdata[1]``
against the 1.1 output hold at FF. The frozen figures were 153 cells added,
8 removed, none resized or moved, and 225 nets rerouted. The project's
checks, the views and ``make check-axi-model`` passed on the result, the
master with +25.6 ps. This layout became the first release candidate
(run 017).
