Speed grade 1.1 GHz
===================

Release 1.3 adds a 1.1 GHz grade of the compact unit: ``clk`` at 909 ps in
mode func, on the compact unit's die and abstract, with every port budget in
picoseconds as the specification gives it (plan, section Speed grade). These
runs laid it out with ``make VARIANT=fast``. The layout stages run at four
threads, and the figures of the flow are its own estimate or extraction,
those of the sign-off the sign-off's.

Partitions
----------

The frozen netlists at 909 ps needed no new synthesis. Timing repair closed
both partitions on the compact outlines, with SLVT at 1.0% and 0.8% of the
cells:

===================== ============= ============= ============= =============
Stage                 Lane setup    Lane hold     Sequencer     Sequencer
                                                  setup         hold
===================== ============= ============= ============= =============
Placement             +65.8 ps      -8.4 ps       +47.6 ps      -2.7 ps
Clock tree            +38.5 ps      +10.0 ps      +16.1 ps      +10.0 ps
Global route          +42.9 ps      +10.0 ps      +19.9 ps      +10.2 ps
Routed, flow          +59.8 ps      +9.8 ps       +48.2 ps      +10.6 ps
Sign-off              +64.7 ps      +9.3 ps       +50.9 ps      +9.6 ps
===================== ============= ============= ============= =============

The lane's result pins moved to its east edge above the SRAMs, 0.875 to 0.975
of the edge, on neighbouring M4 tracks, for the north channel (below). The
flow and the sign-off agree within 1.9% of the arrival on the partitions'
worst 20 paths, so they keep the kit's parasitics (run record "Extraction
correlation", section 1.1 GHz grade).

North channel
-------------

The compact top's north channel carried lane 1's orders and lane 0's results
together, 366 of 523 free tracks (70.0%), and routed only with global
routing's reserve lowered. Two trials with release 1.1's reserves, judged
at global routing with the channel traffic check on the guides and the
router's congestion report:

================================== ========= ========= ========= ============
Trial                              North     Central   Middle    Overflow
================================== ========= ========= ========= ============
Lane 0's result registers in the   59.5%     41.5%     41.3%     25 tracks in
east strip at the middle channel                                 the east strip
Same registers at the east end of  54.7%     53.0%     59.3%     0
the middle channel, under lane 1
================================== ========= ========= ========= ============

In the first trial the registers drove their pins up the east strip beside
lane 1's results, 398 nets at its busiest cut against 460 free tracks, and
global routing overflowed there. Under lane 1 they drive their pins over lane
1 on M7, which has room, and lane 0's results run down the central channel
and along the middle channel. The trials ran on placed abstracts of the
partitions, so only their congestion counts.

Top
---

The top's first routing against the partitions' signed-off views left
1 to 2 tracks of overflow after repair in the south strip (M2, at x = 71 um),
where the incremental routing after repair had routed only the changed nets.
The route stage now routes every net globally again when that happens, which
left none.

The top's update inputs then missed setup by 6.0 ps in the flow. Their path
is the port buffer and two or three hold cells (about 220 ps at SS) into
registers that the tree clocks 88 ps before the budget's reference register
at SS, late arrival against early with the 5% derates on about 450 ps of
insertion, and 32 ps after it at FF. Hold repair before routing had left more
delay than the routed hold needs. The ECO stage now shortens each delay cell
on a data pin that still misses setup (HB4 to HB3 and so on down to a
buffer), as long as that pin keeps its hold at FF with the level's margin.
The margin is 12 ps on this top, because the flow reads hold at the update
registers up to 11 ps better than the sign-off, on the clock trunk to them.

The first top signed off at -2.6 ps of hold at FF on 12 of lane 3's order
inputs, which the flow read at +2.4 ps. Hold repair on global routes now keeps
20 ps at this top instead of 10, and the ECO gives back what setup needs:

============================= ============ ============ ==========================
Top                           Setup at SS  Hold at FF   Cells
============================= ============ ============ ==========================
Compact unit at 1.0 GHz       +82.1 ps     +9.5 ps      14,146 placed
First grade top, sign-off     +37.1 ps     +1.9 ps      views from the flow's
                                                        extraction
Signed-off views, flow final  -6.0 ps      +2.4 ps      13,020
Same, after the ECO           +39.1 ps     +2.4 ps      sign-off hold -2.6 ps
Hold repair to 20 ps, final   -8.3 ps      +11.9 ps     13,922
Same, after the ECO, flow     +38.4 ps     +11.9 ps     565 delay cells shortened
Compact pins, after the ECO   +36.3 ps     +12.7 ps     14,942 in the trial, flow
Same, sign-off                +39.6 ps     +12.6 ps     with compact pins, 14,936
Release run at 54536ef        +32.8 ps     +15.2 ps     14,284, one track of global
                                                        overflow left to the router
============================= ============ ============ ==========================

Bench at 909 ps
---------------

The locked bench fails one of its runs at 909 ps on the partitions and two on
the unit, on their own assumptions about the ratio of the clocks, and passes
the others:

