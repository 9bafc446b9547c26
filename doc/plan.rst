Reference-data unit: plan
=========================

The reference-data unit checks every order of four order lanes against an
instrument table and returns the order with a 16-bit verdict. A sequencer
applies venue updates to a master copy of the table and writes each changed
entry into all four lanes. The chip has eight such units, one for each
matching-engine partition. The unit is built in ASAP7 for 1.0 GHz at the slow
corner, around the analog team's droop and temperature sensor.

The ports, registers, data formats and the outcome of every race are given in
the interface specification (Interface of the reference-data unit). This note
gives the structure, the pipelines, the clocks and resets, the floorplan and
the budgets, with the figures they are derived from.

Levels
------

The unit is built in three levels. Each partition is placed and routed on its
own and placed at the top as a macro.

============== ======================= ============================================== ========
Level          Instances               Contents                                       Planned
============== ======================= ============================================== ========
rdl_lane       u_lane0 to u_lane3      lane input register, H3 hashing, one           20,000
                                       256x128 SRAM per way, stash, compare and
                                       select, verdict, configuration copy
rdl_sequencer  u_sequencer             update queue in three 64x64 register files,    20,000
                                       master table in one 256x128 SRAM per way,
                                       master stash, hashing, merge and relocation
                                       engine, configuration copy
rdl_unit       top                     port registers, three broadcast stages,        10,000
                                       ring controller and bridge, register block,
                                       sensor interface, reset synchronizers,
                                       sensor u_sensor
============== ======================= ============================================== ========

The number of cuckoo ways is the parameter ``WAYS`` in the package ``rdl_pkg``
(4 or 3). It is never overridden at instantiation. Each way costs one SRAM per
lane and one in the master table.

Clocks and modes
----------------

=========== ======= ================ ================ ===============================
Clock       Source  Mode func        Mode shift       Registers
=========== ======= ================ ================ ===============================
clk         port    1.0 ns           10 ns            every register outside the ring
                                                      controller, every SRAM and
                                                      register file, the sensor
ring_clk    port    5.0 ns           10 ns            ring controller and the ring
                                                      half of the bridge
=========== ======= ================ ================ ===============================

The two clocks are asynchronous. Every crossing goes through the ring bridge,
a four-phase handshake with two-register synchronizers on the request and
acknowledge lines and held address, data and response registers. Mode shift
holds ``scan_en`` at 1 and shifts every chain at 100 MHz. Mode func holds it at
0.

Timing is signed off at SS (0.63 V, 100 C) for setup and FF for hold, with
30 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. The SRAM
and register-file views exist only at the typical corner, so they carry a 10%
derate.

Lookup pipeline
---------------

Edges count from the edge that accepts the order at the unit's port.

===== ========== =========================================================
Edge  Where      Work
===== ========== =========================================================
0     top, west  order input register
1     lane       lane input register; four H3 hashes drive the SRAM address
2     lane       SRAM read of every way; the stash is searched in the same
                 cycle
3     lane       registered read data
4     lane       compare of the ways and the stash, select, registered entry
5     lane       verdict, lane output register
6     top, east  result output register
===== ========== =========================================================

The latency is 6 cycles against the bound of 10. Up to four stages could be
added after the SRAM read. Only one could be added ahead of it, because each
of those needs a matching broadcast stage and the update path would then reach
its bound of 12.

Update pipeline
---------------

===== ============ =======================================================
Edge  Where        Work
===== ============ =======================================================
0     top, north   update input register
1     sequencer    input register, queue bypass when empty and idle
2     sequencer    hash, master address
3     sequencer    master read of every way
4     sequencer    registered read data
5     sequencer    ID compare over the ways and the stash, version check,
                   merge, placement
6     sequencer    master write, broadcast and status output registers
7     top          first broadcast stage, notice to the ready registers;
                   status output register
8, 9  top          second and third broadcast stages
10    lane         lane broadcast register
11    lane         SRAM or stash write
===== ============ =======================================================

The update latency is 11 cycles against the bound of 12. A write into a lane
SRAM at edge 11 would meet the lookup accepted at edge 9, so the ready
registers load at edge 8 from the first broadcast stage and refuse exactly that
lookup. A stash write takes no lookup cycle.

The sequencer is a serial engine. It takes in one update every 4 edges at
most, so the master read of an update (edge 3) comes at least one edge after
the master write of the one before (edge 6), and no bypass is needed. The
engine takes the queue head, or a relocation round when the queue is empty.

Throughput
----------

Each lane takes one lookup per cycle, except in the cycle before an SRAM write
reaches the lanes. Every SRAM write spends a token of a bucket that gains one
token every 8 cycles, and relocation rounds start only with a token. At one
update every 8 cycles each lane therefore loses at most one cycle in 8, and the
unit sustains 4 x 7/8 = 3.5 lookups per cycle. The bucket is lifted while
lookups are disabled, so that a table loads fast.

Memories
--------

=================== ======= ===================== =========== ==================================
Macro               Count   Use                   Size (um)   Read
=================== ======= ===================== =========== ==================================
fakeram_256x128     4 WAYS  lane ways             16.72 x 84  data 218 ps after clk, registered
fakeram_256x128     WAYS    master table          16.72 x 84  the same
fakeregfile_64x64   3       update queue, 192     8.36 x 28   read port registered, one write
                            bits a word                       port
droop_temp_sensor   1       sensor                14 x 10     outputs 420 ps after clk
=================== ======= ===================== =========== ==================================

The SRAMs are single-port. A lane SRAM is written only by the broadcast and
read only by lookups, and the ready notice keeps the two apart. Every SRAM and
register-file input needs 50 ps of hold, met by buffers placed beside the pins.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each passes a
two-register synchronizer in each clock domain it resets. Every register uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
partitions take a pipelined synchronous ``rst`` from the top, with the same
number of stages to every partition.

