Scan chains stitched on both placed levels
==========================================

``flow/scan.tcl`` stitched the chains on the placed databases of both levels (RTL of
about 01:20, copies in a scratch build folder) and ``tests/scan/`` shifted a pattern
through every chain of the written netlists. The stage traces every flop's clock pin
to its port, cuts each clock group into balanced slices by x, and orders each slice in
strips. Only scan inputs, the ``scan_out`` drivers and their tie cells change, and the
stage checks that all other pin connections are the same as before (261,314 in
``me_core``, 9,419 in the top).

=========  =====  =====================================  ============================
level      clock  chains (flops)                         wire from pin to pin
=========  =====  =====================================  ============================
me_core    clk    0 to 2: 1,316 each, 3 to 7: 1,317 each  22.5 to 28.6 mm a chain
top        clk    8: 434                                 10.6 mm
top        pclk   9: 216                                 3.8 mm
=========  =====  =====================================  ============================

Synchronizer first stages are kept off chain ends: 1,642 flops in ``me_core`` and 56
in the top qualify, found both by name (``stage1``) and as flops whose output reaches
only one other flop's data input, because synthesis renames the first stage of the
sequencer's ``vdd_me_good`` synchronizer.

OpenROAD's own scan-chain objects could not be written from Tcl or Python
(``setName`` and ``setAccessPins`` were rejected and ``write_def`` then crashed), so
``flow/scan_def.py`` writes the SCANCHAINS section from the chain order. Read back with
``read_def``, the DEFs gave 8 and 2 chains with matching flop counts.

The shift simulation (Verilator, kit cell models, both clocks at 40 ns, ``test_mode`` and
``scan_en`` high) passed on ``me_core`` alone and on the top with the stitched partition
inside, all ten chains through the partition pins and clamps, with ``vdd_me_req`` high
in every test-mode cycle. A scratch netlist with the scan inputs of two flops swapped
failed (``scan-shift-negative``, 4 errors).

=====================================  ===========  ===========
figure (me_core, slow corner)          before scan  after scan
=====================================  ===========  ===========
worst setup slack, func (ns)           -0.261       -0.293
total negative slack, func (ns)        -0.758       -0.846
worst setup slack, shift (ns)                       20.1
=====================================  ===========  ===========

Stitching after detailed placement leaves the chain wires to the clock-tree and later
repairs. Shift hold (-0.45 ns with ideal clocks) waits for the clock tree, as does the
functional hold at the SRAM inputs.
