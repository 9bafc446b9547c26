Partition views against flat timing
===================================

The top's sign-off times the lanes and the sequencer by their Liberty views,
while the project's flat timing links every level's netlist and parasitics.
On the layouts behind the sign-off runs in runs/signoff.csv (partitions from
their finish stage, the top from its ECO stage) the two disagreed by about
20 ps on the worst top path: the sign-off read -6.3 ps at SS in func into
``u_lane0/cfg_address[0]``, flat timing read +15.6 ps at its worst endpoint
and +18.9 ps on this one.

We timed every port of the five partition instances in the top twice, once
with the partitions linked flat and once with their views in their place,
with the same top netlist, top parasitics and constraints on both sides, in
func and shift at SS and FF. The port budgets were read before the clock tree
was declared, so that they count from the clock source on both sides. The
error at a port is the view's slack less the flat slack, so a positive error
is optimistic.

Cause
-----

On the flow's own extraction the views were faithful. At every port they lay
within 1.9 ps of flat timing, and the worst path read 19.05 ps through the
views against 18.91 ps flat. The 20 ps come from the top's extraction, and a
fault of the views lies behind them:

* The sign-off extracts the top itself, with its own via resistances and
  coupling, and its wires on this path are 25 ps slower than in the flow's
  extraction. With the sign-off's top parasitics the same endpoint reads
  -6.20 ps through the views and -6.39 ps with the partitions flat.
* The views were written from the flow's extraction of each partition, while
  each partition is signed off on the sign-off's extraction. Against flat
  timing on that extraction the views were up to 13.4 ps optimistic on hold
  (``u_sequencer/update_data[16]``), up to 9.4 ps on setup
  (``u_lane0/broadcast_entry[58]``) and up to 21 ps pessimistic. On
  ``u_lane0/cfg_address[0]`` the flat slack on the sign-off's extraction is
  -0.70 ps.

On the flow's extraction alone, 2,048 of the 4,536 checks at SS and 2,102 at
FF were also optimistic, by up to 1.2 ps. These come from the tables: the
writer interpolates between slews and loads, and a lumped load stands for the
wire at each port. Func and shift gave the same figures at every partition
port.

Fix
---

* The views are written from the sign-off's extraction of the level at the
  session's corner when it is newer than the level's database, and from the
  flow's otherwise. Each view records the parasitics it was written from.
* Every arc of every view carries 3 ps of margin toward pessimism. Setup and
  hold grow by 3 ps, late clock to output grows by 3 ps and early clock to
  output shrinks by 3 ps. The margin was 2 ps for the results below, and rose
  to 3 ps on the final layouts (see Final layouts).
* The top's views come from the ECO stage's database and parasitics, and the
  unit's model is written for func and for shift at SS, TT and FF.
* The views are written again when the sign-off extracts the level anew. The
  abstract is replaced only when the layout is newer or its text changes, so a
  new extraction does not rebuild the top's floorplan.
* ``make partition-views`` repeats the comparison above on the parasitics that
  the views were written from, and ``make unit-model`` compares the unit's
  model with all levels flat at the unit's ports. Both fail on an optimistic
  port, a check that only one side times, or more than 10 ps of pessimism.
  The 10 ps allow the margin twice on the scan chains, which cross a partition
  view inside the unit's model, and up to 3 ps of interpolation. Both run in
  ``make signoff``, the partitions' check after the last partition's sign-off
  and before the top's, and each fails as it must on views written without
  the derates (``make check-faults``).

Results
-------

Worst error in ps at the partition ports, lowest to highest, over 1,497 inputs
and 771 outputs, with views of 2 ps margin in the last column:

================================ ============== ============== ==============
Check and corner                 Before, flow   Before, sign-  After, sign-
                                 extraction     off extraction off extraction
================================ ============== ============== ==============
setup, SS                        -0.90 / +0.30  -20.96 / +9.41 -2.85 / -1.68
hold, SS                         -0.39 / +0.69  -8.72 / +13.39 -2.41 / -1.34
clock to output late, SS         -1.63 / -0.24  -15.29 / +4.78 -3.67 / -2.34
clock to output early, SS        -0.43 / +1.21  -4.48 / +11.90 -2.36 / -0.99
setup, FF                        -1.93 / +0.24  -9.27 / +4.93  -3.85 / -1.75
hold, FF                         -0.32 / +1.01  -4.81 / +7.18  -2.33 / -1.04
clock to output late, FF         -1.32 / -0.08  -5.40 / +3.19  -3.41 / -2.12
clock to output early, FF        -0.11 / +0.82  -3.16 / +4.18  -2.03 / -1.20
================================ ============== ============== ==============

The first column times the old views against flat timing on the flow's
extraction, the second the old views against flat timing on the sign-off's
extraction of the partitions, and the third the new views against the
extraction they were written from. From ``make partition-views``, which then
allowed 8 ps of pessimism::

  func   SS  clock to output, late    771 ports, error  -3.67 ps (u_lane2/scan_out[1]) to  -2.34 ps (u_sequencer/status_queue[2])
  func   FF  setup                   1497 ports, error  -3.85 ps (u_sequencer/rst) to  -1.75 ps (u_lane0/cfg_data[25])
  PARTITION VIEWS PASS: error = view slack less flat slack, at most 0 and at least -8 ps

