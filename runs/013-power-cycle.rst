Power cycle with VDD_ME off
===========================

The first power-cycle simulation (``make power-cycle``, Icarus, the ``power`` case)
failed on the RTL at cycle 2,448, and on a synthesized netlist at cycle 2,450:

::

    POWER-CYCLE FAIL ... u_core.ref_ready unknown with the clamps open

The run forces every flop and memory of ``u_core`` to unknown while VDD_ME is off. After
the wake, the search of block 0 read ring words left of the frame that were never
written. ``me_select`` marked those positions illegal by setting the key's top bit but
kept their unknown cost bits, so its comparators gave an unknown winner. That reached
the scheduler's ``claim_half``, the half write queue and then ``ref_ready``. The silicon
would have picked a legal position whatever the old contents, so the vectors of a
Verilator run from random contents matched, but the netlist's state would not be known
in the four-state sense that the power-cycle check asks for.

The key of an illegal position is now a constant (all ones). No vector changed: the
bench passes all twelve runs.

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
power-cycle on the RTL                 FAIL        PASS
frames and vectors checked             2, 12       5, 30
=====================================  ==========  ==========

The four-state reset run passed before and after, on the RTL and on both synthesized
netlists: no control output and no always-on flop is unknown after the resets.

On the synthesized netlists of RTL ``29255f4`` (run 014) the power-cycle run also
passed, in 253 seconds of Icarus time:

::

    POWER-CYCLE NOTE cycle 10820: 5 frames, 30 vectors checked
    power-cycle PASS (netlist, 252.9 s)
