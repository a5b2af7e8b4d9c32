Diodes at SRAM inputs
=====================

Run 034 lowered the partition's cumulative antenna limit from 200 to 117.6 for every net,
so that nets into SRAM pins, whose metal inside the macro the router leaves out of its
count, kept room for it. The antenna rounds then put 1,124 diodes on 579 nets, and 46
nets went over the fanout limit of 8 because of them. This run keeps the kit's limits and
places a diode beside each SRAM input whose internal ratio (``ANTENNAMAXAREACAR`` in the
macro's LEF) exceeds 220 - 200 = 20, before global routing (commit e2b3d90,
``flow/global_route.tcl``). The diode joins the net on the layer that reaches the pin, and
the deck counts no ratio above the layer that joins a diode.

The run continues run 034 in its build folder. Its stages up to the clock tree have the
same input hashes as run 034's and were kept; global routing and everything after it were
run again at commit e2b3d90 and later commits that change no input of those stages.

Trial on run 032's partition
----------------------------

The change was tried first on run 032's routed partition after its ECO, with the fill
taken out. The stage's procedure placed 976 diodes over the three SRAM masters (up to a
ratio of 82.4 on the two-port macros' address pins, 70.2 on the single-port ones) and
legalised them. The wires of the 952 nets on new or moved cells were taken out and
routed again, one antenna round added one diode, and the final stage wrote the GDS::

    stricter count on me_core: pass, highest cumulative ratio 200.5, limit 220

The net of BIST address bit 7 into ``u_ref_full1``, which read 236.0 in run 032, is no
longer among the worst. The 200.5 is the net into ``u_mv0`` that run 032 also read at
200.5. A first attempt had routed again only the nets of moved cells, left the new
diodes unconnected and read 236.0 on the same net, so the count does see a diode that is
missing.

Global and detailed routing
---------------------------

The same 976 diodes were placed on run 034's clock-tree database, with a largest
displacement of 49.5 um::

    stage                          run 034            run 035
    global route overflow          87 edges           42 edges
    setup before repair            -1.853 ns          -1.955 ns
    setup after repair             -0.368 ns          -0.057 ns (TNS -0.254)
    hold after repair              +0.100 ns          +0.087 ns
    global route stage             3731 s             4468 s
    detailed route estimate        -0.733 ns          -0.261 ns (TNS -1.418)
    antenna rounds                 4 (579, 44, 9, 0)  1 (3 diodes)
    diodes from the rounds         1,124              3
    detailed route stage           7455 s             4899 s

The detailed route ended with 0 violations, and the router's antenna check found no net
after one round. Both global route figures were repeated exactly by a probe of the same
change on the same database (709,643 vias, 42 overflowing edges).

ECO
---

The ECO's first extraction reads::

    round 0: missed 17 -0.724 -0.013

against run 034's ``missed 57 -0.874 -0.076``. The worst path runs from the search
window's register ``u_search/u_window/_29431_`` into lane row 0, through a
``sg13g2_nor2_2`` that drives 0.177 pF with a slew of 1.15 ns. Round 1's timing repair
took it to -0.250 ns and ended at the vector-field read into ``u_search/u_candidates``
(``_1502_`` to ``_1506_``), which the ECO's clock delay then closed with 14 buffers on
five registers. The rounds read, at their extractions::

    round 0   missed 17   setup -0.724 ns   hold -0.013 ns
    round 1   missed  1   setup +0.003 ns   hold +0.076 ns   (1,835 cells, 4,299 nets routed again)
    round 2   met         setup +0.053 ns   hold +0.076 ns   (40 cells, 116 nets)

Round 1's one miss was an electrical limit at ``u_search/u_window/fanout48853/X``.
Round 2's ``repair_design``, past seven nets that stopped it with RSZ-0074, found one slew,
one fanout and five capacitance violations and inserted 2 buffers in 7 nets, and round
2's extraction read no electrical miss. Round 2 also gave 11 lane-row registers whose
setup was under 0.05 ns a clock delay buffer each. No ``u_bist``
endpoint was among the ECO's timing repairs, which run 032 had needed for
``u_bist/_3661_``. Over both rounds, nine nets (two in ``u_bist``, seven in the search
window and vector field) stopped ``repair_design`` with RSZ-0074 and were kept as they
were. The ECO took 5,938 s
against run 034's unfinished two rounds.

The top and the views
---------------------

The final stage and the views of ``me_core`` followed (80 s, GDS 32 s, about 100 s
each view), and the top's flow ran beside the partition's sign-off: global placement
63 s, clock tree 178 s, detailed routing 202 s, GDS 51 s, each view under 10 s. Every
view of both levels passes the hand-off's check on the clock tree path arcs (commit
adb36f7), the top's now with the partition's insertion in them::

    me_core_slow.lib       clk clock tree path 2.185 to 2.779 ns, registers' mean arrival 2.395 ns
    unadilla_me_slow.lib   clk clock tree path 2.982 to 3.584 ns, registers' mean arrival 3.288 ns
    unadilla_me_fast.lib   clk clock tree path 1.358 to 1.665 ns, registers' mean arrival 1.478 ns

The stricter antenna count (``make antenna-strict``) on the top's GDS, with the partition
merged, passes::

    Ant.b_Metal2       worst    200.6 in me_core
    Ant.b_Metal3       worst    201.6 in me_core
    Ant.b_Metal4       worst    201.7 in me_core
    antenna: pass, highest cumulative ratio 201.7, limit 220

against run 032's 236.0. The pending row of this check is removed.

The partition's sign-off was still running when this record was written. Its timing had
passed with setup +0.0535 ns at the slow corner and hold +0.0759 ns at the fast corner,
within 1 ps of the ECO's last extraction, and its LVS, IR, mutants and coverage had passed.