In a session of our own, the top timed on the sign-off's extraction of the
top, as its sign-off times it:

=============================================== ============ ============
Figure                                          Old views    New views
=============================================== ============ ============
Setup at SS in func, ``u_lane0/cfg_address[0]`` -6.20 ps     -2.50 ps
Hold at FF in func                              9.54 ps      9.54 ps
=============================================== ============ ============

With the partitions flat on the sign-off's extraction the same endpoint reads
-0.70 ps, so the new views are 1.8 ps pessimistic there, and it stays the
worst setup endpoint. The remaining miss lies in the top's own wires as the
sign-off extracts them. Flat timing and the ECO stage read the flow's
extraction of the top, which puts this endpoint at +18.9 ps.

Unit model
----------

The unit's model, with 2 ps of margin, was compared at its 776 inputs and 684
outputs, scan ports included, with all levels flat, in the model's own mode.
The errors lie between -6.70 ps (``scan_out[7]``, late clock to output at SS)
and -1.22 ps (``scan_in[12]``, hold at FF), and func and shift agree. Before
the margin they reached +0.77 ps on hold.

The raw resets ``rst_n`` and ``ring_rst_n`` are bounded by the constraints
from their pins with the clock latency left out, which no Liberty arc can
carry. Their setup arcs count the unit's clock latency up to the reset
synchronizers, so under that bound the model reads them 69 ps better than
flat timing. The check times both sides with these two ports as inputs of
each clock instead, and the integration notes must give their bound apart
from the model.

Final layouts
-------------

On the final layouts, with 2 ps of margin, one early clock to output arc of
the sequencer (``u_sequencer/broadcast_entry[12]``) read 0.13 ps optimistic.
We raised the margin to 3 ps on every arc of every view and of the unit's
model, and the tolerance of both checks from 8 to 10 ps, which covers the
margin twice on the scan chains and 3 ps of interpolation. The partition views
were then written again from the sign-off's extraction of the finished
partitions, after their final sign-off runs at commit 0b71ea2. The top's final
sign-off read them and met setup by 15.8 ps at SS.

Worst error in ps at the partition ports with 3 ps of margin, from
``make partition-views`` on the final layouts (1,497 inputs and 771 outputs,
func and shift alike):

================================ ============== ==============
Check                            SS             FF
================================ ============== ==============
setup                            -3.53 / -2.57  -3.42 / -2.69
hold                             -3.58 / -2.43  -3.39 / -2.49
clock to output, late            -5.99 / -3.40  -4.56 / -2.92
clock to output, early           -3.36 / -1.14  -3.26 / -2.00
================================ ============== ==============

::

  func   SS  clock to output, late    771 ports, error  -5.99 ps (u_sequencer/broadcast_entry[45]) to  -3.40 ps (u_lane0/result_data[89])
  func   SS  clock to output, early   771 ports, error  -3.36 ps (u_lane3/scan_out[1]) to  -1.14 ps (u_sequencer/broadcast_target[1])
  PARTITION VIEWS PASS: error = view slack less flat slack, at most 0 and at least -10 ps

Worst error in ps of the unit's model with 3 ps of margin, against all levels
flat on the top's final layout and the sign-off's extraction of it (776
inputs and 684 outputs, func and shift alike):

================================ ============== ==============
Check                            SS             FF
================================ ============== ==============
setup                            -6.23 / -2.91  -6.40 / -2.69
hold                             -6.55 / -1.16  -6.47 / -1.22
clock to output, late            -7.73 / -3.29  -7.31 / -3.32
clock to output, early           -7.14 / -2.68  -6.61 / -2.50
================================ ============== ==============

::

  func   SS  clock to output, late    684 ports, error  -7.73 ps (rdl_unit/scan_out[2]) to  -3.29 ps (rdl_unit/result2_data[92])
  func   SS  hold                     774 ports, error  -6.55 ps (rdl_unit/scan_in[9]) to  -1.16 ps (rdl_unit/scan_in[12])
  UNIT MODEL PASS: error = view slack less flat slack, at most 0 and at least -10 ps

The errors below -4 ps are all at scan ports, whose chains cross a partition
view inside the model. At the other ports the model lies between -3.95 and
-2.37 ps.

Not checked
-----------

* The TT views are written but not compared.
* The 0.13 ps reading with 2 ps of margin was not kept in a log, so the table
  above has no column for the final layouts before the change.
* The unit's model was written into a scratch folder and compared by the
  check's own scripts, from a database of the top read back from the DEF that
  its final sign-off checked. ``make unit-model`` was not run on it.
* A whole ``make signoff`` was not run for these figures, so the order in
  which the partitions' views are rewritten after their sign-off is untried
  there.
