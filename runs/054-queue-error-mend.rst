=====================================================================
Run 054: the queue error mend, a new 2.1 layout, static drop over 3%
=====================================================================

A pair of ``bin_first`` pops in consecutive core cycles that both find the
frame queue empty inverted ``queue_err_toggle`` twice between two
``cfg_clk`` edges. The register side compares the toggle with its copy once
per ``cfg_clk`` cycle, so in one of the two phases it saw no change and
``STATUS.QUEUE_ERR`` and ``irq`` stayed low. ``eco/r21/queue_err.patch`` now
inverts the toggle only for an error that does not follow one in the cycle
before, so a run of errors in consecutive cycles sends one event and every
error sets the bit. An empty pop and a push into a full queue cannot fall in
adjacent cycles, so only pops make such a run. By reading the RTL, not by a
tool, the other toggles into the ``cfg_clk`` domain cannot change in
consecutive core cycles: a fault stops the deskew, whose next fault can come
two cycles later at the earliest; each lane's overflow flag must fall before
it rises again; a start clears ``planned`` and an apply leaves ``pending``
clear for at least three cycles, so ``apply_toggle`` cannot change twice in
a row; and ``ramp_limit_toggle`` changes only at a frame's begin, which a
restart puts at least three cycles after the last group of the stream
before it.

The bench of 2.1 (``eco/r21/bench.patch`` on the 1.4 bench) begins its queue
run with the case: every lane down, ``bin_valid`` and ``bin_first`` in
cycles c and c + 1, ``STATUS`` and ``irq`` read 24 cycles later, at both
phases of ``cfg_clk``. ``make check-queue-errors`` shows the case failing
without the mend and passing with it::

   ERROR cycle 70: QUEUE_ERR clear after 2 pops at cfg_clk_out 0 from cycle 37
   ERROR cycle 70: irq low after 2 pops at cfg_clk_out 0 from cycle 37
   check-queue-errors: PASS (the run passes on the 2.1 RTL and fails without the mend)

A first sign-off of this layout with a thirteenth bench run failed the
``design`` check (``bench/runs: 13 runs (at most 12)``) and was stopped; the
case moved to the start of the queue run.

``make r21`` rebuilt the whole layout at 8 threads from the mended RTL (the
flow of run 052). ``make r21-proofs`` passed again, the register file's gates
proved on the whole block with the mend on both sides.
``make r21-rtl-equivalence`` now compares 1.4 with the power patches alone,
since the mend changes the function; it ended without an answer again
(exit 2, budget used up at 1,307 s).

The whole sign-off failed on ``ir`` and stayed open on ``drc`` and the power
goal, with 26 checks passing:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1520 s
           fail drop/VSS: 3.2164 % (at most 3), 22.5 mV at clkbuf_leaf_32_core_clk (51.732, 220.86)
   OPEN  drc          3 of 4 items passed, 1594 s
           fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' ...
   OPEN  goals        8 of 9 items passed, 0 s
           fail power_mw: 81.837 (at most 80.5)
   SIGNOFF FAIL quetzal_dts_21 (not signed off): 26 passed; failed: ir; open: drc, goals

The drop map showed one spot, the rest of the die staying under 17.7 mV. A
leaf buffer and ``sram_clock_4``, both ``BUFx12f``, stood at x = 51.2 um in
rows 809 and 810, which share a ``VSS`` rail. Those rows are 8.8 um segments
in the channel between the SRAM columns, fed by one M5 strap pair at
x = 56.4 um, and the buffers sat at their end against bank 4:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Place on the ``VSS`` rail at y = 220.86 um
     - x (um)
     - Drop (mV)
   * - buffers at the row end against the macro
     - 51.7
     - 22.5
   * - beside the M5 straps
     - 56.3
     - 13.6
   * - row end against bank 5
     - 59.9
     - 15.7

The clock stage placed each SRAM clock buffer on its pin, which lies on the
macro's edge, so legalization put it at the end of the channel's rows. It now
places the buffer in the middle of the channel beside the pin, where the
straps feed the rows (run 055). The other checks passed with figures close
to run 055's: setup +15.8 ps at SS, hold +8.7 ps, ``core_clk`` insertion
322.1 ps, SLVT 9.54%, Gray pointer buses 186.5 ps.
