.. ===========================================================================
.. runs.rst  Table of layout and sign-off runs
.. ===========================================================================

===========
Run Table
===========

Each run that decided something is listed below with the stage it reached.
Slack is the worst setup (WNS, TNS) and hold slack at the slow and fast
corners in mode func, in ps. Overflow is in global-route edges (adj.: over
the adjusted capacity only). The area is that of the standard cells, from
sign-off where it ran and from the flow's report otherwise (flow). Run 04
gives the flow's own final report from a single extraction, which read
hold lower than sign-off (its record, section 4). Run 05 reads the same
extraction into each corner, as every report has since run 06. For the
trials of run 09, n/k marks a figure that was not kept, because the next
trial was built in the same folder; 09b built the same layout as run 09.
The trials of run 10 give the flow's own final report (func mode), and
10n built the same layout as run 10 (the final DEFs are equal byte for
byte). Runs 01 to 10 are the 850 MHz grade. Run 11 and its trials are the
1 GHz grade (``core_clk`` at 1.000 ns), whose trials give the flow's own
final report like those of run 10; 11d built the same layout as run 11.
Run 12 is the release 1.4 ECO on both grades' release layouts (one row
for each grade); 12a gives the flow's own final report of the ECO layout,
which run 12 built again byte for byte, and 12b was stopped in sign-off.
Run 13 is release 1.4.1 on the same layouts: 13a signed off the 850 MHz
grade and failed the 1 GHz grade's frozen check (a setting crossed from
the other grade), and 13b signed off the 1 GHz grade again after the fix.
Run 14 is release 1.4.2 on the same layouts: one ``make signoff`` signed
off both grades in turn on one commit. Run 15 is release 1.4.3 on the same
layouts, signed off the same way. Trial 15a built the 850 MHz grade's base
with the cells barred on clock nets set as don't-use around the tree,
which gave another tree, and was dropped. Its figures were not kept.

