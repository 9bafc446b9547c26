Reference-data unit: integration notes
======================================

The unit ``rdl_unit`` is a hard block of 261.36 x 393.12 um in ASAP7. Chip
assembly places it eight times, once for each matching-engine partition, and
never opens it. It holds four lanes (``rdl_lane``), the sequencer
(``rdl_sequencer``), the top's own port registers, ring controller and register
block, and the analog team's droop and temperature sensor. Its function, ports
and registers are given in the interface specification (Interface of the
reference-data unit), and its structure and budgets in the plan (Reference-data
unit: plan).

Unless a figure names another run, it comes from release 1.1's ``make
signoff`` from a clean checkout at commit fa0e32e: the final sign-off runs of
the partitions on their finished layouts and of the top on its alarm ECO, or
the project's own checks on the same layouts. The ECO changes only metal, so
every figure of the top but the alarm's logic equals release 1.0.1's.

.. include:: integration_tables.rst
   :start-after: .. begin source
   :end-before: .. end source

``make integration-tables`` writes these tables with
scripts/integration_tables.py after ``make handoff``, so they describe the
views that assembly receives. They must be written again with every new
hand-off set.

Hand-off set
------------

``make handoff`` builds the set at one commit into build/handoff/, one folder
for each level and one for the sensor. Release 1.1's set comes from ``make
handoff UNIT_STAGE=alarm_eco`` into build/handoff_alarm_eco/, with the top
taken from its alarm ECO and the partitions as in release 1.0.1, and the
tables of these notes are written from that set. Every file but the sensor's committed
views comes from the database of its level's last stage, which is the ECO
stage for the top and the finished layout for each partition. The set is
built, never committed. Its manifest
names the commit, says whether the tree held uncommitted changes, and gives a
SHA-256 checksum of every file, so ``sha256sum -c MANIFEST`` in that folder
checks a copy.

=========================================== ===============================================================
File                                        Content
=========================================== ===============================================================
``rdl_unit/rdl_unit.gds``                   the unit with both partitions' layouts merged
``rdl_unit/rdl_unit.lef``                   abstract: outline, every pin, obstructions, supply pins on M9
``rdl_unit/rdl_unit_MODE_CORNER.lib``       timing model for mode func and shift at SS, TT and FF
``rdl_unit/rdl_unit.v``                     netlist of the top, partitions, memories and sensor as instances
``rdl_unit/rdl_unit_power.v``               the same with every supply connection, for LVS
``rdl_unit/rdl_unit_CORNER.spef``           parasitics of the top at SS, TT and FF
``rdl_unit/rdl_unit_MODE.sdc``              constraints for mode func and shift
``rdl_unit/rdl_unit_clock_latency.rpt``     insertion delay of both clocks to every register, by corner
``rdl_lane/``, ``rdl_sequencer/``           each partition's GDS, netlists, parasitics and constraints in
                                            the same forms, and the LEF and Liberty views that the top was
                                            built against
``droop_temp_sensor/``                      the sensor's LEF, Liberty at SS, TT and FF, and behavioural
                                            model
``MANIFEST``                                commit, tree state, stage of each level, checksums
=========================================== ===============================================================

Assembly needs the power-aware netlists for LVS of the chip. The plain
netlists hold every instance, taps, fill and decap included, but no supply
connection, because the supplies exist only as the grid in the layout. The
plain ones serve simulation and timing, with the kit's cell models and the
models of the memories and the sensor.

The parasitics are the sign-off's own extraction of each level, taken only
when the sign-off run read the same DEF, and extracted again otherwise. ASAP7
has one set of extraction rules, so the three corners hold the same values.
For flat timing of the unit, the top's SPEF is read as it is and each
partition's SPEF under its instance (``u_lane0`` to ``u_lane3``,
``u_sequencer``).

The constraints are written out from each level's database. Every port budget
names the register whose clock arrival stands for the mean, so the files stand
alone.

Outline and orientation
-----------------------

The outline is 261.36 x 393.12 um (102,746 um2), fixed at RTL freeze. Its
origin is the south-west corner, and the abstract has ``SYMMETRY X Y``.

* R0 and MX keep the M9 supply straps at the same x positions (see Routing
  and power over the unit), so all eight copies meet one chip grid in either
  orientation.
