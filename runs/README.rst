.. ============================================================================
.. README.rst : table of the flow runs of ipr
.. ============================================================================

===========
Flow runs
===========

1 Runs
======

Each run of the physical flow that decided something has a record in this
folder. The following table gives the stage each run reached and its
figures there. WNS and TNS are setup figures at SS and hold is the worst
of SS and FF. Area is the cell area without macros, taps and fill, by the
Liberty views after synthesis and by the LEF after placement. A dash marks
a figure that the stage does not give.

=======================  ==========  =======  =======  ========  ========  ====  =========  =========================
Run                      Reached     WNS, ps  TNS, ns  Hold, ps  Overflow  DRC   Area, um2  Record
=======================  ==========  =======  =======  ========  ========  ====  =========  =========================
First synthesis          synthesis   -        -        -         -         -     13,045     `<first_synthesis.rst>`_
Second synthesis         synthesis   -        -        -         -         -     12,499     `<first_synthesis.rst>`_
Timing-driven placement  placement   -        -        -         -         -     -          `<first_placement.rst>`_
First placement          placement   -492.7   -884.1   -14.3     -         -     13,730     `<first_placement.rst>`_
Second placement         placement   -512.9   -844.0   -15.6     -         -     13,659     `<first_placement.rst>`_
Third placement          placement   -179.5   -16.8    -15.7     -         -     14,271     `<first_clock_tree.rst>`_
First clock tree         clock tree  -0.9     -0.001   -239.0    0         -     15,829     `<first_clock_tree.rst>`_
Second clock tree        clock tree  -1.0     -0.001   +9.3      -         -     15,152     `<first_clock_tree.rst>`_
Third clock tree         clock tree  -0.2     -0.000   +6.5      -         -     15,199     `<first_clock_tree.rst>`_
Pipelined placement      placement   -129.6   -8.55    -15.5     -         -     14,054     `<pipelined_placement.rst>`_
Pass 1                   global rt.  +0.9     0.0      +9.9      0         -     14,754     `<full_pass.rst>`_
Pass 2, clock tree       clock tree  0.0      0.0      +5.7      -         -     15,383     `<full_pass.rst>`_
Pass 2, global route     global rt.  -461.4   -133.7   -         0         -     15,383     `<full_pass.rst>`_
Pass 2, detailed route   det. route  -        -        -         0         59k   15,383     `<full_pass.rst>`_
Pass 3, placement        placement   +27.2    0.0      -15.2     -         -     14,652     `<full_pass.rst>`_
Pass 3, clock tree       clock tree  +7.6     0.0      +9.9      -         -     15,599     `<full_pass.rst>`_
Pass 4, clock tree       clock tree  +7.6     0.0      +9.8      -         -     15,599     `<full_pass.rst>`_
Pass 4, global route     global rt.  -        -        -         >0        -     15,599     `<full_pass.rst>`_
Pass 5, placement        placement   +42.1    0.0      -14.9     -         -     14,651     `<full_pass.rst>`_
Pass 5, clock tree       clock tree  +4.6     0.0      +9.8      -         -     15,580     `<full_pass.rst>`_
Pass 5, global route     global rt.  -194.1   -9.74    -67.3     0         -     15,698     `<full_pass.rst>`_
Pass 5, routed           det. route  -221.8   -6.85    -71.2     0         19    15,698     `<full_pass.rst>`_
Pass 6, placement        placement   -143.9   -1.99    -15.8     -         -     14,897     `<pass6.rst>`_
Pass 6, clock tree       clock tree  +0.4     0.0      +9.7      -         -     15,937     `<pass6.rst>`_
Pass 6, global route     global rt.  -129.3   -10.99   -72.2     0         -     16,081     `<pass6.rst>`_
Pass 6, detailed route   det. route  -186.8   -13.78   -72.1     0         0     16,081     `<pass6.rst>`_
Region trial             placement   -17.5    -0.06    -12.8     -         -     14,904     `<pass6.rst>`_
Pass 7, placement        placement   -95.9    -0.41    -         -         -     -          `<pass6.rst>`_
Pass 8, placement        placement   -95.9    -0.41    -15.6     -         -     14,920     `<pass8.rst>`_
Pass 8, clock tree       clock tree  +0.9     0.0      +8.1      -         -     15,985     `<pass8.rst>`_
Pass 8, global route     global rt.  +0.1     0.0      -23.6     0         -     16,218     `<pass8.rst>`_
Pass 8, detailed route   det. route  -102.1   -1.92    -31.5     0         231   16,218     `<pass8.rst>`_
Pocket trial, 45%        placement   -70.7    -0.29    -15.8     -         -     14,920     `<pass8.rst>`_
Pocket trial, 55%        placement   -87.5    -0.30    -15.7     -         -     14,923     `<pass8.rst>`_
Pass 9, placement        placement   -87.5    -0.30    -15.7     -         -     14,923     `<pass9.rst>`_
Pass 9, clock tree       clock tree  +0.5     0.0      +9.0      -         -     16,057     `<pass9.rst>`_
Pass 9, global route     global rt.  +24.3    0.0      -114.7    0         -     17,190     `<pass9.rst>`_
Pass 9, detailed route   det. route  -52.4    -0.33    -125.9    0         27    17,190     `<pass9.rst>`_
Pass 10 region, place    placement   +23.8    0.0      -15.3     -         -     14,916     `<pass10.rst>`_
Pass 10 region, tree     clock tree  +4.1     0.0      +9.8      -         -     16,015     `<pass10.rst>`_
Pass 10 region, glob.    stopped     -446.0   -        -414.0    0         -     -          `<pass10.rst>`_
Raised region trial      placement   -284.8   -1.43    -15.8     -         -     14,923     `<pass10.rst>`_
Pass 10, placement       placement   -115.4   -1.00    -16.0     -         -     14,924     `<pass10.rst>`_
Pass 10, clock tree      clock tree  +0.4     0.0      +8.7      -         -     15,956     `<pass10.rst>`_
Pass 10, global route    global rt.  -40.2    -1.27    -58.2     0         -     17,073     `<pass10.rst>`_
Pass 10, detailed route  det. route  -79.5    -4.71    -71.2     0         1     17,073     `<pass10.rst>`_
Pass 10, repair round    stopped     +6.2     0.0      +5.0      0         55k   -          `<pass10.rst>`_
Pass 11, clock tree      clock tree  +5.7     0.0      +9.9      -         -     15,984     `<pass11.rst>`_
Pass 11, global route    global rt.  -81.8    -0.23    -21.7     0         -     16,998     `<pass11.rst>`_
Pass 11, routed          det. route  -149.2   -0.75    -25.1     0         6     16,998     `<pass11.rst>`_
Pass 11, repair round    stopped     +3.7     0.0      +5.0      0         -     -          `<pass11.rst>`_
Pass 12, tree trial 1    clock tree  +4.6     0.0      +9.6      -         -     16,010     `<pass12.rst>`_
Pass 12, clock tree      clock tree  +2.6     0.0      +9.8      -         -     16,038     `<pass12.rst>`_
Pass 12, global route    global rt.  -36.8    -0.04    -12.6     0         -     17,057     `<pass12.rst>`_
Pass 12, detailed route  det. route  -89.1    -0.25    -22.9     0         0     17,057     `<pass12.rst>`_
Pass 12, repair round    stopped     +2.4     0.0      +5.0      0         2.9k  -          `<pass12.rst>`_
Pass 13, clock tree      clock tree  +3.7     0.0      +9.2      -         -     16,006     `<pass13.rst>`_
Pass 13, global route    global rt.  +4.9     0.0      -46.8     0         -     17,126     `<pass13.rst>`_
Pass 13, detailed route  det. route  -29.1    -0.32    -30.7     0         0     17,126     `<pass13.rst>`_
Pass 13, repair + route  det. route  -16.4    -0.06    -76.8     0         50    17,164     `<pass13.rst>`_
Pass 14, placement       placement   -91.0    -1.12    -16.4     -         -     14,938     `<pass14.rst>`_
Pass 14, clock tree      clock tree  +0.6     0.0      +7.4      -         -     16,084     `<pass14.rst>`_
Pass 14, global route    global rt.  +46.8    0.0      -21.7     0         -     17,132     `<pass14.rst>`_
Pass 14, detailed route  det. route  -39.7    -0.19    -22.0     0         0     17,132     `<pass14.rst>`_
Pass 14, repair + route  stopped     +1.4     0.0      +5.0      0         4.0k  -          `<pass14.rst>`_
Pass 15, margins trial   stopped     +30.7    0.0      +10.0     0         44k   -          `<pass15.rst>`_
Pass 15, repair round    repair      +16.1    0.0      +10.0     0         -     -          `<pass15.rst>`_
Pass 15, full route      det. route  -30.3    -0.06    -84.2     0         0     17,183     `<pass15.rst>`_
Pass 16, placement       placement   -94.9    -2.48    -15.6     -         -     14,960     `<pass16.rst>`_
Pass 16, clock tree      clock tree  +1.8     0.0      +7.1      -         -     16,101     `<pass16.rst>`_
Pass 16, global route    global rt.  -3.5     -0.00    -12.3     0         -     17,129     `<pass16.rst>`_
Pass 16, detailed route  det. route  -71.4    -0.85    -22.8     0         0     17,129     `<pass16.rst>`_
Pass 16, repair round    repair      +10.1    0.0      +10.1     0         -     -          `<pass16.rst>`_
Pass 16, full route      det. route  -66.4    -0.26    -139.0    0         0     17,169     `<pass16.rst>`_
=======================  ==========  =======  =======  ========  ========  ====  =========  =========================

