.. ===========================================================================
.. 12_release_1_4.rst  The reverse_bits ECO and release 1.4
.. ===========================================================================

=============================================
Run 12: The reverse_bits ECO and Release 1.4
=============================================

1 Runs
======

Release 1.4 adds ``reverse_bits`` (bit 2 of the configuration beat,
TIFF FillOrder 2) to both grades by a functional ECO on their release 1.3
layouts (Kiviuq-LZWD Specification, section 16). The frozen RTL, bench
and flow rebuild those layouts, and the patches in ``eco/`` are applied to
a copy of the sources. The plan was reviewed by working cases before the
first ECO run (Kiviuq-LZWD Design Review, rows 38 to 41), and its one
serious finding, the scan links, was fixed before that run.

The rounds are listed below. Slack is the flow's own final report in func
mode at SS (setup) and FF (hold), in ps. RC gives ``make check-rc`` on the
ECO's routed database (paths of the 1,000 worst outside 5%).

=====  =======  =========================================  ========  ==========  ======  =====  ===========
Round  Grade    Change                                     Commit    Stage       Setup   Hold   RC
=====  =======  =========================================  ========  ==========  ======  =====  ===========
12a    1 GHz    the ECO on a copy of run 11's build        b55c9a1   final       +94.9   +16.0  8 (7.44%)
12a    850 MHz  the ECO on a copy of a build of b118c8f    b55c9a1   final       +167.0  +15.8  6 (9.26%)
                (release 1.2's layout, run 10's DEF)
12b    both     clean clone, stopped in sign-off           f4a6251   sign-off    n/k     n/k    n/r
12     both     release 1.4, a clean clone                 213e21c   sign-off    see 5   see 5  see 5
=====  =======  =========================================  ========  ==========  ======  =====  ===========

n/k: not kept. n/r: not run. Round 12a's sign-off run (all checks) was
stopped in its rule deck and its bench, coverage, mutant and gatesim
checks failed, because the bench patch had not landed yet; every layout
check that it finished passed, among them frozen, equiv, rtl, slack, lvs,
grid, ir and, at 850 MHz, routing. Round 12b was stopped because the
ECO's views were not yet committed, so its rebuilt check could not pass.
Its final DEFs were the same as round 12a's, and so were run 12's
(MD5 ``9c762832...`` at 1 GHz and ``3edebe4b...`` at 850 MHz; the
message of commit 128896a gives the two the other way round).

2 The ECO Stage
===============

With ``ECO=1`` the build folder is ``build/GRADE/eco``. Synthesis reads
the patched RTL in ``build/eco/src/rtl``, and its netlist is the ECO
configuration's ``files.synth``. ``flow/eco_patch.py`` derives the patch
from the base's final netlist and names the two new flops of each
extractor as the patched RTL's netlist does. ``flow/eco_reverse.tcl`` then runs two
rounds on the base's final database, each as a make stage that restarts
from its input:

- patch: the edits, each patch cell first placed at the centre of the base
  cells on its nets and legalized with every base cell locked, the 14 scan
  links, the clock pins on the siblings' leaves, design repair and hold
  repair with every base cell and untouched net held, incremental global
  and detailed route, fill;
- repair: setup and hold repair of the patch on the extraction of the
  patched layout, with the same holds, and the touched nets routed again.

The final stage, report and GDS merge are the flow's own. Both grades run
the same steps with 8 threads. The times below are from run 12's logs.

==========================================  ==========  ==========
Step                                        1 GHz       850 MHz
==========================================  ==========  ==========
base, clone to final DEF                    7.1 min     6.9 min
ECO, patched netlist to final DEF           3.7 min     3.8 min
of which the patch and repair rounds        152 s       148 s
==========================================  ==========  ==========

Every round's detailed route ended with no violation (188 and 135 in the
first iteration at 1 GHz, after the incremental global route, which
reported no new congestion).

3 The Patch
===========

The patch's cells by kind are given below (``build/GRADE/eco/patch/
cells.txt`` and ``patch_cells.txt``). The cone copies and flops sit among
the extractors, between x = 100 and 197 um and y = 40 and 115 um, on the
west side of the engine. The 850 MHz grade's sideband buffers stand at
their pins on the south edge (x = 224 to 231 um), and 12 of its
design-repair buffers sit near the sideband registers (x = 327 um), on the
long nets to those buffers.

