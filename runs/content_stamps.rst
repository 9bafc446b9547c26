Layout stages on content
========================

A checkout is laid anew each session while the build folder usually comes
back, so every committed file is newer than every result. Synthesis already
went by the content of its inputs, but the layout stages went by dates, and a
fresh checkout laid out every level again. A result could also be kept
against inputs whose content it never saw, whenever their dates happened to
be older.

Fix
---

Every stage from the floorplan to the top's ECO stage, the GDS merges, the
views, the top's tree views, the placed netlist of CI and the hand-off work now
keeps a record beside its result. The record holds the hash of the committed
files that its session reads (the stage's script, the scripts that every
session of the level sources, the constraints with all that they source, the
sensor's views at each corner read) and of its settings (level, platform,
threads, tool and options, corners, library and constraint paths). Make
computes the hashes while it reads the rules, and a stage whose record is
missing or differs is redone. The record is written only after the stage has
passed, so a failed run leaves none.

Results inside the build folder stay prerequisites by date, because each is
written only when its own inputs have changed. Two of them are written again
with the same content, and get a checksum whose date changes only with their
content: the synthesized netlist, and each partition's views (LEF and Liberty
at every corner), which the top follows.

Proof
-----

Both cases ran on a copy of release 1.0.1's build folder (``make signoff`` at
b50e20c), with a fresh clone of b50e20c pointed at it.

A fresh clone over the kept build folder redoes nothing::

  make -n final-rdl_lane gds-rdl_lane views-rdl_lane final-rdl_sequencer gds-rdl_sequencer \
    views-rdl_sequencer eco-rdl_unit views-rdl_unit
  make: Nothing to be done for 'final-rdl_lane'.
  ...
  make: Nothing to be done for 'views-rdl_unit'.

``make handoff`` then only assembles the set and writes its manifest; none of
its netlist, parasitics, constraints, abstract or latency work runs again.

A comment added to scripts/tree_views.py, which only the top's clock tree
stage reads, redoes the four tree views and the top from its clock tree stage
on (cts, route, finish, ECO, its GDS merge and its views in both modes at
every corner), and nothing of the partitions or of the top before its tree.
The real run printed exactly these ten sessions and one merge::

  tree views: build/rdl_unit/layout/tree_views/rdl_lane_SS.lib (and FF, and the sequencer's)
  -log build/rdl_unit/layout/cts.log, route.log, finish.log, eco.log
  gds.py -rd def_file=build/rdl_unit/layout/eco.def
  -log build/rdl_unit/layout/views/rdl_unit_{func,shift}_{SS,TT,FF}.log

and ``make -n`` over every level found nothing to do after it.

The clock tree stage's own script, flow/cts.tcl, is read by every level, so a
change to it redoes every level from its clock tree stage on, and make shows
no stage before the trees. The top's floorplan and placement stay, because the
partitions' views come out with the same content.

What stays by date or outside the records
-----------------------------------------

* The partitions' GDS holds time stamps, so the top's GDS merge follows it by
  date.
* The top's ECO stage and the hand-off's parasitics read the sign-off's
  extraction when it exists, without a record of it.
* The tools' versions and the kit's files by content are not in the records.
  A new tool version or an edited kit file needs an empty build folder.
* Each call of make takes about 0.65 s longer to read its rules.