The timing-driven run stopped at the constraint check after 24 minutes of
global placement and gave no figures. The overflow of the first clock tree
is that of a global route of its database, which no stage has routed
further. Pass 1 gives the timing after its clock tree and was stopped in
repair after global route. The WNS of pass 2 at global route is on
global-route parasitics, before any repair there. The detailed route of
pass 2 was stopped in its second pass, with 59,015 violations after the
first. The global route of pass 4 still had overflow after 50 extra
rounds and had not ended. The routed figures of pass 5 are those of the
sign-off run on its final database, whose detailed route left 19
violations.

The routed figures of pass 6 are those of its sign-off run, on the routed
database without the repair round, whose route did not finish; its record
is ``pass6.rst``, with the cell and Vt reports in ``pass6_reports.rst``.
The region trial is a placement of pass 6's floorplan with the neighbor
network in a region, and pass 7 a placement of the head of the tree at
commit 838caf5, neither routed. Pass 8 lays out the same RTL with the
flow of commits 26b29b3 to 13f3432 (record ``pass8.rst``); its routed
figures are those of the first detailed route, on extracted parasitics,
before the repair round. The pocket trials are placements of pass 8's
floorplan with the register port's pocket held to a limited density in
global placement. Pass 9 lays out the same RTL with the flow of
commits 1a92b38 to 4c3b3bd (record ``pass9.rst``); its hold figure at
global route is on the guides' estimate, while the stage repaired hold on
the placement estimate (see the record). Its routed figures are those of
the first detailed route, on extracted parasitics, before the repair
round, whose route was not started.