* MY and R180 are allowed as well, but move the strap centres to
  2.214 + 5.4 k um (VSS) and 4.914 + 5.4 k um (VDD) from the unit's west edge
  after mirroring. Both sets keep the nets 2.7 um apart, so each fits a chip
  grid of 5.4 um pitch by the choice of origin. They cannot share one grid
  with R0 or MX while the pins stay on track. Their origins would have to
  differ by 3.132 um modulo 5.4 um, and the track rule below wants them to
  differ by 0.024 um modulo 0.048 um, which no pair of origins meets. A chip
  that mixes them needs its M9 straps at both phases.
* R90, R270 and their mirrors are not allowed, because they turn the unit's
  horizontal rows and pin layers across the kit's fixed routing directions.

The unit's signal pins lie on the kit's tracks (M4 at y = 0.012 + 0.048 k um,
M5 at x = 0.012 + 0.048 k um from the unit's origin). On a chip whose tracks
keep the kit's offsets, they stay on track when the origin lies on a multiple
of 0.048 um in x and y in R0. A mirrored axis needs an origin at 0.024 um
modulo 0.048 um on that axis.

The memories and the sensor are empty cells in the GDS, because the kit has no
layout for its fake memories and the sensor comes from the analog team. Before
DRC and LVS of the chip, assembly must merge by cell name:

================== ====== ========================================================
Cell               Count  Where
================== ====== ========================================================
droop_temp_sensor  1      ``u_sensor``, R0 at (60.048, 157.108) um, 14 x 10 um
fakeram_256x128    20     four in each lane, four in the sequencer
fakeregfile_64x64  3      the sequencer's update queue
================== ====== ========================================================

The sensor's layout must match its LEF in the hand-off set: signal pins on M4
at its west and east edges, supply pins on M5, which the unit's M6 straps
join, and nothing of its own above M5.

Pins
----

Signal pins are on M4 at the west and east edges and on M5 at the north and
south edges. The table groups them by side and by interface. A span runs from
the centre of the group's first pin to the centre of its last, measured along
the edge from the unit's south-west corner.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

``VDD`` and ``VSS`` are the M9 straps below. Every ``make signoff`` compares the
abstract with the database: the outline, the blocked layers, and every pin's
name, direction, layer, side, track and place, each within 0.001 um. It passes
on the final layout.

Release 1.0.1 places the pins by the same rules as release 1.0, but its top
was synthesized again, and six groups start or end up to 2.3 um away from
release 1.0's places along their edges (``order0``, ``order2``, ``result1``,
``result3``, ``update`` and ``ring_in``). Chip assembly must take the abstract of the release it builds
with.

Routing and power over the unit
-------------------------------

The unit routes its own signals on M2 to M7 and blocks M1 to M7 over its whole
outline in the abstract. Its grid above the partitions' M6 supply pins has
three layers:

* M7 carries pairs of VSS and VDD straps, with one pair centred on the midline
  of each partition.
* M8 carries horizontal straps across the core, which the abstract blocks as
  drawn.
* M9 carries vertical straps, which are the unit's supply pins.

A first centre is measured from the unit's origin, and every further strap of
the net follows at the pitch.

.. include:: integration_tables.rst
   :start-after: .. begin straps
   :end-before: .. end straps

With the two nets this close, assembly adds nothing of its own on M8 over the
unit, and joins it on M9 with straps of the same net laid over the unit's
straps, each centred on a strap of the unit and no wider than it. It must not
route signals over the unit. The unit's M7 wires were timed with nothing above
them but its own grid, and a signal on M8 or M9 would couple into them
unchecked.

Supplies and current
--------------------

The unit has one supply, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V (TT) and
0.77 V (FF). On the bench's sustained workload at 1.0 GHz it draws 169.0 mW at
TT in the top's final sign-off run, which is 241 mA from VDD. The memories
count the specification's 3.5 and 1.2 mW and the sensor 0.3 mW, so the power
and the drop below are estimates.

=================== ============ =======================================
Part                Power (mW)   Source
=================== ============ =======================================
four lanes          112.3        28.07 each, lane's final sign-off
sequencer           50.6         sequencer's final sign-off
top's cells and     6.1          the rest of the unit's 169.0
the sensor
unit                169.0        top's final sign-off
=================== ============ =======================================

