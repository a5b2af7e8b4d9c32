ECO repairs for the last electrical and clock-slew misses
=========================================================

Run 027's partition missed sign-off on four items: setup by 0.044 ns on one BIST
endpoint, 6 slew pins on one net, one SRAM output 0.6 fF over its capacitance limit,
and one register clock pin at 153.08 ps against 150 at the typical corner. Its ECO had
not reached the electrical misses, because repair_design stopped with RSZ-0074 in the
second and third rounds, and it did not look at the typical corner at all. This run
extends the ECO and runs it on the partition, built again from synthesis on a new
machine with an empty build folder.

The rebuild
-----------

``make me_core-route`` (commit cd49782's flow) rebuilt the partition from synthesis.
Every stage before the ECO gave run 027's figures again: the clock tree stage -0.047 ns
setup and +0.080 ns hold, the global route's repairs +0.175 ns and +0.100 ns, the
detailed routing stage's estimate -0.120 ns, 238 diodes in the first antenna round and
no antenna violation left. The detailed routing stage took 4,673 s (run 027: 2,105 s)
on this machine.

On the clock tree stage's database, with placement parasitics, the net of
``u_search/u_scheduler/_3818_`` (an ``sg13g2_inv_1`` at x 1,874 um) reaches loads at x
761 to 767 um and at x 2,600 to 2,607 um, so its loads see 2.384 ns of slew (limit
2.507) before routing. The typical corner's clock slew at
``u_search/u_vector_field/_1894_/CLK``, run 027's miss, comes from
``clkbuf_7_121__f_clk_regs`` (sg13g2_buf_16), which drives two registers and two leaf
buffers over long wires.

Changes
-------

* The extraction step reads the typical corner as well, with the extraction unscaled,
  and lists the register clock pins (``all_registers -clock_pins``) whose slew there is
  over 145 ps, sign-off's 150 ps less a margin of 5 ps. They count as misses, and the
  drivers of their nets go to the next repair step.
* repair_design runs in a procedure that reads its own log. When it stops with
  RSZ-0074, the net that it names and that net's driver are kept as they are
  (``set_dont_touch``, undone before the database is written), and repair_design starts
  again, up to ten times.
* repair_design also puts repeaters on wires over 1,400 um, just under the spacing at
  which it finds the kit's buffers delay-optimal (RSZ-0065: 1,471 um).
* A driver still over its slew or capacitance limit after repair_design gets an
  ``sg13g2_buf_4`` beside it for all its loads; an ECO buffer that still misses is
  sized up. Run 027's round buffered capacitance misses only.
* After the timing repairs, repair_design and the buffering run once more, so that the
  hold buffers and resized cells are held to the same limits.
* A clock driver from the extraction's list is sized up within the tree's buffers; one
  that is already ``sg13g2_buf_16`` gets a copy beside it, on the same input net, for
  the eastern half of its sinks, so that they keep their depth in the tree. On the clock
  tree stage's database this brought ``_1894_/CLK`` from 0.257 to 0.029 ns at the
  typical corner (placement parasitics).
* The rounds go up to four (run 027: three).

A setup repair with buffer removal ahead of repair_design
---------------------------------------------------------

The first ECO of this run also ran ``repair_timing -setup`` with buffer removal before
repair_design, to take out some of the 20 wire and fanout buffers that run 027's last
miss (``u_bist/_3654_`` to ``u_bist/_3661_``) passes in series. It stopped at once::

    [ERROR GRT-0013] Net u_search/u_vector_field/net60700 is not present in FastRouteCore structures when trying to merge with net u_search/u_vector_field/net48374
    eco: repair_timing -setup with buffer removal stopped: GRT-0013

``net60700`` is a net of the routed database (it is in the round 0 extraction), so run
027's record was wrong to blame this stop on a buffer that repair_design had just
inserted: the incremental global route does not hold every routed net. After the stop
the round's session timed every path at +0.052 ns or better, but its extraction read::

    round 0: missed 5 -0.504 -0.013
    round 1: missed 10 -0.501 0.082

with the worst path from ``u_search/u_vector_field/_1855_`` to
``u_search/u_candidates/_1516_``. The ECO was stopped there, the pre-pass taken out, and
the ECO run again from the routed database.

The ECO
-------

The rounds (``6_eco.rounds``; each status line gives the misses, electrical and clock
pins together, and the setup and hold slack in ns)::

    round 0: missed 5 -0.504 -0.013
    round 1: eco: 1 slew and capacitance buffers, 0 sized up
    round 1: eco: 2 fanout buffers
    round 1: eco: 0 slew and capacitance buffers, 0 sized up
    round 1: eco: 0 clock drivers sized up, 1 copied
    round 1: eco: 1277 cells new, changed or moved, 3553 nets to route again
    round 1: missed 1 -0.241 0.082
    round 2: eco: repair_design stopped on u_search/u_window/_10679_, which is kept as it is
    ...  (five more nets)
    round 2: eco: 0 clock drivers sized up, 1 copied
    round 2: eco: 84 cells new, changed or moved, 210 nets to route again
    round 2: missed 0 -0.215 0.082

Round 0's five misses are the two register clock pins on ``clkbuf_7_121__f_clk_regs``'s
net at the typical corner, ``wire47230``'s fanout of 16, and two SRAM outputs over 64 fF
(``u_ref_half0.u_macro/B_DOUT[28]``, ``u_ref_full1.u_macro/A_DOUT[30]``). In round 1
repair_design found 7 slew, 1 fanout and 5 capacitance violations and 101 long wires,
and inserted 102 buffers on 111 nets; repair_timing went from -0.504 to -0.111 ns on
its 99 endpoints, and 23 hold buffers went in. After round 2 the flow's extraction finds no
electrical miss and no register clock pin over 145 ps at the typical corner, for the
first time in the partition's ECO. In round 2 repair_design stopped with RSZ-0074 on six nets
(``u_search/u_window/_10679_``, ``u_search/u_vector_field/net50861``, ``net50863``,
``net50890``, ``tile_rd_a_addr[4]`` and ``u_search/quarter_x_low[3]``), kept each as it
was, and then ran through.

Setup is worse than in run 027's ECO (-0.044 ns after its first round). The worst path,
from ``u_search/u_vector_field/_1855_`` to ``u_search/u_candidates/_1505_``, passes two
repeaters that round 1's long-wire repair put in, each driving about 0.23 pF::

     1    0.233    0.078    0.142    4.606 v u_search/u_vector_field/wire61096/X (sg13g2_buf_16)
     1    0.229    0.065    0.156    6.259 v u_search/u_vector_field/wire61070/X (sg13g2_buf_16)

and three of the nets that round 2 kept from the repairs (the outputs of
``wire50897``, ``fanout50870`` and ``fanout50868``). repair_design's own warning
(RSZ-0065: a maximum wire length under 1,471 um increases wire delays) holds for the
1,400 um limit too, and a kept net stays kept through the timing repairs of its round.

The third round kept seven nets (``u_bist/net50015`` as well), changed 19 cells and
read::

    round 3: missed 0 -0.222 0.082

with the worst path as before (to ``u_search/u_candidates/_1504_``). The ECO was
stopped there, before its fourth round, as it no longer gained: the stage wrote no
``6_eco.odb``, and the run has no final database, GDS or views.

    =======================  ===========  =========  ===========  ==========================
    round                    setup (ns)   TNS (ns)   hold (ns)    misses (electrical, clock)
    =======================  ===========  =========  ===========  ==========================
    0 (routed)               -0.504       -8.847     -0.013       5
    1                        -0.241       -1.218     +0.082       1
    2                        -0.215       -1.022     +0.082       0
    3                        -0.222       -1.015     +0.082       0
    run 027, last round      -0.044       -0.044     +0.082       6 (no typical clock check)
    =======================  ===========  =========  ===========  ==========================

Changes after this run
----------------------

* repair_design in the ECO puts in no long-wire repeaters (the 1,400 um limit is gone).
* A repair that stops with RSZ-0074 keeps the net only for its own restarts; the nets
  are released when it ends, so the timing repairs can reach them. The timing repairs
  restart the same way.

The new procedure was tried on the clock tree stage's database: a stand-in command that
stops twice with RSZ-0074 is run three times and leaves its net free, and repair_design
and the hold repair run through it. The ECO with these changes has not been run.

What was not run
----------------

The session ended its runs with the ECO. Run 028's partition has not been through
``signoff run`` (DRC, LVS, timing, electrical and clock checks), and the top was not
built again on its views, so the flat timing, the shift, four-state and power-cycle
simulations and the utilization check were not run on it. The README's figures, the
layout picture and ``signoff/pending`` stay those of run 027, whose databases are the
last signed. CI passed on commit 1a2cdba in a clean clone with an empty HOME on this
machine.
