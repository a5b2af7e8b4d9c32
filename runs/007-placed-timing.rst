Placed timing of the partition before repair
============================================

``me_core`` went through placement with the RTL of commit ``989e033`` and the flow as run
005 left it, from an empty build folder. The placement stage ended with

::

    worst slack max -10.374
    worst slack min -0.510
    tns max -5321.806

Of the 2,465 failing endpoints, 252 are recovery checks and the rest are data paths. The
table groups them by the unit of the endpoint.

=====================  =========  ===========  ==========================================================
unit                   endpoints  worst (ns)   cause
=====================  =========  ===========  ==========================================================
``me_select``          128        -10.374      the scheduler's ``pass`` decoded into the leaf multiplexer,
                                               then key adders and a 32-bit compare in the same cycle
``me_scheduler``       74         -5.231       half read addresses behind ``half_next_cycle``
``me_ref_encoder``     62 + 56    -4.172       ``ref_valid`` from the port into the line roles
``me_lane_row`` (4)    1,171      -4.056       ``pass`` through the window's read-path and row
                       + 165                   multiplexers into the row registers
``me_candidates``      15         -3.184       temporal read into the half slot, on long wires
``me_window``          501 + 31   -3.063       ``load``, ``step`` and ``advance`` from the scheduler
``me_tile_encoder``    137        -2.822       ``tile_valid`` from the port into the skid queue
``me_flash``           39         -2.081       a carry chain, with buffered fanout at its start
others                 86         -3.700       ``busy`` output, admission, BIST compare, output stage
=====================  =========  ===========  ==========================================================

Counts after a plus sign are recovery checks. Two causes run through every group. The
flow had no setup repair, and ``repair_design`` had built the fanout trees of 1,374 nets
from 9,623 buffers, 8,814 of them ``sg13g2_buf_1``. A ``buf_1`` stage takes 0.5 to 1.4 ns
at the loads it was given, and the worst path passes fifteen of them. The control registers
that steer the window, the lane rows and the select stand in the scheduler, so that each
of their loads is reached through such a tree.

The recovery paths all start at ``u_bist_reset.released``. Synthesis had merged the three
unit reset synchronizers of ``me_core.sv`` into one flop, which drove the reset trees of
all three units.

The same setup repair that run 008 adds (``repair_timing`` with a 0.2 ns margin, one
pass, no port buffers) took this RTL to a worst slack of -1.195 ns, a total of -228 ns
and 699 failing endpoints. The select then still failed by 1.2 ns behind a chain of 27
``rebuffer`` cells, and the window and lane rows by 0.7 to 0.8 ns behind ``pass``.
