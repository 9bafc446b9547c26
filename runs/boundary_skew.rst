Boundary skew at the partition ports
====================================

Release 1.0 missed the project's boundary check at SS in mode func: one
register of the third broadcast stage, ``u_write_broadcast.lane_entry[93]``,
was clocked 50.2 ps from the mean arrival of all registers on the partitions'
port paths, against 50 ps (5% of the period). The miss was more than the one
register. Every group of the top's boundary registers arrived 12 to 42 ps
after the lanes' registers, and the spread at a lane grew from 61.4 ps at lane
0 to 72.4 ps at lane 3.

::

  boundary skew: func SS, mean arrival 500.5 ps over 19950 registers, limit 50 ps from the mean
    u_lane0      top   457 at   529.3  partition  3525 at   502.3  spread   61.4 ps  off the mean   50.2 ps  FAIL
    u_lane3      top   457 at   521.3  partition  3525 at   491.3  spread   72.4 ps  off the mean   50.2 ps  FAIL
    u_sequencer  top   425 at   523.5  partition  3597 at   498.8  spread   61.1 ps  off the mean   44.9 ps  ok

Cause
-----

The top's tree builder takes each partition's clock pin as a sink whose
insertion delay is the view's ``max_clock_tree_path``, which is the latest
register inside the partition. A lane's view gives 198.5 ps to 250.2 ps at SS
and the sequencer's 150.9 ps to 206.3 ps, so the builder drives each clock pin
early enough for the latest register to meet the top's own registers. The
lanes' registers on the port paths lie around the middle of their trees, so
they were clocked about 25 ps ahead of the top's registers that talk to them.
The flow's report at the clock tree stage showed the same thing, with the top's
boundary registers at 546.7 ps and the partitions' at about 511 ps.

Attempts
--------

1. Delay cells on the partitions' clock pins after the tree was built. A
   BUFx2 gave about 25 ps each, too coarse to land on the top's registers, and
   the later partition clock cost the scan output paths from the lanes 50 ps.
   The flow's setup at the clock tree stage fell to -111 ps, and the attempt
   was dropped.
2. Partitions balanced at the middle of their own trees. The tree stage reads
   copies of the partitions' views in which both clock tree paths become their
   mean (scripts/tree_views.py, make section TREE VIEWS). The timing arcs stay
   the views' own, and no other stage reads the copies. The stage then prints
   each partition's port registers against the top's registers at SS::

     cts: u_lane0, 457 top registers at 486.9 ps, its port registers at 479.7 ps, -7.2 ps apart at SS
     cts: u_lane3, 457 top registers at 486.3 ps, its port registers at 484.6 ps, -1.8 ps apart at SS
     cts: u_sequencer, 425 top registers at 487.4 ps, its port registers at 484.4 ps, -3.0 ps apart at SS

   With the partitions clocked later, the flow's setup at the clock tree
   stage fell to -68.5 ps, on ``scan_out[1]`` and ``scan_out[3]`` from lanes
   0 and 1, and the routed top had one track of overflow on M2 at its north
   west corner.
3. The flow's constraints gave the scan ports 40% of the period outside the
   unit at 1 GHz, which is stricter than either real mode (func gives them 10%
   at 1 GHz, shift 40% at 100 MHz). They now take func's 10%, still the
   harder of the two modes, and the sign-off's modes are unchanged. With the
   tree of attempt 2 the top then closed with no overflow.

Results
-------

The arrivals come from the project's boundary check (flat timing of all
levels, mode func). Mode shift gives the same arrivals against a 10 ns period.
Before is release 1.0's top rebuilt at 8882b38 against the same partition
layouts, which reproduced the clean checkout's figures exactly. The clock tree
column times the top's clock tree database with its estimated parasitics
(``make boundary-skew TOP_STAGE=cts``), and after is the routed top after its
ECO stage, both from ``make signoff`` at c0df85d. Each cell gives the mean
arrival in ps and, for the partitions, the mean of all their port registers.

================== ======= ======= ======= ======= ======= =======
Register group     Before          Clock tree      After
------------------ --------------- --------------- ---------------
                   SS      FF      SS      FF      SS      FF
================== ======= ======= ======= ======= ======= =======
order ports        524.2   292.5   489.9   270.4   470.5   258.2
result ports       526.6   299.2   490.2   272.9   463.0   255.8
write broadcast    533.2   302.8   490.0   271.2   471.0   258.7
update port        519.1   296.1   491.2   277.1   471.3   263.6
register block     514.5   286.5   487.9   270.3   466.9   257.8
lane 0             502.3   288.8   481.1   274.5   470.1   266.3
lane 1             498.1   292.7   482.4   275.0   471.7   266.8
lane 2             495.7   282.6   487.2   274.6   476.5   267.7
lane 3             491.3   280.1   489.5   273.5   475.9   265.3
sequencer          498.8   281.2   488.9   269.7   477.5   261.6
worst off the mean 50.2    27.3    22.4    12.1    22.1    16.7
largest spread     72.4    41.8    32.2    19.6    40.6    28.7
================== ======= ======= ======= ======= ======= =======

The worst register is now 22.1 ps from the mean at SS and 16.7 ps at FF, in
both modes, against 50 ps, so the check passes with more than half its margin
left and within the 40 ps aimed at. The clock tree database already showed it
at 22.4 ps and 12.1 ps. The top's timing improved with it.

================================ ============ ============
Figure                           Release 1.0  c0df85d
================================ ============ ============
Top sign-off, setup at SS        +12.9 ps     +74.9 ps
Top sign-off, hold at FF         +7.7 ps      +7.9 ps
Flat timing, setup at SS (func)  +30.9 ps     +60.2 ps
Flat timing, hold at FF (func)   +7.4 ps      +7.4 ps
Top placed cells                 16,192       14,676
================================ ============ ============

The tables come from ``python3 scripts/boundary_skew.py groups`` and ``judge``
on the check's arrival files. The flow's own figures for the top at the clock
tree stage were +69.9 ps setup at SS and +10.0 ps hold at FF. The skew was not
judged at TT, which the check does not time.