Pass 10 lays out the same RTL from an empty build folder, first with the
neighbor network held in full in its region (commit e70ebba), then
without the region (e2335c5) and with hold repaired at global route on
the guides' parasitics read back as SPEF (c359811); record
``pass10.rst``. The region's global route stage was stopped during its
hold repair, whose first figures on the guides its row gives. The raised
region trial is a placement with the region 10 um further north. The
rows without the region come from 4-thread trials taken into the pass;
the global-route figures are on the guides' estimate, the routed ones
on extracted parasitics before the repair round. The repair round's row
gives the round's own figures on the extracted parasitics of the routed
database, and the violations of the route of the repaired block when it
was stopped in its fourth round.

Pass 11 builds the tree of pass 10's placement again with the clock
gates at their registers (commit 610bca0; tree and global route from
4-thread trials), routes it as a stage of ``make`` and takes the routed
database as final with ``FLOW_ECO=0``; record ``pass11.rst``, reports
``pass11_reports.rst``. Its routed row is that of its sign-off run. The
repair round's row gives the round's own figures (locked legalization,
commit 1f63f59, a 4-thread trial); its incremental route was stopped at
46.7 GB.

Pass 12 rebuilds pass 11 from synthesis on a slower machine (the same
figures to global route), stops its detailed route after round 0, and
takes a tree without the tree builder's delay buffers and with gate
copies for far register clusters (commit f81e52e; tree from a 4-thread
trial, trial 2 of the record) through global and detailed route;
record ``pass12.rst``. Tree trial 1 removes the delay buffers only.
Its detailed route row is that of the first route, on extracted
parasitics, and of its sign-off run (final database with
``FLOW_ECO=0``, commit 313949d). The repair round's row gives the
round's own figures before its route; the full route of the repaired
block was stopped after round 6 at 2,868 violations.

