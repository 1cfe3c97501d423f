=============================================================
Run 043: make signoff at e73ea8d, stopped on the 1.1 parasitics
=============================================================

Run 043 is ``make signoff`` on a clean checkout of ``e73ea8d``, as run 042,
started at 17:49. It built 1.0 and 1.3 side by side, then 1.1 and 1.4, and
stopped at 17:56 with exit 2, before any sign-off:

::

   eco: build/signoff/full/parasitics/SS.spef is missing, run the 1.0 sign-off first

The 1.1 round is timed with the parasitics that the 1.0 sign-off extracts,
and the 1.2 round with those of 1.1, so neither layout can be built ahead of
the sign-off before it. The 1.4 round, which starts only from the 1.3 DEF
that ``eco/r14/start.sha256`` names, ran to its end (97 pins rewired, 55 nets
rerouted), so 1.3 rebuilt byte for byte again. ``make signoff`` now runs in
two rounds (commit ``906707a``, run 044): first 1.0 is built, signed off and
1.1 built from it, beside 1.3 and 1.4 built and 1.4 signed off at 1.125 GHz,
with 2.0 building as a third job; then the other six sign-offs and the 2.0
checks run in two chains.
