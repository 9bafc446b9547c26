Compact derivative
==================

Release 1.2 adds a compact derivative of the unit: release 1.1's function on a
die of at most 85,000 um2 with partitions at 70% or more (plan, section
Compact derivative). These runs found its outlines and pins. Each top run was
judged at global routing, and detailed routing started only with no overflow
left after repair. Runs 1 to 9 ran on settings that were not committed, on
top of 3ae06d7; their settings are given here. The layout stages run at four
threads.

Partitions at 72%
-----------------

The lane (run ``compact_first``) sized itself to 101.5 x 101.5 um of core and
routed at once, with setup +114.3 ps and hold +8.8 ps in the flow. The
sequencer stopped at global routing with 864 tracks of overflow, 592 of them
on M6:

::

  M6              195666         78960           40.35%             2 /  0 / 592
  Total          1003156        319545           31.85%             6 /  0 / 864
  route: global routing overflow 864 tracks, allowance 20

The overflow lay over the two inner ways, which stand back to back at the
middle of the 134.8 um sequencer, under its broadcast pins (0.44 to 0.56 of
the south edge). The broadcast's output registers sat in the 6.5 um strip
under the memories, and every wire between the two pairs of ways crossed the
inner pair on M6, the only horizontal layer over a memory. The broadcast pins
moved over the channel of the first pair (0.345 to 0.465), which left 318
tracks, now along the pin edges of the inner ways, where both ways' 266 pins
meet 19 um channels instead of 32 um. With a sixth of M2, M4 and M6 kept back
in global routing instead of a quarter, 7 tracks were left after repair, the
router ended with no violation, and setup was +91.3 ps.

Top
---

================================= =========== ==================================================
Run                               Overflow    Where, and the cause
================================= =========== ==================================================
1  release 1.1's floorplan          22        north end of the central channel: lane 1's
                                              orders, lane 0's results, the broadcast stages
                                              and the ``cfg_`` bus, as in release 1.1
2  lane orders and results on the   260       north channel at x = 100 to 120 um: the
   lane's north edge                          broadcast jogs east across lane 0's results
3  sequencer with its broadcast     287       strip over the sequencer at its west corner:
   pins over the central channel              update pins 22 um west of the sequencer's own
4  update pins over the             255       the same corner: the update inputs' hold
   sequencer's pins                           buffers and registers crowd into the flank
5  update pins spread over the      552       the strip over the sequencer, now crossed
   flanks, north channel closed               lengthwise by the update wires
6  strip over the sequencer         29        north channel at x = 109 um, 1 to 3 tracks a
   8.6 um, lanes 3% wider                     cell: both streams over lane 0's east end
7  a twentieth less of M2 and M4    11        the same place
   kept back
8  sequencer's ``cfg_`` pins         0        routed, no violation
   beside the broadcast
================================= =========== ==================================================

Run 1 used the lane's release 1.1 pins on the compact die (233.7 x 352.1 um).
The north end of the central channel also holds the broadcast stages, and
lane 1's orders and lane 0's results came in and out there, as in release
1.1, where that end already held 432 nets (72.1% of its free tracks).

Run 2 moved the lane's orders to the west end of its north edge and the
results to the east end, so lanes 0 and 1 take them from the north channel
and lanes 2 and 3 from the south strip. The central channel's north end
cleared, but the sequencer's broadcast pins, centred with the sequencer, left
at x = 96 to 112 um, west of the channel, and jogged east through the north
channel right where lane 0's 145 result wires turn east.

Run 3 stood the sequencer with the middle of its broadcast pins over the
middle of the central channel, 12.7 um east of centre. The unit's update pins
kept release 1.1's span and started 22 um west of the sequencer's own, and
the update inputs' hold buffers and registers went into the corner of the
west flank beside the 4.3 um strip. Run 4 set the update and status pins over
the sequencer's pins, and the buffers stayed in the corner: the strip had no
room for them. Run 5 spread the pins over both flanks and closed the north
channel to logic along the whole die, and the update wires then ran along
the strip.

