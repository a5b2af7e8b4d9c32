ECO repairs timed on a global-route estimate scaled to the extraction
=====================================================================

Run 028 extended the partition's ECO and ended at -0.222 ns setup with two of its own
long-wire repeaters on the worst path; the flow then dropped those repeaters and released
nets kept after an RSZ-0074 stop once each repair ended (commit 6fe6b42). This run runs
that ECO on run 028's routed partition (``6_route.odb``, unchanged), finds why its rounds
after the first lose slack, changes how the repairs time the nets that they touch, and
takes the partition and then the top through sign-off.

First try: commit 6fe6b42's ECO
-------------------------------

``make me_core-final`` ran the ECO from the routed database. Its rounds
(``6_eco.rounds``; misses, setup and hold slack in ns)::

    round 0: missed 5 -0.504 -0.013
    round 1: eco: 1069 cells new, changed or moved, 3256 nets to route again
    round 1: missed 0 -0.083 0.082
    round 2: eco: 29 cells new, changed or moved, 77 nets to route again
    round 2: missed 0 -0.125 0.082
    round 3: eco: 9 cells new, changed or moved, 27 nets to route again
    round 3: missed 0 -0.113 0.082

Without the long-wire repeaters, round 1 ended at -0.083 ns with no electrical miss and no
register clock pin over 145 ps at the typical corner (run 028: -0.241 ns and one pin).
Rounds 2 and 3 lost slack again. In round 2 repair_timing's own table went from -0.083 to
+0.061 ns with 4 cells resized, 1 buffer and 12 pin swaps::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.083 | ...
      33* |       0 |       4 |        1 |      0 |    12 |    +0.0% |    0.061 | ...

and the round's extraction then read -0.125 ns on the same path, cell for cell
(``u_search/u_vector_field/_1855_`` to ``u_search/u_candidates/_1504_``). The try was
stopped in its fourth round, since the stage keeps the last round's database and the
rounds were losing.

Why the repairs read better than the extraction
-----------------------------------------------

The repair step times every net on the incremental global route's estimate and then reads
the extraction over it, so that only the nets that a repair adds or changes keep the
estimate. A probe on round 1's database timed the worst path both ways::

    estimate    0.218 pF  wire43545/X (sg13g2_buf_4)  ->  _1651_/Y 0.795 ns  slack +0.219
    extraction  0.301 pF  wire43545/X (sg13g2_buf_4)  ->  _1651_/Y 0.966 ns  slack -0.083

The estimate put that path 0.30 ns better than the extraction. A resize or a pin swap on a
cell of the path hands its nets back to the estimate, so the repairs saw the path met and
stopped. Over a sample of 2,131 nets, the extraction (scaled by 1.12 for the slow corner,
as sign-off scales it) gave, for each band of the estimate:

    ===================  =====  ===================================
    estimate (pF)        nets   extraction / estimate, sum of band
    ===================  =====  ===================================
    under 0.005          1,090  0.577
    0.005 to 0.02          575  0.864
    0.02 to 0.05           344  1.120
    0.05 to 0.1            112  1.079
    0.1 and over            10  1.335
    ===================  =====  ===================================

The estimate overstates short nets and understates long ones, which are the ones that
decide the slow stages.

The change
----------

The repair step now reads the extraction first, takes the nets driven along the paths that
miss the repair's setup margin (up to 500 paths, one an endpoint), reads each one's wire
capacitance under the extraction and under the global-route estimate, and scales each
corner's layer capacitance (Metal2 to Metal5) by the ratio of the sums over the nets that
the estimate puts at 0.02 pF or more (commit 3f67d07). Below 20 such nets, every tenth
signal net joins the sample. The extraction is then read again for every net that the
repairs do not touch.

A trial round on the first try's round 1 database, with the scaling, read::

    eco: estimate scaled by 1.180 at the slow corner, from 88 nets of 0.02 pF or more (215 sampled, 91 on the paths)
    eco: estimate scaled by 0.924 at the fast corner, from 87 nets of 0.02 pF or more (215 sampled, 91 on the paths)

Its repairs ended at -0.073 ns and its extraction at -0.049 ns (the first try's round 2:
+0.061 and -0.125 ns). The u_candidates paths met; the one endpoint left was the BIST
path of run 027 (``u_bist/_3654_`` to ``u_bist/_3661_``).

Second try: the scaled estimate
-------------------------------

The ECO with the scaling ran from the routed database again::

    round 0: missed 5 -0.504 -0.013
    round 1: eco: estimate scaled by 1.213 at the slow corner, from 239 nets of 0.02 pF or more (581 sampled, 244 on the paths)
    round 1: eco: estimate scaled by 0.953 at the fast corner, from 239 nets of 0.02 pF or more (581 sampled, 244 on the paths)
    round 1: eco: 1085 cells new, changed or moved, 3538 nets to route again
    round 1: missed 0 -0.041 0.082

repair_timing went from -0.504 to -0.227 ns on its own, now pessimistic, timing (89 cells
resized, 37 buffers, 48 pin swaps, 15 hold buffers), and the extraction read -0.041 ns,
TNS -0.041 ns: one endpoint, the BIST path, misses; the next path has +0.053 ns. There is
no electrical miss and no register clock pin over 145 ps at the typical corner.