==================================  ======  ========
Kind                                1 GHz   850 MHz
==================================  ======  ========
new flops (SDFHx1)                  14      14
cone copies                         46      49
select XOR2 and XNOR2               8       10
design-repair buffers               6       17
hold buffers                        4       5
cells added                         78      95
sideband output buffers moved       0       15
entry-select pins moved             114     164
==================================  ======  ========

Sign-off's frozen check compared each final layout with its base's final
DEF. Both pass with the figures below, against the goals of section 16.4.

==================  ===========  ===========  ===========  ===========
Figure              1 GHz        goal         850 MHz      goal
==================  ===========  ===========  ===========  ===========
cells_added         78           150          95           160
cells_removed       0            0            0            0
cells_resized       0            none         0            none
cells_moved         0            0            15           15
nets_rerouted       297          400          351          500
==================  ===========  ===========  ===========  ===========

4 Scan, Clock and Shared Nets
=============================

The 14 sibling flops lie on chains 0 to 5, so only six new flops found a
link that adds nothing. In both grades the new flops joined chains 0 to
13, and the wire that each link adds is below. Design repair buffered the
long links' nets in the patch round.

=======  =================================================================
Grade    Added wire per link (um), in the order of the flops
=======  =================================================================
1 GHz    0.0, 15.3, 1.2, 0.0, 48.6, 55.6, 86.9, 85.4, 141.9, 104.8, 98.0,
         160.4, 173.6, 192.0
850 MHz  35.6, 12.5, 0.1, 1.0, 64.6, 86.7, 103.0, 91.0, 95.4, 114.7, 168.5,
         172.3, 240.5, 250.7
=======  =================================================================