The sign-off feeds each supply net over the whole length of its M9 pins. The
chip's grid must do the same, by running its own M9 straps over every strap of
the unit or by landing bumps on every one of them. Because the straps stop
short of the north and south edges (see their extent in Routing and power over
the unit), a chip strap that only reaches the edge joins nothing.

The specification's 3% of static drop for each rail is shared between the
unit's top (2%) and its partitions (1%), and the sensor's pins may see 2%.
Each level's figure is its worst point:

=============== ========== ========== ======= ===================================
Grid            VDD        VSS        Limit   Run
=============== ========== ========== ======= ===================================
top             0.68%      0.73%      2%      top's final sign-off, worst at the
                (4.77 mV)  (5.12 mV)          sequencer's midline
sequencer       0.62%      0.66%      1%      sequencer's final sign-off
lane            0.56%      0.46%      1%      lane's final sign-off
sensor's pins   0.23%      0.21%      2%      own analysis of the top's final
                (1.60 mV)  (1.48 mV)          layout
=============== ========== ========== ======= ===================================

The drops of the levels add, so the worst rail of the unit reaches
0.73% + 0.66% = 1.39% before the chip's own grid. The sensor's figures come
from our own analysis, which feeds each rail from 16 um bumps on a square
grid of 50 um pitch, each on the rail's nearest M9 strap. Drop in the chip's
grid comes on top of all of these.

Clocks
------

``clk`` is the core clock, 1.0 GHz in mode func and 100 MHz in mode shift.
``ring_clk`` is the register ring's clock, 200 MHz in func and 100 MHz in
shift. The two are asynchronous. Every crossing between them lies inside the
unit's ring bridge, so the chip needs no phase relation between them, and no
port of one clock is timed against the other.

The table gives the insertion delay from each clock pin to every sink of the
unit, the partitions' included, as the hand-off's latency report holds it. The
report comes from flat timing of all levels in mode func, on each level's
extraction from the flow, with the sign-off's 5% derates (early for the
earliest arrival, late for the latest).

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The report holds only the earliest and latest arrival of each edge. Every port
budget counts from the mean arrival that the top's final sign-off takes over
the top's port registers, and that mean is not in the report. The constraints
name the register whose arrival stands for it:

.. include:: integration_tables.rst
   :start-after: .. begin references
   :end-before: .. end references

What the chip's clock tree must deliver:

* Each clock pin is driven at least as hard as by a ``BUFx2_ASAP7_75t_R``, the
  driver that the budgets and the sign-off assume on every input.
* Each unit's clock pins are sinks whose insertion delay is the arrival at
  the register named above for that clock, so that the chip's registers on
  the unit's ports are clocked with the unit's own. A chip register clocked
  late or early by some amount takes that amount from the budget of its port.
* ``ring_clk`` reaches neighbouring units on the ring within the skew that the
  hop between them leaves (see Register ring).

No bound holds on the skew between the eight units' ``clk`` pins, since they
exchange no data on ``clk``.

Port budgets
------------

The unit meets these budgets, counted from the mean clock arrival at its port
registers, with a ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every
output. The chip's path outside the unit, from its register to the unit's pin
or back, must fit in the budget. Every budget has a minimum of 0, so the unit
meets hold at its pins by itself.

========================================= ====== ========== ========== ==========
Ports                                     Side   Clock      Func (ps)  Shift (ps)
========================================= ====== ========== ========== ==========
``order<n>_valid``, ``order<n>_data``     west   clk        400 in     400 in
``order<n>_ready``                        west   clk        400 out    400 out
``result<n>_*``                           east   clk        450 out    450 out
``update_valid``, ``update_data``         north  clk        550 in     550 in
``update_ready``, ``status_*``            north  clk        550 out    550 out
``ring_in_*``                             south  ring_clk   2,250 in   2,250 in
``ring_out_*``                            south  ring_clk   2,250 out  2,250 out
``sensor_alarm``                          south  clk        500 out    500 out
``scan_en``, ``scan_in[14:0]``,           south  clk        100        4,000
``scan_out[14:0]``
``scan_in[15]``, ``scan_out[15]``         south  ring_clk   500        4,000
========================================= ====== ========== ========== ==========

