022 The 1.1 layout at 1.2 GHz
=============================

Run 022 timed the routed database of release 1.1 (the development build,
whose DEF has the SHA-256 of run 020's, ``c34232fd...bea93d``) with the
first speed grade 1200 constraints: ``signoff run
signoff/quetzal_dts_1200.toml --only timing -D layout=build/eco`` on
sign-off's own extraction, then ``make margins`` on that extraction and the
constraints as sign-off resolved them. Those constraints set
``core_clk`` to 833.333 ps. Run 025 repeats the same at 833.33 ps on the
release build (``make grade1200-before``), with the same paths and slacks
to within 0.1 ps.

::

   FAIL  slack   44 of 45 items passed
           fail setup/func/SS: -0.00881 ns (at least 0), accumulate.banks[0].bank.ram.macro/rd_out[0]
                to accumulate.banks[0].bank.ram.macro/wd_in[21]; 13 of 24308 endpoints miss, by 0.04097 ns in all
   FAIL  sdc     23 of 24 items passed
           fail target/core_clk: 0.83333 ns (at most 0.83333), the shortest period of any mode, against the design's target_ns

Only ``core_clk`` register paths miss, all at SS. In the round's own
session on the same parasitics, 16 endpoints miss: ten ``wd_in`` pins of
banks 0, 1, 3, 5 and 6 (the SRAM read, add and write) and six products of
the Farrow interpolator. The resampler's phase recurrence keeps +88.5 ps,
the spectrum outputs +34.9 ps, the sample outputs +93.1 ps, the AXI inputs
and outputs at 600 MHz +169.4 and +180.2 ps, and hold is that of 1.1
(+5.4 ps at FF in function, +7.7 ps in shift). Insertion, skew and the Gray
buses do not depend on the period.

The SRAM path starts and ends at the same macro, so no clock skew helps it.
Its add is SLVT already, and what is left in R flavour is the chain of hold
buffers in front of ``wd_in``, through which the worst hold was 37 ps or
more in every mode and corner. The interpolator paths hold L and R cells.
So a threshold swap in place was chosen over a new layout, which would have
opened the clock trees, Gray buses and hold cells of 1.1 again for a miss
of 9 ps (*Quetzal-DTS speed grade 1200*, Choice of implementation).

The ``sdc`` failure is the period itself: sign-off holds the constraints'
period to the design description's target of 0.83333 ns, which 833.333 ps
exceeds. The constraints now give 833.33 ps and 3333.33 ps (commit
``520528e``).
