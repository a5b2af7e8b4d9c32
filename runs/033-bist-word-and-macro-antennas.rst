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

Antennas into the SRAMs
-----------------------

The stricter count (``make antenna-strict``) read 236.0 on one net of the top's GDS and
200.5 on another. The first is BIST address bit 7 (``net52988``), which enters
``u_ref_full1`` at ``A_BIST_ADDR[7]`` and ``B_BIST_ADDR[7]``. The deck's ratios on it, and the
router's own on the same pin::

    deck     m2_ratio 84.51   sum_m1_m3 101.99   m4_ratio 134.02   sum_m1_m4 236.01
    router   Metal2 3.96      Metal3 20.53       Metal4 +134.02    Metal4 cumulative 154.56 (limit 200)

The Metal4 figures agree. The difference lies in Metal2: the SRAM's LEF gives this pin
``ANTENNAPARTIALMETALAREA 16.1109 LAYER Metal2`` on a gate of 0.20085 um2, a ratio of 80.2
inside the macro, and OpenROAD's checker leaves a macro pin's own metal out. Its
``repair_antennas -ratio_margin`` does not reach such a net either, because the margin
scales the partial ratios and not the cumulative ones: on run 032's routed partition a
margin of 30, 60 and 90 found 0 nets to repair. Over the three SRAM masters the largest
internal ratio is 82.4 (``ANTENNAMAXAREACAR``, the address pins of the two-port macros).

The routing stage now lowers each routing layer's cumulative limit by the largest internal
ratio of the SRAMs placed in the level, from 200 to 117.6 in the partition, before its
first antenna check (``leave_room_for_macro_metal`` in ``flow/guides.tcl``). The lowered
limits are stored with the database, so the ECO's antenna rounds keep them. The top has no
SRAM and keeps the kit's limits.

The change was tried first on run 032's partition after its ECO, with the fill taken
out, routed again as the stage does it in two rounds, then written to GDS by the final
stage and counted by ``make antenna-strict`` on ``me_core`` alone::

    round 1   405 nets above the lowered limits, 673 diodes, 0 DRC after routing
    round 2    31 nets, 41 diodes, 0 DRC after routing
    left        8 nets, all on standard-cell gates (router's worst 216.6, limit 117.6)
    stricter count on me_core: pass, highest cumulative ratio 217.3, limit 220

Both nets into the SRAMs that run 032's top read at 236.0 and 200.5 are below 200 now.
The one net still above 200 is one of the eight that the second round left, a
standard-cell net, whose count in the router and in the deck agree within 1 (216.6 and
217.3). The stage therefore takes up to four rounds instead of two.

``make antenna-strict`` on run 032's own top GDS, its bad input, fails as it must::

    Ant.b_Metal4       worst    236.0 in me_core at polygon: (1253.415,171.04;1253.415,172.025;...)
    antenna: cumulative ratio above 220 on Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