The scan ports take 40% of the 10 ns shift period outside the unit. In func
the tester samples nothing on them, so they keep 10% of their clock's period.
``rst_n`` and ``ring_rst_n`` carry no budget. The unit bounds them at 1 ns from
the pin to the first stage of its synchronizers, with no hold check, so the
chip may assert and release them at any time.

Each partition keeps 400 ps outside at every port in func, for the top's
register on the other side, about 200 ps of channel and up to 60 ps of skew
between the trees. The plan derives these figures (section Budgets). They
concern assembly only where it times the unit flat.

============== ================================================ ========== ==========
Partition      Ports                                            Func (ps)  Shift (ps)
============== ================================================ ========== ==========
rdl_lane       ``rst``, ``order_*``, ``broadcast_*``, ``cfg_*`` 400 in     400 in
rdl_lane       ``result_*``                                     400 out    400 out
rdl_sequencer  ``rst``, ``update_valid``, ``update_data``,      400 in     400 in
               ``cfg_*``
rdl_sequencer  ``update_ready``, ``status_*``, ``broadcast_*``  400 out    400 out
both           ``scan_en``, ``scan_in``, ``scan_out``           400        4,500
============== ================================================ ========== ==========

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous and active low, and each passes a two-register synchronizer in
every clock domain that it resets. Each must stay low for at least 4 ``clk``
periods and 4 ``ring_clk`` periods, which is 20 ns at the functional clocks
and 40 ns in mode shift. The clocks must run during the reset.

After a core reset the sequencer clears the table with 256 broadcasts, and
``order<n>_ready`` and ``update_ready`` stay low until the clear ends, about
270 cycles later. From release 1.5 they are low at edge ``S + 4``
(interface specification, section Resets), so a source that sees ready
high can rely on its transfer being taken before the reset acts. In earlier
releases an order or update offered at that edge was accepted and lost. A
ring reset alone leaves lookups and updates running, and a core reset alone
leaves the ring forwarding words. What each reset does alone
is given in the interface specification (section Resets).

Scan
----

Every register of the design is a scan register, and the unit has 16 chains,
none of which changes clock. The spare flops are left off the chains (see
Spare cells). The chains shift at 100 MHz while ``scan_en`` is 1. ``scan_en``
reaches every scan flop and the test enable of every clock gate through a
buffer tree, so gated registers shift with their gates open. It must be 0 in
mode func, and it may change only between shift and capture, at least one
shift period before the next edge. Capture runs in mode func.

ASAP7's scan flop has only an inverted output, and repair puts inverters on
some scan nets as repeaters, so the last column gives whether a chain returns
the complement of what was shifted in. The lengths and inversions come from
our own scan check on the final netlists (``make scan-shift-rdl_unit``), which
traces every chain and shifts a pattern through all of them without a wrong
bit:

============= ============ ============================== ======= =========
Chains        Clock        Registers                      Length  Inverts
============= ============ ============================== ======= =========
0, 2, 4, 6    clk          lanes 0 to 3, first chain      1,762   no
1, 3, 5, 7    clk          lanes 0 to 3, second chain     1,763   yes
8             clk          sequencer                      1,798   no
9             clk          sequencer                      1,799   yes
10            clk          top                            651     yes
11 to 14      clk          top                            652     no
15            ring_clk     ring controller and bridge     147     yes
============= ============ ============================== ======= =========

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains hold 21,103
registers, and the longest takes 18.0 us to load at 100 MHz.

Register ring
-------------

The eight units of the chip share one register ring on ``ring_clk``. Each
unit's ``ring_out`` drives the next unit's ``ring_in``, and the last one
returns to the ring master. A word is 48 bits with a 3-bit hop count in bits
[2:0], and the ring moves one word a cycle through one register in every
unit. The word and the registers are given in the interface specification
(sections Ring and Registers).

* A request with hop count 0 is for the unit that receives it. Any other
  request is forwarded with its count decreased by one. A request sent with
  count k therefore reaches the unit at position k after the master, counting
  from 0, so the order of the units on the ring is their address.
* A response leaves its unit with count 0, and every later unit decreases it
  modulo 8. The count that reaches the master names the sender: (k + 1)
  modulo 8 for the unit at position k of eight.
