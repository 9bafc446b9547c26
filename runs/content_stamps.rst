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
* Each call of make takes about 0.65 s longer to read its rules.

Tool versions and kit files
---------------------------

The records above counted the kit only by the path of its folder and the
tools only by their command names, so a new tool version or an edited kit
file needed an empty build folder. A record now also names the version of
each tool that ran the stage and the checksum of each kit file that the stage
read. Its first line is still the hash that make compares, and that hash now
covers the versions and checksums as well. In the lane floorplan's record
the second line holds the layout tool's command name and the version that it
printed, and 24 lines of checksums follow::

  4bfe6c44ae28aca0377f64390073df781c97b684de24e55fbeaa912669759991
  (layout tool and version)
  7694bf4f8ef2f9745e4579f454788a0cf048e8605320f32d1d83ec540ed4ca41  /var/cache/rdl-records/platform/lef/asap7_tech_1x_201209.lef
  e67875d5e9962de35080924af6601d7efda8f4f87008cb5f4e656b774c87d62d  /var/cache/rdl-records/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  66d0d9e47fba22e76210629dfeb188081b518584a08cceff8b64d2d5d4aa53b4  /var/cache/rdl-records/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  ...
  a4600cc2ac812e1fc715328b44bd8fe7427e9cbefb4ca06e62d2360bd4e630cd  /var/cache/rdl-records/platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  ...
  e28fc92bff8066e8a3e194db7b4afc5aec7247cf8e52f4def7ed5208e39b51e5  /var/cache/rdl-records/platform/lib/NLDM/fakeregfile_64x64.lib
  4693c8fc81cf9095ed7fba61e778ec81c16c3cadc747f9ce388acf38f8331632  /var/cache/rdl-records/platform/openRoad/make_tracks.tcl

The kit files follow from what each session reads, as make lists built from
PLATFORM_DIR. Below, the LEFs are the technology LEF, the cell LEFs of the
three Vts and the memories' LEFs, and the Liberty is that of the cells and the
memories.

=========================== ================================================= =====
Record                      Kit files                                         Files
=========================== ================================================= =====
synthesis                   LEFs, Liberty at SS                               23
floorplan                   LEFs, Liberty at SS, make_tracks.tcl              24
grid, placed netlist        LEFs, Liberty at SS                               23
place, cts, route           LEFs, Liberty at SS and FF, setRC.tcl             39
abstract                    LEFs, Liberty at SS, TT and FF, setRC.tcl         54
finish, ECO, alarm ECO      LEFs, Liberty at SS and FF, setRC.tcl,            40
                            rcx_patterns.rules
views                       LEFs, Liberty at SS, TT and FF                    53
GDS merge                   asap7.lyt, LEFs, cell GDS of the three Vts        10
hand-off constraints        Liberty at SS                                     17
clock latency               LEFs, Liberty at SS, TT and FF, setRC.tcl,        55
                            rcx_patterns.rules
=========================== ================================================= =====

The layout stages and the hand-off's layout sessions name the layout tool,
the views stage and the clock latency also python3, the GDS merges KLayout,
synthesis its own tool, and the tree views and the hand-off's parasitics
python3. The simulator runs no recorded stage. Make reads each version and each checksum
once per call. A version command that prints nothing, or a kit file that is
missing, stops make with an error.

Proof
~~~~~

We built a skeleton of release 1.1.1's build folder, with every record copied
and every other file empty at its own date. The old rules found nothing to do
for synthesis, the partitions' final, GDS and views stages, the top's ECO
stage and the hand-off abstract, nor with ``UNIT_STAGE=alarm_eco`` for the
alarm ECO and the top's views. The new rules redo all of them, each from its
first stage: 34 and 33 stages in the two ``make -n`` calls, 37 records in all
(synthesis of every level, every layout stage, merge and views, the tree
views and the hand-off abstract).

On a copy of the platform (``PLATFORM_DIR=/var/cache/rdl-records/platform``)
with the lane's netlist copied from that build, ``make
build/rdl_lane/layout/floorplan.odb THREADS=4`` synthesized the lane again,
giving the same netlist checksum, and laid out its floorplan. ``make -n`` then
found nothing to do. A comment line appended to one file of the copy at a time
gave:

================================== ==================================
Kit file changed                   Redone by ``make -n``
================================== ==================================
SEQ RVT Liberty at TT              nothing
make_tracks.tcl                    floorplan
SEQ RVT Liberty at SS              synthesis and floorplan
RVT cell LEF                       synthesis and floorplan
make_tracks.tcl removed            make error, kit file missing
``PNR=no-such-tool``                make error, no version
``KLAYOUT=false``                  make error, no version
================================== ==================================

With the LEF comment left in place, the real run redid both stages, the
record's first line and the LEF's checksum line changed, and ``make -n`` was
empty again.

Reading the rules now takes about 1 s longer (``make -n synth``: 3.8 to 4.1 s
against 2.8 to 3.0 s), mostly for ``klayout -v`` and python3's start.

Not covered
~~~~~~~~~~~

* Only the lane's synthesis and floorplan ran with the new rules. The other
  stages were seen only through ``make -n``.
* The hand-off's parasitics can run the sign-off's extraction, whose version
  is not recorded.
* The sensor's and partitions' views, and all other files inside the
  repository or the build folder, count as before.