Run 6 gave the strip over the sequencer 8.6 um, taken from a lane 1.3 um
wider and 2.2 um shorter (core aspect 0.97), which also took the south strip
from 23.2 to 27.5 um, with the update pins back over the sequencer's. Only
the north channel's crossing of lane 1's orders and lane 0's results over lane
0's east end stayed over, by 1 to 3 tracks a cell. Run 7 kept back a quarter
of M2 and a fifth of M4 instead of 30% and a quarter, which left 11. Run 8
moved the sequencer's ``cfg_`` pins from the west end of its south edge to
just east of the broadcast, so that the bus, which comes up the central
channel from lanes 1 and 3, no longer runs along the north channel to reach
them. It routed with no violation.

The compact top's parasitics then took the values fitted on release 1.1.1's
top (run record "Extraction correlation"), and once the partitions had passed
their sign-off, the top was laid out again against the views written from
their sign-off's extraction (run ``compact_top``).

Port buffers
------------

The compact sequencer's first sign-off failed the port buffer check on nine
``cfg_address`` inputs. The tree stage buffers every bare port, but its
timing repair then rebuilt the logic behind those ports and took the buffers
into it. The tree and route stages now look again after repair and buffer any
port left bare. Release 1.1's layouts have none, so they do not move.

Sign-off
--------

The compact partitions passed their first whole sign-off (runs
``compact_partitions``), and after the port buffer fix the top, laid out
against their views from the sign-off's extraction, passed its own (run
``compact_top``). The release run at 650f077 reproduced these layouts: the
DEF and netlist checksums of both compact partitions and of the compact top's
ECO stage equal those of the development runs.

============================ ==================== ==================== ==============
Figure                       Release 1.1.1        Compact              Limit
============================ ==================== ==================== ==============
Unit outline                 261.4 x 393.1 um,    236.3 x 356.4 um,    85,000 um2
                             102,746 um2          84,219 um2
Lane die                     117.5 x 118.8 um     105.0 x 103.7 um
Sequencer die                172.8 x 92.9 um      134.8 x 92.9 um
Utilization, placed          lane 56.9%,          lane 73.7%,          70% or more
                             sequencer 56.8%      sequencer 73.4%
Setup at SS                  lane +111.9,         lane +90.7,          0
                             sequencer +74.1,     sequencer +92.5,
                             top +74.9 ps         top +82.1 ps
Hold at FF                   +7.2, +9.1, +7.9 ps  +7.0, +10.0, +9.5 ps 0
Flat timing                  +60.2 ps setup,      +84.5 ps setup,      0
                             +7.4 ps hold         +8.5 ps hold
Boundary skew, worst         22.1 ps at SS        12.7 ps at SS        50 ps
IR, sign-off                 0.56%, 0.66%, 0.73%  0.45%, 0.66%, 0.74%  1%, 1%, 2%
IR from bumps, VDD and VSS   0.94%, 1.80%         0.88%, 1.68%         2%
Busiest channel cut          central 72.1%        north 70.0%          72%
Top power at TT              169.0 mW             168.5 mW
Placed cells                 lane 10,123,         lane 10,439,
                             sequencer 16,414,    sequencer 16,286,
                             top 14,676           top 14,146
============================ ==================== ==================== ==============

