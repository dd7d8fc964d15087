.. ===========================================================================
.. 08_closure.rst  Layer RC fit, hold cost and the closure run
.. ===========================================================================

=================================================
Run 08: Layer RC Fit, Hold Cost and Closure Run
=================================================

1 Runs
======

Run 07 (commit 9345692) passed the sign-off command, and every own check
but the layer RC correlation. Its layer table took half the platform's
resistance for each layer and via, chosen by trial, and its clock tree
stage inserted 12,805 hold buffers. This record covers the fit of the
layer table, the correlation, the hold cost and the clean run from which
every target's figure is taken. The layouts below were built with ``make
final`` from synthesis to GDS, at 8 threads.

=======  ========================================================  ============
Layout   Change                                                    Commit
=======  ========================================================  ============
08a      table fitted per layer on run 07's route, from the        7ce7ca4 and
         router's own extraction (section 2.2)                     the table
08b      table fitted per layer on 08a's route, from sign-off's    99df192
         extraction; scan order by clock gate; hold margin 17 ps;
         hold ECO on sign-off's extraction
08       clean clone of the closure commit, ``make signoff         94a9696
         SIGNOFF_ARGS=--record``, then ``--release``
=======  ========================================================  ============

2 Layer RC Table
================

2.1 Method
----------

``make rc-fit`` fits the table to one routed database. The routed DEF is
extracted in OpenROAD as sign-off extracts it (the platform's rules and
cut resistance) once for each metal layer, with rules that keep that
layer's tables and leave every other layer negligible, and once for each
via layer, with only that layer's cuts resistive. Each layer's resistance
and capacitance per routed micron, and each via layer's resistance per
routed cut, are then the sums of its own extraction over all nets divided
by its routed length or cut count, read from the DEF. No layer is traded
against another. One factor on wire resistance is then fitted so that the
mean delay error of the worst 1,000 setup paths is zero, from two trial
tables (0.4 and 0.6) timed on the same paths. The table says that it is
generated, by which target, from which run and commit, and holds each
layer's residuals.