* The master must keep at most one request outstanding for each unit. A
  request that finds its unit busy with another, or its core domain in reset,
  is answered at once with an error response in its own slot.
* A response waits in its unit for the first empty slot, so the master must
  leave empty slots in the stream of words.

Where the chip wires neighbours directly, a hop from one unit to the next
takes one ``ring_clk`` period. It holds the first unit's clock to output on
``ring_out``, the chip's wire, the second unit's setup on ``ring_in`` and the
skew between the two units' ``ring_clk`` pins, within 5 ns less 30 ps of
uncertainty. The budgets of 2.25 ns outside each unit assume a register of the
chip between neighbours, so a direct hop must be timed with the two units'
timing models, whose arcs are far shorter than the budgets.

Sensor
------

The sensor runs on ``clk``. Its outputs are valid 420 ps after its clock pin
and are registered beside it. ``sensor_alarm`` is a register output on
``clk`` near the south edge, with 500 ps budgeted outside the unit. From
release 1.1 it rises two cycles after the sensor raises its alarm and stays
high until the alarm has ended and software has cleared ALARM[0] over the
ring. The interface specification (section Sensor) gives the exact cycles and
the rule for clearing, under which the output stays high for at least 36
``clk`` cycles each time it rises.

* The chip can treat ``sensor_alarm`` as a level. A two-register synchronizer
  into any clock of 30 MHz or more catches every alarm, and no pulse
  stretcher is needed.
* Releases 1.0.x drive a pulse exactly as long as the sensor's alarm, which
  can last a single 1 ns cycle. A chip that takes one of them must stretch the
  pulse before it crosses into a slower clock.
* A core reset clears the output and disables the sensor (SENSOR_CONTROL reads
  0x40), so the chip must enable the sensor again over the ring after every
  core reset. An alarm in the first cycles after ``rst_n`` falls can show as a
  pulse of a single cycle, and no alarm is recorded during the reset, so the
  chip should ignore the output while it holds the unit in reset. A ring reset
  alone leaves the output and ALARM as they are.
* After power-up and after a scan shift, a leftover 1 in ALARM[0] holds the
  output high until the first core reset, which the chip must apply before it
  uses the output.
* Release 1.1 puts an OR gate in front of the output register, so ATPG capture
  patterns made for 1.0.x must be generated again for the 1.1 netlist.

The sticky ALARM register and the readings are reached over the ring.

The requirements give the outputs' latest time only. Until the analog team
gives an earliest one, the views in the hand-off set give each output arc
0 ps after the clock pin as its earliest time beside 420 ps as its latest,
and release 1.5's hold figures on the 19 reading registers rest on that
0 ps. The two times are two arcs of each output, told apart by conditions
on ``enable``, so chip timing must set no case on the sensor's ``enable``
pin, which would leave one of them. Releases 1.0 to 1.4 were signed off on
views that gave 420 ps as the earliest time as well, and their tops miss
hold on these registers with the new views (section Release 1.5).

The sensor dissipates 0.3 mW, and its supply pins must see no more than 2% of
drop. No cell of the unit lies within 4 um of it and no signal wire on M1 to
M5 passes over it, so the merged layout of the sensor may use M1 to M5 inside
its outline freely.

Spare cells
-----------

Every level holds spare cells for metal-only changes. A cluster holds one
cell of each of seven kinds and one ``TIELOx1_ASAP7_75t_R`` that ties all
their inputs low. The clusters are placed among the logic that they can serve,
and the plan gives their cells and how their number is set (section Spare
cells).

============== ========= ========== ======== ==========
Level          Instances Clusters   Spares   Tie cells
============== ========= ========== ======== ==========
rdl_lane       4         12 each    84 each  12 each
rdl_sequencer  1         20         140      20
rdl_unit, top  1         14         98       14
============== ========= ========== ======== ==========

The unit therefore holds 574 spares and 82 tie cells. A spare is named
``spare_<kind>_<n>``, with the kinds ``flop``, ``nand``, ``nor``, ``xor``,
``andor``, ``inverter`` and ``buffer`` and n the cluster, counted from 0. Each
cluster's tie cell is ``spare_tie_<n>`` and drives the net ``spare_low_<n>``.
Inside a partition the names carry the instance path (``u_lane2/spare_xor_5``).
The flops (``SDFHx1_ASAP7_75t_R``) hang on ``clk`` with a leaf buffer like any
register and are not on a scan chain. The spares are part of the netlists,
the GDS and the supply connections like any other cell, and do nothing until
a change wires them in.