* ``test=directed``, the CLEAR case: it takes the number of cycles from the
  CLEAR write to update ready falling in the first clear as the count for the
  later ones, sent at the same ``ring_clk`` phase. At 909 ps the core clock
  meets that phase differently from one clear to the next, and the count is
  17 or 18 cycles, the one-cycle spread of a two-register synchronizer between
  asynchronous clocks. The same RTL and bench pass at 1.0 ns and fail at
  0.99, 0.98, 0.92, 0.91 and 0.909 ns as well (seed 1, on the bench that the
  lane's sign-off built):

  ::

    1.25: BENCH PASS            0.98: BENCH FAIL ... 16 cycles ..., 17 in the first clear
    1.1: BENCH FAIL ...         0.95: BENCH PASS
    1.05: BENCH PASS            0.92: BENCH FAIL ... 17 cycles ..., 18 in the first clear
    1.02: BENCH FAIL ...        0.909: BENCH FAIL ... 18 cycles ..., 17 in the first clear
    1.0: BENCH PASS             0.88: BENCH PASS

* ``test=sensor`` of release 1.1's alarm bench, on the unit only: it stops with
  "the alarm cases need ring_clk at a whole number of clk periods, not 5.501".

The bench stays locked in this release, so both stand in signoff/pending for
the grade's configurations, with coverage, mutants and the gate-level runs,
which need every run to pass. The workload run passes at 909 ps: 3.501
lookups per cycle, latencies 6 and 11 cycles.

Abstract
--------

The grade's first top placed its pins by group, as the compact unit's did,
and the new own check that compares the grade's abstract with release 1.2's
failed on 3,192 lines: every group on its edge, but in another order along
it. The top now takes every signal pin from release 1.2's compact abstract,
shape for shape (1,463 pins), and the two abstracts are equal:

::

  floorplan: 1463 pins placed from runs/rdl_unit_compact.lef
  SAME ABSTRACT PASS

Before and after
----------------

The compact unit at 1.0 GHz (release 1.2's clean run at 650f077) against the
grade at 909 ps (the grade's group of the release run at 54536ef, in the
clean build of fdc5ae8):

============================ ====================== ======================
Figure                       Compact, 1.0 GHz       Grade, 1.1 GHz
============================ ====================== ======================
Setup at SS                  +90.7, +92.5, +82.1 ps +64.7, +50.9, +32.8 ps
Hold at FF                   +7.0, +10.0, +9.5 ps   +9.3, +9.6, +15.2 ps
Flat timing                  +84.5 ps setup,        +25.9 ps setup,
                             +8.5 ps hold           +3.9 ps hold
SLVT share                   0.3%, 0.5%, 0.4%       1.0%, 0.8%, 0.5%
Placed cells                 10,439, 16,286, 14,146 10,607, 16,518, 14,284
Die                          84,219 um2             84,219 um2, same
                                                    abstract
Power at TT                  168.5 mW               177.9 mW
Leakage, lane and sequencer  0.52, 0.91 mW          0.52, 0.91 mW
IR, sign-off                 0.45%, 0.66%, 0.74%    0.38%, 0.71%, 0.78%
IR from bumps, VDD and VSS   0.88%, 1.68%           0.94%, 1.78%
Channels, busiest cuts       north 70.0%, central   north 51.6%, central
                             34.9%, middle 31.2%    52.7%, middle 59.9%
GR reserves, M2 and M4       25%, 20%               30%, 25%
Boundary skew, worst         12.7 ps at SS          23.7 ps at SS (limit
                                                    45.45)
============================ ====================== ======================

Power by part and kind at TT (``scripts/power_table.py``, mW):

=============== ========== ========= ===== ======== ======= =====
Part            Clock tree Registers Logic Memories Leakage Total
=============== ========== ========= ===== ======== ======= =====
Lanes, 4        5.0        5.5       1.5   105.5    2.1     117.5
Sequencer       1.8        2.9       0.9   48.2     0.9     53.8
Top's own cells 2.0        3.0       1.0   0.0      0.0     6.0
Unit                                                        177.9
=============== ========== ========= ===== ======== ======= =====

Against the compact unit: lanes 4.3, 5.0, 1.4, 101.3, 2.1 and 112.0 mW,
sequencer 1.7, 2.6, 0.8, 45.6, 0.9 and 50.6 mW, top 1.8, 2.7, 0.8 and 5.3 mW.

Worst paths
-----------

The worst 50 setup paths at SS in mode func, by group, before (compact at
1.0 GHz) and after (grade at 909 ps):

* rdl_lane: before, compare and select 23 from +90.7 ps, configuration ports
  15 from +116.2 ps, broadcast ports 12 from +117.3 ps. After, select to
  verdict 4 from +64.7 ps, broadcast ports 31 from +72.0 ps, configuration
  ports 14 from +91.2 ps, an order port from +100.6 ps.
* rdl_sequencer: before, update ports 21 from +92.5 ps, configuration ports
  21 from +108.5 ps, stash 6 from +97.8 ps. After, configuration ports 34
  from +50.9 ps, other registers 8 from +64.6 ps, stash 6 from +66.7 ps,
  update ports 2 from +81.7 ps.
* rdl_unit: before, update ports 49 from +82.1 ps and the register block to a
  lane from +85.7 ps. After, update ports 50 from +32.8 ps.

The top's worst path at 909 ps, from its sign-off (timing/func/SS/setup.rpt),
is an update input through its port buffer and the delay cells that the ECO
left to its register in the strip over the sequencer. Its hold at FF is the
order ports and the top's own registers, from +15.2 ps.

Release runs
------------

``make signoff SIGNOFF_RUN_OPTIONS=--release`` from a clean checkout at fdc5ae8
with an empty build folder ran the three groups side by side from 00:16 to
02:38. Release 1.1's four and release 1.2's three configurations passed, with
every own check and both releases' layout checksums. The grade's partitions
failed under ``--release`` on their pending rows alone, and its top stopped in
global routing:

::

  route: 1 tracks of overflow after repair, every net routed globally again
  route: global routing overflow 1 tracks, allowance 0
  SIGNOFF FAILED: signoff:rdl_lane_fast signoff:rdl_sequencer_fast layout:rdl_unit_fast

The same inputs had routed with none in three runs before, and the route
stage run again on that run's own clock tree database routed with none: repair
on this top does not repeat exactly. At 54536ef the grade's top may start
detailed routing with up to 10 tracks of overflow, and the grade's group ran
again at that commit in the same build, 01:21 to 02:42:

::

  route: global routing overflow 1 tracks, allowance 10
  route: 0 violations left by the router
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  FAIL  levels       0 of 2 items passed
  FAIL  record       23 of 24 items passed
          fail cell_area_um2: 2105.2, recorded as 2170.7 (within 43.4)
  SIGNOFF FAIL rdl_unit_fast (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels, record
  figures: ... power_mw=177.9 period_ns=0.909 setup_slack_ns=0.032849 hold_slack_ns=0.015205

  flat timing: func SS, worst setup slack 25.9 ps, worst hold slack 20.9 ps
  flat timing: func FF, worst setup slack 186.8 ps, worst hold slack 3.9 ps
  IR drop: VSS sensor 4.13 mV 0.591%, worst 12.45 mV 1.779% at u_sequencer (130.90, 299.66), limit 2.0% of 0.70 V, ok
  channel traffic: north    x =  100.0 um   270 nets   523 free  51.63%  ok
  channel traffic: central  y =  230.0 um   306 nets   581 free  52.67%  ok
  channel traffic: middle   x =  190.0 um   313 nets   523 free  59.85%  ok
  SAME ABSTRACT PASS
  func FF u_lane0/scan_out[1] clock to output, late: 1.59 ps optimistic
  PARTITION VIEWS FAIL: error = view slack less flat slack, at most 0 and at least -10 ps
  UNIT MODEL PASS: error = view slack less flat slack, at most 0 and at least -10 ps

``levels`` fails because the partitions' runs are FAIL under ``--release``.
The ``record`` item compared with the figures recorded from an earlier layout
of the top (23:50), which had 652 more cells. A run of the top's whole
sign-off with ``--record`` on the release layout (02:36 to 03:00) renewed
them in runs/signoff.csv, and gave the same verdicts but ``record``.

CI at 54536ef, from a fresh clone with an empty HOME, passed 22 steps in
813 s, beside that sign-off run of ten threads.

Repeatability
-------------

The grade's top had given 14,936 cells and +39.6 ps in the working build and
14,284 cells and +32.8 ps in the clean run at fdc5ae8, which read as a flow
that does not repeat. Two runs of the top from the clean run's inputs, at four
threads, in two checkouts at different paths, gave the clean run's layout
exactly:

=============== ==================== ==================== ====================
File            Clean run, 54536ef   Run 1                Run 2
=============== ==================== ==================== ====================
eco.def         ``99ca87a8...``      ``99ca87a8...``      ``99ca87a8...``
eco.v           ``507bc0a7...``      ``507bc0a7...``      ``507bc0a7...``
eco.gds         ``90e115cf...``      ``90e115cf...``      ``90e115cf...``
=============== ==================== ==================== ====================

The two builds had not laid out the same inputs. Floorplan and grid were equal
and placement was the first stage to differ, at the first timing-driven
repair of global placement::

  clean  [INFO GPL-0107] Timing-driven: repair_design delta area: 167.189 um^2 (+11.44%)
  work   [INFO GPL-0107] Timing-driven: repair_design delta area: 167.291 um^2 (+11.44%)

The partitions' timing views differed. The views stage took the partition's
sign-off extraction only where that file was newer than the partition's
database. The working build had written its views before the partitions'
sign-off had run on their last layout, from the flow's extraction, and the
clean run wrote them after, from the sign-off's. Each build was consistent
with its own history, and the top followed whatever views it found. The ECO
stage chose its parasitics by date in the same way.

The cause is fixed by content, not by dates:

* A partition's views wait for an extraction of its own layout by the
  sign-off (``signoff run --only parasitics``, in build/extraction), which
  gives the same SPEF as the whole sign-off run (compared corner by corner).
  The views stage takes a sign-off extraction only where the sign-off's
  report lists the layout's DEF with its current checksum. The unit's model
  takes the top's sign-off extraction on the same rule.
* The ECO stage always times the finished layout on the flow's extraction.
  Its second round on an earlier sign-off's parasitics, which depended on the
  runs made before it, is gone. No clean run had used it.

Release 1.1's and release 1.2's layouts do not change with this: a clean run
always wrote the top's partition views from the sign-off's extraction and ran
the ECO before any sign-off of the top.

Routing from zero overflow
--------------------------

Detailed routing of each of the grade's levels now starts only from a global
route without overflow (``routed_overflow_limit`` 0). In the clean run at
54536ef the lane started with 6 tracks, the sequencer with 5 and the top with
1 (allowances 20, 20 and 10).

The top's track was M2 in the gcell at (227.4, 26.2) um, under the south-east
corner of lane 3. The congestion report lists 25 nets there: 24 of lane 2's
result bits on their way from the rebuffers along the south strip's top row
(x 182 to 197 um, y 26 um) to the result registers beside their pins in the
east strip, and one output inverter's net. The cells under it were lane 2's
and lane 3's result registers, their output inverters and a port buffer,
about 64% of the rows in the strip's last 5 um, against 1 to 3% further west.
The bus turns north into the east strip there, on M2, among the inverters'
pins. A placement blockage of 6 x 4 um under lane 3's corner while the top is
placed (``south_corner_room``) keeps that corner free for the turn. Trials on
the clean run's inputs, judged at global routing after repair:

=========================================== =================
Trial                                       Overflow (tracks)
=========================================== =================
none (clean run)                            1
blockage 6 x 4 um under lane 3's corner     0
blockage 25 x 3 um along the strip's top    0
lane 2's results fenced in the east strip   818 (first route)
=========================================== =================

The partitions' overflow sat in single gcells at the SRAM edges on M6, where
the power straps leave 2 to 8 tracks, and one M3 gcell in the lane's channel
beside way 3. In the lane they carry the read data of ways 0 and 1 over the
SRAM pair to the way select in that channel, and in the sequencer the wires
between the queue and the ways over way 0. Three changes, each judged at
global routing after repair:

1. Every net routed globally again after repair (the route stage's fallback)
   left 4 tracks on the lane and 8 on the sequencer. The router had ended its
   rounds early, while overflow was still falling, so the fallback now runs
   100 rounds without slack weights. That left 4 and 8 again in the flow,
   where the critical nets keep their routes.
2. The last global route keeps back less of M6 on the partitions
   (``routed_layer_adjustments``): 15% instead of 25% on the lane and 10%
   instead of 15% on the sequencer. No cell is added to a partition after
   repair, so the reserve that repair needed is free by then. Both then
   routed globally without overflow and in detail without a violation.
3. Lowering all layers of the lane to 20% left 5 tracks: the overflow is
   local to the strap rows, and only M6 matters.

The partitions' sign-off figures moved little (run at the end of this record).

Partition views
---------------

Path reports of both sessions for lane 0's ``scan_out[1]`` at FF:

============================================= ========== ==========
Point                                         Flat       Views
============================================= ========== ==========
Arrival at the lane's pin                     411.80 ps  419.56 ps
Top wire to the first buffer                  26.79 ps   20.78 ps
Slew at that buffer's input                   81.1 ps    67.6 ps
That buffer's delay                           44.95 ps   41.68 ps
Slack                                         236.66 ps  238.25 ps
============================================= ========== ==========

The lane drives ``scan_out[1]`` from a BUFx6f behind 342 ohm of its own wire.
Lanes 0 and 1 stand R0 with their scan pins on the north edge, and the top
runs their chain to the south strip over about 20 fF of wire. Lanes 2 and 3
are mirrored, so the same pin faces the south strip and drives 13.1 and 6.6
fF. The view is exact for a lumped load (the lane alone, timed with
``set_load`` swept, matches its tables), but at the top the view's pin drives
the wire's effective capacitance, 11.3 of 22 fF, with no resistance in front
of it. The far end's slew then reads 13 to 15 ps low, worth 3.2 ps in the
next buffer, and 1.4 ps of arrival: 4.7 ps optimistic at FF, 1.5 ps at SS.
Derates, the port load of the views' constraints (0, 25 or 40 fF give the
same tables), interpolation and the clock pin's slew were ruled out.

No table of a lumped-load view can tell lanes 0 and 1 from lanes 2 and 3, so
the grade's lane view takes 2 ps more on the late clock to output of
``scan_out[1]`` at FF (flow/levels/fast/rdl_lane_views.tcl), on top of the
3 ps of every arc. It must be at least 1.52 ps for lanes 0 and 1 and at most
2.72 ps, since the unit's model carries it a second time on lane 3's chain.
A layout fix was tried: the lane's scan output buffers placed at their pins.
It moved the lane's clock tree by 11 ps and the top then missed port skew
(52.8 ps against 45.45) and hold on lane 1's result registers, so it was
taken out. Release 1.1's and 1.2's views do not change.

Flat hold
---------

Flat timing's worst hold at FF is an input path, ``order1_data[121]`` to the
top's ``g_lane[1].u_order_port.lane_order_data[121]``: two HB1xp67 cells,
data at 273.9 ps against a required 270.0 ps. The port budgets count from the
register nearest the mean clock arrival. Flat, that register is inside a
partition, at 224.7 ps. With the partitions as views, as in the flow and the
top's sign-off, it is one of the top's own result registers, at 230.9 ps. So
every input path at a minimum delay of 0 reads about 6 ps worse flat than in
the flow, which reads this path at +10.2 ps against +5.7 flat on the same
cells. The grade's flow constraints repair hold on the order and update
inputs for 6 ps more than their budget (constraints/fast/rdl_unit_flow.sdc).
The sign-off's own constraints are unchanged.

Figures at the release commit's flow
------------------------------------

The grade's three levels were laid out again with the flow of 7f6c42a in the
working build, and their whole sign-off ran on them with ``--record`` (04:45
to 05:25), before the bench of de04ce1 was merged, so the bench's rows were
still open. Every other check passed, and ``levels`` of the top failed only
because the partitions were not PASS. The top's run counted its own cells
alone for power and IR, having run beside its partitions' runs, and the IR
below is the clean run's:

::

  SIGNOFF OPEN rdl_lane_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
  SIGNOFF OPEN rdl_sequencer_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
  SIGNOFF FAIL rdl_unit_fast (not signed off): 24 passed; failed: levels; open: bench, coverage, mutants, gatesim

====================== ============ ============ ============ =============
Figure                 Lane         Sequencer    Top          Before (top)
====================== ============ ============ ============ =============
Setup at SS            +65.6 ps     +52.6 ps     +40.6 ps     +32.8 ps
Hold at FF             +6.7 ps      +4.1 ps      +17.6 ps     +15.2 ps
Cells                  10,607       16,518       13,454       14,284
Overflow at detailed   0            0            0            1
routing
Static IR              0.38%        0.71%        0.78%        0.78%
====================== ============ ============ ============ =============

The own checks of the top passed on the same layouts: flat timing +35.5 ps
setup and +5.1 ps hold (inside the sequencer), boundary skew 26.0 ps at SS
and 20.2 ps at FF, IR from bumps VDD 0.94% and VSS 1.78% (sensor 0.54% and
0.59%), channel traffic north 49.1%, central 52.3%, middle 60.2%, keep-out
4.036 um, 16 scan chains, four-state, abstract, same abstract, partition
views (-6.5 to -0.1 ps) and the unit's model (-9.3 to -0.7 ps). Release
1.1's and 1.2's layouts were rebuilt with this flow in the same build and
kept their checksums (RELEASE 1.1 LAYOUTS UNCHANGED, RELEASE 1.2 LAYOUTS
UNCHANGED). The partitions' hold at FF fell from +9.3 and +9.6 ps to +6.7 and
+4.1 ps with the last global route's new settings, and their setup rose.

Release run at 0687250
----------------------

``make signoff SIGNOFF_RUN_OPTIONS=--release`` from a clean checkout at
0687250 with an empty build folder ran the three groups side by side from
06:07 to 08:45. Every layout of the grade came out with the working build's
checksums (lane ``935abc1c...``, sequencer ``c589aede...``, top ``eco.def``
``6842abe9...`` and ``eco.v`` ``d9d58aef...``), so the grade's layouts repeat
between builds as well as between runs.

::

  SIGNOFF PASS rdl_lane: 29 passed
  SIGNOFF PASS rdl_sequencer: 29 passed
  SIGNOFF PASS rdl_unit: 30 passed
  SIGNOFF PASS rdl_unit_eco: 31 passed
  SIGNOFF PASS rdl_lane_compact: 29 passed
  SIGNOFF PASS rdl_sequencer_compact: 29 passed
  SIGNOFF PASS rdl_unit_compact: 30 passed
  SIGNOFF PASS rdl_lane_fast: 29 passed
  SIGNOFF PASS rdl_sequencer_fast: 29 passed
  SIGNOFF FAIL rdl_unit_fast (not signed off): 29 passed; failed: record
          fail power_mw: 177.97, recorded as 6.6159 (within 0.132)
  RELEASE 1.2 LAYOUTS UNCHANGED
  RELEASE 1.1 LAYOUTS UNCHANGED
  SIGNOFF FAILED: signoff:rdl_unit_fast rdl_unit_fast:release-layouts

Two items failed, neither in the design:

* The grade's top failed its ``record`` item on power, 177.97 mW against
  6.62 mW recorded. The working build's sign-off of the top, which wrote that
  figure with ``--record``, had run beside its partitions' runs, and counted
  the top's own cells alone. The figure is corrected in d3c1437, a records
  commit, and the top's ``signoff run --release`` at d3c1437 on the clean
  build's layouts gave SIGNOFF PASS with 30 checks passed (runs/signoff_rdl_unit_fast_release.txt).
* The grade's group ran the check of the released layouts, which reads
  release 1.1's list, before the release group had built release 1.1's alarm
  ECO (``build/rdl_unit/layout/alarm_eco.def: FAILED open or read``). The
  release group's own check passed once it had built it. From d7cb2af the
  grade's group leaves that check to the groups that build the layouts.

What failed or was not run
--------------------------

* The partitions' zero-overflow gate needed the reserve of M6 lowered in
  their last global route; the fixed rounds alone left 4 and 8 tracks.
* The lane's scan output buffers at their pins, tried as the layout fix for
  the partition views check, moved the lane's clock tree and the top missed
  port skew and hold, so the view takes a margin instead.
* The grade's flat hold is +5.1 ps, inside the sequencer, whose own hold is
  +4.1 ps.
* The figures above rest on runs before the bench of de04ce1. The clean run
  at 0687250 measured the bench, coverage, mutants and the gate-level runs
  on the same layouts: 96.7% and 100%, 100% and 95%, 93.3% and 90% of the
  mutants, and 100%, 98.3% and 98.8% of the lines.
* No whole clean run followed d3c1437 and d7cb2af. The top's own
  ``--release`` run covered the first; the second changes only which group
  runs the released layouts check.
* ``make check-faults`` was not run whole.

Bench with an asynchronous ring clock
-------------------------------------

The specification makes ``ring_clk`` asynchronous to ``clk``, but every bench
run drove it at exactly 5.0 ns, 0.37 ``clk`` periods behind ``clk``. At
1.0 ns the two clocks therefore met at one phase in every run, and the CLEAR
case's count from its send cycle never moved. At 909 ps the ring edge walks
through the ``clk`` period, and a count taken from a ``clk`` cycle near the
ring edge moves by one. The spread in the failure above comes from that
reference, not from the synchronizer, which in a simulation with ideal clocks
always takes the first ``clk`` edge after the ring edge. We also found that
the old ``clk`` generator rounded a half period of 0.4545 ns to 0.455 ns, so
the 909 ps runs had in fact run at 910 ps.

Clocks
~~~~~~

Both clocks now run on whole picoseconds, with unequal halves where the period
is odd (454 and 455 ps at 909 ps), and the runs print the periods they used:

::

  clocks: clk period 909 ps, ring_clk period 5004 ps, phase 737 ps

The ring period (5.000 to 5.025 ns) and the phase of its first rise within one
``clk`` period come from a hash of ``+seed`` and the test name, so every test
of a configuration meets the crossings at its own phase. ``$urandom`` is not
used, because the gate-level runs reseed it. ``+ring_period_ps`` and
``+ring_phase_ps`` override both. A whole number of ``clk`` periods is never
drawn, and neither are 5019 and 5020 ps at 1.0 ns. The sensor cases wait for
the ring edges to drift against the 256-cycle alarm, and these two periods move
the phase by only 31 and 20 ps an alarm. With 5020 ps forced, two groups of
alarm cases saw 65 alarms pass without a fit and failed.

The specification now gives each crossing that the bench times with its
earliest and latest edge (Interface of the reference-data unit, Ring timing),
the CLEAR edge of ``update_ready`` (Clear), the synchronizer edges of ``S`` and
``R`` (Resets and the alarm) and the alarm rule's figures at 909 ps (Clearing
by software). The rule still holds there. The clear follows the read by more
than 36.003 cycles at 909 ps, so by at least 37, and ``sensor_alarm`` stays
high for at least 39, against 34 and 36 at 1.0 ns. The bench, whose clocks are
ideal, expects the earliest edge of each crossing.

Changes by case
~~~~~~~~~~~~~~~

================== ============================== ===============================
Case               Old check                      New check
================== ============================== ===============================
CLEAR edge         Cycles from the send of the    Ready must fall after the CLEAR
(``directed``)     first CLEAR write to           write's access edge plus 3, the
                   ``update_ready`` falling, used access edge following from the
                   as the count of the three      ring edge at which its request
                   later clears, with one insert  line rose, one saved time for
                   offered at that count less     both offers and check. Inserts
                   one, at it and after it        are offered from that earliest
                                                  edge on (one edge earlier in
                                                  the third clear), each as soon
                                                  as the one before is taken,
                                                  until ready is seen low. The
                                                  inserts taken up to the last
                                                  edge before the fall must be
                                                  gone after the clear, and the
                                                  one refused after it listed,
                                                  taken no earlier than 256 edges
                                                  after the last queued insert's
                                                  status
Timed register     Access edge found by waiting   Access edge computed from the
access (sensor     two ring edges and then one    time of the ring edge at which
walk, QUEUE reads) ``clk`` edge, and the offset   the request line rises. A droop
                   of the last access reused to   read waits for the first ring
                   aim the droop reads            edge whose access edge fits,
                                                  worked out ahead over the whole
                                                  cycle of residues, and fails if
                                                  none does
Alarm cases        One offset measured at the     The access edge of each ring
(release 1.1 bench first access and reused, which edge computed as above. Read to
patch)             needed ``ring_clk`` at a whole clear at least ``floor(6 x ring
                   number of ``clk`` periods.     period / clk period) + 4``
                   Read to clear at least 34      cycles, and ``sensor_alarm``
                   cycles, clear less alarm at    measured high on the port for
                   least 36 cycles                at least two more (34 and 36 at
                                                  1.0 ns, 37 and 39 at 909 ps).
                                                  Up to 64 alarms may pass before
                                                  a case fits, instead of 12, and
                                                  a ring period that can need
                                                  more is not drawn
Ring reset against ALARM read 1 taken as a clear  The alarm model's states
a clear            not performed                  decide, as ``sensor_alarm``
                                                  leaves them, and the read must
                                                  give ALARM[0] of the state that
                                                  is left. An alarm at C - 1 or C
                                                  hides the clear's effect, and
                                                  such a clear counts as neither
Alarm trace wait   Waited for the ``clk`` edge by Also waits until the scoreboard
                   its count                      has judged the edge, which a
                                                  caller coming from a ring edge
                                                  could see counted but not yet
                                                  judged
================== ============================== ===============================

A run of the release 1.1 bench that runs alarm cases (``sensor`` and each
``alarm_*`` test) may now take up to about 100,000 cycles, so its watchdog is
240,000 cycles. ``+max_reports=N`` prints more than
30 failures, which the bad-input runs below need. The crossing run still
measures one register write to size its sweep of resets, but it checks nothing
against that count.

A first version offered the inserts from the CLEAR write on. The queue then
held about 17 of them when the clear was requested, and the sequencer's
mutant 108 (``u_queue.quiet`` without ``!update_valid``, which lets a clear
start while an update arrives) survived on the sequencer, where the old case's
single insert at the closing edge had caught it. The offers now start at the
earliest edge at which ready can fall, so the last insert before the fall
reaches an idle sequencer, and a copy with that mutant fails on the first
clear:

::

  BENCH FAIL cycle 15427: no status at edge 15426 for the update accepted at edge 15419 with the sequencer idle
  BENCH FAIL cycle 15725: lane 0 verdict 00a1 for ID 01d13b6e accepted at edge 15719, expected one of: 0003

Faults of the first version
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of this bench had these faults, each now fixed:

* At 909 ps a ring period of 5004 ps moves the ring phase by 2520 ps, about
  half the period, from one alarm to the next. The last waiting alarm case can
  then need up to 90 alarms, more than the 64 allowed, and a correct design
  would fail with "alarms passed with no case fitting them". This is the worked
  out worst case. The first version's ``sensor`` run with 5004 ps forced at
  909 ps passed at 21 phases from 0 to 900 ps (seed 1), so the failure was not
  seen. The release 1.1 bench now works out, for each ring period, after how
  many alarms the one-period window of a case has been moved over the whole
  ring period. A period that needs 64 or more is not drawn (only 5004 ps at
  909 ps, while 5005 ps needs 58), and a ``+ring_period_ps`` that can't serve
  the alarm cases fails at once.
* A droop read searched 16 x 256 ring edges for its access edge, and at 909 ps
  and 5004 ps one target can need 4231 (worked out over start times, not seen
  in a run). The search now covers the whole cycle of access-edge residues,
  and the read fails if no edge fits.
* Against a ring reset, a clear counted as performed unless ``sensor_alarm``
  was seen high after C + 1, so a missing trace entry counted as performed
  too. The read that followed was then checked only by the alarm scoreboard,
  which stops judging after its first mismatch until the next core reset. The
  model's states now decide, a missing entry fails, and the read must give
  ALARM[0] of the state that is left (case stale_read_after_ring_reset below).
  The performed branch also no longer expects ``sensor_alarm`` low after C + 2,
  which an alarm at C + 1 sets again.
* The 240,000-cycle watchdog covered only ``sensor``, and not the ``alarm_*``
  tests that run the same cases alone.
* The message of the CLEAR edge check ("update ready fell after edge") was
  also part of the message for a missed insert, so a bad input could pass on
  the wrong check.
* The insert stream timed its first offer from the request that it expected
  to carry the CLEAR write, and the check from the write's own request. One
  saved time now serves both, and the two must agree.
* The refused insert was only held to 256 edges after ready fell. It must now
  also be taken no earlier than 256 edges after the status of the last queued
  insert, since the clear starts only after that record. The third clear of
  each run offers its first insert one edge earlier, so that two inserts are
  queued at the closing edge, as in the old case.

Bad inputs
~~~~~~~~~~

``make bad-inputs`` copies the checkout to build/tb/bad_input/NAME, applies
eco/ for the alarm cases and then tests/cases/NAME.patch, runs one test in
the simulator and fails unless the named message appears. The same test on
the copy without the case's patch is the control, which must end in BENCH
PASS and must not print the message. All four failed as expected, and every
control passed:

=========================== ===================================== =====================
Case                        Change                                Test, message
=========================== ===================================== =====================
sync_extra_stage            a third register in ``rdl_sync``      ``directed``, "update
                                                                  port closed by CLEAR
                                                                  after edge"
clear_admits_insert         ``update_ready`` ignores a running    ``directed``, "while
                            clear                                 the clear was still
                                                                  running"
alarm_cleared_by_read       a read of ALARM clears ALARM[0],      ``alarm_read_clear``,
                            which drops ``sensor_alarm`` early    "sensor_alarm held
                                                                  only"
stale_read_after_ring_reset the first response after a ring       ``alarm_ring_reset``,
                            reset carries the data of the         "cycles into a clear
                            request held when it came             performed, ALARM read"
=========================== ===================================== =====================

::

  BENCH FAIL cycle 16813: update port closed by CLEAR after edge 16511, expected after edge 16510, because the write's request line rose at 16502918 ps and the write is performed at edge 16507
  BENCH FAIL cycle 15718: the insert refused at edge 15420 was accepted at edge 15429, while the clear was still running (last queued status at edge 15426)
  BENCH FAIL cycle 712: alarm_read_clear: read at E+3 with ALARM[0] 0 before: sensor_alarm held only 3 cycles, the least is 36 with ring_clk at 5007 ps, clk at 1000 ps
  BENCH FAIL cycle 2113: alarm_ring_reset: ring reset 10 cycles into a clear performed, ALARM read 1 at edge 2092, expected 0

On the first version of the bench, stale_read_after_ring_reset was reported
once, by the scoreboard, which then stopped judging. The new check reports it
at every one of the 13 performed clears from step 10 on. The controls are
seen to work. With the first wording, "sensor_alarm high for", the control of
alarm_cleared_by_read failed, because the note that a passing run prints
after each read and clear holds the same words, so the message now reads
"sensor_alarm held only".

Seeds
~~~~~

Twenty seeds of each changed run passed at 1.0 ns and at 909 ps in the
simulator (``+test=T +seed=1`` to ``20``), on the bench and on the release 1.1
bench with its RTL patch. The ``alarm_*`` row covers the eight tests
``alarm_hold`` to ``alarm_ring_reset``:

==================== ========= =========== ================= ===============
Run                  ``clk``   Passed      Ring periods, ps  Phases
==================== ========= =========== ================= ===============
``directed``         1.0 ns    20 of 20    15, 5002 to 5024  3 to 960 ps
``directed``         909 ps    20 of 20    15, 5000 to 5020  61 to 856 ps
``sensor``           1.0 ns    20 of 20    12, 5001 to 5025  9 to 932 ps
``sensor``           909 ps    20 of 20    16, 5000 to 5022  32 to 852 ps
1.1 ``directed``     both      40 of 40    as ``directed``   as ``directed``
1.1 ``sensor``       1.0 ns    20 of 20    12, 5001 to 5025  9 to 932 ps
1.1 ``sensor``       909 ps    20 of 20    14, 5001 to 5025  32 to 852 ps
1.1 ``alarm_*``      both      320 of 320  5000 to 5025      6 to 980 ps
==================== ========= =========== ================= ===============

The 909 ps runs of the bench drew 5004 ps among others, which the release 1.1
bench no longer draws. Every one of the 240 clears of the ``directed`` runs
saw the inserts at the closing edge and the refused one. The 720 ring resets
against a clear in the ``alarm_ring_reset`` runs left 531 clears performed and
189 not performed, and none with its effect hidden by an alarm. The longest
release 1.1 ``sensor`` run took 85,819 cycles (5021 ps at 1.0 ns), and 5005 ps
forced at 909 ps, the slowest period that is drawn, took 91,785, against the
240,000 of the watchdog. With 5004 ps forced at 909 ps the run stops at once:

::

  BENCH FAIL cycle 0: +ring_period_ps=5004 can't serve the alarm cases with clk at 909 ps, because it is a whole number of clk periods, drifts by less than 50 ps per alarm, or can let more than 64 alarms pass before a case fits

Sign-off of the bench
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/CONFIG.toml --only bench,coverage,mutants --out
build/so/CONFIG -j 3`` (``--only bench`` for rdl_unit), two at a time, on
62d21ac with the bench changes above uncommitted, after ``make eco-sources``:

=================== ============ ============== =============== =============
Configuration       Mutants, all Mutants,       Lines,          Bench CPU
                                 control        branches
=================== ============ ============== =============== =============
rdl_lane            29 of 30     20 of 20       100%, 100%      3.5 s
rdl_sequencer       30 of 30     19 of 20       98.3%, 98.1%    3.8 s
rdl_unit_eco        28 of 30     19 of 20       98.8%, 98.3%    4.7 s
rdl_lane_fast       29 of 30     20 of 20       100%, 100%      2.8 s
rdl_sequencer_fast  30 of 30     19 of 20       98.3%, 98.1%    3.7 s
rdl_unit_fast       28 of 30     18 of 20       98.8%, 98.3%    4.8 s
=================== ============ ============== =============== =============

The bench of rdl_unit, release 1.1's top before the ECO, passed all 16 items in
3.6 s of CPU. Release 1.1.1 had 29, 30 and 28 of 30, and 98.8% of the top's
lines (770 of 779 here). The survivors are release 1.1.1's: the lane's
``cfg_address[7]`` stuck at 0, the unit's constant bit in a lane's reset,
``temperature[6]`` stuck at 0 and ``update_count[18]`` stuck at 0, and the
stash bump (the sequencer's 92, the unit's 96), which is set aside only when
its analysis finishes in time. It did on rdl_unit_eco and not on rdl_unit_fast,
which ran beside rdl_sequencer_fast. The grade's three configurations report
only that the pending rows for test=directed, test=sensor, coverage and mutants
now have nothing failing under them.

After the fixes above, on the same commit with these changes uncommitted and
after ``make eco-sources``, ``signoff run signoff/CONFIG.toml --only
bench,coverage,mutants --out build/so2/CONFIG -j 3`` gave the same figures:

=================== ============ ============== =============== =============
Configuration       Mutants, all Mutants,       Lines,          Bench items
                                 control        branches
=================== ============ ============== =============== =============
rdl_unit_eco        28 of 30     19 of 20       98.8%, 98.3%    16 of 16
rdl_unit_fast       28 of 30     18 of 20       98.8%, 98.3%    16 of 18
rdl_lane_fast       29 of 30     20 of 20       100%, 100%      15 of 16
=================== ============ ============== =============== =============

The survivors are those above (the sequencer's stash bump, 96, survived on
rdl_unit_fast again). Each item missing on the grade's configurations is a
pending row with nothing failing under it (test=directed, test=sensor,
coverage and mutants), which is expected until the rows are removed.
The message of alarm_cleared_by_read was reworded after these runs, and
``--only bench`` of rdl_unit_eco on the final patch passed 16 of 16 items
again (build/so2/rdl_unit_eco_bench). Coverage and mutants were not repeated
for that change of text.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* With ideal clocks every crossing takes its earliest edge, and the bench
  accepts only that one. The latest edge of the specification is never
  simulated, at the RTL or in the gate-level runs.
* The gate-level runs were not repeated, so their pending rows stand.
* ``load`` fails on some seeds other than 1, with the locked bench as with
  this one: 950 random instruments then meet "table full", which the
  specification allows. On the locked bench seeds 4, 8 and 14 failed at
  1.0 ns and 7 and 15 at 909 ps. Which seeds fail moves with the ring timing.
  Sign-off runs seed 1, which passes.
* 5019 and 5020 ps at 1.0 ns are drawn by neither bench, and 5004 ps at
  909 ps only by the bench without the release 1.1 patch, which has no alarm
  cases. Any of the three forced stops a release 1.1 alarm run at the start.
* The branch for a clear whose effect an alarm at C - 1 or C hides was not
  reached in the 1,440 ring resets against a clear of the seed runs.
* The crossing run sizes its sweep by one measured write, as before.
* No case reaches the ring half's path for a request taken just as the core
  reset reaches the ring side (rdl_ring_bridge_ring.sv lines 85 and 87),
  with the locked bench or with this one.
* The seed loops and the bad-input runs ran in the four-state simulator, the
  sign-off's runs in Verilator. The bad-input runs ran at 1.0 ns only.
* No design fault was found at any phase.