Pass 13 rebuilds the flow from synthesis on a faster machine with the
flow of commits 73bcadd and 41d481f (macro clock buffers BUFx8, clock
split only where a net reaches a clock pin, routed skew trim, SPEF read
in the repair round instead of a second extraction, incremental route of
the nets that the round changed or lies over); record ``pass13.rst``.
The last row is the final database after the repair round and its
16-round incremental route, on extracted parasitics; 42 of its 50
violations lie in the register list's band.

Pass 14 continues from pass 13's floorplan with the flow of commits
3bd1bef and 405095d (the scaling lists' tiles held to 70% in a second
global placement; the repair round's placement estimate for the nets it
rewires, setup repair without buffer removal); record ``pass14.rst``.
The repair round's row gives the round's own figures before its route,
whose router stopped in round 2 (4,010 violations after round 1) on a
pin without access point. Its detailed route row is that of the first
route and of its sign-off run (``FLOW_ECO=0``, commit 39b79ea).

Pass 15 continues from pass 14's first route with the flow of commits
4a39c75 and 9ee42e4 (the whole repaired block routed again on its
guides, setup and hold repaired with 10 ps of margin in the round);
record ``pass15.rst``. The margins trial also repaired slew and
capacitance with margin (4a39c75); its row gives the round's own
figures and the violations after round 1 of its route, which was
stopped in round 2. The repair round's row gives the round's figures on
its estimate, the full route's row the routed database on extracted
parasitics, which is the final database of its sign-off run.

Pass 16 is the first layout of the RTL of commit 569906b (the register
port's request gated by its reset) and runs the flow of pass 15 from
synthesis in an empty build folder at 4 threads; record ``pass16.rst``.
Its rows up to the detailed route are the stage reports of that run, the
repair round's row gives the round's figures on its estimate, and the
full route's row is the final database of its sign-off run.

``signoff.csv`` holds the main figures of the last whole sign-off run,
written by ``signoff run signoff/ipr.toml --record`` on pass 16. The next
whole run is compared with it.

2 Reproducing a run
===================

Every figure comes from ``make place`` (or a later stage) on the committed
sources. ``make flow-figures`` prints the figures of every stage of the
last run from ``build/flow/reports``, and ``make flow-image`` draws the
placed layout (``FLOW_IMAGE=6_final`` draws the final one, as in
``layout_pass5.png``). The layout of pass 5 is rebuilt by
``make finish FLOW_ECO=0`` on commit 99bf131. Its sign-off run used the
bench of commit b45a3b5, before the checks for mutants 25 and 100.