Timing model
------------

The model is one Liberty cell ``rdl_unit`` for each mode and corner, written
from the ECO database with the sign-off's extraction and without input
drivers, one corner to a session. Its clock pins carry the insertion delay as
the unit sees it. Every port is timed against its own clock, and the ring
bridge's crossings appear as they are, inside the unit behind its
synchronizers, so no arc joins a ``clk`` port to a ``ring_clk`` port. Mode
shift has a model of its own because ``scan_en`` and ``scan_in`` have no arcs
while ``scan_en`` is held at 0.

Every arc carries 3 ps of margin toward pessimism. Setup and hold grow by
3 ps, late clock to output grows by 3 ps and early clock to output shrinks by
3 ps. The project's own check (``make unit-model``) compares the model with
flat timing of all levels at SS and FF in both modes: the setup and hold of
every input and the clock to output of every output. The model must never be
optimistic, and at most 10 ps pessimistic. The scan chains cross a partition
view inside the model, so they carry the margin twice.

On the layouts of release 1.0.1 the check passes over 776 inputs and 684
outputs. The error (model slack less flat slack) lies between -9.43 ps
(``scan_out[9]``, late clock to output at SS) and -0.69 ps (``scan_in[12]``,
hold at FF), and the scan ports set both ends. Func and shift give the same
figures.

The check times ``rst_n`` and ``ring_rst_n`` as inputs of each clock. Their
bound of 1 ns from the pin (see Port budgets) leaves out the clock latency,
which no Liberty arc can carry, so assembly must apply that bound from these
notes and not from the model.

The model leaves out crosstalk, which no check of the project measures, and
the effect of supply drop on delay. The memories have only a typical view,
which every corner derates by 10%, so figures that rest on them are estimates.
The TT models are written but not compared.

Sign-off and open items
-----------------------

Every level passes its final sign-off run (SIGNOFF PASS), and so does its
release run (release history, Release 1.0). The top meets setup by 12.9 ps at
SS and hold by 7.7 ps at FF, with no slew or capacitance over its limit, and
its drop, DRC and LVS pass. The project's own checks pass on the same layouts
but one: at SS in mode func a register of the third broadcast stage is clocked
50.2 ps from the mean arrival of the registers on the partitions' port paths,
against the 50 ps that the plan allows, which flat timing of the same paths
covers with 30.9 ps of setup and 7.4 ps of hold.

Some checks do not exist for this kit or this block, or cover only part of
it:

* ASAP7 has no antenna rules and no DRC deck beyond the flow's, so antennas on
  the chip's wires into the unit's pins are for assembly to check.
* The kit gives no current density limits, so electromigration is unchecked.
* The sign-off runs the DRC deck on a sample of each layout's windows: 216 of
  1,080 at the top, 36 of 144 in the lane and 36 of 180 in the sequencer.
* ASAP7 has no LVS deck. The sign-off traces the metal and vias of the GDS to
  the cells' pins and extracts no device, and at the top it traces the
  partitions to their pins only.
* DRC and LVS of the unit ran with the memories and the sensor as empty cells.
  Their own layouts are checked once assembly merges them.

Compact derivative
------------------

Release 1.2 adds a compact derivative of the unit, ``rdl_unit`` with the same
function, ports, registers, clocks, modes, port budgets and supplies, on an
outline of 236.304 x 356.400 um (84,219 um2) instead of 261.36 x 393.12 um
(plan, section Compact derivative). It holds release 1.1's held alarm, taken
from the patched sources at synthesis. ``make handoff VARIANT=compact`` builds
its hand-off set into build/handoff_compact/, with the same files as release
1.1's and a manifest, and ``make integration-tables VARIANT=compact`` writes
the tables below from it.

.. include:: integration_tables_compact.rst
   :start-after: .. begin source
   :end-before: .. end source

What chip assembly must change against release 1.1:

* The outline, and with it every placement of the eight copies. The origin is
  still the south-west corner, and the abstract has ``SYMMETRY X Y``. The
  orientation rules of release 1.1 hold unchanged.
