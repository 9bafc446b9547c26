Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan alone, working concrete cases through it and recomputing its budgets.
Each fault below was shown with a failing case. The plan and the interface
specification were fixed for every one of them, and each serious finding is
covered by a bench run, an assertion, a protocol model or a layout run.

Bench runs are named by their ``+test=`` argument. Models are the Rumur models
run by ``make model``. Unless a cell names another run, a status gives the
result of release 1.0.1's ``make signoff`` from a clean checkout (run record
"Release 1.0.1"), whose bench runs are the sign-off's, and of ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A lane SRAM write at edge 10 meets the lookup accepted at edge 8,
       because the ready registers took their notice one stage too late and
       refused the lookup at edge 9 instead.
     - serious
     - Three top broadcast stages put the write at edge 11, and the first one
       gives notice, so the lookup at edge 9 is refused. A stage added ahead
       of the SRAM read needs a matching broadcast stage.
     - ``race``; lane assertion that no SRAM read meets a write;
       ``lane_pipeline`` model
     - passes
   * - A relocation round started in idle cycles delays an update, which
       reaches the lanes at cycle 14 to 17.
     - serious
     - A round whose writes have not begun is abandoned when an update
       arrives. One that has begun ends before the update's master read.
     - ``race`` (update in each cycle of a round, latency at most 12);
       ``lane_pipeline`` model
     - passes
   * - Round writes cost lane cycles, so the unit falls to 3.0 lookups per
       cycle; with three ways a set of IDs with equal slots relocates forever.
     - serious
     - A token bucket of one token per 8 cycles paces every SRAM write. An
       entry is parked after 32 rounds until the next delete or clear.
     - ``workload`` (lookups per cycle with entries in the stash);
       ``load`` (colliding IDs stop relocating; 950 instruments load)
     - passes (3.501 lookups per cycle; rounds stop after 32)
   * - Configuration copies behind clock gates never see a clock during reset,
       so every lane starts with different H3 matrices.
     - serious
     - Every clock gate in front of a register with a reset value has the
       synchronized reset ORed into its enable.
     - gate-level runs of the bench from random starts; four-state run with
       no control output unknown after reset
     - passes
   * - A ring reset alone leaves the core half waiting; a core reset clears the
       held response, and zeros return as a good read. Reset lengths were not
       given.
     - serious
     - Both halves of the bridge are reset by both resets and leave reset only
       once the peer's handshake lines are low. Held registers have no reset.
       Each reset lasts at least 4 ring and 4 core periods.
     - ``resets``; ``crossing`` (a reset in each cycle of a transfer)
     - passes
   * - A response and a word to forward meet at the one forwarding register,
       and a second request arrives while the bridge is busy.
     - moderate
     - A holding register sends the response in the first empty slot. A
       request that finds the bridge busy becomes an error response in its
       own slot.
     - ``ring`` (saturated ring)
     - passes
   * - The lane at 115 x 118 um cannot reach 56% utilization.
     - serious
     - Utilization counts standard cells and macros over the core after
       placement with scan. The lane is sized from its register count and the
       first synthesis.
     - placement of every level, utilization measured by the project's own
       script
     - passes (58.3% and 58.2% routed)
   * - With three entries in the stash, an insert that has an empty candidate
       slot is refused as "table full".
     - minor
     - The two-free-slots rule applies only to inserts that would go to the
       stash.
     - ``directed``
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Loading 950 instruments back to back runs no relocation round, because
       rounds only use idle cycles, so about 85 inserts are refused with
       room left in the table.
     - serious
     - An insert that finds no candidate slot and fewer than two free stash
       slots waits at the queue head while rounds run, and is refused only when
       every stash entry is parked.
     - ``load``
     - passes (950 of 950 load)
   * - A delete frees the slot, and a delayed entry write with the old version
       then brings the deleted instrument back as a new insert.
     - serious
     - The master copy keeps a deleted record (ID and version) in the slot.
       Later entry writes are checked against it. The record is reclaimed only
       when an insert of another ID takes the slot, or by a clear.
     - ``directed``
     - passes
   * - A core reset clears the pending state of a ring request whose slot has
       passed, so no response is ever sent and the ring master waits forever.
     - serious
     - The pending flag and a waiting response are reset only by the ring
       reset. A core reset that meets a pending request with no response sends
       exactly one error response in the next empty slot.
     - ``resets``; ``crossing``
     - passes
   * - Responses carry no source, so two units' answers to the same address
       can be confused.
     - moderate
     - A response leaves with hop count 0 and every later unit decrements it
       modulo 8, so the count that reaches the ring master names the sender.
     - ``ring``
     - passes