Each new flop's clock arrival came within 1.0 ps of its sibling's at SS in
the patch round (0.6 ps at worst at 1 GHz, 1.0 ps at 850 MHz). The base
nets that the copies load kept their setup slack to within 18 ps (1 GHz,
the stream 3 buffer's ``read_valid``, +155.1 to +137.2 ps) and 14 ps
(850 MHz, stream 1's, +220.5 to +206.5 ps), all far above the block's worst path.

5 Release 1.4
=============

5.1 Run
-------

Run 12 was built from a clean clone of commit 213e21c, beside the folder
that holds the locked limits (started 27 Dec 02:10 UTC), with ``make signoff GRADE=... THREADS=8
SIGNOFF_ARGS=--record`` for each grade side by side. Each build rebuilt its
release layout first, and ``make eco-base`` found its final DEF equal to
the release run's: run 11's for the 1 GHz grade (MD5
``47251dd76994d69402479fac047a227a``) and run 10's for the 850 MHz grade
(``2d8cbf5783a527bfd9eb491539cd7972``). The ECO then ran, and its views
matched the committed ones byte for byte.

The 1 GHz grade's sign-off step was killed by the kernel's out-of-memory
killer 280 s in, after its grid check, while both grades' sign-off runs
and the 850 MHz grade's own checks shared the machine's 47 GB. It was run
again alone on the same build, with ``-j 4`` in place of 8 (02:38 UTC),
and the three own checks that read its outputs (stage margins, views
check, idle power) were run again after it. The ``--release`` runs used
``-j 4`` as well, on the same layouts. Sign-off's lock check compares
the project's copies of the locked limits (``signoff/*.limits.toml``)
with the locked files that stand beside the project in the lock folder.
In every run 12 sign-off it passed, with the line ``PASS  lock  1 of 1
items passed``. Run 11's clean clone stood where the lock folder held an
older set without the 1 GHz limits, and its lock check noted that no
locked limits file was included. The verdicts are below.

==========================================  ==========================================  ===================
Run                                         Verdict                                     Ended (UTC)
==========================================  ==========================================  ===================
850 MHz, ``--record``                       SIGNOFF PASS, 30 checks (antenna, levels,   27 Dec 03:39
                                            faults and record not applicable)
850 MHz, ``--release``                      SIGNOFF PASS, 31 checks, record 20 of 20    27 Dec 05:43
1 GHz, ``--record`` (after the OOM kill)    SIGNOFF PASS, 30 checks (the same four not  27 Dec 04:39
                                            applicable)
1 GHz, ``--release``                        SIGNOFF PASS, 31 checks, record 20 of 20    27 Dec 06:13
==========================================  ==========================================  ===================

Lines of the 850 MHz grade's ``--release`` log
(``build/850mhz/eco/signoff/release``) are below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 294 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 14 changes
   PASS  equiv        6 of 6 items passed, 576 s
   PASS  rtl          6 of 6 items passed, 1012 s
   PASS  bench        16 of 16 items passed, 1412 s
   PASS  slack        42 of 42 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 3132 s
   PASS  gatesim      24 of 24 items passed, 5045 s
   PASS  mutants      2 of 2 items passed, 6739 s
   PASS  drc          3 of 3 items passed, 6968 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kiviuq_lzwd_eco: 31 passed; not applicable: antenna, levels, faults

Lines of the 1 GHz grade's ``--release`` log
(``build/1ghz/eco/signoff/release``) are below.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 284 s
   PASS  frozen       7 of 7 items passed, 295 s
           note: clock_tree: frozen.except allows 14 changes
   PASS  rtl          6 of 6 items passed, 1189 s
   PASS  slack        42 of 42 items passed, 1344 s
   PASS  ir           2 of 2 items passed, 1971 s
   PASS  bench        16 of 16 items passed, 2745 s
   PASS  gatesim      24 of 24 items passed, 4784 s
   PASS  mutants      2 of 2 items passed, 6445 s
   PASS  drc          3 of 3 items passed, 6778 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kiviuq_lzwd_1ghz_eco: 31 passed; not applicable: antenna, levels, faults

5.2 Own Checks
--------------

The project's own checks on the run 12 layouts are below.

==================  ========================================  ========================================
Check               850 MHz                                   1 GHz
==================  ========================================  ========================================
scan                32 chains shift, 1,704 cycles             32 chains shift, 1,704 cycles
four-state          0 control outputs unknown                 0 control outputs unknown
SLVT share          2.68%                                     3.78%
floorplan           pass                                      pass
layer RC            **miss**: 6 of 1,000 outside (worst       **miss**: 8 of 1,000 outside (worst
                    9.26%), capacitance -2.48%                7.44%), capacitance -1.36%
stage margins       synthesis +3.7, place +35.9, cts +65.1,   synthesis +3.3, place +34.0, cts +36.8,
                    grt +117.4 over the bands, sign-off       grt +60.7 over the bands, sign-off
                    +178.3 ps                                 +93.3 ps
views check         pass, every arc within 0.6 ps             pass, every arc within 0.7 ps
idle power          10.89% of full load                       10.19% of full load
==================  ========================================  ========================================

The stage margins up to global route are those of the release 1.3
stages, which the ECO starts from.

5.3 Timing against Release 1.3
------------------------------

Sign-off's figures of run 12 are below against those of the release
layouts the ECO started from (run 10 for the 850 MHz grade, run 11 for the
1 GHz grade). Setup is at SS and hold at FF, both in func mode.

==========================  ===============  ===============  ===============  ===============
Figure                      850 MHz, run 10  850 MHz, run 12  1 GHz, run 11    1 GHz, run 12
==========================  ===============  ===============  ===============  ===============
setup WNS                   +175.3 ps        +178.3 ps        +93.4 ps         +93.3 ps
hold WNS                    +15.9 ps         +15.9 ps         +15.3 ps         +15.3 ps
static drop, VDD / VSS      2.36% / 2.34%    2.36% / 2.35%    1.79% / 1.82%    1.79% / 1.82%
workload power at TT        130.2 mW         130.7 mW         152.4 mW         153.0 mW
standard-cell area          9,840 um2        9,852 um2        9,882 um2        9,893 um2
port skew, core_clk         42.6 ps          38.9 ps          30.0 ps          30.1 ps
==========================  ===============  ===============  ===============  ===============

The workload run now carries the ``fillload`` phase after the release 1.3
workload, so its power comes from a longer run. The worst setup path of
each grade is the one of its release. The worst path of each functional
class at SS in func mode is below (sign-off's slack where
``make path-classes`` matched its path, else the session's), against
release 1.3's layout; the 850 MHz grade's release figures come from the
same command on a build of release 1.2's layout (commit b118c8f), whose
DEF equals run 10's.

=================  ==============  ==============  ==============  ==============
Class              850 MHz, 1.3    850 MHz, 1.4    1 GHz, 1.3      1 GHz, 1.4
=================  ==============  ==============  ==============  ==============
dictionary loop    +269.9 ps       +268.6 ps       +154.6 ps       +153.9 ps
stack to packer    +293.0 ps       +293.0 ps       +93.4 ps        +93.3 ps
input stream       +479.3 ps       +477.7 ps       +544.8 ps       +544.5 ps
output stream      +697.5 ps       +700.0 ps       +594.8 ps       +595.1 ps
sideband           +223.1 ps       +222.6 ps       +141.5 ps       +140.0 ps
=================  ==============  ==============  ==============  ==============

The worst paths through the patch's own cells, from ``make eco-paths``
on sign-off's SS and FF extraction, are below. At 850 MHz the patch
includes the moved sideband buffers, so its worst setup path is a
sideband output.

=======  ======  ========  ================================================================
Grade    Corner  Slack     Path
=======  ======  ========  ================================================================
1 GHz    SS      +321.7    extractor 4 ``reverse_bits`` to ``window[13]`` (setup)
1 GHz    FF      +23.9     extractor 2 ``pending_reverse_bits`` to extractor 3's
                           ``spare_pair_byte0[5]`` scan input (hold)
850 MHz  SS      +302.4    sideband ``sb_error[4]`` to its port (setup)
850 MHz  FF      +22.4     extractor 2 ``pair_byte0[5]`` to extractor 0's
                           ``reverse_bits`` scan input (hold)
=======  ======  ========  ================================================================

The plan gave the ``lsb_first`` to window paths +390.1 ps at 1 GHz before
the patch (section 16.3); the same path through the new select reads
+321.7 ps, 68 ps less for the XOR2 and the new flop's longer QN net, which
also drives a scan link.

5.4 Layer RC Correlation
------------------------

``make check-rc`` ran on each ECO layout with the table unchanged. The
850 MHz grade has 6 of 1,000 paths outside 5% (worst 9.26%), against 5
(worst 11.06%) in release 1.2. Moving the sideband buffers to their pins
was the fourth attempt at this miss, and it did not cure it: four of the
six are still sideband register-to-port paths (sb_idle +9.26%, sb_error[5]
-6.21%, sb_error[3] +5.66%, sb_error[0] +5.41%). The long wire now runs
from the register to the buffer at the pin instead of from the buffer to
the pin, and the estimate misreads that one net by 15 to 20 ps either way
as before. The 1 GHz grade has 8 outside (worst 7.44%), against 14 in
release 1.3; its worst paths are the same stack 0 ``full_index[6]`` paths
into the packer, on nets that the ECO did not touch, and why six fewer
paths lie over the line was not examined. Both rows of signoff/pending
carry these figures.

6 Not Done
==========

- The 1 GHz grade's sign-off step ran again alone after the out-of-memory
  kill (section 5.1), not as part of one ``make signoff`` command.
- The ECO's equivalence was run by the equivalence checker named in
  ``tools/README.rst`` on round 12a's final netlists (both equivalent to
  the patched RTL) and by sign-off's equiv and rtl checks on run 12's; no
  other formal check of the patch was made.
- The clock latency tables of the integration notes (section 4 and 11.2)
  were not written again in this run. They were written after it from
  run 12's layouts with ``make handoff-timing ECO=1`` and round 12a's
  sign-off SPEF of the same final DEFs (Kiviuq-LZWD Integration,
  sections 4 and 11.2).
- The review draws of section 6.1 of the testbench notes (seeds 2 and 3)
  were not answered with new tests, and the seed 2 draw misses the mutant
  bar (tb/README.rst, section 8).
