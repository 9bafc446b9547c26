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
