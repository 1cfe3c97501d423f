=====================================================================
Run 051: third attempt, enables on the mixer and resampler pipelines
=====================================================================

Run 051 adds ``eco/r21/pipes.patch`` to the second attempt: enables on the
groups of run 047 that load on every cycle but change on under 2% of edges,
the mixer's ``offset2``, ``offset3``, ``increment2``, ``pair2`` and
``advance3`` and the resampler's ``s1_delta``, ``s1_delta_triple``,
``s2_*_high``, ``flag_pipe`` and ``select_pipe`` (494 bits). Each enable
compares the register's next value with its present one, which the block
check proves in 93 s. An enable from a strobe behind the source registers was
tried first and left the check without an answer. Its bench and
``make r21-proof-pipes`` pass.

Synthesis gated the 494 bits with 85 more gates, but the compare logic and
the build that synthesis chose came to 44,504 cells, 1,700 more than the
second attempt, with the clock missed by 20 ps in its estimate. In the layout
(``make r21`` in ``build/r21p``, ``--only power,slack``, 12 minutes):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (mW)
     - Run 050
     - Run 051
   * - ``power_mw``
     - 81.504
     - 81.955
   * - clock network
     - 5.976
     - 6.386
   * - sequential
     - 14.725
     - 14.082
   * - combinational
     - 11.107
     - 11.789

The flops saved 0.64 mW, and the gates and their tree (0.41 mW) and the
compares and the larger synthesis (0.68 mW) cost more. The patch is kept in
``eco/r21`` with its proof as the record of the attempt, and is not in
``R21_PATCHES``. Three attempts having missed the goal, it stays open in
``signoff/pending`` with the best figure. Not run here: the bench and
mutants on the netlist, and the project's checks.
