Intake decisions ahead of the port, and rebuffer chains
=======================================================

The reference grant in ``me_admission`` and the line roles in ``me_ref_encoder`` now
work out both outcomes from registered state and take ``ref_take`` or ``word_valid``,
which come late from the port, only at the end. The tile grant is written the same way.
Yosys ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` proved both modules
equivalent to their previous versions. After each setup repair pass, the placement stage
removes every ``rebuffer`` cell whose only load is another ``rebuffer`` cell.

::

    worst slack max -1.036
    worst slack min -0.510
    tns max -4.026

=============================  ============  ============
figure                         run 008       run 009
=============================  ============  ============
worst setup slack (ns)         -0.759        -1.036
total negative slack (ns)      -2.370        -4.026
failing endpoints              9             48
reference encoder endpoints    6             0
tile encoder endpoints         1             47
``busy`` output (ns)           -0.555        -1.036
=============================  ============  ============

The reference paths pass. What fails now is distance. Runs 008 and 009 put the admission's
cells around x = 2,070 um, while the stream pins stand at x = 10 to 690 um, so that a
``tile_sof`` word crosses 1.5 ns of wire and buffers before its first gate. The ``busy``
output is formed at x = 2,150 um, y = 703 um, and its pin stands at x = 1,520 um on the
north edge. The global placement ran with ``-skip_io`` only and never saw the pins, and
the pins had been spread over their regions in the floorplan, before any cell had a
place.