The try was stopped at the start of round 2, and eco.sh changed (commit d00fcaf): a
round that does not improve on the best so far (fewest misses, then setup slack) ends the
rounds, and the best round's database is passed on. A stand-in for openroad that writes
given status lines showed both cases: a worse round 2 passes round 1's database and
extraction on, and rounds that keep improving run to the limit.

The ECO stage
-------------

For time, the stage then ran with ``FLOW_ECO_ROUNDS=1`` (the committed default is four,
with the stop above): ``FLOW_ECO_ROUNDS=1 make me_core-final`` from the routed database.
Round 1 gave the second try's figures exactly, the scaling (1.213 and 0.953 from 239
nets) and the extraction alike::

    round 1: missed 0 -0.041 0.082
    eco: build/flow/me_core/6_eco.r1.odb passed on after 1 repair rounds

The ECO took 2,847 s, the final stage 67 s and the GDS 17 s. A plain ``make`` runs a
second round, which is kept only if it does better; it has not been run.

Sign-off of the partition
-------------------------

``signoff run signoff/me_core.toml -j 8 --record`` on the final database::

    FAIL  electrical   17 of 19 items passed, 538 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tile0.u_macro/B_DOUT[4] 64.6 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_tile0.u_macro/B_DOUT[4] 64.6 fF (at most 64)
    OPEN  slack        41 of 42 items passed, 552 s
            fail setup/func/slow_1p08V_125C: -0.040561 ns (at least 0), u_bist/_3654_/Q to u_bist/_3661_/D; 1 of 23520 endpoints miss, by 0.04056 ns in all
    PASS  clocks       10 of 10 items passed, 840 s
    PASS  lvs          12 of 12 items passed, 2072 s
    PASS  drc          3 of 3 items passed, 6809 s
    SIGNOFF FAIL me_core (not signed off): 26 passed; failed: electrical; open: slack; ...

Setup at sign-off equals the ECO's extraction (-0.0406 against -0.041 ns), on the BIST
endpoint alone; hold is +0.082 ns at the fast corner, typ setup +1.685 ns. The typical
clock-pin slew of run 027 (153.08 ps) and the 6 slew pins of
``u_search/u_scheduler/_3818_``'s net pass. DRC took 6,809 s on this machine (run 027:
3,984 s).

The electrical group fails rather than stays open: its pending row had been taken out
before the run, since the ECO's extraction counted no electrical miss. A probe on the
final database, with the ECO's extraction and three corners loaded, shows why::

    count 0                                   (sta::max_capacitance_violation_count)
    report_check_types -max_capacitance -violators             -> no line
    report_check_types -max_capacitance -corner slow           -> u_tile0.u_macro/B_DOUT[4]  0.0640  0.0646  -0.0006 (VIOLATED)

The violator list, with or without ``-corner``, leaves out the pin that the worst-pin
report of the same corner lists. The ECO now reads, at each corner on its own, the
violator list and the worst pin of each check (commit 4fbe8a4); on the same database and
extraction it counts 1 miss, that pin. It has not been run in an ECO; the pending row is
back. The net is 0.0553 pF of wire in the extraction (0.062 pF at the slow corner's
scaling) with one load.

The top
-------

``make me_core-abstract unadilla_me-final unadilla_me-abstract`` wrote the partition's
views (one session a corner) and built the top again from its floorplan; the tree
balanced the top's registers to 3.525 ns against a target of 3.481 ns, and the ECO
stage's extraction read +0.483 ns setup and +0.025 ns hold with no repair.

A first top sign-off was started while the partition's DRC still ran; its LVS stopped on
the partition (``inside/me_core: nothing shows that this macro is clean``, since the
partition's report did not yet exist) and the kernel's OOM killer ended one of its
KLayout decks (15 GB). That run was stopped and discarded. Run again alone::

    PASS  slack        39 of 39 items passed, 79 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  clocks       16 of 16 items passed, 86 s
    PASS  lvs          10 of 10 items passed, 769 s
    PASS  drc          3 of 3 items passed, 1127 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN unadilla_me (not signed off): 29 passed; open: levels; ...

with setup +0.555 ns and hold +0.025 ns.

Flat timing
-----------

``make flat-timing`` on both sign-off netlists and parasitics::

    func   slow_1p08V_125C  8.333  -0.041  -0.041  1  0.164  ...  FAIL
    func   fast_1p32V_m40C  8.333   2.687   0.000  0  0.025  ...  PASS

every other mode and corner passes. The top's registers arrive 0.074 ns after the
partition's mean at the slow corner (3.488 against 3.414 ns).

What was not done in this run
-----------------------------

* The BIST path (``check_word[43]`` in ``u_bist`` to ``fail[3]``) passes about 20 wire
  and fanout buffers across the partition; four of its nets stop the repairs with
  RSZ-0074 in every round (``u_bist/net58769``, ``net58205``, ``net58203``,
  ``net50015``), and are kept out of reach. A register stage on that path in the RTL,
  or placing the BIST's compare logic nearer its SRAMs, would take it off the list; the
  ECO cannot.
* A second ECO round with the committed default was not run.
* The shift, four-state and power-cycle simulations, ``make utilization`` and the
  negative runs were not run on this run's levels. Their make targets depend on the
  flow's netlists, and with the ECO's script changed after the stage ran (commit
  4fbe8a4), make started the ECO again; it was stopped before it wrote anything but its
  round 0 extraction, and the stage's input stamp removed, so that the next ``make``
  runs the ECO with the committed script.
