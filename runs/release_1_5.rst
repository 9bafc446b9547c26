Release 1.5 ECO
===============

Release 1.5 carries two fixes into the three routed tops that are handed
off: release 1.4's (release 1.1's top with its alarm ECO), the compact
unit's and the 1.1 GHz grade's. Both are one scripted stage on the routed
database (``make ready-unit VARIANT=capacity``, ``compact`` or ``fast``,
flow/eco_ready.tcl), which writes ``ready_eco.*`` beside the start.

Faults
------

At a core reset the port readies were reset by the same register as the
logic behind them. With ``rst_n`` falling before edge ``S``, the readies
loaded 1 at ``S + 3`` and an order or update offered at ``S + 4`` was taken
at the edge at which its input register was reset. The bench's new test
(``test=reset_ready``, 32 core resets with the fall stepped through the
``clk`` period and every port offering at every edge) fails on the released
RTL with 113 to 131 such transfers a run, at 1.0 and 0.909 ns and every seed
tried, and passes with the RTL patch eco/05.

The sensor's views gave 420 ps as both the earliest and the latest output
time. With 0 ps as the earliest time (views/timing), the sign-off's slack
check reads hold on the released tops' reading registers as:

=================== ============ ============ ============ =============
Top                 SS           TT           FF           Endpoints, FF
=================== ============ ============ ============ =============
Release 1.1 to 1.4  -13.5 ps     -12.2 ps     -11.2 ps     13 of 19
Compact             met          -0.6 ps      -1.4 ps      10 of 19
1.1 GHz grade       met          -4.1 ps      -8.1 ps      19 of 19
=================== ============ ============ ============ =============

These come from ``signoff run --only slack`` on the layouts rebuilt at
162e119 (rebuilt with the released views, at their checksums). The sensor's
clock pin has a buffer of its own beside the tree, which fires ahead of the
reading registers' leaf.

The ECO
-------

Readies. Each ready register's next state is a gate of the top reset and the
ready condition. The stage walks back from each register's data pin through
buffers and inverters to that gate, checks that the gate and the cells after
it feed ready registers alone, traces the gate's reset input back to the top
reset register to learn its polarity, and moves it to the net nearest the
root of the first pipeline register's buffer tree with the same polarity.
The four order readies share one AND4, and the update ready has an AND2.

The first try took the nearest net of that tree, which was the INVx1 output
that carries the reset to the partitions' reset registers, with 42 fF of
wire. Its slew was 665 ps, and the order readies missed setup by 2.6 ps at
SS on the compact top. The stage now takes the net nearest the root and a
chain of BUFx4f repeaters, one for each 120 um of the way, which gave the
ready paths 240 ps or more of setup.

Sensor hold. A delay cell (HB2xp67) goes in front of each reading register
whose hold, at SS or FF in either mode on the flow's extraction, is under
10 ps, the flow's own hold margin. One pass served on every top. Every cell
of the start is locked while the new ones are legalized, and only the nets
whose pins changed are routed again.

With the delay cells left out (the hold target set to -100 ps in a copy of
the stage), the stage stopped on its own check with "13 sensor reading pins
fail hold" on the compact top, as it must.

In the flow's extraction, each top before and after the stage:

=================== ================ ================ ============ ============ ======= ===========
Top                 Sensor hold      Ready paths,     Top setup    Top hold     Cells   Routing
                                     setup at SS      at SS        at FF        added   violations
=================== ================ ================ ============ ============ ======= ===========
Release 1.4         -10.8 -> +11.8   +252.7 ps        +69.2 ->     -9.9 ->      25      0
                    ps                                +68.6 ps     +8.5 ps
Compact             -1.6 -> +19.8    +242.5 ps        +92.3 ->     -1.6 ->      25      0
                    ps                                +94.5 ps     +8.8 ps
1.1 GHz grade       -9.2 -> +12.0    +156.9 ps        +38.5 ->     -9.2 ->      24      0
                    ps                                +38.5 ps     +12.0 ps
=================== ================ ================ ============ ============ ======= ===========

Sign-off
--------

``make signoff SIGNOFF_RUN_OPTIONS=--release`` at 2a2aac7 (00:02 to 03:38)
ran the three ECO layouts with every other configuration. Each passed every
check but the record, which a configuration's first run has no row for:

====================== ============ ============ ========== ======== =============== ==========
Configuration          Setup at SS  Hold, worst  Power, TT  Cells    Mutants, all    Lines and
                                    corner                  added    and control     branches
====================== ============ ============ ========== ======== =============== ==========
rdl_unit_ready         +71.6 ps     +7.9 ps      169.1 mW   25       93.3%, 95%      98.8%,
                                                                                     98.3%
rdl_unit_ready_compact +83.4 ps     +9.5 ps      168.6 mW   25       93.3%, 95%      98.8%,
                                                                                     98.3%
rdl_unit_ready_fast    +38.5 ps     +13.1 ps     178.0 mW   24       93.3%, 90%      98.8%,
                                                                                     98.3%
====================== ============ ============ ========== ======== =============== ==========

Every [frozen] item passed: no cell of the start moved, was resized or
removed, and the clock tree, pins and outline stayed. The equivalence and
RTL checks compare the ECO netlists with the tops synthesized from the
patched copies. The bench's resets run carries the new port test in all
three.

Own checks in the same run, all passing:

====================== ====================== ====================== ======================
Check                  rdl_unit_ready         rdl_unit_ready_compact rdl_unit_ready_fast
====================== ====================== ====================== ======================
Flat timing            setup +54.1, hold      setup +84.5, hold      setup +33.6, hold
                       +7.4 ps                +8.5 ps                +5.1 ps
Boundary skew          46.5 ps SS, 29.9 FF    21.1 ps SS, 13.9 FF    26.0 ps SS, 20.2 FF
IR from bumps          VDD 0.94%, VSS 1.80%   VDD 0.94%, VSS 1.78%   VDD 0.94%, VSS 1.78%
Scan, four-state,      pass                   pass                   pass
abstract, views,
equivalence
====================== ====================== ====================== ======================

rdl_unit_ready_compact and rdl_unit_ready_fast were then run once with
``--record``, which gave SIGNOFF PASS, and their rows were committed. With
them, both gave SIGNOFF PASS under the release bars at c312307 (31 checks).
A first ``--record`` run of rdl_unit_ready was stopped by the machine
running out of memory with four sign-off runs side by side. Its second run
gave SIGNOFF PASS (30 checks), its rows were committed, and with them it
gave SIGNOFF PASS under the release bars at 8fc5dcc (31 checks).

The five released tops fail slack on the sensor's registers, as tabled
above, and their flat timing, and release 1.1's and 1.2's layouts came out
at their checksums.


Not checked
-----------

* Transfers accepted from ``S`` to ``S + 3`` are lost by the reset, as the
  specification allows; the test checks only that none is taken at
  ``S + 4`` or later.
* The sensor's true earliest output time is the analog team's to give. With
  0 ps the reading registers hold by 11.8 ps or more in the flow.