* Every pin group stays on its edge, but most move along it. The lanes take
  their orders and give their results at the north channel for lanes 0 and 1
  and at the south strip for lanes 2 and 3, so the ``order0``, ``order1``,
  ``result0`` and ``result1`` pins stand level with the north channel and the
  sequencer's flanks, and the ``order2``, ``order3``, ``result2`` and
  ``result3`` pins within 41 um of the south edge. The update and status pins
  stand over the sequencer, which is not centred. Take the positions from the compact abstract, never from release
  1.1's. Pins are on the kit's tracks by the same rule.
* The M9 straps keep their width, pitch and first x centres (5.346 um for VSS,
  8.046 um for VDD), so a chip grid that meets release 1.1's straps meets the
  compact's in the same orientations. There are 43 straps of each net, and the
  M8 straps start at another y.
* The sensor stands R0 at (53.568, 131.188) um. The memories are the same
  cells in the same numbers.
* The unit draws 168.5 mW at TT in the compact top's sign-off run (241 mA
  from VDD), as release 1.1 does. Its own drop is 0.74% over its M9 pins, with
  the lanes' 0.45% and the sequencer's 0.66% inside. Fed from 16 um bumps on a
  50 um grid, the project's own analysis reads 0.88% on VDD and 1.68% on VSS,
  worst at the sequencer's pins, and 0.52% and 0.57% at the sensor's pins.

Pins of the compact derivative:

.. include:: integration_tables_compact.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Supply straps of the compact derivative:

.. include:: integration_tables_compact.rst
   :start-after: .. begin straps
   :end-before: .. end straps

Clock insertion of the compact derivative:

.. include:: integration_tables_compact.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Speed grade
-----------

Release 1.3 adds a 1.1 GHz grade of the compact unit: the same ``rdl_unit``,
with ``clk`` at 909 ps in mode func (plan, section Speed grade). Its abstract
is the compact unit's, line for line, which the project's own check compares
on every run, so the outline, every pin and the M8 and M9 straps stand where
the compact notes above give them, and either unit fits one slot of the chip.
``make handoff VARIANT=fast`` builds its hand-off set into
build/handoff_fast/, with the same files and a manifest, and ``make
integration-tables VARIANT=fast`` writes the tables below from it.

.. include:: integration_tables_fast.rst
   :start-after: .. begin source
   :end-before: .. end source

What chip assembly must change to take the grade instead of the compact unit:

* The ``clk`` tree delivers 909 ps in mode func. Mode shift stays at 100 MHz
  and ``ring_clk`` at 5 ns. Every port budget keeps its picoseconds (400 ps
  on the orders, 450 on the results, 550 on updates and status, 500 on the
  alarm, 2.25 ns on the ring), so the chip's side of each port has 91 ps less
  of the cycle than with the compact unit.
* The timing models, netlist, parasitics and constraints are the grade's own.
  The constraints set the 909 ps period and keep the crossings and raw resets
  at one core period.
* Clock insertion differs from the compact unit's (table below), so the
  chip's tree balances the unit's clock pins to the grade's reference
  registers.
* The unit draws 178.0 mW at TT in the grade's top sign-off at 0687250 (254 mA from
  VDD), against the compact unit's 168.5 mW. Its own drop is 0.78% over its
  M9 pins. Fed from 16 um bumps on a 50 um grid, the project's own analysis
  reads 0.94% on VDD and 1.78% on VSS, worst at the sequencer's pins, and
  0.54% and 0.59% at the sensor's pins.
* The sensor's operation at 909 ps is an assumption. Its views give its
  timing arcs but no minimum period or pulse width, and its layout and
  characterization belong to the analog team. The grade's sign-off times the
  sensor's arcs at 909 ps and finds them met, but only the sensor's owners
  can confirm that it works at that clock. Until they do, this stays an open
  item of the grade.

Clock insertion of the 1.1 GHz grade:

.. include:: integration_tables_fast.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Reference registers of the 1.1 GHz grade:

.. include:: integration_tables_fast.rst
   :start-after: .. begin references
   :end-before: .. end references

Release 1.4
-----------