Review of the floorplan for channel traffic
-------------------------------------------

The new floorplan of the top was reviewed before its layout by working cases
through the requirements and the plan, on a trial placement of an earlier pin
plan (orders and the broadcast on the lanes' north edges, results on their
east edges at the SRAM end). The fixes below went into the pin plan of the
plan's section Floorplan, and the status column gives the routed layout and
its whole sign-off (README, targets).

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A 10 um channel has about 370 usable horizontal tracks, not 410,
       because the via stacks to the M5 straps close 56 of the 208 M4 tracks.
       The trial's north channel carried 341 nets at its busiest cut, the
       middle channel 310 and the central channel 399, and global routing
       left 18 to 21 edges over capacity.
     - serious
     - The broadcast moves to the lanes' SRAM edges and the middle channel,
       lane 1's orders and lane 0's results take the two halves of the north
       channel, lane 3's orders and lane 2's results the south strip. The plan
       states the capacity as measured.
     - run record "Top floorplan for channel traffic"; ``channel_cuts.tcl``
     - fixed: north 53%, middle 33%, central 72% (vertical), no overflow before detailed routing (release 1.0.1's routed top)
   * - All three broadcast stages stand at the north end of the central
       channel, so the last hop to lanes 2 and 3 runs 272 to 315 um, 678 to
       748 ps outside those partitions against their 400 ps budget.
     - moderate
     - The broadcast pins of all four lanes face the middle channel, and lanes
       0 and 2, and lanes 1 and 3, share one column of pins, so the last hop
       is about 130 um to every lane.
     - top sign-off timing through the views; flat timing
     - passes: top setup +74.9 ps, hold +7.9 ps; flat setup +60.2 ps, hold +7.4 ps
   * - The sensor's registers are not beside it: enable and trim stand in the
       central channel and the first alarm register about 125 um away, and 15
       nets cross the sensor's body on M6.
     - serious
     - Enable and trim are fenced west of the keep-out, the readings and the
       first alarm register east of it.
     - keep-out check; sensor IR; top sign-off timing
     - passes
   * - The ``cfg_`` bus reaches lane 0, lane 1 and the sequencer 569 to 614 ps
       outside them, over the 400 ps that the partitions are signed off with.
     - moderate
     - The bus enters the lanes by their west edges, from the west strip and
       the central channel, and the sequencer at the west end of its south
       edge. A register stage in the top was weighed and not needed.
     - top sign-off timing through the views; flat timing
     - passes: top setup +74.9 ps, hold +7.9 ps; flat setup +60.2 ps, hold +7.4 ps
   * - Half of the result registers of lanes 0 and 2 stand in the central
       channel, and their ports' slack falls to 53 and 73 ps.
     - moderate
     - Lane 0's results reach the east strip by the north channel and lane
       2's by the south strip, beside their ports.
     - top sign-off timing
     - passes: top setup +74.9 ps, hold +7.9 ps; flat setup +60.2 ps, hold +7.4 ps
   * - The sensor's M4 pins lie 4 nm off the top's tracks once the lanes'
       pins are on them, and ASAP7's M4 takes on-grid wires only.
     - moderate
     - The sensor's LEF gives its M4 pins local heights 0.008 um above a
       multiple of the pitch, which puts them on the tracks.
     - DRC and LVS of the top
     - passes
   * - The plan's budget has the channel wire in two buffer stages on M7,
       which runs only vertically, and ten port groups see more than 400 ps
       outside their partition.
     - serious
     - The budget section counts horizontal wires on M2, M4 and M6 with their
       repeaters. The top is signed off through the partitions' views, which
       carry each port's real inside delay, and flat timing checks it.
     - top sign-off timing; flat timing
     - passes: top setup +74.9 ps, hold +7.9 ps; flat setup +60.2 ps, hold +7.4 ps
   * - The ``order2_valid`` and ``order2_ready`` ports stand about 75 um from
       ``order2_data``.
     - minor
     - Each order and result group spans 0.06 to 0.07 of its edge.
     - own floorplan check
     - passes
   * - The plan's text gave pin spans that the trial did not have and left
       groups out of the south strip's count.
     - minor
     - The plan's tables come from the routed layout.
     - the plan's section Floorplan
     - fixed
   * - About 1,500 hold buffers after the clock tree do not appear in the
       placement-stage channel counts.
     - minor
     - Channels are counted on the routed database.
     - ``channel_cuts.tcl`` on the routed top
     - fixed
   * - The floorplan stage skips a pin group that matches no port without a
       word.
     - minor
     - Such a group now stops the stage.
     - floorplan stage
     - fixed

Found in layout
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - The north channel between the sequencer and lanes 0 and 1 carries
       about 470 nets at its busiest cut (lane 1's orders, lane 0's results,
       the broadcast and the configuration bus), where the plan counted 290.
       The first top placement overflowed global routing by 11,894 tracks.
     - serious
     - The top's cells are kept out of the channel while the logic is placed,
       the sequencer's broadcast pins sit over the central channel, and the
       router keeps back less of M2, M4 and M6 there. The top then routes
       with no violation. A floorplan that moves part of the traffic to the
       middle channel is still to be reviewed.
     - run records "North channel of the top", "Routing the top" and "Top
       floorplan for channel traffic"
     - fixed by the floorplan for channel traffic: 269 nets at the north
       channel's busiest cut, top setup +74.9 ps, no slew miss

Sensor alarm change (release 1.1)
---------------------------------

Release 1.1 holds ``sensor_alarm`` high from the alarm until ALARM[0] is
cleared, as a metal-only change of release 1.0.1. The draft of its
specification was reviewed against the RTL by working concrete cases through
it, and the specification and the integration notes were fixed for every
finding. The changed RTL is a patch in eco/, and the cases below are bench runs
on the patched copy. A status here gives the result of the ECO's sign-off in
release 1.1's ``make signoff`` (run record "Release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A clear written without a read, two or more edges after a one-cycle
       alarm, ends the output after a pulse of 2 or 3 cycles and leaves no
       record in ALARM.
     - serious
     - Software writes 1 to ALARM only after reading it as 1, never at
       initialization, and reads it again after the clear. The output then
       stays high for at least 36 cycles, derived from the ring's latency.
     - ``alarm_blind_clear``; ``alarm_read_clear``
     - passes
   * - A ring reset can drop the response to a clear that the core has
       already performed.
     - moderate
     - The clear may or may not have been performed, and software reads ALARM
       again.
     - ``alarm_ring_reset``
     - passes
   * - The draft's edges around a core reset did not match the RTL. The
       registers take their reset values at ``S + 4`` after the first edge
       ``S`` that samples ``rst_n`` low, the first alarm register first
       samples the sensor at ``R + 4`` after release, and the output rises one
       edge after that register.
     - moderate
     - The specification gives ``S + 4``, ``R + 4`` and ``E + 1`` from the
       reset synchronizer and pipeline.
     - ``alarm_core_reset``; ``alarm_reset_window``
     - passes
   * - Alarms near the start of a core reset show as pulses of 1 or 2 cycles
       or not at all, none is recorded during the reset, and the sensor is
       disabled after it.
     - moderate
     - A table gives the output for each edge near ``S`` and ``R``, and the
       chip enables the sensor again after every core reset.
     - ``alarm_reset_window``; ``alarm_core_reset``
     - passes
   * - Two rows of the table of a clear against an alarm overlapped.
     - minor
     - A clear ends the output only when the first alarm register is low
       before edge ``C`` and before edge ``C + 1``.
     - ``alarm_clear_race``; ``alarm_clear_present``
     - passes
   * - The wording of when ALARM[0] is set was loose.
     - minor
     - ALARM[0] is set at every edge before which the first alarm register
       is high.
     - ``alarm_clear_race``
     - passes
   * - The port table still said "registered twice", and the integration
       notes described a pulse.
     - moderate
     - Port table and the Sensor sections of the specification and the
       integration notes rewritten.
     - the interface specification and the integration notes
     - fixed
   * - The bench's sensor test fails on the changed RTL ("sensor_alarm high
       for more than one cycle").
     - moderate
     - The bench's sensor checks are rewritten for the held output, as a
       patch in eco/ applied after the RTL patch.
     - ``sensor``; ``alarm_hold``; every ``alarm_`` case above; ECO sign-off
       run (mutants)
     - passes
   * - The draft cited the change as release 1.0.1.
     - minor
     - The change is release 1.1, and 1.0.x drives a pulse.
     - the interface specification
     - fixed
   * - After power-up or a scan shift a leftover 1 in ALARM[0] holds the
       output high, and capture patterns of 1.0.x do not fit the new logic.
     - minor
     - The specification and the integration notes say so, and ATPG patterns
       are generated again for 1.1.
     - ``four_state``; ECO sign-off run
     - passes

Review of the compact derivative
--------------------------------

The compact derivative changes the floorplan, so its plan (plan, section
Compact derivative) was reviewed the same way, once its first layouts stood, by reading the requirements
and that plan alone and recomputing its figures. The outlines, the area and
the stack of heights, the SRAM rows, the pin densities against the spans, the
broadcast's and the ready notice's cycles, the channel figures and the grid's
resistances were recomputed and hold. A status gives the result of the clean
``make signoff`` of release 1.2 (run record "Compact derivative"). The faults
found:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - The plan gave the lane's rows as 99.4 um in a 103.7 um die, which
       leaves 3.2 um between the rows and the south edge that faces the
       sensor, under the 4 um keep-out.
     - serious
     - The 99.4 um was the core before the keep-out band was added. The rows
       stand 4.3 um above the south edge and measure 98.6 um; the plan now
       gives the rows and the band.
     - keep-out check on the compact top (4.04 um to the nearest row end
       cell)
     - passes
   * - The plan gave the sequencer 6 um east of the die's centre and its
       broadcast pins at 113 to 129 um, which cannot both hold, and 139 pins
       need 13.3 um against the central channel's 9.9 um.
     - moderate
     - One position, from the floorplan: the pins' middle over the channel's
       middle, the sequencer at x = 63.5 um. The outer broadcast wires jog up
       to 3 um in the north channel, and the ``cfg_`` pins stand 4 to 9 um
       east of the channel; the channel traffic check counts both.
     - floorplan check; channel traffic check on the routed compact top
     - passes
   * - The north channel's busiest cut (370 nets in the reviewed plan) fills
       99.7% of what global
       routing may use with release 1.1's layer adjustments, and 95% with the
       compact top's. The 72% target equals the router's capacity there, and
       the lower reserve leaves the rest to detailed routing.
     - moderate
     - No change to the floorplan: detailed routing of the compact top ends
       with no violation, and the cut is 366 nets, 70.0% of the free tracks,
       under the target. Taking lane 0's results down the central channel and along
       the middle channel would bring the north channel to about 44% and
       those two to about 56% and 59%. It is listed as an open item, not
       built.
     - channel traffic check; the router's violation count in the route and
       finish stages of the compact top
     - open item
   * - No IR figure exists for the compact die. It has 35 bump sites a rail
       on a 50 um grid against 40, so the bump-fed part of VSS's 1.95% could
       reach about 2.1%.
     - moderate
     - The bump study runs as an own check on the compact top, the whole die
       and the sensor's pins against 2.0% a rail, and each partition's IR is
       judged by its own sign-off.
     - IR check from bumps (VDD 0.88%, VSS 1.68%, sensor 0.52% and 0.57%);
       partition sign-off (lane 0.45%, sequencer 0.66%)
     - passes
   * - The die is 1.508 times as tall as wide, not 1.5.
     - minor
     - The height is rounded up to the 2.16 um grid, as in release 1.1
       (1.504). The plan says so and the floorplan check allows one step.
     - floorplan check
     - passes
   * - The plan compared a routed broadcast length of release 1.1 with a
       Manhattan one of the derivative, and named lane 1 as the farthest.
     - minor
     - Manhattan on both sides, lane 3 farthest: about 200 um against 230.
     - flat timing of the compact top
     - passes
   * - "Every target of release 1.1 stays" conflicts with the derivative's
       utilization and its lane pin sides.
     - minor
     - Each check reads the settings of the variant it judges: the compact
       partitions' utilization window and pin groups come from
       flow/levels/compact.
     - utilization and floorplan checks of both variants
     - passes

Review of the speed grade
-------------------------

The 1.1 GHz grade (plan, section Speed grade) was reviewed before its first
top layout, by reading the requirements, that section and the grade's locked
limits alone and working concrete cases through them: the compare and select
at 909 ps, the broadcast's three stages, the update inputs after their 550 ps,
the sensor's outputs 420 ps after its clock, hold at FF with more SLVT, IR at
the higher current and the channels. The broadcast's stages (about 750 ps a
hop after clock to output, setup and skew, for 67 to 100 um) and the
sensor's inputs (789 ps for setup) were recomputed and hold. A status gives
the result of the grade's whole sign-off and own checks (run record "Speed
grade 1.1 GHz"). The faults found:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - The lane's compare and select scales from +90.7 ps to -0.3 ps at
       909 ps, and the sequencer's update inputs to +1.5 ps. The plan showed
       only the flow's estimate after placement, which leaves out the
       sign-off's derates and extraction.
     - serious
     - The partitions were routed and signed off at 909 ps before the top
       was laid out. Repair sized the paths and kept SLVT under 1%. An extra
       compare stage (7 cycles of lookup latency against the bound of 10)
       stays the fallback, and the plan names it.
     - sign-off of rdl_lane_fast and rdl_sequencer_fast, setup at SS
     - passes (lane +65.6 ps, sequencer +52.6 ps)
   * - The top's update inputs scale to -8.9 ps, and their registers were
       clocked 70 ps from the mean arrival that the budgets count from, over
       the 45.45 ps skew target. Setup and hold share the same few ps.
     - serious
     - Most of the 70 ps is the 5% derates on about 450 ps of insertion. Hold
       repair on global routes keeps 20 ps at the top, and the ECO stage
       shortens the delay cells on the update paths where setup needs it,
       keeping 12 ps of hold in the flow (run record "Speed grade 1.1 GHz").
       The sign-off's clocks check holds the port registers near their mean
       arrival, and the boundary skew target covers the partition ports.
     - top sign-off (slack, clocks); flat timing; boundary skew
     - passes (top +40.6 ps setup, +17.6 ps hold; boundary skew 26.0 ps; clocks check passes)
   * - The worst 50 paths bound the rest of the top only at -5.3 ps at
       909 ps: broadcast, sensor interface, resets and crossings were not
       shown to close.
     - moderate
     - Every path of every level is timed at 909 ps by the sign-off and by
       flat timing across the hierarchy, including the crossings' max delay.
     - top sign-off; flat timing in func and shift at SS and FF
     - passes (top sign-off; flat timing +35.5 ps setup, +5.1 ps hold)
   * - The register block's path to the lanes' ``cfg_`` pins takes about
       430 ps outside the lane against the lane's 400 ps budget, and the plan
       gave it no means.
     - moderate
     - The budget is a planning figure. The top is timed through the lane's
       views, which carry each port's inside delay, and flat timing checks
       the whole path.
     - flat timing; partition views check
     - passes in flat timing; the partition views check passes since the lane's view takes 2 ps more on scan_out[1] at FF (run record "Speed grade 1.1 GHz", section Partition views)
   * - The lane's hold at FF is already under the repair margin (+7.0 ps
       against 10), and SLVT swaps after hold repair can take the rest.
     - moderate
     - The ECO stage's threshold swaps keep every hold at FF, and the
       partitions' hold is read again in flat timing, where it is 4 to 6 ps
       worse than alone. Scan shift is simulated through every chain.
     - partition sign-offs, hold at FF; flat timing; scan shift
     - passes (lane +6.7 ps, sequencer +4.1 ps, flat +5.1 ps; 16 chains shift)
   * - Whether ``sensor_alarm`` is registered before its pin decides whether
       420 + 500 ps fit in 909 ps, and the sensor's views give no minimum
       period.
     - moderate
     - The alarm is held in a register of the sensor interface since release
       1.1, so its pin path starts at a register (500 ps budget). The
       sensor's views give no minimum period, so its operation at 1.1 GHz
       rests on its views as given; listed open.
     - top sign-off, port budgets; open item
     - open item (the sensor's minimum period); alarm pin passes
   * - IR at the higher current: 1.68% on VSS from bumps scales to about
       1.85%, and the locked limits keep the memories at their 1.0 GHz power.
     - moderate
     - The own IR check from bumps runs on the grade's top with each
       partition's power from its own sign-off at 909 ps. The memories'
       power is the specification's, as the locked limits give it.
     - IR check from bumps; sign-off IR of each level
     - passes (VDD 0.94%, VSS 1.78%, sensor 0.54% and 0.59%; lane 0.38%, sequencer 0.71%, top 0.78%)
   * - The channel figures were counted with the lowered reserves, and leave
       out repeaters, the sensor's site and the strips.
     - moderate
     - The channel traffic check counts every cut of every channel and strip
       on the routed top, with release 1.1's reserves, and global routing of
       the top ran first with them.
     - channel traffic check on the routed grade top
     - passes (north 49.1%, central 52.3%, middle 60.2%)
   * - 145 pins on neighbouring M4 tracks span 7.0 um, not 10.4 um, and the
       longer result route has no delay figure.
     - minor
     - The plan gives both spans. The route's delay is in the top's timing.
     - floorplan check of the grade lane; top sign-off
     - passes
   * - "The netlists stay as they are" conflicts with repair, and 45.5 ps is
       above 5% of 909 ps.
     - minor
     - The plan says the synthesized netlists stay and each layout netlist is
       proved equal to the RTL by the sign-off. The skew check takes 5% of
       909 ps, 45.45 ps.
     - sign-off equiv and rtl; boundary skew
     - passes
   * - The grade has no utilization ceiling, no leakage figure, and the bench
       is not listed as run at 909 ps.
     - minor
     - The partitions keep the compact window (70% placed, 77% routed). The
       plan's power table gives leakage by level. The sign-off runs the bench
       at the design's 909 ps.
     - utilization check; power table; sign-off bench
     - passes (utilization 73.7% and 73.4% placed; the bench passes at 909 ps with ``ring_clk`` asynchronous to ``clk``)

Review of the bench with an asynchronous ring clock
---------------------------------------------------

The bench change that drives ``ring_clk`` asynchronously to ``clk`` was
reviewed by reading only the interface specification and the bench's diff,
looking for checks that were weakened or lost and for new checks that could
fail a correct design at some phase. The findings, with the fix made before
the release:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - After a ring reset against an ALARM clear, the old bench took a read
       of 1 as "not performed" and checked the port. The new one decided from
       ``sensor_alarm`` and no longer checked the read in the "performed"
       branch, so a first response after a ring reset that carries stale
       data passed. A missing trace entry took that branch silently.
     - moderate
     - The alarm model decides whether the clear was performed, and every
       read must match the model's ALARM[0] at its edge. A missing trace or
       model entry fails.
     - ``test=sensor`` of the ECO bench; bad input stale_read_after_ring_reset
     - fixed; the bad input fails at every performed clear
   * - At 909 ps a ring period of 5004 ps moves the access window only 36 ps
       every two alarms, so the last alarm case can wait about 90 alarms
       against the 64 allowed, and a correct design fails.
     - moderate
     - The bench works out the worst case for each ring period and draws
       none that needs 64 or more. An override that can't be served fails
       at once.
     - ``test=sensor``, 20 seeds at 1.0 ns and 909 ps
     - fixed; 5004 ps at 909 ps is no longer drawn, 5005 ps passes
   * - The exact earliest-edge CLEAR check holds only with ideal clocks; a
       real synchronizer may take the latest edge.
     - moderate
     - None needed: the sign-off's gate-level runs take no delays, so the
       earliest edge holds there too. The latest edge is not simulated, and
       the README lists that.
     - ``test=directed`` on RTL and netlists
     - open item (latest edge not simulated)
   * - The droop read search covers 16 ring-clock periods of edges, short of
       the 4231 edges needed at 909 ps and 5004 ps, and a read that finds no
       edge was not reported.
     - minor
     - The search covers every residue of the access edge and fails if none
       fits.
     - ``test=sensor``
     - fixed
   * - The refused insert had only to wait 256 edges, while the clear ends
       later, after the queued insert's status record.
     - minor
     - It must be taken no earlier than 256 edges after the status of the
       last queued insert.
     - ``test=directed``
     - fixed
   * - An insert accepted at ``C + 2`` was no longer offered.
     - minor
     - The third clear of each run starts its inserts at ``C + 2``.
     - ``test=directed``
     - fixed
   * - The bad inputs grep a message that another check also prints, and
       nothing shows the clean sources quiet.
     - minor
     - Each check prints its own message, and each bad input runs a clean
       control that must pass without it. That control found one message
       that a passing run also printed, which was renamed.
     - ``make bad-inputs``
     - fixed; four bad inputs and four controls pass
   * - The insert stream and its check took the CLEAR write's ring edge from
       two places.
     - minor
     - One saved value serves both, and the bench fails if they differ.
     - ``test=directed``
     - fixed
   * - The long watchdog covered ``test=sensor`` only, not the alarm tests
       that the bad inputs run.
     - minor
     - Every alarm test takes it.
     - ``make bad-inputs``
     - fixed


Review of the relocation limit
------------------------------

Release 1.4 parks a stash entry after 256 rounds instead of 32 (plan, section
Capacity). The specification's sections Placement, Deleted records,
Relocation rounds and Clear and the plan's section Capacity were reviewed by
reading those texts alone, trying to break the rules with concrete sequences
of updates, rounds and edges: long and interleaved chains, parking and
unparking, deletes and clears during a chain, and chains against the token
floor. Each finding was settled in the text, by a bench case or by a run:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - An update queued behind an insert that waits under rule 4: the text
       ran rounds only when the queue held nothing else, so both would wait
       for good.
     - major
     - The text now says what the design does: rounds run while the head
       waits, and the updates behind it wait with it and abandon no round.
     - ``rule_four_wait_case`` (``test=directed``); bad input
       queued_update_abandons
     - fixed in the text
   * - No bound on the wait under rule 4, and the 12-cycle bound claimed for
       the updates behind it.
     - major
     - The text gives the bound, 768 rounds at 13 to 14 cycles each, and
       takes the 12-cycle bound from every update queued behind the insert.
     - ``rule_four_wait_case`` at ENABLE 0 and 1: 768 rounds in 10,012
       cycles, every gap 13 cycles; bad input waiting_insert_skips_retry
     - fixed in the text
   * - A CLEAR written while an insert waits: the text did not say whether
       rounds go on, which is a deadlock or an unbounded delay.
     - major
     - The text says that the waiting insert's rounds run on, that the
       clear waits for it, and that no other round starts from ``C + 2`` on.
       The first wording, "no round starts", was wrong for a round due at
       ``C + 1``, which the design has started since release 1.0 and which
       ``clear_rounds`` showed; the text was corrected to it.
     - ``clear_wait_case`` (``test=directed``), ``test=clear_rounds``; bad
       inputs clear_stops_waiting_rounds, clear_ignores_waiting_insert,
       order_ready_while_clear_waits, clear_blocks_no_round
     - fixed in the text
   * - The plan's estimate of 6 cycles a round lay below the specification's
       spacing of 8.
     - major
     - The estimate came from a fit to port acceptance edges, which the
       queue decouples from the engine. The capacity script now takes the
       engine's rates, an update every 4 cycles and a round every 13 while
       an insert waits, as measured in the bench.
     - ``make capacity``; ``rule_four_wait_case``
     - fixed
   * - The abandon window has no first edge for an update accepted just
       before a round starts.
     - minor
     - None needed: an update that is in the queue before edge ``I`` stops
       the round from starting, so the window of a round that starts at
       ``I`` ends at ``I + 2`` only.
     - ``round_offset_sweep`` covers ``I + 1`` to ``I + 6``; nothing checks
       ``I - 2`` to ``I``
     - open
   * - Which deletes unpark was open.
     - minor
     - Only a delete of a listed entry (result "deleted") unparks; deletes
       that write nothing leave parking.
     - ``parking_case``; bad input stale_delete_unparks
     - fixed in the text
   * - Deleted records in the stash were not excluded from the round robin or
       from "every stash entry is parked".
     - minor
     - The text says "listed stash entry" in both places.
     - ``revival_case`` refuses an insert with a record in the stash; no bad
       input shows a design that counts the record
     - fixed in the text
   * - A revival whose record is in the stash can be refused as "table full"
       while its way slots are empty.
     - minor
     - None: the rule of releases 1.1 to 1.4, which the design and model
       follow.
     - ``revival_case``
     - kept as specified
   * - "Rule 4 applies only when the table is nearly full" is false for IDs
       that collide in every way.
     - minor
     - The text names colliding IDs too.
     - every colliding-ID case
     - fixed in the text
   * - The ways argument also applies to four ways with two entries taking
       turns, and the rating's conditions were not stated.
     - minor
     - The plan states the conditions of the loads. Two entries taking turns
       at four ways see every other way, which the figures at four ways
       include.
     - ``make capacity``
     - fixed in the plan
   * - The choice of the spare slot was open.
     - minor
     - The text says the lowest free slot, as the model takes it.
     - chain counts of every chain case, indirectly
     - fixed in the text

Review of release 1.5
---------------------

Release 1.5 resets the port readies from the first core reset pipeline
register and gives the sensor's outputs 0 ps as their earliest time. The
change was reviewed from the requirements, the plan, the specification's
sections Resets and "Resets and the alarm", the RTL and bench patches and
the sensor's views, by working cases through them: a core reset at every
phase of ``clk``, the reset's exit with ENABLE at 1 and the clear after it,
a core reset during a CLEAR and together with a ring reset, the ready
against ``accept_next`` and against the sequencer's own queue ready, scan,
and the views under every check of the sign-off. The reviewer ran the
bench's new test at 1.0 and 0.909 ns, a directed probe of every port
through a core reset, and static timing of the views on a small netlist. No
fault was found in the RTL change or its test. The findings:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - "Resets and the alarm" gave ``S + 4`` and ``R + 4`` for every core
       register, which the readies no longer follow.
     - minor
     - The section gives ``S + 3`` and ``R + 3`` for the readies, which the
       clear after the reset holds low.
     - ``test=reset_ready``; ``test=resets +reset_ready`` in the sign-off's
       bench: ready again at ``R + 263`` and ``R + 264``
     - fixed in the text
   * - The section Resets says results and status records are low "through
       the reset", but an order accepted at ``S - 3`` gives a result after
       ``S + 3``, and status records can leave up to ``S + 3``.
     - minor
     - The section's first bullet gives the edge: the core pipelines empty at
       ``S + 4``, results and status records due at ``S + 3`` or earlier
       leave as usual, and lookups and updates not answered by then give
       none. No change of the design.
     - none: a text change, with no test or run of its own
     - fixed in the text
   * - The SS view kept 420 ps as the earliest time, and the sign-off times
       hold at SS too. On a small netlist the SS hold of a reading register
       missed by 20 ps with 0 ps there.
     - minor
     - The SS view gets the same two arcs, and the ECO repairs hold at SS
       as well as FF. The released 1.0 GHz top misses at SS by 13.5 ps,
       more than at FF.
     - sign-off of every top at SS, TT and FF
     - fixed
   * - The two arcs are told apart by conditions on ``enable``. A case of 0
       on that pin would leave only the 0 ps arc for setup, and a case of 1
       only the 420 ps arc for hold.
     - minor
     - No constraint of the project sets a case there, and ``enable`` comes
       from a register. The integration notes (section Sensor) tell chip
       timing to set none.
     - constraints as they stand
     - stated
