Constraints against the sign-off command
========================================

Both levels' SDC files were read by ``signoff run --early`` on their placed databases,
in a copy of the project so that the sign-off folders of the build were left alone. The
run checks the constraints as written (ideal clocks, no parasitics) in modes ``func``
and ``shift`` at every corner.

=============  ================  ================  ================
level          sdc               constrained       exceptions
=============  ================  ================  ================
unadilla_me    21 of 21 passed   19 of 19 passed   3 of 3 passed
me_core        12 of 20 passed   19 of 19 passed   3 of 3 passed
=============  ================  ================  ================

For the top the command noted that ``presetn``, ``rst_n`` and ``vdd_me_good`` are timed
by their ``set_max_delay`` alone, which is what the constraints intend. The eight items
that ``me_core`` failed all read like this one:

::

    fail input_delay/func: bist_start, cfg_blocks_high[0], cfg_blocks_high[1] and 106 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 4.167] ns as written at slow_1p08V_125C)

The partition's sign-off configuration has no ``[[timing.port]]`` entries yet. Its port
budgets are those of the SDC: half the period on every input and output in ``func``
(4.167 ns, minimum 0), 30% of the period in ``shift`` (12 ns), ``sg13g2_buf_4`` as driver
and 20 fF as load. The constraints themselves passed the checks on matching, loops,
unclocked registers and exceptions.
