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
Same, sign-off                [SG]         [SG]
============================= ============ ============ ==========================

Bench at 909 ps
---------------

The locked bench fails two runs at 909 ps, on their own assumptions about the
ratio of the clocks, and passes the other ten:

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