====  ==============  ==========  =======  ======  ======  ========  =====  ===========  ============================
Run   Date (UTC)      Stage       WNS      TNS     Hold    Overflow  DRC    Cells (um2)  Record
====  ==============  ==========  =======  ======  ======  ========  =====  ===========  ============================
01    25 Dec 19:01    synthesis   -1 est.  n/a     n/a     n/a       n/a    6,720        01_synthesis_trial.rst
02a   25 Dec 19:21    placement   -43.2    -702.7  -2.6    59        n/a    8,304        02_placement.rst (6 streams)
02b   25 Dec 20:30    placement   -13.0    -90.1   -0.2    9         n/a    not kept     02_placement.rst
02c   25 Dec 20:58    placement   +134.2   0       +3.5    5         n/a    9,982        02_placement.rst
03    25 Dec 22:09    sign-off    +17.0    0       +17.7   28 adj.   0      10,505       03_route_and_signoff.rst
04    26 Dec 00:26    final       +105.2   0       -14.5   0         0      10,836 flow  04_global_route_overflow.rst
05    26 Dec 00:24    final       +67.6    0       +18.4   38 adj.   0      11,057 flow  05_clock_gates_at_entry.rst
06    26 Dec 01:00    sign-off    +53.3    0       +17.8   0         0      10,722       06_signoff.rst
07    26 Dec 02:23    sign-off    +78.3    0       +12.0   0         0      10,686       07_signoff.rst
08a   26 Dec 04:52    final       +133.3   0       +20.2   0         0      not kept     08_closure.rst (trial)
08b   26 Dec 05:37    final       +106.2   0       +15.0   0         0      10,512 flow  08_closure.rst (trial)
08    26 Dec 05:59    sign-off    +117.4   0       +15.0   0         0      10,105       08_closure.rst
09a   26 Dec 09:47    final       n/k      n/k     n/k     0         n/k    n/k          09_release_1_1.rst (trial)
09b   26 Dec 10:07    final       as 09    as 09   as 09   0         0      as 09        09_release_1_1.rst (trial)
09c   26 Dec 10:14    final       n/k      n/k     n/k     13        n/k    n/k          09_release_1_1.rst (trial)
09d   26 Dec 10:22    final       +71.6    0       +16.0   77        0      10,450 flow  09_release_1_1.rst (trial)
09e   26 Dec 10:44    final       n/k      n/k     n/k     3         n/k    n/k          09_release_1_1.rst (trial)
09f   26 Dec 11:20    final       n/k      n/k     n/k     1         n/k    n/k          09_release_1_1.rst (trial)
09    26 Dec 12:19    sign-off    +90.3    0       +15.9   0         0      10,028       09_release_1_1.rst
10a   26 Dec 15:23    final       +93.6    0       +15.6   0         0      10,276 flow  10_release_1_2.rst (trial)
10b   26 Dec 15:32    final       +136.2   0       +15.8   0         0      10,187 flow  10_release_1_2.rst (trial)
10c   26 Dec 15:33    final       +83.8    0       +13.3   47        0      10,300 flow  10_release_1_2.rst (trial)
10d   26 Dec 15:36    final       +165.0   0       +16.2   81        0      10,194 flow  10_release_1_2.rst (trial)
10e   26 Dec 15:45    final       +163.0   0       +15.9   129       0      10,298 flow  10_release_1_2.rst (trial)
10f   26 Dec 16:01    final       -22.4    -194.3  +16.0   333       0      10,312 flow  10_release_1_2.rst (trial)
10g   26 Dec 16:34    final       +87.1    0       +16.2   1         0      10,243 flow  10_release_1_2.rst (trial)
10h   26 Dec 16:36    final       +175.7   0       +16.3   1         0      10,255 flow  10_release_1_2.rst (trial)
10i   26 Dec 16:36    final       +156.7   0       +15.9   0         0      10,255 flow  10_release_1_2.rst (trial)
10j   26 Dec 16:36    final       +171.0   0       +16.2   1         0      10,245 flow  10_release_1_2.rst (trial)
10k   26 Dec 16:47    ECO         n/k      n/k     n/k     n/k       n/k    n/k          10_release_1_2.rst (trial, stopped)
10l   26 Dec 16:56    final       +163.4   0       +16.1   3         0      10,261 flow  10_release_1_2.rst (trial)
10m   26 Dec 17:00    final       +74.3    0       +16.2   n/k       0      10,236 flow  10_release_1_2.rst (trial)
10n   26 Dec 17:05    final       +162.8   0       +15.8   0         0      10,254 flow  10_release_1_2.rst (trial)
10o   26 Dec 17:08    final       +160.1   0       +15.1   0         0      10,242 flow  10_release_1_2.rst (trial)
10    26 Dec 17:08    sign-off    +175.3   0       +15.9   0         0      9,840        10_release_1_2.rst
11a   26 Dec 19:58    clock tree  +96.1    0       +16.7   n/a       n/a    10,108 flow  11_release_1_3.rst (trial)
11b   26 Dec 20:09    final       +125.9   0       +14.9   1         0      10,281 flow  11_release_1_3.rst (trial)
11c   26 Dec 20:24    final       +84.4    0       +13.4   2         0      10,246 flow  11_release_1_3.rst (trial)
11d   26 Dec 20:35    final       +95.0    0       +16.0   0         0      10,296 flow  11_release_1_3.rst (trial)
11e   26 Dec 20:55    final       +88.1    0       +15.9   0         0      10,302 flow  11_release_1_3.rst (trial)
11    26 Dec 20:49    sign-off    +93.4    0       +15.3   0         0      9,882        11_release_1_3.rst
12a   27 Dec 00:43    ECO final   +94.9    0       +16.0   0         0      n/k          12_release_1_4.rst (1 GHz)
12a   27 Dec 00:43    ECO final   +167.0   0       +15.8   0         0      n/k          12_release_1_4.rst (850 MHz)
12b   27 Dec 01:53    sign-off    n/k      n/k     n/k     0         n/k    n/k          12_release_1_4.rst (stopped)
12    27 Dec 03:39    sign-off    +178.3   0       +15.9   0         0      9,852        12_release_1_4.rst (850 MHz)
12    27 Dec 04:39    sign-off    +93.3    0       +15.3   0         0      9,893        12_release_1_4.rst (1 GHz)
13a   27 Dec 09:47    sign-off    +178.3   0       +15.9   0         0      9,852        13_release_1_4_1.rst (850 MHz)
13a   27 Dec 11:26    sign-off    +93.3    0       +15.3   0         0      9,893        13_release_1_4_1.rst (1 GHz, failed)
13b   27 Dec 12:53    sign-off    +93.3    0       +15.3   0         0      9,893        13_release_1_4_1.rst (1 GHz)
14    27 Dec 15:18    sign-off    +178.3   0       +15.9   0         0      9,852        14_release_1_4_2.rst (850 MHz)
14    27 Dec 16:30    sign-off    +93.3    0       +15.3   0         0      9,893        14_release_1_4_2.rst (1 GHz)
15a   28 Dec 00:21    final       n/k      n/k     n/k     n/k       n/k    n/k          15_release_1_4_3.rst (850 MHz, trial)
15    28 Dec 01:49    sign-off    +178.3   0       +15.9   0         0      9,852        15_release_1_4_3.rst (850 MHz)
15    28 Dec 03:07    sign-off    +93.3    0       +15.3   0         0      9,893        15_release_1_4_3.rst (1 GHz)
====  ==============  ==========  =======  ======  ======  ========  =====  ===========  ============================