The minimum length of each reset is 4 ``clk`` and 4 ``ring_clk`` periods. This
covers the two synchronizer stages and the pipeline stage to the partitions,
with one period to spare, and lets the bridge's handshake lines fall on both
sides before either half leaves reset. What each reset alone does is given in
the interface specification (Resets).

After every core reset the sequencer clears the table with 256 broadcasts, and
both ports hold ready low until it ends.

Clock plan
----------

Each partition builds its own tree for ``clk`` from its clock pin. The SRAM and
register-file clock pins hang on the register tree, not on a separate macro
tree, so that the macros and the registers around them see the same insertion
delay and the hold buffers at the macro pins stay few. The top's tree starts at
the clock pin on the south edge and is built by the tree builder with the
partitions' clock pins among its sinks. A partition's own insertion delay is
taken as the middle of its tree, the mean of the shortest and longest clock
paths in its routed timing view, because its port registers lie there and not
at its latest register. The top's registers on the port paths are then clocked
with the partitions' port registers, not 25 to 30 ps after them (run record
"Boundary skew at the partition ports"). Flat timing across the levels and the
project's boundary check measure the skew between the registers on both sides
of every partition port.

``ring_clk`` has a small tree of its own in the south strip. It reaches only
the ring controller and the ring half of the bridge.

Scan plan
---------

Every register is a scan register, in both clock domains, and the 16 chains
run at the unit's ports. Each lane holds two chains, the sequencer two, the
top's ``clk`` registers five and the ``ring_clk`` registers one, so no chain
changes clock. The chains are stitched by location after the first global
placement. ``scan_en`` drives the test enable of every clock gate, so a gated
register shifts with its gate open, and reaches the flops through a buffer
tree. No chain ends on the first stage of a synchronizer.

ASAP7's scan flop has only an inverted output, so each chain inverts at every
stage. The shift simulation accounts for this.

Size and the number of ways
---------------------------

The first synthesis of every level, on the RTL of the trial netlist, counted
these cells (standard cells without macros; run "first synthesis" in runs/):

============== ========= ========= ========== ==========
Level          Planned   WAYS = 4  WAYS = 3   Registers
============== ========= ========= ========== ==========
rdl_lane       20,000    7,670     6,626      3,525
rdl_sequencer  20,000    12,605    11,181     3,596
rdl_unit       10,000    7,084     6,603      3,406
unit, flat     110,000   50,369    44,288     17,702
============== ========= ========= ========== ==========