Each via probe runs in an OpenROAD session of its own, because the
extraction keeps the cut resistance of its first run in a session, and a
resistance of 0 is not taken (seen when every via probe of one session read
the first probe's 4,221,000 ohm).

2.2 Fits
--------

The fit of trial layout 08a, from which ``flow/layer_rc.tcl`` is generated,
is given below. It was made with the steps of ``make rc-fit`` run one by
one, because its via probes had to be run again in sessions of their own
(section 2.1), and the table was written by ``scripts/rc_fit.py table``.
The rms columns are the per-net residuals of nets with at least 2 um on the
layer.

========  =========  =========  =====  ========  =======  =======  =======
Layer     Routed um  Global um  Ratio  R ohm/um  C fF/um  R rms %  C rms %
========  =========  =========  =====  ========  =======  =======  =======
M2        85,418     73,173     1.167  33.13     0.1711   7.0      21.9
M3        144,890    148,540    0.975  32.57     0.1336   3.4      22.0
M4        127,875    130,195    0.982  18.42     0.1483   2.4      33.4
M5        135,676    89,408     1.517  19.15     0.1356   2.4      43.2
M6        149,768    159,670    0.938  11.94     0.1385   1.8      32.0
M7        63,545     89,756     0.708  12.54     0.1241   0.6      35.2
========  =========  =========  =====  ========  =======  =======  =======

The via layers came out at 17.2 ohm a cut for V1 to V3, 11.8 for V4 and
V5 and 8.2 for V6, with no residual, which are the cut resistances that
sign-off sets. M1 carries 138,205 ohm of the ways into the pins and no
capacitance, and is left out of the table. The factor on wire resistance
came out at 0.637 (mean error -1.50% at 0.4 and -0.23% at 0.6).

``make rc-fit`` was then run from end to end on run 08's routed database
(``make rc-fit RC_FIT_SOURCE="run 08 (commit 94a9696)"``, written to a
scratch table, not to ``flow/layer_rc.tcl``). Its values are below. They
lie within 6% of 08a's, M2 most. In 08a's metal probes the cuts still
carried a resistance, because a cut resistance of 0 is not taken (the M1
probe read 138,205 ohm there against 1 ohm on run 08), which raised 08a's
M2 to M7 resistance and its per-net residuals somewhat. Run 08's fit sets
the cuts negligible instead. Its resistance factor came out at 0.845 (mean
error -3.21% at 0.4 and -1.77% at 0.6), because the table in use already
reads run 08's worst paths 1.19% fast.

========  =========  =========  =====  ========  =======  =======  =======
Layer     Routed um  Global um  Ratio  R ohm/um  C fF/um  R rms %  C rms %
========  =========  =========  =====  ========  =======  =======  =======
M2        82,378     72,290     1.140  31.27     0.1681   3.3      23.4
M3        151,293    161,991    0.934  32.09     0.1322   2.0      22.5
M4        117,783    116,111    1.014  18.30     0.1481   1.4      34.1
M5        140,263    90,567     1.549  19.08     0.1335   1.1      47.6
M6        145,705    151,641    0.961  11.91     0.1389   1.0      31.4
M7        70,759     90,062     0.786  12.53     0.1221   0.5      35.2
========  =========  =========  =====  ========  =======  =======  =======

The values are in order with each layer's width and pitch: M2 and M3
(18 nm) above M4 and M5 (24 nm) above M6 and M7 (32 nm) in resistance, and
M2, whose wires run among the cell pins, highest in capacitance. The
routed length is out of order with the global route: the detailed router
lays 52% more wire on M5 and 29% less on M7 than global routing gave them.
This is why the table is fitted per routed micron and not per global-route
micron, which would put the wire that moved from M7 into M5's values. A
first fit per global-route micron, on run 07's route from the router's own
extraction, read M5 at 0.202 fF/um against M7 at 0.101, and estimated the
worst paths 11.6% slow on average.

The factor stands for what a per-layer table cannot see. The detailed
router times its nets and moves the wires of slack-critical nets from the
layers that global routing gave them to upper ones. On run 07, a net of
the worst path from ``data_select[2]`` ran 48.5 um on M2 and 33.0 um on M3
in the global route, and 109.4 um on M6 and 33.4 um on M7 in the detailed
route. The worst paths are made of such nets, so their estimate reads
each layer's full resistance on the lower layers.

2.3 Correlation
---------------

Three tables were built and measured, each on its own layout. Each figure
below is ``make check-rc`` on that layout's routed database.

=====  =================================  ==============  =======  =====  ======  ===========
Run    Table                              Extraction      Outside  Worst  Mean    Capacitance
=====  =================================  ==============  =======  =====  ======  ===========
07     half the platform's resistance,    router's own    8        6.11%  +0.43%  -0.88%
       capacitance fitted per net
07     the same                           sign-off's      4        5.60%  +0.58%  +7.08%
08a    per layer from run 07, router's    router's own    45       9.84%  +1.24%  -3.39%
       own extraction, factor 0.493
08a    the same                           sign-off's      5        8.83%  +0.83%  +4.23%
08b    per layer from 08a, sign-off's     sign-off's      40       7.62%  -1.19%  -3.24%
       extraction, factor 0.637
=====  =================================  ==============  =======  =====  ======  ===========

The check now compares with sign-off's extraction, which the ECO stage
writes of the routed DEF, rather than with the router's own, which gives
the cuts above V1 almost no resistance (0.004 ohm a cut on run 07) and read
total capacitance 7.8% above sign-off's (108.2 pF against 100.4 pF).

On 08b the paths outside 5% are read slower after extraction, from stack
registers into the packer's item data (-6.4 to -7.6%). Along the worst, the
error lies in a few nets: an INVx4 into six loads read 37.5 ps slower,
with 21.2 um on M5 and 22 V2 cuts, and a 44.8 um M6 wire from an AO332
read 29% more capacitance than the M6 average (9.62 against 7.43 fF).
These nets run through the congested region between the stacks and the
packer, where neighbours on the same and adjacent layers raise coupling.
A per-layer table holds one capacitance for each layer, and its per-net
residual is 22 to 43% rms. The three attempts therefore leave the target
missed, and it stands in signoff/pending with the closure run's figures.

3 Hold Cost
===========

3.1 Classes
-----------

``make hold-classes`` counts the hold buffers of a stage database by the
class of path that each serves. A buffer serves the endpoints below it
within 0.5 ps of their least hold slack, paired with every startpoint above
its chain; where the pairs fall into several classes, macro input, crossing
or reset, scan hop between gates, scan hop under one gate, functional and
other are taken in that order. A register's gate is the first ICG above its
clock pin. The classes of run 07's and 08b's clock tree databases are given
below (the totals include the buffers of the placement stage).

======================================  ==============  ==============
Class                                   Run 07          08b
======================================  ==============  ==============
scan hop under one leaf clock gate      2,764 (21.5%)   86 (2.4%)
scan hop between gates or units         6,943 (54.1%)   272 (7.6%)
functional register to register         248 (1.9%)      458 (12.8%)
macro inputs (fakeram pins)             1,869 (14.6%)   1,778 (49.6%)
crossings and reset paths               53 (0.4%)       66 (1.8%)
other (input ports)                     964 (7.5%)      926 (25.8%)
total                                   12,841          3,586
======================================  ==============  ==============

3.2 Causes and Fixes
--------------------

Scan hops between gates. The chains were stitched by location. With the
59 ``core_clk`` unit gates held at the clock entry, two gates' subtrees part
at the root, so a hop between gates keeps no common clock path and no
reconvergence pessimism is removed from it. In run 07, 6,306 of the 14,510
hops crossed a gate, and each took 1.12 buffers. Each chain now keeps its
band of the domain, its length and its ends, and inside the band takes the
flops of one leaf clock gate after another, each gate's flops walked
nearest neighbour first. Hops between gates fell to about 420, and the
scan wire from 46,834 to about 40,000 um. A walk by y across the band
lengthened the scan wire to 62,168 um and overflowed one M4 edge at global
route, and was dropped.

Repair margin. Hold repair aimed 25 ps above zero, because the router's
extraction read hold up to 24 ps below the estimates. ``make
check-hold-estimate`` compares fast-corner hold by endpoint between the
global-route estimate and sign-off's extraction. On 08a, over the 21,220
endpoints within 50 ps of zero, 99.5% read at most 16.1 ps less after
extraction (median 0.7 ps, largest 33.9 ps), so ``HOLD_SLACK_MARGIN`` is
now 17 ps. The hold ECO repairs the rest on the routed database. It now
extracts the routed DEF as sign-off does (the router's own extraction read
fast-corner hold about 8 ps above sign-off's in run 07), and sets the cell
lists, which its run script had not done, so that it had padded with
``HB1xp67`` and ``HB2xp67`` (593 and 701 of them in run 07's final
database) that the kit's don't-use list bars. On 08b the estimate against
extraction read 17.8 ps at 99.5% (largest 26.2 ps), and the ECO started
from +4.9 ps.

Delay cells. The kit's four delay cells (``HB1xp67`` to ``HB4xp67``) are
barred by the kit's own don't-use list, which the cell lists keep as the
specification requires, so the smallest cell that repair may use is
``BUFx2``. Trial layouts with ``HB1xp67`` and ``HB2xp67`` freed took about
2,000 buffers off the location-ordered scan, but change the cell lists
against the specification and were not taken.

Macro inputs. Every fakeram input needs 50 ps of hold at each corner in
the typical-only models. A trial with the macro clock lead raised from 50
to 100 ps cut the macro class from 726 to 232 but raised the scan class by
382, since most of those buffers sit on flop outputs that feed both a
stack's write data and the next scan input; the stacks' feeds missed their
aim by 16 to 32 ps and setup fell to +44.2 ps. It was not taken.

3.3 Trial Builds
----------------

The hold buffers of the trial builds, by class at the clock tree, are
given below. Build ref rebuilds run 07. Each change was built in full from
synthesis except M20 and M15, built from the clock tree stage of AB-nn.

=======  =======================================  =======  =======  ======  =====  =====  =====  ======
Build    Change                                   Scan,    Scan,    Func-   Macro  Reset  Other  Total
                                                  one      between  tional
                                                  gate
=======  =======================================  =======  =======  ======  =====  =====  =====  ======
ref      none (run 07 rebuilt)                    2,764    6,943    248     1,869  53     964    12,841
A-y      scan order by gate, walked by y          5,485    411      143     2,317  53     975    9,384
A-nn     scan order by gate, nearest neighbour    5,712    416      116     1,259  71     976    8,550
B        HB1xp67, HB2xp67 freed                   2,646    6,040    349     1,022  40     705    10,802
AB-nn    A-nn and B                               5,942    318      549     1,369  48     684    8,910
C        A-y and B, macro clock lead 100 ps       5,643    328      168     232    51     733    7,155
M20      AB-nn, hold margin 20 ps                 383      279      407     1,397  53     676    3,195
M15      AB-nn, hold margin 15 ps                 9        169      320     1,339  47     675    2,559
A-nn20   A-nn, hold margin 20 ps                  384      341      592     821    45     935    3,118
=======  =======================================  =======  =======  ======  =====  =====  =====  ======

The same change gave counts a few hundred apart from one placement to the
next, the macro class most, because each change moved the placement.

3.4 Before and After
--------------------

The figures of run 07 and of the closure run are given below.

The hold buffers count every cell that hold repair inserted: at placement,
at the clock tree, at global route and in the hold ECO. Area is sign-off's
standard-cell area, power its workload figure at TT (macros included), and
the idle figure is the own check's share of the workload's standard-cell
power.

==============================  ===============  ===============
Figure                          Run 07           Run 08
==============================  ===============  ===============
hold buffers, clock tree        12,805           3,536
hold buffers, all stages        14,506           6,346
placed cells (sign-off)         68,956           60,856
standard-cell area (um2)        10,686.3         10,105
workload power at TT            130.2 mW         129.9 mW
idle power share                10.54%           10.19%
static IR drop, VDD and VSS     2.39%, 2.37%     2.37%, 2.34%
sign-off hold, func, FF         +12.0 ps         +15.0 ps
sign-off hold, shift, FF        +12.0 ps         +15.0 ps
sign-off setup, func, SS        +78.3 ps         +117.4 ps
==============================  ===============  ===============

Sign-off hold stays above zero at FF in both modes, and the drop within
2.5%.

4 Surviving Mutants
===================

Run 07's mutant check left 4 of 30 survivors, 2 of the 20 in control logic.
The testbench now kills three of them and names the other three as not
visible at the ports, each with its reason, in its notes (tb/README.rst).

======  ============================================  ===================================
Mutant  Change                                        Now
======  ============================================  ===================================
3       stack 2 push count condition inverted         killed, ``test=backpressure``
                                                      stack-limit pass
98      stack 0 free-byte test of a 1-byte push       killed, the same pass
9       input room count constant changed             killed, ``test=backpressure``
                                                      room probe
2       packer lane 4 data bit 28 stuck at 1          not visible: forced only in reset,
                                                      when the lane's byte count is 0
7       sideband TDEST bit 1 of stream 5 stuck at 0   not visible at 7 streams: it also
                                                      counts TDEST 7, which is no stream
109     output FIFO pointer clock enable stuck on     not visible: costs power only
======  ============================================  ===================================

The walk-limit error E4, which no port can provoke once E1 and E2 are
detected, has a bench of its own (``make check-walk-limit``) that rewrites
two dictionary entries to point at each other and checks that the walk ends
after exactly 3,838 reads with E4.

5 Closure Run
=============

5.1 Run
-------

Commit 94a9696 was cloned into an empty folder and built with ``make
signoff SIGNOFF_ARGS=--record`` on 26 December 2026: synthesis and layout
to GDS from 05:59 to 06:04 UTC (8 threads), then the views. The first
sign-off step stopped at its lock check, because the copy of the locked
limits beside that folder predated the die-area goal. The copy was
refreshed and ``make signoff SIGNOFF_ARGS=--record`` was run again in the
same folder at 06:11 UTC. It found the layout up to date, ran the sign-off
command (``-j 8``) until 07:08 UTC and then every own check, ending at
07:29 UTC with 8 of 10 steps passed. The layout is
the same as trial 08b's, stage for stage. ``signoff run
signoff/kiviuq_lzwd.toml --release`` then ran in the same folder from
07:12 UTC, with its own output folder.

5.2 Sign-off
------------

The sign-off command (signoff 1.6d) gave the lines below.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=49734 die_area_um2=1.2858e+05 ... cell_area_um2=10105
   power_mw=129.88 period_ns=1.176 setup_slack_ns=0.11736 hold_slack_ns=0.014992 ...
   SIGNOFF PASS kiviuq_lzwd: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

Its main figures are listed below.

============================  ===========================================
Figure                        Value
============================  ===========================================
setup slack, SS, func         +117.4 ps (``scan_in[18]`` into a stack SI)
hold slack, FF, func, shift   +15.0 ps, +15.0 ps
die area                      128,578.6 um2 (goal at most 128,579)
clock slew (TT)               38.3 ps (limit 60 ps)
port skew, SS                 18.6 ps core_clk, 11.9 ps fab_clk
static IR drop                2.37% VDD, 2.34% VSS
power, workload at TT         129.9 mW, of which macros 118.6 mW
router violations, DRC        0, 0
synthesized cells             49,734
line and branch coverage      99.79%, 99.58%
mutants killed                28 of 30, control logic 19 of 20
rebuilt views                 LEF and three Liberty files equal
============================  ===========================================

5.3 Own Checks
--------------

The project's own checks ran on the same layout, from the same command.

======================  ======================================================  ======
Check                   Figure                                                  Result
======================  ======================================================  ======
views                   GDS, LEF, Liberty at three corners, netlist, SPEF,      PASS
                        SDC of both modes
scan chains and shift   32 of 32 chains, 1,701 shift cycles                     PASS
four-state reset        no control output unknown after reset (netlist)         PASS
SLVT share              0.95% of 60,856 cells (576)                             PASS
floorplan and scan      pin edges, macro orientation, layers, utilization       PASS
layer RC correlation    40 of 1,000 paths outside 5% (worst 7.62%, mean         FAIL
                        -1.19%), capacitance -3.24%
stage margins           synthesis +6.3, place +68.5, cts +13.2, grt +95.5 ps    PASS
                        over their bands, sign-off +117.4 ps
views against layout    ports, edges, layers, die and supply pins pass; two     FAIL
                        setup arcs 5.2 and 5.5 ps optimistic (bound 5 ps)
idle power (TT, SPEF)   10.19% of the workload's standard-cell power            PASS
======================  ======================================================  ======

The views check reads every LEF port once, on its specified edge and
layer, the die equal to the layout's and the supply pins on M9. Of the port
arcs, the setup of ``s_axis_tdest[2]`` is 5.2 ps (slow, falling) and 5.5 ps
(typical, rising) lower in the model than in flat timing, over the 5 ps
bound; every hold and clock-to-output arc is within 0.5 ps. Its cause in
the model writer was not found, and the miss stands in signoff/pending.

5.4 Release
-----------

``signoff run signoff/kiviuq_lzwd.toml --release -j 8 --out
build/signoff/release`` ran from 07:12 to 08:00 UTC in the same folder, on
the same layout, after ``make signoff`` had written runs/signoff.csv. It
gave the lines below.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kiviuq_lzwd: 30 passed; not applicable: frozen, antenna,
   levels, faults

Release 1.0 is commit 94a9696. Its own checks are those of section 5.3: the
layer RC correlation and the views check miss and stand in
signoff/pending, and the block is released with them listed, not signed
off.

5.5 Not Run or Not Met
----------------------

* The layer RC correlation misses after three recorded tables (section
  2.3). It stands in signoff/pending with run 08's figures.
* ``flow/layer_rc.tcl`` comes from 08a's fit, whose metal probes still
  carried cut resistance (section 2.2). Run 08's own fit, made by ``make
  rc-fit`` from end to end, is recorded but not taken, since it would
  change the released layout.
* Two setup arcs of the timing models lie 0.2 and 0.5 ps beyond the views
  check's 5 ps bound. They stand in signoff/pending.
* Three mutants survive and are named, with the reason that no port shows
  them, in the testbench's notes. Sign-off does not count them as proved
  equivalent.
* The delay cells ``HB1xp67`` and ``HB2xp67`` were tried and not taken,
  because the kit's don't-use list bars them (section 3.2).
* No top read the views, and the flat timing of a top with the block was
  not run.