Release 1.1.1's figures are those of its release run and of the own checks on
its layouts (the channel and bump figures from the checks of this release,
run on 1.1.1's layouts). The lane's setup slack falls by 21 ps with its
narrower channels; the sequencer's rises by 18 ps, and the top's by 7 ps,
on shorter wires. The partitions' hold stays within 3 ps.

Sign-off lines of the development runs::

  SIGNOFF PASS rdl_lane_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rdl_sequencer_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rdl_unit_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  IR drop: VDD sensor 3.65 mV 0.522%, worst 6.18 mV 0.883% at u_sequencer (130.90, 300.05), limit 2.0% of 0.70 V, ok
  IR drop: VSS sensor 3.98 mV 0.568%, worst 11.73 mV 1.675% at u_sequencer (130.90, 299.66), limit 2.0% of 0.70 V, ok
  channel traffic: north    x =  125.0 um   366 nets   523 free  69.98%  ok
  channel traffic: central  y =  240.0 um   203 nets   581 free  34.94%  ok
  channel traffic: middle   x =  110.0 um   163 nets   523 free  31.17%  ok
  flat timing: func SS, worst setup slack 84.5 ps, worst hold slack 25.0 ps
  flat timing: func FF, worst setup slack 269.6 ps, worst hold slack 8.5 ps

Those runs recorded their figures in runs/signoff.csv (``--record``), which
the record check of every later run compares.

Release runs
------------

* ``make signoff`` on a clean clone at 650f077 beside the reference copy of
  the limits, with an empty build folder, from 17:36 to 19:34 (layout at four
  threads, sign-off at seven in each of the two groups). Every configuration
  gave SIGNOFF PASS, and every own check passed but one:

  ::

    SIGNOFF PASS rdl_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdl_sequencer_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdl_sequencer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdl_unit_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rdl_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rdl_unit_eco: 31 passed; not applicable: antenna, rebuilt, faults
    build/rdl_unit/layout/eco.def: FAILED
    ...
    SIGNOFF FAILED: rdl_unit_eco:release-layouts

  The partitions of release 1.1 kept their checksums, but the top's tree stage
  logged ``cts: 2 ports buffered again after repair``: the second port buffer
  pass, added for the compact sequencer's nine configuration inputs, also
  buffered two ports of release 1.1's top and moved its tree, routing and both
  ECO stages. The alarm ECO step also ran the top's ECO stage again, because
  the path of the sign-off parasitics that the stage reads had come to follow
  the configuration's name. The whole sign-off passed on the moved layouts,
  but they are not release 1.1's.
* At b1fc8cb the second pass runs only where a level's settings give
  ``rebuffer_ports``, which only the compact levels do, and the ECO stage
  reads the top's own sign-off parasitics as in release 1.1. Every layout was
  built again in a clean clone at b1fc8cb with the partitions' sign-off
  parasitics of the clean run. Release 1.1's twelve files (the partitions'
  final DEF, netlist and parasitics, the top's ECO and alarm ECO) have release
  1.1.1's checksums, and the derivative's nine have those of the clean run at
  650f077. The top's sign-off reads the partitions' GDS and their own
  sign-off runs, and a GDS holds time stamps, so the partitions' GDS and
  sign-off folders of the clean run (whose DEF, netlist and parasitics are
  the same) were put into that build and the top's GDS merged again. Then
  ``signoff run --release`` of rdl_unit and rdl_unit_eco and their own checks
  ran on it. A first try of the two release runs without the partitions'
  runs failed on the levels check ("no run of its own has judged this GDS")
  and on the recorded power, which counts the partitions' runs; every other
  check passed.
* ``signoff run CONFIG --release`` of the five other configurations on the
  clean run's build at 650f077, whose layouts are those of b1fc8cb. All seven
  release runs passed, and runs/signoff_CONFIG.txt hold their output.
* CI (``.ci/run`` with an empty HOME) on clean clones: at 650f077, 17 steps
  passed in 1,113 s beside the ``make signoff`` above; at b1fc8cb, 17 passed
  in 1,249 s beside two release runs at seven threads each, over the 20
  minutes that CI aims at; at 279f550 (b1fc8cb's code with records), 17
  passed in 1,018 s beside two release runs. The compact lane's
  placement and checks and the early sign-off of the three compact
  configurations are new steps.
* ``make handoff VARIANT=compact`` on the clean run's build: 45 files in
  build/handoff_compact with a manifest that names 650f077 and a clean tree,
  and ``make integration-tables VARIANT=compact`` wrote
  doc/integration_tables_compact.rst from it.

Not run
-------

* A whole ``make signoff`` from a clean checkout at b1fc8cb. The release
  evidence at b1fc8cb rests on the layouts' checksums, as described above.
* ``make check-faults`` as a whole. The new fault targets (outline, channel
  traffic, bump pitch, release layouts) were each run once and failed as they
  must; the older ones were not run again.
* The bump study's bump positions are a regular grid; no chip bump map exists.
* Hold at FF, the TT corner and shift mode in the extraction correlation.
