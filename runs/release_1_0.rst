Release 1.0
===========

Release 1.0 was signed off from a clean checkout. ``make signoff`` laid out
every level, ran the whole sign-off of each and the project's own checks, and
``signoff run --release`` then ran every level again at the release commit,
with the release bars, which allow nothing to be open.

Runs
----

* ``make signoff`` on a clean clone at commit d9e72e8, with an empty build
  folder (synthesis, layout of every level, each level's whole sign-off and
  own checks), about 35 minutes.
* The records of that run's figures (runs/signoff.csv) and four fixes of own
  checks landed after it; none touches the RTL, the constraints or the layout
  scripts, so the layouts stand as built. The failed own checks were run again
  on the same layouts.
* ``signoff run signoff/LEVEL.toml --release`` on each level in the same clone
  at commit 0be816d.

An earlier clean run at commit 5fd0ca7 stopped at the top's routing stage with
4 tracks of global routing overflow after repair. It had laid out the top
before the partitions' sign-off, against their views from the flow's own
extraction; ``make signoff`` now lays out each level just before its sign-off
(commit d9e72e8).

Sign-off lines
--------------

::

  make signoff, d9e72e8:
  SIGNOFF PASS rdl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_sequencer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  signoff run --release, 0be816d:
  SIGNOFF PASS rdl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_sequencer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================= ============== ============== ============== ===========
Level             Setup at SS    Hold at FF     Static IR      Cells
================= ============== ============== ============== ===========
rdl_lane          +111.9 ps      +7.2 ps        0.56%          10,123
rdl_sequencer     +74.1 ps       +9.1 ps        0.66%          16,414
rdl_unit          +12.9 ps       +7.7 ps        0.73%          16,192
================= ============== ============== ============== ===========

Own checks
----------

=========================== ======================================================
Check                       Result on the same layouts
=========================== ======================================================
scan shift                  SCAN PASS at every level, 16 chains at the top
four-state run              passed, no control output unknown after reset
flat timing                 FLAT TIMING PASS, setup +30.9 ps at SS, hold +7.4 ps
                            at FF, both modes
boundary skew               FAIL: 50.2 ps from the mean at SS in func (limit
                            50 ps), one register of the third broadcast stage
sensor IR drop              SENSOR IR PASS, 0.23% on VDD, 0.21% on VSS
floorplan, utilization,     PASS at every level, run again after the chain
SLVT, channels              tracer learned clock inverters (57846fd)
keep-out                    PASS, run again after the fix for routed layouts
                            (0be816d, ee47e97)
abstract                    ABSTRACT PASS
partition views             PASS, -5.8 to -0.9 ps, run again after the top's
                            layout (65ec691)
unit model                  UNIT MODEL PASS, -9.8 to -1.0 ps
=========================== ======================================================

What went unchecked
-------------------

* The boundary-skew miss was not worked on in this release.
* ``make check-faults`` was not run again on the final layouts; the new checks
  of this release (abstract, partition views, unit model) were each seen
  failing on their bad inputs when they were written.
* The release runs reuse the clean run's build folder, so the own checks were
  not run a second time at the release commit.

``make handoff`` in the same clone then built the hand-off set, 45 files in
build/handoff/, whose manifest names commit 0be816d and a clean tree.
