Whole sign-off run
==================

We started the whole sign-off run (``signoff run signoff/suleja_cas.toml``,
8 cores) on the routed layout of run 6 and the frozen RTL. These groups
passed before the run was stopped::

    PASS  lock, design, size, structure, bench, crossings, placement, grid,
          antenna, equiv, parasitics, electrical, corners, slack, coverage,
          constrained, clocks, exceptions, sdc
    PASS  gatesim      24 of 24 items passed, 2113 s

The run was stopped after 86 minutes, still busy with mutants, power and the
decks, because run 7 rebuilt the layout under it, so its DRC and LVS would
have read the new GDS against the old database. No verdict was printed.

DRC has not produced a count on any layout. Three tries spent 51 to 80 minutes
on one core, with up to 22 GB, in the step that compares the GDS with the
database, and never reached the deck. A run of the decks alone on run 7's
layout was started afterwards; its result is not in this record.

What this leaves open, listed in signoff/pending: drc, lvs, and the record of
a whole run's figures. Run 7's layout passed the timing and layout groups on
their own (runs/7_chain_ends_and_skew.rst); its function and logic groups were
not run again, since the RTL is unchanged and only the scan stitch and the
clock tree moved.
