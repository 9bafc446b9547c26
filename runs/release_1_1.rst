Release 1.1
===========

Release 1.1 holds ``sensor_alarm`` high from an alarm until ALARM[0] is
cleared, as a metal-only ECO of release 1.0.1's top (run record "Sensor alarm
ECO"). It is signed off at commit 101176b. One ``make signoff`` from a clean checkout
at fa0e32e built release 1.0.1's three levels again from the frozen RTL and
scripts, ran their whole sign-off and own checks, then ran the ECO stage on
the top's routed database, the ECO's own sign-off configuration
(signoff/rdl_unit_eco.toml) and the own checks on the ECO's layout. Every
level and every own check passed. The ECO's sign-off failed its record check
alone, on five frozen figures that runs/signoff.csv held though that check
does not measure them (the ECO's goals hold them). Commit 101176b removes
those rows and changes nothing else, and the ECO's whole sign-off, run again
on the same layouts at 101176b, passed. ``signoff run --release`` then passed
on all four configurations, and ``make handoff UNIT_STAGE=alarm_eco`` built
1.1's hand-off set from the ECO's database.

Runs
----

* ``make signoff`` on a clean clone at fa0e32e beside the reference copy
  of the limits, with an empty build folder, from 08:34 to 09:36 (layout at 4
  threads, sign-off at 12).
* ``signoff run signoff/rdl_unit_eco.toml`` in the same clone, moved on to
  101176b, on the same layouts.
* ``signoff run signoff/CONFIG.toml --release`` for rdl_lane, rdl_sequencer
  and rdl_unit at fa0e32e, and for rdl_unit_eco at 101176b, in the same
  clone. The two commits differ only in the ECO's rows of runs/signoff.csv.
* ``make handoff UNIT_STAGE=alarm_eco`` and ``make check-faults`` in the same
  clone at 101176b.
* CI (``.ci/run`` with an empty HOME) on a clean clone at cbbc9d7, which
  differs from the release only in the ``make signoff`` loop: 11 steps passed
  in 12 minutes.

A first clean run at cbbc9d7 signed off the three levels of release 1.0.1
and passed their own checks, then ran the ECO's sign-off without the patched
sources: the ``make signoff`` loop laid out the ECO but never made
build/eco/src or its synthesis, which the development runs had made by hand,
and the macros check found none of the design's files. The loop now makes
and synthesizes the patched sources first (fa0e32e), and the run was started
again from an empty build folder.

Sign-off lines
--------------

::

  make signoff, fa0e32e:
  SIGNOFF PASS rdl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_sequencer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  FAIL  record       23 of 24 items passed
          fail measured: 5 recorded figures were not measured: cells_added, cells_moved,
          cells_removed, cells_resized, nets_rerouted
  SIGNOFF FAIL rdl_unit_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

  signoff run signoff/rdl_unit_eco.toml, 101176b, same layouts:
  SIGNOFF PASS rdl_unit_eco: 31 passed; not applicable: antenna, rebuilt, faults

  signoff run --release:
  SIGNOFF PASS rdl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (fa0e32e)
  SIGNOFF PASS rdl_sequencer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (fa0e32e)
  SIGNOFF PASS rdl_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults (fa0e32e)
  SIGNOFF PASS rdl_unit_eco: 31 passed; not applicable: antenna, rebuilt, faults (101176b)

=================== ============== ============== ============== =============
Configuration       Setup at SS    Hold at FF     Static IR      Placed cells
=================== ============== ============== ============== =============
rdl_lane            +111.9 ps      +7.2 ps        0.56%          10,123
rdl_sequencer       +74.1 ps       +9.1 ps        0.66%          16,414
rdl_unit (1.0.1)    +74.9 ps       +7.9 ps        0.73%          14,676
rdl_unit_eco (1.1)  +74.9 ps       +7.9 ps        0.73%          14,676
=================== ============== ============== ============== =============

The ECO's frozen figures: 0 cells added, removed, resized or moved, 6 nets
rerouted (goal at most 6).

Own checks
----------

All ran inside ``make signoff`` at fa0e32e. The three levels' checks gave the
figures of release 1.0.1 (run record "Release 1.0.1"). On the ECO's layout
(``CHECK_STAGE=alarm_eco``):

=========================== ======================================================
Check                       Result on the ECO
=========================== ======================================================
floorplan, utilization,     PASS: 73.4%, SLVT 2.5%, widest channel 10.000 um,
SLVT, channels, keep-out    nearest cell 4.036 um from the sensor, no signal
                            shape on M1 to M5 over it
scan shift                  SCAN PASS, 16 chains
four-state run              passed on the patched sources and bench
flat timing                 FLAT TIMING PASS, setup +60.2 ps at SS, hold +7.4 ps
                            at FF, both modes
boundary skew               BOUNDARY SKEW PASS
sensor IR drop              SENSOR IR PASS, 0.229% on VDD, 0.212% on VSS
abstract                    ABSTRACT PASS
partition views             PARTITION VIEWS PASS
unit model                  UNIT MODEL PASS, from the ECO's own views
=========================== ======================================================

``make check-faults`` at 101176b on the same layouts showed twelve of its
thirteen cases failing as they must, the five new cases of the DEF checks
included
(utilization 47.6% against 56 +- 3%, SLVT 37.6%, a mirrored lane SRAM, a
12.160 um channel, a cell 1.000 um from the sensor). Its integration-table
case reads the hand-off set of the same stage, so with only 1.1's set built it
stopped on the missing 1.0.1 set; ``make check-fault-integration-tables
UNIT_STAGE=alarm_eco`` then failed as it must on 1.1's set.

Hand-off
--------

``make handoff UNIT_STAGE=alarm_eco`` at 101176b built 45 files in
build/handoff_alarm_eco/, with a manifest that names 101176b, a clean tree and
the top from its alarm_eco database. Its pins, outline and straps equal
release 1.0.1's, and ``make integration-tables`` wrote the integration notes'
tables from it. The excerpt of the ECO's release run is in
runs/signoff_rdl_unit_eco.txt.

What went unchecked
-------------------

* The skew at the partition ports was judged at SS and FF only.
* The ECO was timed with the flow's extraction inside its stage and with the
  sign-off's in its sign-off; the stage's own before-and-after table of the
  changed paths rests on the flow's.
* ATPG patterns for the 1.1 netlist are not part of the project (integration
  notes, Sensor).
* Power and IR drop rest on the memories' typical model and the sensor's
  stated 0.3 mW, so they are estimates.
