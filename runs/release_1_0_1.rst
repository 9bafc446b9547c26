Release 1.0.1
=============

Release 1.0.1 closes release 1.0's miss of the boundary-skew check and makes
its records agree with its runs. It was signed off from a clean checkout at
commit b50e20c. One ``make signoff`` laid out every level, ran the whole
sign-off of each and every one of the project's own checks, and passed with
signoff/pending empty. ``signoff run --release`` then passed at every level on
that run's layouts, and ``make handoff`` and ``make check-faults`` ran on the
same layouts.

Runs
----

* ``make signoff`` on a clean clone at b50e20c, with an empty build folder,
  from 06:05 to 06:45 (40 minutes, layout at 4 threads, sign-off at 12).
  The clone stood outside the project's parent folder, so the sign-off's lock
  check had no reference copy there and was not applicable in this run.
* ``signoff run signoff/LEVEL.toml --release`` on each level, in the same
  clone moved beside the reference copy, where the lock check passed at every
  level.
* ``make handoff`` and ``make check-faults`` in the same clone.

An earlier clean run at da913ae was stopped in the lane's sign-off, when the
bench's ring test was found to look up an empty list of instruments (run
record "Boundary skew at the partition ports" covers the layout changes, and
the bench fix is below).

Sign-off lines
--------------

::

  make signoff, b50e20c:
  SIGNOFF PASS rdl_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_sequencer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_unit: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF AND OWN CHECKS PASSED

  signoff run --release, b50e20c:
  SIGNOFF PASS rdl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_sequencer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================= ============== ============== ============== ===========
Level             Setup at SS    Hold at FF     Static IR      Placed cells
================= ============== ============== ============== ===========
rdl_lane          +111.9 ps      +7.2 ps        0.56%          10,123
rdl_sequencer     +74.1 ps       +9.1 ps        0.66%          16,414
rdl_unit          +74.9 ps       +7.9 ps        0.73%          14,676
================= ============== ============== ============== ===========

``make cell-counts`` on the same layouts::

  level          logic   clock tree  hold buffers  port buffers  repair buffers  spares  taps    placed  with taps
  rdl_lane       7,646   200         1,050         458           673             96      1,688   10,123  11,811
  rdl_sequencer  12,894  250         1,258         397           1,455           160     2,499   16,414  18,913
  rdl_unit       6,949   402         2,885         1,368         2,952           120     8,618   14,676  23,294
  unit           50,427  1,452       8,343         3,597         7,099           664     17,869  71,582  89,451

scripts/channel_cuts.tcl on the routed top gave north 52.7%, central (vertical)
72.1%, middle 32.6% and south 28.2% of the free tracks at the busiest cuts,
and a worst detour of 4.35 times the Manhattan distance (a 64-sink reset net
in the register block). The spares count their tie cells. The unit holds 24 macros (20 SRAMs, three
register files and the sensor) and 1,652,841 fill cells.

Own checks
----------

All ran inside ``make signoff`` at the release commit, on the layouts that
the sign-off read.

=========================== ======================================================
Check                       Result
=========================== ======================================================
floorplan, utilization,     PASS at every level: 58.3%, 58.2% and 73.4%; SLVT
SLVT, channels, keep-out    0.5%, 1.2% and 2.5%; widest channel 10.000 um;
                            nearest cell 4.036 um from the sensor, no wire on M1
                            to M5 over it
scan shift                  SCAN PASS, 2 chains in each partition, 16 at the top
four-state run              passed, no control output unknown after reset
flat timing                 FLAT TIMING PASS, setup +60.2 ps at SS, hold +7.4 ps
                            at FF, both modes
boundary skew               BOUNDARY SKEW PASS, at most 22.1 ps from the mean at
                            SS and 16.7 ps at FF
sensor IR drop              SENSOR IR PASS, 0.229% on VDD, 0.212% on VSS
abstract                    ABSTRACT PASS, 1465 pins
partition views             PASS, -5.9 to -1.0 ps
unit model                  UNIT MODEL PASS, -9.4 to -0.7 ps
=========================== ======================================================

``make check-faults`` on the same layouts showed each check that it covers
failing on its bad input (the DEF checks of the floorplan, utilization,
threshold share, channels and keep-out have no case in it)::

  chain scan_in[0] to scan_out[0]: length 1762, ... 132 of 258 bits wrong
  scan shift: failed as it must
  flat timing: func SS, worst setup slack -1109.8 ps
  flat timing: failed as it must
  u_lane2 ... partition 3525 at 568.7 ... off the mean 98.0 ps (9.80% of the period) FAIL
  boundary skew: failed as it must
  sensor IR: VDD at the sensor's pins 94.25 mV, 13.465% of 0.70 V against 2.0% ... FAIL
  sensor IR: failed as it must
  abstract: pin clk: M5 at 126.528 0.0 126.552 0.084 is not in the file
  abstract: failed as it must
  func SS u_lane2/broadcast_index[4] setup: 25.81 ps optimistic
  partition views: failed as it must
  func SS setup 776 ports, error +3.94 ps (rdl_unit/scan_in[15]) to +37.71 ps (rdl_unit/scan_in[10])
  unit model: failed as it must
  integration tables: rdl_unit_clock_latency.rpt line 9 does not parse: '  421.6   54'
  integration tables: failed as it must

Its first call ran before ``make handoff`` and stopped at the integration
tables' fault, which reads the hand-off set; the whole target was run again
after the hand-off.

Changes since release 1.0
-------------------------

* The top's tree balances each partition at the middle of its own tree, and
  the flow times the scan ports with func's budget at 1 GHz (run record
  "Boundary skew at the partition ports"). The top was synthesized again for
  the new flow constraints, and its pins moved by up to 2.3 um in six groups
  (integration notes, Pins).
* The bench's ring test looked up its "listed" instruments in a list that the
  test never filled: in the four-state simulator the 24 lookups drove unknown
  order IDs and failed, and in the two-state sign-off runs they all looked up
  ID 0 and passed without checking a listed entry. The test now takes the IDs
  of its own three inserts, register reads compare with ``!==`` so that an
  unknown read fails (seen failing on the old test), and ring passes in both
  simulators.
* Layout stages and the hand-off work redo on the content of their inputs
  (run record "Layout stages on content").
* ``make -n signoff`` printed nothing but ran the whole loop, sign-off runs
  included, because make runs a recipe line that names it even under ``-n``.
  The loop now calls make through a variable of its own.

Hand-off
--------

``make handoff`` built 45 files in build/handoff/ with a manifest that names
commit b50e20c and a clean tree. The integration notes' tables of pins, straps
and clock insertion were written from that set by ``make integration-tables``.

What went unchecked
-------------------

* The lock check did not run inside ``make signoff`` (see Runs); it passed in
  every release run at the same commit.
* The skew at the partition ports was judged at SS and FF only.
* The sign-off's figures of the whole unit that rest on the memories' typical
  model and the sensor's stated 0.3 mW (power, IR drop) are estimates.