Four ways come nearer to the plan at every level, and they hold more
instruments, so ``WAYS`` is 4. The design is about half the
planned size: registers make up almost half of every level, and the logic
between them is shallow (XOR trees for the hashes, one ID comparator per way
and stash slot, and the verdict's compares). We
correct the planned sizes to 8,000 cells for a lane, 13,000 for the sequencer
and 7,500 for the top, before scan, clock tree and repair, which layout adds
(about 20% at the lane). The sign-off ceilings in the specification's limits
(40,000 for each partition and 20,000 for the top) stay as they are.

Capacity
--------

The table is rated at 950 instruments, 93% of the 1,024 way slots. The rating
comes from the reference model's placement and relocation (``make capacity``):
10,000 loads of random IDs under random H3 matrices, inserted back to back
into an empty table with no deletes, and with rounds only while an insert
waits, as with lookups disabled. A load fails when any insert is refused with
"table full".

=============================== ============== ============== ===============
Rules                           950 IDs,       690 IDs,       longest chain
                                ``WAYS`` = 4   ``WAYS`` = 3   (``WAYS`` = 4)
=============================== ============== ============== ===============
Releases 1.1 to 1.3, park at 32 13.99%         98.24%         32, parked
Release 1.4, park at 256        0.00%          62.41%         114 rounds
=============================== ============== ============== ===============

With four ways the chains, not the table, were the limit. Without a limit,
41.5% of the loads met a chain of 32 rounds or more, and none one of more than
114 (run record "Relocation and capacity"). Release 1.4
parks an entry at 256 rounds, over twice the longest chain seen. At the
engine's rates, an update every 4 cycles and a round every 13 while an insert
waits, a load of 950 takes about 11,600 cycles on average and 18,000 at most
with lookups disabled (11,600 and 17,000 with the released rules). No RTL run
has timed a whole load.

Three ways hold far less than the 690 that their slots suggest. The victim
pointer is shared by the stash entries, and rounds take the entries in turn,
so with three entries waiting each entry sees the pointer advance by three
ways between its own rounds. With three ways that is the way it was just
taken from, and the entry displaces the one that displaced it, round after
round. With four ways, two entries taking turns each see every other way,
which the figures for four ways include. Under release 1.4's rules three ways
are rated at 320 instruments (6 loads of 10,000 failed). A victim taken as the way after the one that the
entry came from removes the cycle: in a trial copy of the model, not kept,
3.2% of 2,000 loads of 690 failed. It is not built, because four ways do not
need it.

Floorplan
---------

The unit is a portrait rectangle, 1.5 times as tall as wide. Every outline is
set by the layout scripts from a target and the synthesized area, and the
figures below are those of the placement run "placement setup repair" in
runs/.

============== ================== ================= ==================
Level          Die (um)           Core rows (um)    Utilization placed
============== ================== ================= ==================
rdl_lane       117.5 x 118.8      115.3 x 113.7     56.9%
rdl_sequencer  173.2 x 92.9       171.1 x 90.7      56.8%
rdl_unit       261.4 x 393.1      259.2 x 391.0     73.1% (macros)
============== ================== ================= ==================

Utilization counts standard cells, taps and macros over the rows, after
placement with scan flops and repair buffers. It is 56% in each partition with
a tolerance of 3 points, and the project's own check holds it.

The lane is sized from its SRAMs and its registers. Four 256x128 SRAMs take
5,618 um2 and the 3,525 scan registers about 1,290 um2 (1.35 x 0.27 um each).
With the rest of the placed cells the lane holds 7,456 um2, which at 56% gives
13,300 um2 of rows. The rows stop 4 um short of the south edge, which faces
the sensor, so the outline is 4 um taller than the rows. The SRAMs stand in
facing pairs (MY, R0) with 24 um between the pins of a pair, which leaves room
for the hold buffers at their pins and for the logic between the ways.

The sequencer is 90.7 um tall so that its SRAMs (84 um) and the column of
three register files (3 x 28 um) fit in one row. Its width follows from 56%.
Its broadcast pins sit in the middle of its south edge, over the top's central
channel.

The top places, from north to south: the sequencer centred at the north edge,
a 10 um channel, lanes 0 (west) and 1 (east) in R0 with a 10 um channel
between the columns, a 10 um middle channel that holds the sensor between the
SRAM rows of lanes 0 and 2, lanes 2 and 3 mirrored (MX), and a south strip for
the ring controller, the register block, the reset synchronizers and the
clock, reset and scan pins. Strips of 8 um at the west and east edges hold the
order input and result output registers. Every channel between partitions is
10 um or less, which the project's own check measures.

Pins follow the data flow: orders west, results east, updates and status
north, ring and alarm south. Partitions route M2 to M6 with supply pins on M6.
The top routes signals on M2 to M7, M7 vertical over the partitions, so every
horizontal route of the top stays in a channel or strip. M8 and M9 carry power
only.

Channel traffic
~~~~~~~~~~~~~~~

A 10 um channel has 623 horizontal tracks: 259 on M2, 208 on M4 and 156 on M6.
The top's grid takes 30 M2 tracks under the rails, 56 M4 tracks under the pads
of the via stacks to the M5 straps and 27 M6 tracks under two strap pairs,
which leaves 510 free. The central channel has 638 vertical tracks on M3, M5
and M7, 598 of them free. Global routing keeps back 30% of M2, a quarter of M4
and M6, a fifth of M3 and M5 and 15% of M7, the top's own layer, which carries
under a twentieth of its capacity. We hold every channel between partitions to
about half of its free horizontal tracks at its busiest cut.

Four streams must cross a lane column: lane 1's orders and lane 3's orders
from the west strip, and the results of lanes 0 and 2 to the east strip, about
140 wires each, and the broadcast must reach all four lanes from the
sequencer. The first floorplan put the orders, the broadcast, the ``cfg_`` bus
and the results of every lane on its north edge, so the north channel carried
lane 1's orders, lane 0's results, the broadcast and the bus together, 480
nets at its busiest cut, 95% of its free tracks, and the router led wires
round the whole channel. The lane's pins now send each stream through a
different part of the die:

=========== ================================ ======================================
Pins        Lane edge, span                  At the top
=========== ================================ ======================================
orders      west, 0.76 to 0.88 (above the    lanes 0 and 2 face the west strip;
            SRAMs)                           lane 1 takes its orders down the north
                                             end of the central channel from the
                                             north channel's west half, lane 3 up
                                             the channel's foot from the south strip
``cfg_``    west, 0.62 to 0.70 (over the     the west strip for lanes 0 and 2, the
            first way)                       central channel below its north end
                                             for lanes 1 and 3
results     east, 0.75 to 0.97 (above the    lanes 1 and 3 face the east strip; lane
            SRAMs)                           0's results rise to the north channel's
                                             east half, lane 2's fall to the south
                                             strip
broadcast   south (SRAM edge), 0.64 to 0.84  every lane faces the middle channel,
                                             where lanes 0 and 2, and lanes 1 and 3,
                                             share one column of pins
clock,      north, 0.40 to 0.50
reset, scan
=========== ================================ ======================================

Spans count from the lane's south-west corner in its own orientation, so lanes
2 and 3 (MX) have their west and east pins near the south end of the die's
lane row. The broadcast pins lie between the second pair of ways, east of the
sensor's site. The sequencer's ``cfg_`` pins move to the west end of its south
edge (0.01 to 0.05), where the bus arrives from the west strip.

Lanes 2 and 3 stand mirrored across the middle channel, which the sensor fills
exactly (10 um). M4 pins on the lanes' east and west edges meet the top's M4
tracks in both rows only if the lane's own M4 grid is offset by 0.040 um, so
the lane sets that grid and lowers its SRAM row by 0.020 um to keep the
memories' M4 pins on it. The sensor's M4 pins then need local heights of 0.008
um above a multiple of the pitch, and its LEF gives them so.

Nets at the busiest cut of each channel, from the routed first layout and the
routed layout with the pins moved (run record "Top floorplan for channel
traffic", commit 0b71ea2):

=================== ===================== ===================== ==========================================
Channel             First floorplan       Pins moved            Groups at the busiest cut, pins moved
=================== ===================== ===================== ==========================================
North               480 (95% of free)     261 (51%)             lane 1 orders 129, broadcast 76, cfg 41
Middle              28 (21%)              166 (32%)             broadcast 144, sensor 16
South strip         943 (49%)             582 (31%)             lane 3 orders 129, register block 346
Central (vertical)  394 (66%)             425 (71%)             lane 1 orders 129, lane 0 results 145,
                                                                broadcast 95
=================== ===================== ===================== ==========================================

The central channel is the tightest, over its north end only, where lane 1's
orders come down and lane 0's results go up. Its vertical traffic can also use
M7 over the lanes, and global routing leaves no overflow where detailed
routing starts.

We also weighed a register stage on the ``cfg_`` bus in the top, because the
worst path of the first layout ran from the register block across about 300 um
to lane 0 in one cycle. With the bus in the west strip and the central
channel it runs straight, and the routed top meets setup at SS by 15.8 ps in
the sign-off's timing, so the RTL stays frozen.

Sensor
------

The sensor ``u_sensor`` is a 14 x 10 um black box with views written by the
project: a LEF with obstructions on M1 to M5 over its body, signal pins on M4
at its west and east edges and supply pins on M5, Liberty at SS, TT and FF,
and a behavioural model for simulation. Its outputs are valid 420 ps after its
clock pin, and its enable and trim need 90 ps of setup and 30 ps of hold.

It sits in the middle channel, over the back-to-back SRAM pair of lane 0,
where the SRAMs run hottest. No cell lies within 4 um of it, and no signal of
the top is routed on M1 to M5 over it. Its enable and trim registers and its
reading registers are placed beside it, and the alarm is registered a second
time near the south edge.

Budgets
-------

Every partition port meets a register of the top on the other side, across at
most 250 um of channel. The outside of that path costs about 325 ps: the top
register's clock-to-output or setup (65 or 36 ps for DFFHQNx1 at SS), the wire
(horizontal runs on M2, M4 or M6 in a channel with a repeater every 50 to
80 um, vertical runs on M7, about 200 ps in all) and 60 ps of skew between the
top's tree and the partition's. The partitions therefore hold 400 ps of
outside delay at every input and output, which leaves 570 ps inside after
30 ps of uncertainty. In mode shift the scan ports of a partition hold
4,500 ps: the top's 4,000 ps scan budget and up to 500 ps of top wiring.

The budget is a planning figure. The top is signed off through the
partitions' views, which carry each port's own inside delay, so a top path
that takes more than 400 ps outside a partition still closes where the
partition's inside is shorter than its 570 ps, and flat timing of all levels
checks the same paths through the partitions' netlists.

The unit's port budgets are the specification's: 400 ps on the order lanes,
450 ps on the results, 550 ps on updates and status, 2.25 ns on the ring and
500 ps on the alarm, counted from the mean clock arrival at the port
registers, with a BUFx2 driver and 10 fF of load.

Power and IR drop
-----------------

The IR drop budget of 3% per rail is split into 2.0% at the top, which also
covers the sensor's 2% at its pins, and 1.0% inside each partition. At the
typical corner (0.70 V) that is 14 mV at the top and 7 mV inside a
partition. Power sources are bumps on M9. The SRAMs count 3.5 mW each, the
register files 1.2 mW and the sensor 0.3 mW, on top of the workload's own
power.

Each partition has rails on M1 and M2, straps on M5 and M6 at a 5.4 um pitch
(M5 at 2.7 um over the SRAMs and register files, whose supply pins are on M4)
and its supply pins on M6. The top has the same rails and straps in its own
rows, and M7, M8 and M9 over the whole die, with its supply pins on M9.

The top's grid is sized from the currents that the sign-off counts at the
typical corner (0.70 V), which are each partition's own sign-off power with
the memories at the specification's figures on top of the workload. The
sequencer draws 50.6 mW (72.3 mA, 3.2 W/mm2), each lane 27.9 mW (39.8 mA), the
top's own cells in the strips and channels 6.1 mW (8.8 mA) and the sensor
0.6 mW, 241 mA per rail in all. The top's share of 2.0% is 14 mV. The
sign-off's analysis joins a partition to each of its M6 supply pins at the
middle of the pin only, so the sequencer's 72.3 mA enters its 17 pins of each
net at its midline (x = 130.9 um), and the grid has to bring the current to
that column. With the sheet resistances of the sign-off (M6 0.38, M7 to M9
0.40 ohm a square) a 0.288 um pin costs 1.32 ohm/um, a 0.544 um M7 strap
0.74 ohm/um and a 1.6 um M8 or M9 strap 0.25 ohm/um, and the via arrays at a
crossing 0.29 ohm (V6, 28 cuts), 0.06 ohm (V7, 140 cuts) and 0.03 ohm (V8,
196 cuts).

In the old grid the nearest M7 straps crossed the sequencer's pins 1.46 um
(VDD) and 0.78 um (VSS) from the midline, and M8 crossed them only every
21.6 um, so the four VDD pins under an M8 strap carried about 6 mA each through
1.9 ohm of pin (about 12 mV), and M8 carried about 10 mA a crossing over the
2.9 um from the nearest M9 strap. The grid study on the ECO layout read 2.95%
and 2.45%, as the sign-off did, and 0.64% with the pins' resistance taken out.
We therefore centre a VSS and VDD pair of M7 straps (0.544 um, 0.128 um apart,
every 10.8 um) on every partition's midline, the sequencer's through the
phase of the core's M7 and each lane's by straps of its own, which puts a V6
array within 0.1 um of each pin's middle. M8 and M9 carry only power, so they
take the pins' pitch: 1.6 um straps every 5.4 um for each net, 1.1 um apart.
The M8 pair straddles a VSS and a VDD pin row of the sequencer, 1.16 um from
each, and the M9 pair its midline, 1.35 um from it. A pin then reaches M8
through about 1.0 ohm (V6, 1.16 um of M7 in parallel with 4.24 um to the far
strap, V7), 17 pins in parallel 0.06 ohm or 4.3 mV, and the 17 M8 crossings on
the midline add 0.02 ohm or 1.4 mV, about 5.7 mV (0.8%) in all. The grid study
read 4.8 mV (0.68%) on VDD and 5.1 mV (0.73%) on VSS at the sequencer, and at
most 2.8 mV at a lane.

A pair of M7 straps takes 1.39 um with the wide-wire spacing, 22 of the 169
tracks in 10.8 um, so the mesh leaves 3,541 of the 4,084 M7 tracks (86.7%)
across the lanes and 135 of 156 in the central channel for the top's 600 to
900 vertical wires, against the floor of 60%. Fed by 16 um bumps on a 50 um
grid instead of over every M9 strap, the same grid read 1.31% on VDD and 1.95%
on VSS, and 0.69% on both with each partition pin cut into 10.8 um pieces,
which shows that the excess comes from the join at the pins' middle.

The figures above come from a study of the grid on the layout of run
``top_eco`` in the sign-off's own resistances; the whole sign-off of the new
top gives the figure that counts (README, targets).

The project's own IR check (``make sensor-ir``) holds the bump-fed grid to the
same share. It feeds each rail from 16 um bumps on a 50 um grid, the ground
grid shifted by half a pitch in both directions, and loads every partition
with the power of its own sign-off run and the sensor with 0.6 mW. Every
supply node of the top, the partitions' pins and the sensor's included, must
stay within 2.0% of the supply, and so must the sensor's pins. The analysis
takes the kit's resistances from ``setRC.tcl``, with M8 and M9 at M7's
0.40 ohm a square, and joins each partition pin at its middle, as the
sign-off's analysis does. A session with the same settings, fed over the
M9 pins instead, gave the sign-off's 5.12 mV on release 1.1.1's top.

Spare cells
-----------

Every level carries spare cells for metal-only fixes after release. The place
stage creates them after timing-driven global placement, so that they take
part in repair, in the clock tree and in the utilization. A cluster holds one
cell of each kind beside a tie cell:

========== ===================== ==========================================
Kind       Cell                  Use in a fix
========== ===================== ==========================================
flop       SDFHx1_ASAP7_75t_R    register, clocked by ``clk``
nand       NAND2x1_ASAP7_75t_R   gate
nor        NOR2x1_ASAP7_75t_R    gate
xor        XOR2x1_ASAP7_75t_R    compare, or invert on a condition
andor      AO22x1_ASAP7_75t_R    mux, with the inverter for the select
inverter   INVx2_ASAP7_75t_R     inversion or select
buffer     BUFx2_ASAP7_75t_R     repeater or delay
tie        TIELOx1_ASAP7_75t_R   holds the cluster's inputs low
========== ===================== ==========================================

ASAP7 has no mux cell, so the AND-OR gate takes that role. The number of
clusters is 1% of the level's placed standard cells (taps and fill left out)
divided by the seven kinds. A level can set ``spare_count`` in its settings to
override it.

============== ============= ======== ====== =========
Level          Placed cells  Clusters Spares With ties
============== ============= ======== ====== =========
rdl_lane       8,312         12       84     96
rdl_sequencer  14,155        20       140    160
rdl_unit       10,101        14       98     112
============== ============= ======== ====== =========

The placed cells are those that the place stage counts when it adds the
spares, in the layouts of the final sign-off runs. Every input of a spare is
tied to its cluster's TIELO, the flops' D, SI and SE included, and the flops
are not stitched into the scan chains, which the own scan checks allow for.
The flops' clock pins are on ``clk`` before the tree is built, so each has a
leaf buffer like any register. The gates and the tie nets are dont_touch, which
keeps repair from resizing or buffering them, and the flops are not, because
the tree builder cannot connect a held cell. Cluster sites are spaced evenly
along a serpentine through the placed logic, so busy areas get more of them,
and at the top they fall in the strips and channels where its own cells stand.

An ECO finds the spares by name: ``spare_<kind>_<n>``, with the tie cell
``spare_tie_<n>`` and its net ``spare_low_<n>`` for cluster n. A fix
disconnects the pins that it uses from the tie net and routes only the nets
that changed.

RTL freeze
----------

The RTL is frozen at commit 5c7f090 ("Sequencer: a revival of a deleted
record in the stash keeps the spare slot"). Every later change of rtl/ needs a
reason from a report, a review or a failing test, named in its commit message.

The outlines are fixed with it. The figures are those of each partition's
whole sign-off run on its routed layout (runs/signoff.csv):

=============== =============== =============== ============== =========== ===========
Partition       Die (um)        Rows (um)       Cell area um2  Macros um2  Utilization
=============== =============== =============== ============== =========== ===========
rdl_lane        117.5 x 118.8   115.3 x 113.7   1,949          5,618       58.1%
rdl_sequencer   172.8 x 92.9    170.6 x 90.7    2,542          6,320       57.7%
=============== =============== =============== ============== =========== ===========

Utilization was 56.9% and 56.8% after placement with scan, and the clock tree
and hold buffers added a little over one point. Both lie within the 3 points
that the project's check allows around 56%.

Compact derivative
------------------

The chip carries eight units, so the unit's area is paid eight times. Release
1.2 adds a compact derivative of the same unit for the next tape-out: the
frozen partitions' netlists on smaller outlines, and a top synthesized from
the frozen RTL with release 1.1's patches applied, so that the held alarm is
in its netlist from synthesis on. Function, names of modules, instances,
ports, clocks and modes, spare cells and every target of release 1.1 other
than the utilization stay as they are. Release 1.1 keeps its outlines and layouts, and ``make
VARIANT=compact`` lays out the derivative in build/compact from the settings
in flow/levels/compact, which add to each level's own.

The derivative's own targets are below. Each is held by one of the project's
checks, and the specification's die-area goals still bound every level.

======================= =============================================== ===========================
Item                    Target                                          Check
======================= =============================================== ===========================
Partition utilization   at least 70% once placed with scan, lane and    utilization, at place and
                        sequencer                                       at the end of the flow
Top outline             at most 85,000 um2, 1.5 times as tall as wide,  floorplan
                        every pin group on its release 1.1 edge
Channels                at most 10 um outside the sensor's site         channels
Channel traffic         busiest cut of every channel between            channel traffic
                        partitions at most 72% of its free tracks
Static IR drop          2.0% at the top over the whole die and at the   sensor IR, from bumps
                        sensor's pins, fed by 16 um bumps on a 50 um
                        grid
======================= =============================================== ===========================

Outlines
~~~~~~~~

The partitions are sized as before, from the synthesized area with scan
flops, the taps and the macros, but for 72% instead of 56%, which leaves two
points for the spread between the floorplan's estimate and the placed
design:

============== ============================ ================== ================ ============
Level          Content at the floorplan     Rows (um)          Die (um)         Release 1.1
============== ============================ ================== ================ ============
rdl_lane       cells 1,730, macros 5,618    102.8 x 98.6       105.0 x 103.7    117.5 x 118.8
rdl_sequencer  cells 2,288, macros 6,320    132.6 x 90.7       134.8 x 92.9     172.8 x 92.9
rdl_unit       five partitions and sensor   234.1 x 354.2      236.3 x 356.4    261.4 x 393.1
============== ============================ ================== ================ ============

Cells are the synthesized area with scan flops. The lane's rows start 4.3 um
above its south edge, which faces the sensor, and end 1.1 um under its north
edge, so no cell of lanes 0 and 2 comes within 4 um of the sensor; the
keep-out check measures 4.04 um to the nearest row end cell.

The top's width is two lane columns, the 10 um central channel and the 8 um
side strips, and its height 1.5 times the width, so every um of lane width
adds 2 um to the die's width, 3 um to its height and about 1,400 um2 to its
area. The height is rounded up to the 2.16 um grid of rows and M4 pins, so
it is 1.508 times the width (356.4 against 354.5 um), as release 1.1's was
1.504, and the floorplan check allows one grid step. From north to south the
height holds the strip over the sequencer, the sequencer (92.9 um, set by its
84 um memories), the north channel (10 um), two lanes (103.7 um each), the
middle channel with the sensor (10 um) and the south strip, whatever is left.
A square lane core leaves a south strip of about 23 um and an area of 82,300
um2. A core 3% wider than tall (aspect 0.97) makes the lane 1.3 um wider and
2.2 um shorter, and the die 2.6 um wider and, after rounding, 4.3 um taller.
With the two lanes 4.3 um shorter that gives 8.6 um, which takes the strip
over the sequencer from 4.3 to 8.6 um and the south strip from 23.2 to 27.5
um, for 84,219 um2. The lanes' rows then measure 102.8 x 98.6 um over their
SRAM row of 66.9 um and two 17.7 um channels between the facing ways. The sequencer's ways stand in channels of
19.0 um, against 32 um in release 1.1.

Pins and data flow
~~~~~~~~~~~~~~~~~~

The compact outlines keep release 1.1's floorplan but move four groups of
pins, each after a global routing that overflowed (run record "Compact
derivative"):

* The lane's orders enter at the west end of its north edge (0.02 to 0.17 of
  the edge) and its results leave at the east end (0.80 to 0.98). In release
  1.1 they used the lane's west and east edges, so lane 1's orders and lane
  0's results shared the north end of the central channel with the broadcast
  (432 of 599 free tracks, 72.1%). On the compact die the SRAM row reaches
  0.84 of the lane's height, and those edges have no room above it. Lanes 0
  and 1 now take their orders and give their results straight from and to
  the north channel, and the mirrored lanes 2 and 3 from and to the south
  strip. The top's order and result pins move along their edges to face
  them.
* The sequencer's broadcast pins leave over the channel between its first
  pair of ways (0.345 to 0.465 of its south edge), where their output
  registers stand. Under the middle of the edge the two inner ways stand back
  to back, and the 6.5 um strip beneath them could not take the registers and
  their wires.
* The sequencer stands with the middle of those pins over the middle of the
  central channel, at x = 63.5 um, 12.7 um east of the die's centre, so that
  the broadcast drops into the channel. The pins span 16.2 um (139 pins at two
  M5 tracks need 13.3 um) against the channel's 9.9 um, so their outer wires
  jog up to 3 um in the north channel. Its ``cfg_`` pins move to 0.47 to 0.51
  of its south edge (x = 126.9 to 132.2 um), just east of the broadcast, where
  the bus comes up the central channel from lanes 1 and 3, instead of running
  along the north channel to the west end of the edge.
* The unit's update and status pins stand over the sequencer's own pins, and
  the strip above the sequencer is 8.6 um tall. It holds the update inputs'
  port and hold buffers and their registers for 227 pins in 78 um of width.
  At 4.3 um they overflowed into the corner of the west flank.

The north channel is free of logic over the whole width of the die while the
top is placed, not only under the sequencer, because lane 1's order registers
and the first broadcast stage otherwise stood in its west end. The flanks
beside the sequencer, 55 um to the west and 38 um to the east of the side
strips, hold the order
and result registers of lanes 0 and 1 and the status registers.

The broadcast keeps its three stages at the top. From the sequencer's pins
at (110 to 126, 255) um to the farthest lane's broadcast pins, at (190 to 211,
131) um on lane 3, the Manhattan distance is about 200 um, against about 230
um in release 1.1, so its fixed cycles hold at the higher utilization. The
north end of the central channel keeps 25 um for the stages. The first
stage's notice travels about 310 um to the ready registers of lanes 2 and 3 in
the south strip, about 500 ps with repeaters.

Channel traffic
~~~~~~~~~~~~~~~

Nets at the busiest cut of each channel between partitions, from the routed
top of each release (project's channel traffic check; release 1.1.1 on its
ECO layout, the derivative on the ECO layout of release 1.2's clean run):

========= ==================== ==================== ==========================================
Channel   Release 1.1.1        Compact              Groups at the busiest cut, compact
========= ==================== ==================== ==========================================
North     269 of 510 (52.8%)   366 of 523 (70.0%)   lane 1 orders, lane 0 results, broadcast
                                                    notice and scan
Central   432 of 599 (72.1%)   203 of 581 (34.9%)   broadcast, ``cfg_`` to lanes 1 and 3
Middle    168 of 508 (33.1%)   163 of 523 (31.2%)   broadcast, sensor
========= ==================== ==================== ==========================================

The north channel is now the busiest: lane 1's orders and lane 0's results
both cross it over the east end of lane 0. Its global routing stood 2 to 3
tracks a cell over capacity with release 1.1's layer adjustments, so the
compact top keeps back a quarter of M2 and a fifth of M4 instead of 30% and a
quarter.

Parasitics
~~~~~~~~~~

The compact top's estimates and routed extraction take per-layer values that
were fitted net by net on release 1.1.1's top against the sign-off's
extraction, on the 267 nets longer than 100 um (run record "Extraction
correlation"). For the nets mainly on M6 and M7, the placement estimate reads
capacitance and resistance within 2% of the sign-off's (medians), the global
routing estimate capacitance within 0.3% and resistance 7.5% high on M6 and
5.4% low on M7, and the routed extraction every layer's median within 0.3%.
The partitions and release 1.1's levels keep the kit's values, which leaves
release 1.1's layouts as they were.

============================ ============== ==============
Top, nets over 100 um        Kit's values   Fitted values
============================ ============== ==============
Placement, M6 and M7, C      1.057, 1.188   0.996, 1.016
Placement, M6 and M7, R      1.893, 2.036   0.998, 1.004
Global route, M6 and M7, C   1.184, 1.012   0.997, 0.997
Global route, M6 and M7, R   1.445, 1.234   1.075, 0.946
Routed, M6 and M7, C         0.983, 0.993   1.000, 1.001
Setup at SS, placement       -11.0 ps       -7.8 ps
Setup at SS, global route    -14.6 ps       -5.3 ps
Setup at SS, routed          -4.2 ps        -3.1 ps
============================ ============== ==============

Ratios are medians, flow over sign-off. A setup figure is the median of flow
minus sign-off over the worst 20 paths of either parasitics.

Power and IR drop
~~~~~~~~~~~~~~~~~

The denser partitions draw the same currents from less area: the lane's
standard cells from 4,500 um2 of rows outside its memories instead of 7,500,
the sequencer's from 5,700 instead of 9,200, so its power density rises from
3.2 to 4.0 W/mm2. The grids are built by query from the outlines, the
memories and the partitions' pins, with release 1.1's pitches, and were kept:
the partitions' straps every 5.4 um (2.7 um of M5 over the memories) and the
top's M7 pairs on every partition's midline with M8 and M9 at the partitions'
pin pitch. The die has 35 VDD and 40 VSS bump sites on the 50 um grid of the
bump study, against 40 and 48, so a bump carries 14 to 20% more current on
average.

Static drop at the typical corner, from the whole sign-off of each compact
level (fed over the M9 pins) and the project's IR check on the compact top
(fed from 16 um bumps on a 50 um grid, runs of "compact top"):

============================ ================= ================= =======
Grid                         Release 1.1.1     Compact           Limit
============================ ================= ================= =======
Lane, sign-off               0.56%             0.45%             1.0%
Sequencer, sign-off          0.66%             0.66%             1.0%
Top, sign-off                0.73%             0.74%             2.0%
Top from bumps, VDD          0.94%             0.88%             2.0%
Top from bumps, VSS          1.80%             1.68%             2.0%
Sensor's pins from bumps     0.51%, 0.80%      0.52%, 0.57%      2.0%
============================ ================= ================= =======

The worst node from bumps stays at the sequencer's supply pins, where the
analysis joins the partition at each pin's middle. It falls slightly on the
compact die in spite of the fewer bumps; we have not separated the causes
(the sequencer's shorter pins and the bumps' places against its midline both
changed).

Speed grade
-----------

A lookup takes 6 cycles from pin to pin, so a faster clock shortens the time
an order waits in the unit. Release 1.3 adds a 1.1 GHz grade of the compact
unit (``make VARIANT=fast``, layouts in build/fast, settings in
flow/levels/fast over the compact derivative's): ``clk`` at 909 ps in mode
func, on the compact unit's die and abstract, so that chip assembly can take
either unit into one slot. The RTL, the synthesized netlists, every name and
every other clock stay as they are. Layout changes the netlists by sizing,
threshold swaps and buffers, and the sign-off proves each layout netlist
equal to the RTL as before. Shift stays at 100 MHz, ``ring_clk`` at 5 ns and the
uncertainty at 30 ps for setup and 8 ps for hold.

Every port budget of the unit stays in picoseconds (400 ps on the orders, 450
on the results, 550 on updates and status, 500 on the alarm, 2.25 ns on the
ring), because the parser's, the risk gate's and the venue side's own paths do
not shrink with our clock. The crossings and the raw resets keep one core
period, now 909 ps. The partitions keep their 400 ps of outside delay, which
leaves each 479 ps inside instead of 570.

Targets
~~~~~~~

The compact derivative's targets stand, with these changes:

======================= =============================================== ===========================
Item                    Target                                          Check
======================= =============================================== ===========================
Setup and hold          slack at least 0 at 909 ps on every level and   sign-off, flat timing
                        in flat timing
Boundary skew           at most 5% of the period, 45.45 ps              boundary skew
Channel traffic         busiest cut of every channel at most 65% of     channel traffic
                        its free tracks, with release 1.1's global
                        routing reserves (30% of M2, 25% of M4)
Abstract                the compact unit's, line for line               same abstract
Partition utilization   at least 70% once placed                        utilization
======================= =============================================== ===========================

Paths at 1.0 GHz
~~~~~~~~~~~~~~~~

The worst 50 setup paths of each compact level at SS, from release 1.2's
sign-off, fall into few groups. At 909 ps each loses 91 ps, since the port
budgets do not scale:

================= ========================================= ====== ============ =============
Level             Group                                     Paths  Worst slack  At 909 ps
================= ========================================= ====== ============ =============
rdl_lane          compare and select after the SRAM read    23     +90.7 ps     -0.3 ps
rdl_lane          ``cfg_`` and reset ports to the register  15     +116.2 ps    +25.2 ps
                  block's clock gates
rdl_lane          broadcast ports to the write registers    12     +117.3 ps    +26.3 ps
rdl_sequencer     update ports to the input queue           21     +92.5 ps     +1.5 ps
rdl_sequencer     ``cfg_`` ports to the register block      21     +108.5 ps    +17.5 ps
rdl_sequencer     stash slot enables and the decision       6      +97.8 ps     +6.8 ps
rdl_unit          update ports to their registers           49     +82.1 ps     -8.9 ps
rdl_unit          register block to the lanes' ``cfg_``      1      +85.7 ps     -5.3 ps
================= ========================================= ====== ============ =============

Hold at FF (lane +7.0 ps, sequencer +10.0 ps, top +9.5 ps) does not depend on
the period, but every cell made faster for setup can cost it.

The lane's compare and select takes the four records' fields one cycle after
the registered SRAM data, 16 levels of AO and OA cells on the worst path, all
but the last four in LVT. The sequencer's update ports reach the input queue
through the write enable's decode. The top's update ports reach their
registers in the strip over the sequencer through the port buffer and four
hold buffers (about 210 ps at SS), and those registers are clocked 70 ps
before the mean arrival that the budget counts from; the same paths keep
38 ps of hold at FF against the 8 ps that they need.

Means
~~~~~

We take the means in this order, each for its reason:

#. Sizing and timing repair at the new period, with SLVT allowed. It changes
   no netlist function, and the first layouts of the partitions at 909 ps
   already met setup at the flow's estimate (lane +62.2 ps, sequencer +48.2
   ps, placement runs of "speed grade").
#. SLVT on critical cells only, by repair and by the ECO stage's threshold
   swaps. The compact levels hold under 1% SLVT against the 35% allowed.
   SLVT leaks about ten times RVT at TT and shortens hold paths, so the hold
   margin of the repair (10 ps) stays, and the plan's power table gives each
   level's share and its leakage.
#. Repeaters on the top's long nets, which repair places along the channels.
   The broadcast keeps its three stages over about 200 um.
#. Synthesis at the new period only if a partition misses after repair. A new
   netlist needs its own equivalence proof and brings new register names into
   the scan chains, and the repair above already recovers the 91 ps.
#. Useful skew at the partition ports only within the 45.5 ps target, and
   not planned.
#. Placement of the top's registers: the update registers stay beside their
   pins. Hold repair before routing leaves more delay on their paths than the
   routed hold needs, so the ECO stage shortens those delay cells where setup
   needs it, keeping hold at FF with a margin for the flow's extraction.

A path that closes only with an RTL change stays open, and this section then
gives the path, the change and its cost in latency.

North channel
~~~~~~~~~~~~~

The compact top's north channel carries lane 1's orders and lane 0's results
together over the east end of lane 0, 366 of its 523 free tracks (70.0%), and
routes only with its global routing reserve lowered to 25% of M2 and 20% of
M4. A faster clock needs room there for repair buffers, and a later metal
change needs room too.

The grade moves the lane's results to its east edge above the SRAMs (0.875 to
0.975 of the edge, 10.4 um or 216 M4 tracks), as in release 1.1. Release 1.2
had moved them to the north edge because the SRAM row of the compact lane
leaves only that band on the east edge, and 145 pins on every second track
need 13.9 um. On neighbouring tracks they need 7.0 um, so the grade lets the
pins stand one track apart. Lane 0's 145 result registers are held at the
east end of the middle channel, under lane 1 (a fence 40 um long). Lane 0's
results then enter the central channel below the north channel, run down it
and east along the middle channel, and the registers drive the result pins up
over lane 1 on M7 and the east strip. That route is 20 to 40 um shorter than
one through the north channel, so global routing takes it. A first trial with
the registers in the east strip itself overflowed there by 25 tracks, where
lane 1's results climb the same strip. Lane 1 gives its results straight to the east strip, and
the mirrored lanes 2 and 3 to the central channel's foot and the east strip
by the south strip, as before. The expected traffic at the busiest cuts:

========= ============ ========================================== ============
Channel   Compact      Grade: groups                              Expected
========= ============ ========================================== ============
North     366 (70.0%)  lane 1's orders, notice, scan              about 44%
Central   203 (34.9%)  broadcast, ``cfg_``, lane 0's results      about 60%
Middle    163 (31.2%)  broadcast, sensor, lane 0's results        about 59%
========= ============ ========================================== ============

The result path from lane 0 to its registers grows from about 130 um to about
230 um, and from the registers to the pins to about 150 um. Both are whole
cycles at 909 ps (the lane's output takes its 400 ps outside, the result
port's 450 ps budget leaves 429 ps inside), so repeaters alone close them.

Threshold voltage and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair at 909 ps took few SLVT cells, so leakage barely moved. Power at TT
with the workload, from the sign-off of each level (``scripts/power_table.py``;
leakage is part of each kind and is also shown apart, and the memories stand
at the specification's figures on top of their workload power):

============= =========== ========== ========== ============ ==============
Level         SLVT share  Leakage    Clock tree Registers    Total
              (grade)     (grade)    (grade)    (grade)      (compact, grade)
============= =========== ========== ========== ============ ==============
rdl_lane      1.0%        0.52 mW    1.2 mW     1.4 mW       28.0, 29.4 mW
rdl_sequencer 0.8%        0.91 mW    1.8 mW     2.9 mW       50.6, 53.8 mW
rdl_unit      0.4%        under      2.0 mW     3.0 mW       168.5, 178.0 mW
              (own cells) 0.01 mW
============= =========== ========== ========== ============ ==============

The unit draws 9.5 mW more than the compact unit, 5.6%, against the 10% that
the clock alone would add to switching power: the memories, most of the
unit's power, are held at their specified figures. The compact levels had
0.3%, 0.5% and 0.4% SLVT.
