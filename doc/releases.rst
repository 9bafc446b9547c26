Reference-data unit: release history
====================================

Release 1.5
-----------

Release 1.5 mends two faults that every earlier release has, by one ECO of
each routed top: release 1.4's (the 1.0 GHz unit that holds 950
instruments), the compact unit's and the 1.1 GHz grade's (run record
"Release 1.5 ECO"). The partitions are those of the release that each ECO
starts from, unopened, and no pin, outline or constraint moves.

* At a core reset, ``order<n>_ready`` and ``update_ready`` were still high
  at edge ``S + 4``, at which the registers behind them take their reset
  values, so an order or update offered there was accepted and lost. The
  ready registers now take the first reset pipeline register and are low
  after ``S + 3`` (interface specification, section Resets). The RTL change
  is eco/05 and the bench's test eco/06, after release 1.4's patches for the
  1.0 GHz unit and after release 1.1's for the compact unit and its grade.
  In the layout, the input of each ready gate that read the top reset reads
  the first pipeline register, through repeaters.
* The sensor's views gave 420 ps, the requirements' latest output time, as
  the earliest time too, so hold into its 19 reading registers passed by
  about 400 ps on any layout. views/timing gives 0 ps as the earliest time
  at every corner, and every sign-off reads it. With it, the released tops
  miss hold on those registers by up to 13.5 ps (release 1.1's top at SS),
  1.4 ps (compact) and 8.1 ps (grade). The ECO puts a delay cell in front of
  each reading register.

The released layouts are rebuilt unchanged from the views they were made
with, as the ECOs' starts, and signoff/pending lists their hold on the
sensor's registers.

One ``make signoff SIGNOFF_RUN_OPTIONS=--release`` at 2a2aac7 ran all
fifteen configurations in a build whose layouts the same rules had made
earlier that session. The partitions gave SIGNOFF PASS, and release 1.5's
three tops passed every check but the record, which their first run had no
row for, and every own check. With the rows of their ``--record`` runs
committed, the compact and grade tops gave SIGNOFF PASS under the release
bars at c312307, and the 1.0 GHz top at 8fc5dcc. The five released tops fail slack on the sensor's
registers and their flat timing, and keep their layouts' checksums. On the
ECO tops the flow reads the sensor's registers' hold at +11.8, +19.8 and
+12.0 ps, and the sign-off passes hold at every corner (run record "Release
1.5 ECO").

``make handoff-ready`` gave the three sets of 45 files each from clean
trees, the 1.0 GHz one at f321bfe, after a fix that keeps ``make
capacity-unit`` from laying out the copied lane again, which had left it
newer than its copied views. CI passed at 2a2aac7 with an empty HOME, 27
steps.

Release 1.4
-----------

Release 1.4 lets the table hold its rated 950 instruments. Loads of 950
random instruments met "table full" in about one load in seven, because the
sequencer parked a stash entry after 32 relocation rounds while such loads
need chains of up to 114. The sequencer now parks at 256 rounds, and no load
of 10,000 fails in the reference model (run record "Relocation and
capacity"; plan, section Capacity). The change is a functional ECO of release
1.1 made as patches of the frozen sources (eco/03 and eco/04, after release
1.1's two), so releases 1.1 to 1.3 rebuild from the same checkout at their
checksums.

Only the sequencer is new. It is laid out from the patched sources in
release 1.1's outline, with the same memories, grid, constraints and
budgets, every pin at release 1.1's place and an abstract equal to release
1.1's, and release 1.1's top with its alarm ECO and its lanes are reused
unopened; chip assembly swaps the sequencer (integration notes, section
Release 1.4). Its two configurations, rdl_sequencer_capacity and
rdl_unit_capacity, include the locked limits of rdl_sequencer and rdl_unit
unchanged, with the sequencer frozen in its pins and outline and the top in
its logic, pins and outline.

What changed:

* The round counts of the master stash grow from 6 to 9 bits. The lanes, the
  broadcast format, the sequencer's ports and the lookup latency stay.
* The specification gives the rated capacity, the bound on an insert's wait
  under rule 4 (768 rounds, about 10,800 cycles), and, where a review of its
  sections found them silent, what the design does: rounds go on for an
  insert that waits while updates queue behind it or a clear waits, only a
  delete that writes unparks, and a round that starts at ``I`` is abandoned
  by an update accepted up to ``I + 2``.
* The bench derives its counts from the new limit and adds the cases that the
  review asked for, each shown failing on a bad input.
* ``make capacity`` measures the rules in the reference model, outside CI.
* The flow can keep a partition's die (``kept_die_width``), repair hold once
  more after the last global route, and limit the clock tree's sink clusters;
  release 1.1's to 1.3's settings use none of these.

In the working build at 4800c7c, rdl_sequencer_capacity gave SIGNOFF PASS and
rdl_unit_capacity passed every item but a [frozen] table that the sign-off
refuses for an unopened top, which was then removed; every own check passed
(run record "Relocation and capacity").

One ``make signoff SIGNOFF_RUN_OPTIONS=--release`` from a clean checkout at
bbe61ca with an empty build folder (13:05 to 15:16, four groups side by side)
gave SIGNOFF PASS on the ten configurations of releases 1.1 to 1.3 with every
own check passing and their layouts at their committed checksums. Release
1.4's group stopped at its first step on a make rule, fixed in 715e23e, and
ran again at 715e23e in the same build (14:13 to 15:47): SIGNOFF PASS on
rdl_sequencer_capacity (30 checks) and rdl_unit_capacity (30 checks, its
recorded figures compared), every own check passing, and the sequencer at the
working build's checksum. A whole clean run of all twelve configurations at
one commit has not been made. CI passed at bbe61ca with an empty HOME on an
idle machine, 25 steps in 942 s.

Release 1.3
-----------

Release 1.3 adds a 1.1 GHz grade of the compact unit: ``clk`` at 909 ps in
mode func, on the compact unit's die and abstract, with every port budget in
picoseconds as before, so that chip assembly can take either unit into one
slot (plan, section Speed grade; run record "Speed grade 1.1 GHz"). ``make
VARIANT=fast`` lays it out in build/fast from the frozen netlists, and its
three configurations (rdl_lane_fast, rdl_sequencer_fast, rdl_unit_fast)
include the grade's locked limits. Release 1.1's and 1.2's layouts are
rebuilt from the same checkout and keep their committed checksums.

It landed first at 54536ef without sign-off, and was completed at 0687250.
One ``make signoff SIGNOFF_RUN_OPTIONS=--release`` from a clean checkout at
0687250 with an empty build folder (06:07 to 08:45, three groups side by
side) gave SIGNOFF PASS on release 1.1's four and release 1.2's three
configurations and on the grade's two partitions, every layout at its
committed checksum and the grade's at the working build's. The grade's top
passed every check but its ``record`` item, which compared the unit's power
with a figure that a working-build run had recorded for the top's own cells
alone. The records commit d3c1437 corrects that figure, and the top's
``signoff run --release`` at d3c1437 on the same layouts gave SIGNOFF PASS.
Every own check passed but one, which the grade's group ran on release 1.1's
layouts before the release group had built them; d7cb2af leaves that check to
the groups that build the layouts, and no whole run has followed it. CI
passed at 0687250 with an empty HOME on an idle machine, 22 steps in 594 s.

What the completion changed:

* The bench drives ``ring_clk`` asynchronously to ``clk``: each run takes a
  ring period of 5.000 to 5.025 ns and a start phase from its seed and test,
  and every case that counts cycles through a crossing checks the count
  against the specification's bounds, which the interface specification now
  gives crossing by crossing. Both clocks run on whole picoseconds (the 909 ps
  runs had run at 910 ps). The CLEAR case and release 1.1's alarm cases were
  rewritten to that rule, and three bad inputs show the changed checks
  failing. signoff/pending holds no bench row.
* The top repeats exactly between runs of the same inputs. The difference
  seen before came from the partitions' timing views, which took the
  sign-off's extraction by file date. They now always come from an extraction
  of the partition's own layout by the sign-off, and the ECO always times the
  finished layout on the flow's extraction.
* Detailed routing of the grade's levels starts only without global overflow.
  The top keeps the south strip's corner under lane 3 free of logic while it
  is placed, and the partitions' last global route runs a fixed number of
  rounds and keeps back less of M6, where the power straps cross the SRAM
  edges.
* The lane's view takes 2 ps more on the late clock to output of
  ``scan_out[1]`` at FF, which a lumped-load view reads early behind the
  lane's own wire, and the grade's flow repairs hold on the order and update
  inputs for 6 ps more, for the reference register that flat timing finds
  inside a partition.

Its first landing, at 54536ef:

What changed in the flow and checks:

* The constraints take the period from the grade's own files in
  constraints/fast, and the crossings and raw resets keep one core period.
* The lane's results leave by its east edge, and lane 0's result registers
  stand at the east end of the middle channel, which took lane 0's results
  out of the north channel (north 51.6%, central 52.7%, middle 59.9%, with
  release 1.1's global routing reserves, against 70.0% north in release 1.2).
* The grade's top takes every signal pin from release 1.2's compact abstract,
  and a new own check compares the two abstracts line for line.
* The route stage routes every net globally again where the incremental
  routing after repair leaves overflow. The top's hold repair on global routes
  keeps 20 ps, and its ECO shortens the delay cells on data pins that miss
  setup, where hold keeps 12 ps in the flow.
* Every GDS is written without time stamps, and the top follows the
  partitions' GDS by content.
* The release layouts check covers release 1.2's nine files too.
* CI runs the benches and the nine early sign-offs side by side, with the
  grade's lane placement and early sign-offs added.

The grade signs off on every check but the locked bench's runs at 909 ps,
whose CLEAR case and release 1.1's alarm case assume a whole number of core
cycles per ring cycle. They stand in signoff/pending with coverage, mutants
and the gate-level runs.

One ``make signoff SIGNOFF_RUN_OPTIONS=--release`` from a clean checkout at
fdc5ae8 with an empty build folder (00:16 to 02:38, three groups side by side)
gave SIGNOFF PASS on release 1.1's four and release 1.2's three
configurations, every own check passing, and both releases' layouts at their
committed checksums. The grade's top stopped there with one track of global
overflow after repair, which earlier runs of the same inputs had not left,
and at 54536ef the top may start detailed routing with such a track. The
grade's group then ran again at 54536ef in the same build (01:21 to 02:42):
the partitions and the top fail under ``--release`` only on their pending
rows, on ``levels`` and on one ``record`` item (the top's cell area, recorded
from an earlier layout), and every own check passed but the partition views
check (1.6 ps optimistic at FF on lane 0's ``scan_out[1]``). CI passed at
54536ef. A whole clean run at 54536ef was not made.

Release 1.2
-----------

Release 1.2 is at commit b1fc8cb. It adds a compact derivative of the unit for
the next tape-out, because the chip carries eight units and pays the unit's
area eight times. The frozen partitions stand at 72% of their rows instead of
56%, and the top is synthesized from the frozen RTL with release 1.1's patches
applied, so that the held alarm is in its netlist from synthesis on. The die
is 84,219 um2 instead of 102,746 (plan, section Compact derivative; run record
"Compact derivative"). ``make VARIANT=compact`` lays it out in build/compact,
and it has three sign-off configurations of its own (rdl_lane_compact,
rdl_sequencer_compact, rdl_unit_compact) with the same locked limits. Release
1.1 is built as before from the same checkout, and its layouts keep their
checksums, which an own check compares in every ``make signoff``.

One ``make signoff`` from a clean checkout at 650f077 with an empty build
folder (17:36 to 19:34, the two groups side by side) rebuilt release 1.1's
three levels and ECOs and the derivative's three levels, and gave SIGNOFF PASS
on all seven configurations. Every own check passed but one. The check of
release 1.1's layouts found the top's ECO and alarm ECO moved, because the
port buffer pass that the compact sequencer needed had also buffered two ports
of release 1.1's top. At b1fc8cb that pass runs only for the compact levels.

A rebuild of every layout at b1fc8cb then gave release 1.1.1's checksums for
all of release 1.1's layouts and the clean run's for the derivative's, and the
whole sign-off and own checks of release 1.1's top and ECO ran again on them
(run record "Compact derivative", section Release runs). ``signoff run
--release`` passed on all seven configurations, and runs/signoff_CONFIG.txt
hold their output. A whole ``make signoff`` from a clean checkout at b1fc8cb
was not run.

CI passed with an empty HOME at 650f077 (17 steps in 18.5 minutes beside the
``make signoff``) and at 279f550, whose code is b1fc8cb's (17 steps in 17.0
minutes beside two release runs). ``make handoff VARIANT=compact`` built the
derivative's hand-off set, 45 files with a manifest that names 650f077 and a
clean tree (integration notes, Compact derivative). signoff/pending was empty.

=================================== ========================== ================================== ==========================
Target of the derivative            Bound                      Measured                           Run
=================================== ========================== ================================== ==========================
Utilization placed with scan        at least 70%               lane 73.7%, sequencer 73.4%        own check, place stage
Utilization routed                  70% to 77%                 lane 75.5%, sequencer 74.6%        own check, final
Top outline                         at most 85,000 um2, 1.5    236.3 x 356.4 um, 84,219 um2,      own check and whole
                                    times as tall as wide,     1.508, every group on its edge     sign-off
                                    pins on release 1.1's
                                    edges
Channels between partitions         at most 10 um              10.000 um (9.936 between columns)  own check
Busiest cut of each channel         at most 72% of its free    north 70.0%, central 34.9%,        own check
                                    tracks                     middle 31.2%
Setup at SS, 1.0 GHz                slack at least 0           lane +90.7 ps, sequencer +92.5     whole sign-off
                                                               ps, top +82.1 ps
Hold at FF                          slack at least 0           lane +7.0, sequencer +10.0, top    whole sign-off
                                                               +9.5 ps
Flat timing, both modes, SS and FF  slack at least 0           setup +84.5 ps at SS, hold +8.5    own check
                                                               ps at FF
Boundary skew                       5% of the period           12.7 ps from the mean at SS        own check
Static IR drop, partitions          1.0%                       lane 0.45%, sequencer 0.66%        whole sign-off
Static IR drop, top                 2.0%                       0.74% over its M9 pins             whole sign-off
IR drop from 16 um bumps            2.0% at every node and at  VDD 0.88%, VSS 1.68% (sequencer's  own check
                                    the sensor's pins, bumps   pins); sensor 0.52% and 0.57%
                                    on a 50 um grid
Sensor keep-out                     4 um, no M1 to M5 over it  4.036 um, no wire                  own check
SLVT share                          at most 35%                top 0.4%                           own check
Scan chains                         all 16, shift at 100 MHz   16 chains, every bit right         own check
Lookups per cycle, latencies        3.5; 10 and 12 cycles      3.501; 6 and 11                    bench, workload
Mutants caught                      85% and 70% control        lane 96.7% and 100%, sequencer     whole sign-off
                                                               100% and 95%, top 93.3% and 90%
                                                               to 95%
=================================== ========================== ================================== ==========================

The figures come from the whole sign-off and own checks of runs "compact
partitions" and "compact top" (run record "Compact derivative"), on layouts
whose DEF, netlist and parasitics checksums the clean run at 650f077 and the
rebuild at b1fc8cb reproduced.

Open items at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The compact top's north channel carries 366 nets at its busiest cut, 70% of
  its free tracks against the target of 72%, where lane 1's orders and lane
  0's results cross over the east end of lane 0. Its global routing keeps back
  a quarter of M2 and a fifth of M4, not release 1.1's 30% and a quarter, and
  detailed routing ends with no violation. Taking lane 0's results down the
  central channel and along the middle channel would bring it to about 44%.
  It was not built in this release (design review, compact derivative).
* The compact sequencer keeps back 15% of M2, M4 and M6 in global routing,
  not a quarter, because its ways stand in 19 um channels. It routes with no
  violation.
* Release 1.1's top still carries 72% of the central channel's vertical
  tracks at its north end (run record "Top floorplan for channel traffic"),
  and the own channel traffic check, which holds only the compact top, reads
  72.1% there. The top keeps a fifth of M6 and a tenth of M5 and M7 back.
* The own IR check from bumps reads 1.80% on VSS at the sequencer's pins on
  release 1.1.1's layout and 1.68% on the compact one, against 2.0%, where the
  analysis joins a partition at the middle of each M6 supply pin. Cutting the
  partitions' pins into 10.8 um pieces in their abstracts gave 0.69% in a
  study of 1.1's grid (plan, section Power and IR drop). The sign-off feeds
  the grid over its M9 pins. The own check draws the top's own cells at about
  twice the sign-off's power, because it has no activity file.
* Only the compact top takes the fitted parasitics. Release 1.1's levels and
  the compact partitions keep the kit's, with which the flow reads the top's
  worst setup paths 4 ps slower than the sign-off after routing and 11 to 15
  ps slower before. The fitted global routing estimate still reads M6 nets'
  resistance 7.5% high, and single long nets stay 9 to 13% off (run record
  "Extraction correlation").
* A stage's record names the tools' versions and the kit files by checksum.
  The partitions' GDS still counts at the top by date, because it holds time
  stamps, and the top's ECO stage and the hand-off's parasitics read the
  sign-off's extraction without recording its version.
* Five mutants of the 1.1.1 draws survive, and no case at the ports or over
  the ring can see them (run record "Release 1.1.1"). A lane never takes a
  write at an unlisted address, so a lost bit 7 in its copy's address compare
  does nothing. The sequencer's stash bump acts only when a round finds four
  listed stash entries, which never happens. The sign-off set one of its two
  mutants aside in the clean run and left it a survivor in runs where its
  analysis ran out of time. What lane 1 writes during a core reset is
  overwritten by the clear before any lookup. The sensor's model never sets
  temperature bits 6, 7 and 9. UPDATE_COUNT's bit 18 needs about a million
  cycles of updates. The compact configurations draw the same mutants from
  the same sources and bench.
* The bench carries LOOKUP_COUNT and REJECT_COUNT only into bit 17 and
  UPDATE_COUNT into bit 13, because the counters cannot be loaded, and never
  sees QUEUE above 59.

Release 1.1.1
-------------

Release 1.1.1 is at commit eacdb17. It is a bench release on the layouts and
hand-off of release 1.1. The RTL, constraints, layout and ECO scripts and the
sign-off settings are 1.1's, and the bench (tb/, and the bench patch in eco/)
gains a case for each behaviour that a mutant of 1.1's sign-off survived in.
The interface specification gains the sentences that the cases follow from
(run record "Release 1.1.1"). Mutants caught in the clean run of each release:

============== ================= ================= =================== ===================
Configuration  All, 1.1          All, 1.1.1        Control, 1.1        Control, 1.1.1
============== ================= ================= =================== ===================
rdl_lane       27 of 30          29 of 30          20 of 20            20 of 20
rdl_sequencer  29 of 30          30 of 30          19 of 20            20 of 20
rdl_unit       27 of 30          28 of 30          16 of 20            18 of 20
rdl_unit_eco   27 of 30          28 of 30          16 of 20            19 of 20
============== ================= ================= =================== ===================

The sequencer's release run kept its stash-bump mutant as a survivor (19 of
20), because the sign-off's analysis that set it aside in the clean run ran
out of time there.

One ``make signoff`` from a clean checkout at eacdb17, with an empty build
folder, rebuilt release 1.0.1's levels and 1.1's ECO and gave SIGNOFF PASS on
all four configurations. Every own check passed, and signoff/pending was
empty. ``signoff run --release`` then passed on all four, and
runs/signoff_CONFIG.txt held their output. The layouts are 1.1's, with the
same DEF and netlist checksums, so the timing, IR and size figures and the
hand-off set of release 1.1 stand for 1.1.1. CI passed at eacdb17. Five
mutants survive the 1.1.1 draws because no case at the ports can see them, and
the bench carries the long counters only part of the way (Open items at
release 1.2). The bench is frozen from this release on.

Release 1.1
-----------

Release 1.1 is at commit 101176b and is signed off. It holds ``sensor_alarm``
high from an alarm until ALARM[0] is cleared over the ring (interface
specification, Sensor), where releases 1.0.x drive a pulse as long as the
sensor's alarm. The change is a metal-only ECO of release 1.0.1's routed top.
A spare NAND2 and a spare inverter are joined into the cone of the output
register, six nets are routed again, and no cell is added, removed, resized or
moved (``make alarm-eco``; run record "Sensor alarm ECO"). The RTL and bench
changes are patches in eco/, which make applies to a copy of the sources, so
the frozen RTL, tests and layout scripts still build release 1.0.1.

One ``make signoff`` from a clean checkout at fa0e32e built release 1.0.1's
levels and the ECO. It gave SIGNOFF PASS at every level, and every own check
passed on the top and on the ECO. The ECO's own configuration
(signoff/rdl_unit_eco.toml, with its frozen goals) passed every check but the
record, which failed on five frozen figures that runs/signoff.csv held though
the record check does not measure them. With those rows removed at 101176b,
which changes nothing else, the ECO's whole sign-off ran again on the same
layouts and passed, and signoff/pending was empty. The release runs passed on
all four configurations (run record "Release 1.1").

=============== ================ ==========================================================
Configuration   Sign-off         Figures
=============== ================ ==========================================================
rdl_unit_eco    SIGNOFF PASS     setup +74.9 ps, hold +7.9 ps, IR 0.73%; cells added,
                                 removed, resized and moved 0; 6 nets rerouted
=============== ================ ==========================================================

``make handoff UNIT_STAGE=alarm_eco`` built 1.1's hand-off set into
build/handoff_alarm_eco/, with the top from its alarm ECO and the sign-off's
extraction of it. At 101176b it gave 45 files with a manifest that names that
commit and a clean tree. Its pins, outline and straps equal 1.0.1's, and the
integration notes' tables are written from it.

Release 1.0.1
-------------

Release 1.0.1 is at commit b50e20c and is signed off. One ``make signoff``
from a clean checkout at that commit, with an empty build folder, gave SIGNOFF
PASS at every level and passed every one of the project's own checks, and
signoff/pending was empty. ``signoff run --release`` then passed at every
level on that run's layouts, and ``make handoff`` built the hand-off set from
them (run record "Release 1.0.1"; the recorded figures in runs/signoff.csv).
The figures below come from that run, and release 1.1's ``make signoff``
rebuilt these three levels from the same RTL and scripts and gave the same
figures.

=============== ================ ==========================================================
Level           Sign-off         Figures
=============== ================ ==========================================================
rdl_lane        SIGNOFF PASS     setup +111.9 ps at SS, hold +7.2 ps at FF, IR 0.56%
rdl_sequencer   SIGNOFF PASS     setup +74.1 ps, hold +9.1 ps, IR 0.66%
rdl_unit        SIGNOFF PASS     setup +74.9 ps, hold +7.9 ps, IR 0.73%
=============== ================ ==========================================================

Release 1.0.1 closes release 1.0's miss of the boundary-skew check (50.2 ps
from the mean against 50 ps). The top's tree now takes each partition's
insertion delay as the middle of the partition's own tree, where its port
registers lie, and the flow times the scan ports with func's budget. The worst
register is 22.1 ps from the mean at SS and 16.7 ps at FF, and the top's setup
rose from +12.9 ps to +74.9 ps (run record "Boundary skew at the partition
ports"). The bench's ring test now looks up listed instruments, which it
missed before, and passes in the four-state simulator too.

The top's floorplan was laid out for its channel traffic (plan, section
Floorplan; run record "Top floorplan for channel traffic"). Every stream that
crosses a lane column takes a channel of its own, the north channel holds 269
nets at its busiest cut, and the top routes with no global routing overflow
and no detour over 4.4 times its Manhattan distance. Its grid puts M7 pairs on
every partition's midline and M8 and M9 at the partitions' pin pitch (plan,
section Power and IR drop). RTL is frozen at 5c7f090 and unchanged.

The project's own checks ran in the same ``make signoff`` and passed: scan
shift through all 16 chains, the four-state run, flat timing, boundary skew,
the floorplan, utilization, threshold and channel checks, the sensor's
keep-out and IR drop, the abstract and both timing-view checks. ``make
check-faults`` then showed the scan shift, flat timing, boundary skew, sensor
IR, abstract, timing-view and integration-table checks each failing on its bad
input on the same layouts. The floorplan, utilization, threshold, channel and
keep-out checks were given bad inputs after the release, edited copies of its
signed-off DEFs, and each of them fails on its input.

``make handoff`` built the hand-off set of release 1.0.1 into build/handoff/,
each file from the last stage of its level (the ECO stage at the top). At the
release commit it gave 45 files with a manifest that names b50e20c and a clean
tree. The pins of six groups moved by up to 2.3 um against release 1.0, so
chip assembly must take 1.0.1's abstract (integration notes, Pins).

Release 1.0
-----------

Release 1.0 is at commit 0be816d. The whole sign-off of each level, run from a
clean checkout, ended in SIGNOFF PASS, and so did its release run (``signoff
run --release``). The design was not signed off on the project's own
boundary-skew check. At SS in mode func one register of the third broadcast
stage (``u_write_broadcast.lane_entry[93]``) was clocked 50.2 ps from the mean
arrival of the registers on the partitions' port paths, against 50 ps, and
that miss stood in signoff/pending. The figures below come from the clean
checkout's ``make signoff`` at d9e72e8, whose design, constraints and layout
scripts equal the release's, and from the release runs at 0be816d (run record
"Release 1.0").

=============== ================ ==========================================================
Level           Sign-off         Figures
=============== ================ ==========================================================
rdl_lane        SIGNOFF PASS     setup +111.9 ps at SS, hold +7.2 ps at FF, IR 0.56%
rdl_sequencer   SIGNOFF PASS     setup +74.1 ps, hold +9.1 ps, IR 0.66%
rdl_unit        SIGNOFF PASS     setup +12.9 ps, hold +7.7 ps, IR 0.73%
=============== ================ ==========================================================

Flat timing of the same paths met setup by 30.9 ps and hold by 7.4 ps. Release
1.0 gave 50,521 as its placed cells, which was in fact its synthesized count.
``make handoff`` built 45 files whose manifest names 0be816d and a clean tree.
