Setup repair, and controls registered where they are used
=========================================================

Run 007 left two kinds of fixes. The flow gained a resize stage and setup repair, and
the controls that steer the search are now registered inside the units that use them.

Flow
----

The electrical repair of the placement stage moved into a resize stage of its own
(``resize.tcl``, ``4_2_resize.odb``), which first buffers every port with
``buffer_ports``. The placement stage then runs ``repair_timing -setup`` with a margin of
0.2 ns (``setup_margin``) and legalizes, twice. Synthesis keeps the unit reset
synchronizers as modules, so that they are no longer merged into one flop.

RTL
---

The scheduler gives the next values of ``pass``, ``step``, ``step_code``, ``advance``
and ``form`` as outputs. The window registers its own ``pass``, ``step``, ``step_code``
and ``advance`` from them, and the select registers the decoded form pass. Each of
these registers holds in every cycle the value that the scheduler's own register held,
so the window and the select see the same controls as before, but from a flop beside
their loads.

The half pass's key sums (27 sums of two lane costs, 13 bits each) are registered in the
form cycle, and the two half groups enter the tree a cycle later than before. The half
winner is therefore ready 129 cycles after ``block_start`` instead of 128, and the
vector is in the output stage after 214 cycles instead of 213, against the bound of 216.
The twelve bench runs pass, with ``block_cycles`` 240 and a latency of 700.

Result
------

::

    worst slack max -0.759
    worst slack min -0.510
    tns max -2.370

=============================  ============  ============
figure                         run 007       run 008
=============================  ============  ============
worst setup slack (ns)         -10.374       -0.759
total negative slack (ns)      -5,322        -2.370
failing endpoints              2,465         9
recovery endpoints failing     252           0
=============================  ============  ============

All nine failing endpoints are in the intake. Seven start at the ``ref_valid`` port,
whose 4.167 ns budget leaves 3.5 ns for the grant in the admission and the line roles in
the reference encoder. The worst of them passes a chain of twelve ``rebuffer`` cells
(``sg13g2_buf_1``, 1.3 ns) that the first repair pass built on a side branch. The eighth
is the ``busy`` output and the ninth a ``tile_sof`` path into the skid queue.