Release 1.4 is release 1.1's unit with a new sequencer, whose stash entries
park after 256 relocation rounds instead of 32, so that the table holds its
rated 950 instruments (plan, section Capacity). The top with its alarm ECO
and the four lanes are release 1.1's, unopened: the unit's DEF, netlist and
parasitics keep release 1.1's checksums. The sequencer keeps release 1.1's
outline, memories, grid and every pin, and its abstract equals release 1.1's
line for line. ``make handoff-capacity`` builds the set into
build/handoff_alarm_eco_capacity/, and ``make integration-tables
VARIANT=capacity UNIT_STAGE=alarm_eco`` writes the tables below from it.

.. include:: integration_tables_capacity.rst
   :start-after: .. begin source
   :end-before: .. end source

What chip assembly must change against release 1.1:

* Nothing of the unit's outline, pins, straps, constraints or abstract. Chip
  assembly can swap the sequencer inside release 1.1's unit unopened: its
  GDS, netlists, parasitics and views are new, and with them the unit's merged
  GDS, timing models and clock latency report.
* The sequencer's registers take their clock later than release 1.1's: its
  port registers lie 46.8 ps from the unit's mean arrival at SS (19.8 ps in
  release 1.1), within the 50 ps that the plan allows. The clock insertion
  below is release 1.4's own.
* The unit draws 169.1 mW at TT in release 1.4's top sign-off, the sequencer
  50.7 mW of it. Fed from 16 um bumps on a 50 um grid, the project's own
  analysis reads 0.94% on VDD and 1.80% on VSS, as for release 1.1.1.
* An insert that waits for relocation rounds can wait up to 768 rounds (about
  10,800 cycles). The updates queued behind it wait with it, and a clear waits
  for every update queued before it, so a clear can wait that long for each
  such insert among them (interface specification, sections Placement and
  Clear).

Clock insertion of release 1.4:

.. include:: integration_tables_capacity.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Release 1.5
-----------

Release 1.5 is one ECO of each routed top: release 1.4's, the compact
unit's and the 1.1 GHz grade's. Each keeps its partitions, outline, pins,
straps, clock tree and constraints, and no cell of its start moves. ``make
handoff-ready VARIANT=capacity`` (or ``compact``, ``fast``) builds each set
into build/handoff_ready_eco_VARIANT/.

What chip assembly must change against the release that each ECO starts
from:

* The unit's GDS, netlist, parasitics, timing models and clock latency
  report are new. Its outline, pins, partitions' views and constraints are
  unchanged, and the grade's abstract still equals release 1.2's line for
  line (own check same-abstract).
* ``order<n>_ready`` and ``update_ready`` are low at ``S + 4`` (section
  Resets), so a source that holds a transfer while ready is low loses
  nothing to a core reset from that edge on.
* The sensor's views in the set give its outputs 0 ps as their earliest
  time (section Sensor). Each reading register has a delay cell in front of
  it, and the top meets hold with that minimum:

  ================== =================== =================== ==================
  Figure             1.0 GHz, 950        Compact             1.1 GHz grade
  ================== =================== =================== ==================
  Start's hold on    -13.5 ps at SS      -1.4 ps at FF       -8.1 ps at FF
  the sensor's
  registers
  Hold, worst corner +7.9 ps             +9.5 ps             +13.1 ps
  Setup at SS        +71.6 ps            +83.4 ps            +38.5 ps
  Power at TT        169.1 mW            168.6 mW            178.0 mW
  Cells added        25                  25                  24
  ================== =================== =================== ==================

  The first row is the sign-off's reading of the released top with the new
  views, the others the sign-off runs of the ECO layouts at 2a2aac7.

The hand-off sets of release 1.5 and the tables below come from ``make
handoff-ready`` at f321bfe (1.0 GHz) and 2a2aac7 (compact, grade), each from
a clean tree. The pins and straps are those of the release that each ECO
starts from. The clock insertion moves by 1.3 ps at most against the tables of those releases:

.. include:: integration_tables_ready_capacity.rst
   :start-after: .. begin source
   :end-before: .. end source

Clock insertion of release 1.5's 1.0 GHz unit:

.. include:: integration_tables_ready_capacity.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Of the compact unit:

.. include:: integration_tables_ready_compact.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Of the 1.1 GHz grade:

.. include:: integration_tables_ready_fast.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks
