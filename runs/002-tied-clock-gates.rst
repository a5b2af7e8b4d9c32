Tied clock gates in lane row 3
==============================

The first global placement of ``me_core`` with the full RTL stopped at its check:

::

    Warning: There are 55 unconstrained endpoints.
      u_search/lane_rows[3].u_lane_row/lanes[13].u_lane/_313_/SCD
      ...
    check failed: timing checks are incomplete

Each of these registers is clocked by a clock gate whose ``GATE`` pin comes from a tie
cell in the lane row, and with ``scan_en`` held low the clock never passes. Lanes 13 to
17 of lane row 3 are never enabled: the coarse pass uses 13 lanes of each row and the
half pass uses rows 0 to 2. Synthesis kept every module's hierarchy at the time, so the
constant enable in ``me_lane_row`` did not reach the registers inside ``me_lane`` and
their clock gates survived, tied off.

Synthesis now keeps only the specification's units (``kept_modules`` in the settings)
and flattens the modules inside them, so the constant removes those registers.

=========================  ======  =====
figure                     before  after
=========================  ======  =====
unconstrained endpoints    55      0
=========================  ======  =====

The five lanes still stand in the RTL. That they are never used is a question for the
RTL, and this record does not settle it.
