Relocation and capacity
=======================

The plan rates the table at 950 instruments, but the bench's load test met
"table full" on about one seed in seven. Release 1.4 finds the cause in the
reference model, changes the sequencer's parking rule, and lays the sequencer
out again in release 1.1's outline, so that chip assembly can swap it into
release 1.1's top unopened.

Measuring the rules
-------------------

``make capacity`` loads random IDs into an empty table through the reference
model's placement and relocation, the model that the bench scores against
(tb/rdl_capacity.sv). Each load writes random H3 matrices and inserts its IDs
back to back with no deletes, so rounds run only while an insert waits under
rule 4, as in the load test with lookups disabled. A load fails when any
insert is refused. The run passes when at most one load in 1,000 fails.
``CAPACITY_SOURCES=.`` runs the released model, and ``CAPACITY_WAYS=3`` a copy
of the package with three ways.

The released rules failed 1,399 of 10,000 loads of 950 IDs (13.99%). A load
fails once three stash entries are parked, and every parked entry had reached
the limit of 32 rounds. With the limit taken away, in a copy of the model,
every load passed, 41.5% of them met a chain of 32 rounds or more, and the
longest chain was 114 rounds. The chains, not the table, were the limit.

The model was checked against the RTL on the load test's own IDs, taken from
``+update_trace`` runs of the released bench at 1.0 ns and loaded under the
matrices' reset values (``+ids_file``):

============ =================== =================== ===================
Seed         RTL run: refused    Model: refused      Model, limit 256
============ =================== =================== ===================
1            0                   0                   0
11           9                   9                   0
15           4                   4                   0
29           13                  13                  0
============ =================== =================== ===================

Of seeds 1 to 30, the released bench failed 11, 15, 26, 29 and 30. The seeds
that fail move with the ring clock, which the bench draws from the seed since
release 1.3, so seed 4 of the earlier list passes on this bench. With a round
limit of 2 the script fails all 10,000 loads and ends in CAPACITY FAIL
(``make check-fault-capacity``).

The fix
-------

An entry is now parked when its round count reaches 256, over twice the
longest chain seen. The count registers of the master stash and of the
sequencer's pipeline grow from 6 to 9 bits (eco/03_relocation_limit_rtl.patch).
The lanes, the broadcast format, the sequencer's ports and the lookup latency
are unchanged. The round's steps and their order against updates are
unchanged, so the protocol models were not run again.

============================= =========== =========== =========== ==========
``make capacity``, seed 1     Failed      Rounds per  Longest     Cycles,
                              loads       insert      chain       mean / max
============================= =========== =========== =========== ==========
950 IDs, four ways, limit 32  13.99%      0.630       32, parked  11,577 /
                                                                  17,008
950 IDs, four ways, limit 256 0.00%       0.632       114         11,606 /
                                                                  18,022
690 IDs, three ways, limit 32 98.24%      0.482       32, parked  7,086 /
                                                                  15,877
690 IDs, three ways, limit    62.41%      1.712       256, parked 18,116 /
256                                                                49,989
320 IDs, three ways, limit    0.06%       0.003       256, parked 1,292 /
256                                                                11,264
============================= =========== =========== =========== ==========

The cycles are an estimate at the engine's rates, 4 cycles an update and 13 a
round while an insert waits (the bench measured 768 such rounds in 10,012
cycles). No RTL run timed a whole load to its last status.

Three ways hold far fewer instruments. Rounds take the stash entries in turn
and share one victim pointer, so with three entries waiting each entry sees
the pointer three ways on from its last round, which with three ways is the
way it was just taken from: it displaces the entry that displaced it, round
after round, until both park. Under release 1.4's rules three ways are rated
at 320 instruments (plan, section Capacity). A victim taken as the way after
the one the entry came from ends the cycle (3.2% of 2,000 loads of 690 failed
in a trial copy of the model, not kept), but four ways do not need it.

The bench
---------

The load test passes on seeds 1 to 100 at 1.0 ns with release 1.4's RTL and
bench (the four-state simulator, one run a seed), and on seeds 1 to 30 after
the review's cases were added. The colliding-ID case now counts 4 + 3 x 256 =
772 lane SRAM writes until every stash entry is parked, derived from the
specification: four inserts fill the candidate slots, three take stash slots,
and each of these is carried through 256 rounds of one lane SRAM write. Its
waits follow from the token rate and, while an insert waits under rule 4,
from the round spacing. The new directed cases, and the checks that each new
bad input fails, are listed in the design review (section Review of the
relocation limit). The case of a clear that meets a round due one edge after
the CLEAR write first failed on the design, which has started that round
since release 1.0, against a sentence of the review's text that said no
round starts; the text was corrected and the case checks it (section Clear).

The sequencer
-------------

The patched sequencer is laid out again from its own netlist (12,923 cells
against release 1.1's 12,780; the count registers add 30) in release 1.1's
outline: the same die, memories, power grid, constraints and budgets, and
every pin taken shape for shape from release 1.1's abstract. Its abstract
equals release 1.1's line for line (own check same-sequencer-abstract), so
release 1.1's top takes it unopened.

With release 1.1's pins the first global route left 120 tracks of overflow,
all in a column of gcells at x = 98.0 to 98.6 um in the 6.5 um strip under
the memories, where the horizontal layers carry the broadcast and status
logic east of the broadcast pins. Release 1.1 left 19 there and routed with
17. The placer's timing repair put more inverter pairs at the pins with the new
netlist (136 inverters between x = 85 and 105 um in the strip, against 52 for
release 1.1's netlist with the same pins), and lower placement densities made
it worse (1,053 tracks at 0.56, 318 at 0.50, against 0.62). After repair every
net is routed globally again, and that route keeps back a twentieth of M2, M4
and M6 and a fifth of M3; a tenth left 3 tracks in the same column, a
twentieth 0. Detailed routing starts from 0 and ends with no violation.

The last global route moved wires after hold repair: 16 endpoints fell inside
the 10 ps margin (+0.7 ps at worst), and a second hold repair on that route
added 246 buffers. The placer's repair also left 12 configuration inputs
feeding a gate beside their own new buffer, which the sign-off's port buffer
check failed; the stages now buffer such ports again, as the compact
sequencer does.

The first tree's layout, before the clock tree change below:

================ ============ ============ ============ ============
Stage            Setup at SS  Hold at FF   Cells        Utilization
================ ============ ============ ============ ============
Placement        +104.7 ps    -1.9 ps      14,966       57.5%
Clock tree       +78.3 ps     +10.0 ps     16,026       58.2%
Global route     +33.3 ps     +11.8 ps     16,726       58.6%
Routed, flow     +57.7 ps     +7.8 ps      16,726       58.6%
================ ============ ============ ============ ============

Its sign-off gave +78.0 ps of setup and +2.6 ps of hold, on input port paths.

The tree of the new netlist first came out a level deeper than release 1.1's,
242 to 253 ps of latency against 199 to 227 ps, because its leaf clusters
filled up to the fanout limit (leaf fanouts up to 41). Release 1.1's top is
balanced to release 1.1's sequencer, so the new sequencer's port registers
lay 54.9 ps from the unit's mean clock arrival at SS against the 50 ps that
the plan allows (own check boundary-skew). With leaf clusters of at most 20
registers, as release 1.1's leaves mostly drive, the tree has 219 to 239 ps
and the registers lie 46.8 ps from the mean. A cluster size of 16 gave a
seventh level and was not taken.

================ ============ ============ ============ ============
Stage            Setup at SS  Hold at FF   Cells        Utilization
================ ============ ============ ============ ============
Global route     +50.7 ps     +10.9 ps     16,896       58.6%
Routed, flow     +59.9 ps     +10.6 ps     16,896       58.6%
Sign-off         +70.1 ps     +10.1 ps     16,889       58.6%
================ ============ ============ ============ ============

Sign-off in the working build
-----------------------------

Both configurations ran whole with ``--record`` on the layouts of 4800c7c
(11:18 to 12:32). The top's run failed only its [frozen] table, which the
sign-off refuses when the start is the final layout itself, as it is for an
unopened top; the table was removed (below).

::

  SIGNOFF PASS rdl_sequencer_capacity: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL rdl_unit_capacity (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
    ERROR frozen       0 of 1 items passed, 31 s
            error run: frozen.start is the final layout itself

================================ =================== ===================
Figure                           Sequencer           Unit
================================ =================== ===================
Setup at SS                      +70.1 ps            +74.9 ps
Hold at FF                       +10.1 ps            +7.9 ps
Placed cells                     16,889              14,676 (top)
Static IR                        0.66%               0.73%
Power at TT                      50.7 mW             169.1 mW
Mutants, all and control         100%, 95%           93.3%, 90%
Coverage, lines and branches     98.3%, 98.1%        98.8%, 98.3%
DRC                              0                   0
================================ =================== ===================

The sequencer's mutants and coverage meet release 1.1.1's (100% and 95%,
over 90%). The project's own checks passed on the same layouts: the
sequencer's floorplan, utilization (58.6%), SLVT (0.6%), scan shift and
abstract against release 1.1's, and its netlist equal to the patched RTL
(equivalence checker); the unit's floorplan and channels, 16 scan chains, four-state,
flat timing (+55.2 ps setup, +7.4 ps hold), boundary skew (46.8 ps at SS,
30.1 ps at FF), IR from bumps (VDD 0.94%, VSS 1.80%; sensor 0.51% and
0.80%), abstract, partition views (-5.6 to -0.7 ps), unit model (-9.2 to
-0.7 ps), release 1.1's layouts unchanged, and the top's DEF, netlist and
parasitics at release 1.1's checksums (same-top). ``make bad-inputs`` showed
all 20 bad inputs failing their own checks with passing controls, and the
checks added for this release failed on their bad inputs (capacity,
same-sequencer-abstract, same-top).

Release run at bbe61ca
----------------------

``make signoff SIGNOFF_RUN_OPTIONS=--release`` from a clean checkout at
bbe61ca with an empty build folder started at 13:05, four groups side by
side. Release 1.4's group stopped at once: the copy's make for the
sequencer's layout names the netlist through build/capacity, where no rule
makes its checksum, and make did not see the file appear there while it
ran (the working build had it from earlier runs). 715e23e synthesizes in a
make of its own, and release 1.4's group ran again at 715e23e in the same
build from 14:13 (``make signoff-group-capacity``), beside the other groups.
The sequencer came out at the working build's checksum (``final.def``
``4156d64d...``).

::

  SIGNOFF PASS rdl_lane: 29 passed
  SIGNOFF PASS rdl_sequencer: 29 passed
  SIGNOFF PASS rdl_unit: 30 passed
  SIGNOFF PASS rdl_lane_compact: 29 passed
  SIGNOFF PASS rdl_sequencer_compact: 29 passed
  SIGNOFF PASS rdl_unit_compact: 30 passed
  SIGNOFF PASS rdl_lane_fast: 29 passed
  SIGNOFF PASS rdl_sequencer_fast: 29 passed
  SIGNOFF PASS rdl_unit_fast: 30 passed
  SIGNOFF PASS rdl_unit_eco: 31 passed
  SIGNOFF PASS rdl_sequencer_capacity: 30 passed (at 715e23e)
  SIGNOFF PASS rdl_unit_capacity: 30 passed (at 715e23e)

The run at bbe61ca ended at 15:16 with ``SIGNOFF FAILED:
layout:rdl_sequencer_capacity`` and nothing else: every own check of
releases 1.1 to 1.3 passed, and RELEASE 1.1 LAYOUTS UNCHANGED and RELEASE
1.2 LAYOUTS UNCHANGED. Release 1.4's group at 715e23e ended at 15:47 with
every own check passing, among them RELEASE 1.1 LAYOUTS UNCHANGED and SAME
TOP PASS, and every figure equal to the working build's (sequencer setup
+70.1 ps, hold +10.1 ps; unit +74.9 and +7.9 ps, 169.1 mW; flat timing +55.2
and +7.4 ps; boundary skew 46.8 ps at SS; IR from bumps 0.94% and 1.80%). Its
``record`` items compared the figures that the working build recorded and
passed. No single clean run at one commit has covered all twelve
configurations.

What failed or was not checked
------------------------------

* Three ways are rated at 320 instruments under release 1.4's rules, far
  under their 768 slots, because of the shared victim pointer (above). The
  remedy was measured only in a trial copy of the model.
* The cycles of a load are estimated at the engine's rates. No RTL run timed
  a whole load to its last status, and the load test's port acceptance edges
  say nothing of it, since the queue takes 64 updates ahead of the engine.
* No check covers an update accepted in the two edges before a round starts
  (design review, section Review of the relocation limit).
* The sequencer's mutant 92, the stash bump that no round can reach, survives
  as in release 1.1.1.
* The sign-off takes no frozen start equal to the final layout, so the top's
  configuration has no [frozen] table; the own check same-top holds its DEF,
  netlist and parasitics to release 1.1's committed checksums instead.
* The seeds other than 1 ran on the four-state simulator; the sign-off runs
  its own bench simulator on seed 1 and the random seeds 1 to 3.
