Top floorplan for channel traffic
=================================

The top missed setup by 6.3 ps and the slew limit at two pins after its ECO
stage, because the north channel carried lane 1's orders, lane 0's results,
the broadcast to both north lanes and the configuration bus together, and the
router led wires round the whole channel. We moved the partitions' pins so that
each stream that crosses a lane column takes a channel of its own, and judged
every variant at global routing with a reserve of 30% on M2 and a quarter on
M4 and M6, with ``scripts/channel_cuts.tcl`` counting the nets at every cut of
each channel by signal group.

Variants
--------

All variants were laid out from the same synthesized netlists (RTL frozen at
5c7f090). Shares are of each channel's free tracks (510 horizontal in a 10 um
channel, 598 vertical in the central channel).

* **First floorplan** (routed ECO layout of commit ca69b99): every pin group on
  the lane's north edge. North channel 480 nets at its busiest cut (95%),
  broadcast 165, lane 0's results 138, lane 1's orders 125.
* **A**, results on the lane's east edge at the SRAM end, the rest on the north
  edge. Lane 0's results left through the middle channel, but the north
  channel still held lane 1's orders, lane 0's broadcast and the bus, 376 nets
  at x = 125 um (74%); 21 to 39 tracks of overflow at its junction with the
  central channel.
* **B**, orders and bus on the lane's west edge, lane 1's orders fenced in the
  south strip and sent up the central channel. North channel 46%, middle 57%,
  but the foot of the central channel took lane 1's and lane 3's orders and
  the broadcast together (77%), and overflow ran from 5 to 1,735 tracks with
  the result registers fenced in various parts of the east strip.
* **C**, the broadcast on the lane's SRAM edge, which faces the middle channel
  in every lane, orders and bus on the west edge above the SRAMs, results on
  the east edge above them. Lane 1's orders and lane 0's results take the two
  halves of the north channel. North 56%, middle 34%, south strip 29%, and the
  north end of the central channel 76%, where lane 1's orders come down and
  lane 0's results go up; 11 to 121 tracks of overflow there.
* **C with the orders on the north edge**: the central channel fell to 64%,
  but the north channel rose to 68%, since lane 1's orders and lane 0's
  results then overlap beside the central channel.
* **C with the bus below the orders** (chosen): the bus enters the lanes'
  west edges over the first way, out of the central channel's north end.
* **Broadcast stages fenced** in the north channel, at the north end of the
  central channel, or in the middle channel east of the sensor: 10,069, 5,642
  and 15,956 tracks of overflow, because 418 registers and their wires do not
  fit a 10 um channel with its through traffic. Dropped; the placer puts the
  stages in the west strip.

Results
-------

The chosen layout, at commit 0b71ea2 (run ``top_floorplan`` in the run table):

============================== ========================= =========================
Figure                         First floorplan           Pins moved
============================== ========================= =========================
North channel, busiest cut     480 nets, 95%             261 nets, 51%
Middle channel                 28 nets, 21%              166 nets, 32%
South strip                    943 nets, 49%             582 nets, 31%
Central channel (vertical)     394 nets, 66%             425 nets, 71%
Global routing overflow        724 tracks                1 before repair, 0 after
Top's repeaters                14,245                    11,194
Nets over 1.5 / 2 / 3 times    1,103 / 375 / 70          434 / 231 / 21
their Manhattan distance
Worst detour                   9.6 (lane 1 order bit,    3.5 (a 16-sink net in
                               231 um for 24 um)         the register block)
Top's cells, placed / routed   9,119 / 19,112            10,299 / 16,168
Setup at SS, flow / sign-off   +7.3 / -6.3 ps            +9.6 / +15.8 ps
Slew pins over the limit       2                         0
============================== ========================= =========================

::

  busiest north at x = 45.0 um: 261 nets, 253 signals, 510 free tracks, 51.2% of them
    lane1 orders      129
    broadcast          76
    cfg                41
  busiest middle at x = 120.0 um: 166 nets, 164 signals, 515 free tracks, 32.2% of them
    broadcast         144
  busiest central at y = 285.0 um: 425 nets, 411 signals, 599 free tracks, 71.0% of them
    lane1 orders      129
    lane0 results     145
    broadcast          95

The north and middle channels hold about half of their free tracks or less.
The north end of the central channel stays at 71% of its vertical tracks over
its last 30 um, which global routing takes with M7 over the lanes and the
detailed router without a violation. The repeaters are mostly hold buffers
(4,067) and the repair's rebuffers (2,961). The remaining detours over three
times the Manhattan distance are multi-sink nets inside the register block.

What went unchecked
-------------------

* The variants were judged on one placement each. The placer is
  deterministic at a fixed thread count, but small changes of the floorplan
  moved the broadcast stages between the central channel and the west strip,
  and the overflow of variant C ranged from 11 to 121 tracks between runs.
* The broadcast stages stand in the west strip, away from the sequencer's
  pins. The sign-off's timing passes through them, but a fence that keeps
  them near the centre was not found.
