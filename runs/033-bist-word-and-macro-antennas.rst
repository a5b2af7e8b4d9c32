The BIST's expected word and antennas into the SRAMs
====================================================

This record reads run 032's routed partition (``build/flow/me_core/6_final.odb``,
``5_cts.odb`` and the ECO's logs) for two faults that run 032 left behind: the setup path
that closed only through a clock-delay buffer, and the nets into SRAM pins that the
stricter antenna count reads above 220. Both are repaired at their cause in the RTL and in
the partition's flow, and neither repair rests on the ECO.

The BIST's worst path
---------------------

Run 032's last setup miss, ``u_bist/_3654_`` to ``u_bist/_3661_`` (``fail[3]``), carries no
SRAM data. It starts at the expected-word register ``check_word[1]``, which the BIST held
once and fed to all 22 read compares (13 through port A, 9 through port B). The 16 flops
that synthesis kept sit between ``u_mv0`` and ``u_mv1`` at (2710, 899) um, while the
compares sit beside their SRAMs across the whole partition, each bit reaching about 66
compare inputs::

    check_word[1] trees         16 bits, 769 buffers and inverters (14,762 um2), 348 mm of wire
    path to u_bist/_3661_       23 buffers, 7 logic cells, 11,150 um routed, 5.36 of 7.6 ns in buffers
    slack into the 13 flags     from check_word +0.064 to +2.335 ns, from the SRAM data +3.87 to +5.36 ns

The chain already stands in ``5_cts.odb``, so the placer and the repairs built it before
routing, and the ECO could only trade clock skew against it. The five ``u_bist`` nets that
stop ``repair_design`` with RSZ-0074 in the ECO's second round (``u_bist/net58769``,
``net58205``, ``net49868``, ``net58203``, ``net50015``) are 19 to 22 buffers down the same
trees. The other five are in ``u_search`` (one in ``u_window``, four after
``u_vector_field/read_entry[0]``).

The repair is in ``me_bist``. Each SRAM has its own copy of the expected word, loaded in
the cycle in which its read data is captured, so that the word crosses the partition as a
register-to-register transfer one cycle ahead of the compare, and the compare and its flag
stay beside the SRAM. The copies are loaded only for the macro that is read, which keeps
synthesis from merging them. The figures of this section come from a query of the routed
database and a setup query of run 032's extraction at the slow corner.
