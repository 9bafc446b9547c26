Extraction correlation
======================

The compact derivative packs the partitions tighter, so the top's long wires
in the channels decide more of its timing. We compared the flow's parasitics
of the top's long nets with the sign-off's extraction, net by net, at three
points of the flow: the placement estimate (placement and clock tree
repair), the global route estimate (route stage repair) and the routed
extraction (finish and ECO stages). The layout is release 1.1.1's routed top
(``eco.odb``, with the partitions' views), and its sign-off SPEF at SS is the
reference. The partitions were compared the same way on their finished
layouts.

How we compared
---------------

``scripts/layer_parasitics.tcl`` runs in the layout tool on a level's routed
database. It sources the level's settings, any correction files named in
``SETTINGS`` and ``flow/layer_rc.tcl``, and writes three SPEF files: the
placement estimate, the global route estimate (from the guides kept in the
database) and the routed extraction through ``extract_routed``. The tree and
route stages price clock wires as M5, and so does the script.

``scripts/layer_correlation.py`` takes each net's routed length per layer
from the DEF and its total capacitance (couplings included) and the sum of
its resistors from each SPEF. Nets longer than 100 um are grouped by the
layer that carries most of their length. It prints, per group, the median
ratio flow over sign-off and the worst one (furthest from 1), and with
``--fit`` a least-squares value per um of each layer. It fails on a missing
or unreadable file, a line that it cannot parse, a layer it does not know, a
net of the flow that the sign-off lacks, a sign-off net that the DEF does not
route, and a long net that a flow file lacks. The estimates leave out the 15
tie nets of the spare cells, which are short, and the script lists them.

The timing effect comes from ``scripts/compare_extraction.tcl`` (run record
"Flow and sign-off extraction") with the flow's SPEF in place of the finish
stage's. An estimate lacks the tie nets, so it is read after the sign-off's
SPEF, and those 15 nets keep the sign-off's values.

The commands, from the repository with ``R`` the release 1.1.1 build folder,
``PNR`` and ``PNR_OPTIONS`` as in ``tools/tools.mk``, and ``OUT`` a scratch
folder::

  LEVEL=rdl_unit LAYOUT_DIR=$OUT/after/rdl_unit PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    CORNER=SS THREADS=4 DATABASE=$R/rdl_unit/layout/eco.odb \
    SETTINGS=flow/levels/compact/extraction.tcl \
    EXTRA_LEFS="views/droop_temp_sensor.lef $R/rdl_lane/layout/views/rdl_lane.lef $R/rdl_sequencer/layout/views/rdl_sequencer.lef" \
    EXTRA_LIBS="views/droop_temp_sensor_ss.lib $R/rdl_lane/layout/views/rdl_lane_SS.lib $R/rdl_sequencer/layout/views/rdl_sequencer_SS.lib" \
    $PNR $PNR_OPTIONS scripts/layer_parasitics.tcl

  python3 scripts/layer_correlation.py --def $R/rdl_unit/layout/eco.def \
    --reference $R/signoff/rdl_unit/parasitics/SS.spef \
    --flow before/routed=$OUT/before/rdl_unit/routed.spef \
    --flow after/routed=$OUT/after/rdl_unit/routed.spef   # and likewise the estimates, --fit

  LEVEL=rdl_unit CORNER=SS PLATFORM_DIR=$FLOW_HOME/platforms/asap7 NETLIST=$R/rdl_unit/layout/eco.v \
    SDC=constraints/rdl_unit_func.sdc SIGNOFF_SPEF=$R/signoff/rdl_unit/parasitics/SS.spef \
    FLOW_SPEF="$R/signoff/rdl_unit/parasitics/SS.spef $OUT/after/rdl_unit/placement.spef" \
    EXTRA_LEFS="$R/rdl_lane/layout/views/rdl_lane.lef $R/rdl_sequencer/layout/views/rdl_sequencer.lef" \
    EXTRA_LIBS="$R/rdl_lane/layout/views/rdl_lane_SS.lib $R/rdl_sequencer/layout/views/rdl_sequencer_SS.lib" \
    openroad -exit -no_init -no_splash scripts/compare_extraction.tcl

"Before" is the same run with an empty ``SETTINGS``. The partitions take
``final.odb`` and ``final.def`` and no views.

What we found
-------------

Of the top's 16,146 nets, 267 are longer than 100 um. All figures below are
from run extraction_correlation.

- The placement estimate prices every signal wire at the kit's 32.3 ohm/um
  and 0.173 fF/um. That suits M2 and M3, but the top's long nets run on M4 to
  M7, where sign-off reads 14 to 22 ohm/um. The estimate read the long M6
  and M7 nets 1.9 and 2.0 times as resistive as sign-off.
- The global route estimate read the long nets 18% heavy and 26% resistive
  (medians). The guides run longer than the routes, so this is not a matter
  of the metal's values alone.
- The routed extraction is within 4% on the medians of M4 to M7, but reads M2
  12% heavy (in ground capacitance) and M3 6% heavy, and M6 and M7 up to 14%
  light on single nets, where sign-off finds more coupling (``scan_out[11]``,
  122 um mostly on M6, 12.84 against 14.90 fF). Resistance agrees within 2%.

A least-squares fit of the long nets' capacitance over their routed lengths
gives these values per um (fF/um)::

  C                M2        M3        M4        M5        M6        M7
  sign-off     0.1565    0.1465    0.1795    0.1481    0.1659    0.1378
  routed       0.1872    0.1571    0.1834    0.1539    0.1615    0.1346

None of the extraction options moves the routed values the right way.
``-context_depth`` of 1 to 3 and ``-cc_model`` of 1 and 3 lower the
capacitance of every layer, ``-cc_model`` of 6 and 12, ``-coupling_threshold``
of 0 and 1 and ``-exact`` change nothing, and ``-lef_res`` changes resistance
alone. The layout tool does not implement ``adjust_rc``. The
extraction does follow the rules' tables layer by layer (a factor of 1.5 on
the M7 tables alone moved the M7 nets' median from 0.993 to 1.056), so the
routed correction scales the coupling and ground columns of each layer's
tables in a copy of the kit's rules.

Values chosen
-------------

``flow/levels/compact/extraction.tcl`` holds them, and ``flow/layer_rc.tcl``
applies them only where a level's settings define them, so they take effect
once the compact top's settings source that file. Every value started
at the kit's and was divided, in each of four rounds, by the median ratio of
the group that it serves:

- ``layer_rc``, the global route estimate of each layer, by the median of the
  long nets mostly on that layer, capacitance and resistance apart.
- ``wire_rc``, the placement estimate, horizontal by the M6 nets and
  vertical by the M7 nets.
- ``routed_capacitance``, a factor per layer on the rules, by the median of
  the routed extraction.

After the fourth round every capacitance median of the global route estimate
and the routed extraction lies within 2.5% of 1. The placement estimate's
lies within 2% on M6 and M7 and between 0.955 and 1.090 on the other layers.
The resistance medians of M6 and M7 lie within 0.5% for placement, and at
1.075 and 0.946 for global routes, where M6 was still falling by about 3% a
round. The global route resistance of the M5 nets went 1.23, 1.09, 1.14,
1.18 and 1.18 over the rounds. The M5 value hardly moves it, because those
nets' guides lie largely on other layers, so we stopped there.
The fitted M6 value for global routes (5.3 ohm/um) is far from the metal's
own 14.4 ohm/um, and only holds for guides like this top's.

Results
-------

Each cell gives the median and the worst ratio, flow over sign-off, of the
top's long nets.

Placement estimate:

====== ==== ============ ============ ============ ============
Layer  Nets C before     C after      R before     R after
====== ==== ============ ============ ============ ============
M2     39   1.049, 1.698 1.009, 1.556 1.076, 1.352 0.573, 0.501
M3     18   1.240, 1.811 1.090, 1.453 1.071, 1.344 0.540, 0.455
M4     63   1.010, 1.794 0.955, 1.724 1.483, 1.969 0.785, 0.560
M5     41   1.154, 1.824 0.983, 1.498 1.556, 1.813 0.755, 0.595
M6     70   1.057, 1.811 0.996, 1.729 1.893, 2.437 0.998, 0.558
M7     36   1.188, 1.524 1.016, 0.704 2.036, 2.363 1.004, 0.700
all    267  1.100, 1.824 0.993, 1.729 1.564, 2.437 0.799, 0.455
====== ==== ============ ============ ============ ============

Global route estimate:

====== ==== ============ ============ ============ ============
Layer  Nets C before     C after      R before     R after
====== ==== ============ ============ ============ ============
M2     39   1.288, 1.764 1.025, 1.546 1.224, 1.687 0.985, 1.590
M3     18   1.189, 1.686 1.024, 1.610 0.941, 1.442 0.977, 0.422
M4     63   1.195, 1.757 0.982, 1.413 1.229, 2.918 1.012, 2.350
M5     41   1.149, 1.533 1.002, 1.374 1.234, 1.854 1.185, 2.589
M6     70   1.184, 1.628 0.997, 1.426 1.445, 2.998 1.075, 2.402
M7     36   1.012, 1.396 0.997, 0.716 1.234, 2.069 0.946, 2.891
all    267  1.177, 1.764 0.999, 1.610 1.256, 2.998 1.026, 2.891
====== ==== ============ ============ ============ ============

Routed extraction:

====== ==== ============ ============ ============ ============
Layer  Nets C before     C after      R before     R after
====== ==== ============ ============ ============ ============
M2     39   1.117, 1.257 1.003, 0.885 0.995, 0.992 0.995, 0.992
M3     18   1.060, 1.229 1.003, 0.916 0.997, 0.991 0.997, 0.991
M4     63   1.030, 1.135 0.999, 0.901 0.995, 0.988 0.995, 0.988
M5     41   1.036, 1.174 1.001, 0.886 0.996, 0.991 0.996, 0.991
M6     70   0.983, 0.861 1.000, 0.891 0.994, 0.980 0.994, 0.980
M7     36   0.993, 0.884 1.001, 0.870 0.996, 0.991 0.996, 0.991
all    267  1.023, 1.257 1.001, 0.870 0.995, 0.980 0.995, 0.980
====== ==== ============ ============ ============ ============

Setup at SS with the sign-off's constraints (mode func), on the worst 20
paths of either parasitics, flow minus sign-off. Sign-off reads +74.94 ps::

  compare: rdl_unit SS setup worst slack flow 68.75 ps, sign-off 74.94 ps; on 27 paths flow minus sign-off median -4.2 ps, largest -2.3 ps
  compare: rdl_unit SS setup worst slack flow 71.65 ps, sign-off 74.94 ps; on 23 paths flow minus sign-off median -3.1 ps, largest -1.7 ps

================== ========== ========== ============ ============
Parasitics         WNS before WNS after  Diff. before Diff. after
================== ========== ========== ============ ============
Placement estimate +64.5 ps   +67.1 ps   -11.0, -6.8  -7.8, -1.1
Global route       +60.3 ps   +66.6 ps   -14.6, -11.0 -5.3, -1.2
Routed extraction  +68.8 ps   +71.7 ps   -4.2, -2.3   -3.1, -1.7
================== ========== ========== ============ ============

A difference cell gives the median and the largest. On this layout every
parasitics reads the worst paths slower than sign-off, before and after, so
the correction takes out pessimism and adds no lead.

Partitions
----------

The values are fitted on the top and are meant for the compact top alone.
On the partitions (112 and 180 long nets, none mainly on M7) the kit's values
keep every estimate pessimistic, and the routed extraction reads the long
nets 2.5% and 3.8% heavy. With the top's values the global route estimate
reads the partitions' M6 nets 30% low in resistance. The lane's routed
extraction then leads sign-off by up to 8.5 ps on its worst setup paths
(6.3 ps with the kit's values), and the sequencer's by up to 1.2 ps (0.2 ps).
No partition setting is proposed.

Release 1.1
-----------

With no correction in the settings, the finish stage of this branch on
release 1.1.1's ``route.odb`` of the lane and of the top wrote ``final.spef``,
``final.def`` and ``final.v`` byte-identical to the release's (SHA-256 of the
top's SPEF ``253ac7ef...f5c``, of the lane's ``b164a7f6...980``)::

  LEVEL=rdl_unit LAYOUT_DIR=$OUT/finish/rdl_unit PLATFORM_DIR=$FLOW_HOME/platforms/asap7 CORNER=SS \
    THREADS=4 FLOW_SDC=constraints/rdl_unit_flow.sdc EXTRA_LEFS="..." EXTRA_LIBS="..." \
    $PNR $PNR_OPTIONS flow/finish.tcl      # with route.odb copied into LAYOUT_DIR
  cmp $OUT/finish/rdl_unit/final.spef $R/rdl_unit/layout/final.spef

In a scratch copy whose top settings source the compact values, the same
finish stage wrote the same DEF, and a SPEF with exactly the routed ratios of
the table above. Its own summary moved from +69.2 to +72.4 ps setup at SS
with the flow constraints::

  final: setup WNS 69.2 ps TNS 0.0 ps at SS, hold WNS 8.5 ps TNS 0.0 ps at FF, 14682 cells, utilization 73.4%
  final: setup WNS 72.4 ps TNS 0.0 ps at SS, hold WNS 8.0 ps TNS 0.0 ps at FF, 14682 cells, utilization 73.4%

The standalone extraction of ``scripts/layer_parasitics.tcl`` on a finished
database differs from the finish stage's in the last digit of 231 resistor
and capacitor values at the top, which changes no figure above.

Checks of the scripts
---------------------

``scripts/layer_correlation.py`` failed as it should on a flow SPEF with one
long net (``net4093``) taken out, on one whose first capacitor line had lost
its value, and on a DEF with one wire on a layer ``M77``. ``extract_routed``
failed on settings that name a layer ``M77``, which the rules lack.

Not compared
------------

- Hold at FF, TT, mode shift and the partitions' estimates were not timed.
- The estimates were made on the routed database, with the final cells and
  the router's guides. The stages make theirs on earlier placements, and the
  route stage's detours round the north channel (run record "Flow and
  sign-off extraction") are not in any estimate.
- The values rest on one layout. The compact top will have shorter channels
  and other guides, so its first routed layout should be compared again.
- The placement estimate cannot tell layers apart. Fitted on M6 and M7, it
  reads long nets mainly on M2 to M5 22% to 46% low in resistance, where the
  kit's value read them 7% to 56% high.
- The memories have a typical view only, so the timing figures are
  estimates.

For the plan
------------

The compact top takes its wire values from ``flow/levels/compact/extraction.tcl``.
They were fitted net by net on release 1.1.1's top against the sign-off's
extraction, on the 267 nets longer than 100 um (run record "Extraction
correlation"). For the nets mainly on M6 and M7, the placement estimate now
reads capacitance and resistance within 2% of sign-off (medians), and the
global route estimate capacitance within 0.3% and resistance 7.5% high on M6
and 5.4% low on M7. The routed extraction reads every layer's median within
0.3%. On that layout all three still read the worst setup paths at SS
slower than sign-off, by less than before. The partitions keep the kit's
values.

============================ ============== ==============
Top, nets over 100 um        Kit's values   Compact values
============================ ============== ==============
Placement, M6 and M7, C      1.057, 1.188   0.996, 1.016
Placement, M6 and M7, R      1.893, 2.036   0.998, 1.004
Global route, M6 and M7, C   1.184, 1.012   0.997, 0.997
Global route, M6 and M7, R   1.445, 1.234   1.075, 0.946
Routed, M6 and M7, C         0.983, 0.993   1.000, 1.001
Setup at SS, placement       -11.0 ps       -7.8 ps
Setup at SS, global route    -14.6 ps       -5.3 ps
Setup at SS, routed          -4.2 ps        -3.1 ps
============================ ============== ==============

Ratios are medians, flow over sign-off. A setup figure is the median of flow
minus sign-off over the worst 20 paths of either parasitics.

1.1 GHz grade
-------------

The 1.1 GHz grade (``make VARIANT=fast``) takes its settings from the compact
derivative, so its top reads the compact values of
``flow/levels/compact/extraction.tcl`` and its partitions the kit's. A fast
partition was to take fitted values as well if its flow and sign-off
extractions disagreed by more than 5% on its worst paths. We timed each level
of the grade with both extractions of its own layout, setup at SS and hold at
FF with the constraints of mode func. The flow's SPEF is the finish stage's
for the partitions and the ECO stage's for the top.

``scripts/compare_extraction.tcl`` now also prints the sign-off's data
arrival of each path (clock latency included) and the difference as a share
of it, and gives the median and range of that share in its summary. The
sessions ran from the repository, with ``B`` the build folder and one thread
each::

  LEVEL=rdl_unit CORNER=FF PATHS=20 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    NETLIST=$B/fast/rdl_unit/layout/eco.v SDC=constraints/fast/rdl_unit_func.sdc \
    FLOW_SPEF=$B/fast/rdl_unit/layout/eco.spef SIGNOFF_SPEF=$B/correlation_fast/FF.spef \
    EXTRA_LEFS="$B/fast/rdl_lane/layout/views/rdl_lane.lef $B/fast/rdl_sequencer/layout/views/rdl_sequencer.lef" \
    EXTRA_LIBS="$B/fast/rdl_lane/layout/views/rdl_lane_FF.lib $B/fast/rdl_sequencer/layout/views/rdl_sequencer_FF.lib" \
    openroad -threads 1 -exit -no_init -no_splash scripts/compare_extraction.tcl

and likewise at SS. The partitions take ``final.v``, ``final.spef``,
``$B/signoff/rdl_lane_fast/parasitics/SS.spef`` (or ``FF.spef``, and the same
for ``rdl_sequencer_fast``) and no views. The sensor's views come from
``scripts/read_cells.tcl``. The top's sign-off SPEF is a copy of that of
``rdl_unit_fast``, taken while its sign-off folder was being rewritten. Every
net of the two SPEF files matched the other and the netlist at every level.

============= =========== ========= ========= ========== ===== ================
Level         Check       Flow      Sign-off  Difference Paths Share of arrival
============= =========== ========= ========= ========== ===== ================
rdl_lane      setup at SS +61.42 ps +64.70 ps -3.0 ps    20    -0.30%, -1.89%
rdl_lane      hold at FF  +9.87 ps  +9.33 ps  +0.1 ps    23    +0.05%, +1.08%
rdl_sequencer setup at SS +46.15 ps +50.92 ps -5.5 ps    21    -0.54%, -1.16%
rdl_sequencer hold at FF  +10.53 ps +9.57 ps  +0.4 ps    23    +0.30%, +0.69%
rdl_unit      setup at SS +28.92 ps +37.05 ps -13.9 ps   23    -1.15%, -1.34%
rdl_unit      hold at FF  +6.97 ps  +1.87 ps  +2.3 ps    38    +0.86%, +3.68%
============= =========== ========= ========= ========== ===== ================

Flow and sign-off give the worst slack under each extraction. A difference
is the median of flow minus sign-off over the worst 20 paths of either
extraction (their number in the Paths column), so a positive figure means
that the flow reads the path better. A share gives the median and the value
furthest from zero.

- Neither partition needs fitted values, and none was tried. On their worst
  paths the two extractions differ by at most 1.89% of the arrival (the lane,
  setup at SS, ``ways[1].u_way.u_sram.u_ram/addr_in[5]``, which the flow reads
  18.5 ps worse), and by at most 1.08% in hold at FF. The flow reads every
  worst setup path at SS worse than sign-off (by 1.9 to 18.5 ps), and hold at
  FF within 1.5 ps either way. The partitions keep the kit's values, and no
  setting was changed.
- The top reads setup at SS 12 to 16 ps pessimistic on the update port's
  registers and hold at FF up to 11.0 ps optimistic on the same registers.
  Both follow from the capture clock of those registers, described below.
  Neither exceeds 5% of the arrival.

Hold at FF of the top
~~~~~~~~~~~~~~~~~~~~~

The worst 20 hold paths under sign-off and the worst 20 under the flow share
only two endpoints (``g_lane[0].u_order_port.lane_order_data[81]`` and
``g_lane[0].u_result_port.result_data[32]``). Sign-off's 20 are the update
port's 18 registers and lane 0's order and result ports, with a median
difference of +10.8 ps. The flow's 20 are lane 0's ports, scan paths of the
register block and the ring bridge's held data, with a median of 0.0 ps.
Times are in ps, the arrival and required columns give flow minus sign-off,
and the data column the sign-off's arrival::

       flow   signoff    diff   arrival  required      data   share  endpoint
       12.8       1.9    11.0      -8.7     -19.7     297.6   3.68%  u_update_port.sequencer_update_data[116]$_DFF_P_/D
        7.0       4.8     2.2     -18.6     -20.8     284.0   0.76%  g_lane[0].u_order_port.lane_order_data[81]$_DFF_P_/SI
        7.3       4.9     2.4      -3.8      -6.2     266.5   0.91%  g_lane[0].u_result_port.result_data[32]$_DFF_P_/SI
       17.4       6.5    10.8      -8.8     -19.7     303.7   3.57%  u_update_port.sequencer_update_data[185]$_DFF_P_/D
       16.8       6.8    10.0      -8.9     -19.0     300.9   3.34%  u_update_port.sequencer_update_data[12]$_DFF_P_/D
       17.8       7.1    10.7      -9.0     -19.7     302.9   3.53%  u_update_port.sequencer_update_data[74]$_DFF_P_/D
       18.1       7.1    11.0      -8.7     -19.7     304.1   3.61%  u_update_port.sequencer_update_data[181]$_DFF_P_/D
       18.1       7.1    10.9      -8.8     -19.7     304.2   3.59%  u_update_port.sequencer_update_data[186]$_DFF_P_/D
       18.0       7.2    10.9      -8.8     -19.7     304.2   3.58%  u_update_port.sequencer_update_data[177]$_DFF_P_/D
       17.6       7.2    10.5      -9.2     -19.6     303.9   3.44%  u_update_port.sequencer_update_data[164]$_DFF_P_/D
       17.5       7.3    10.2      -8.9     -19.0     301.6   3.37%  u_update_port.sequencer_update_data[117]$_DFF_P_/D
       18.2       7.3    10.9      -8.8     -19.7     304.0   3.58%  u_update_port.sequencer_update_data[178]$_DFF_P_/D
       18.2       7.5    10.7      -9.0     -19.7     303.7   3.53%  u_update_port.sequencer_update_data[138]$_DFF_P_/D
       18.2       7.5    10.8      -8.9     -19.7     303.4   3.55%  u_update_port.sequencer_update_data[187]$_DFF_P_/D
       18.1       7.6    10.5      -9.0     -19.6     303.2   3.48%  u_update_port.sequencer_update_data[179]$_DFF_P_/D
       18.4       7.6    10.8      -8.9     -19.7     304.1   3.55%  u_update_port.sequencer_update_data[98]$_DFF_P_/D
       18.4       7.6    10.8      -8.8     -19.6     303.8   3.56%  u_update_port.sequencer_update_data[150]$_DFF_P_/D
       18.6       7.6    11.0      -8.7     -19.7     303.1   3.62%  u_update_port.sequencer_update_data[44]$_DFF_P_/D
       18.4       7.7    10.8      -8.9     -19.7     304.2   3.53%  u_update_port.sequencer_update_data[137]$_DFF_P_/D
       18.6       7.8    10.8      -8.8     -19.7     304.9   3.55%  u_update_port.sequencer_update_data[191]$_DFF_P_/D
       10.9       8.7     2.2      -4.1      -6.3     276.9   0.80%  g_lane[0].u_result_port.result_data[42]$_DFF_P_/SI
       10.0      10.1    -0.1      -4.0      -3.8     256.3  -0.05%  u_register_block.g_h3[20].value[30]$_SDFF_PP1_/SI
       10.6      10.1     0.5      -2.8      -3.2     256.7   0.18%  u_register_block.g_h3[1].value[0]$_SDFF_PP1_/SI
        9.9      10.1    -0.2      -4.1      -3.8     256.6  -0.09%  u_register_block.g_h3[20].value[27]$_SDFF_PP1_/SI
        9.7      10.2    -0.5      -4.2      -3.7     255.6  -0.18%  u_register_block.g_h3[29].value[22]$_SDFF_PP1_/SI
       10.0      10.2    -0.3      -4.2      -3.9     256.5  -0.10%  u_register_block.g_h3[24].value[3]$_SDFF_PP1_/SI
       10.4      10.4    -0.1      -3.9      -3.8     255.0  -0.03%  u_register_block.g_h3[29].value[3]$_SDFF_PP1_/SI
       10.4      10.5    -0.0      -3.8      -3.7     256.4  -0.01%  u_register_block.g_h3[29].value[31]$_SDFF_PP1_/SI
       10.5      10.5     0.0      -3.9      -3.9     257.2   0.01%  u_register_block.g_h3[20].value[20]$_SDFF_PP0_/SI
       11.2      10.6     0.6      -2.9      -3.5     255.6   0.24%  u_register_block.g_mask[3].value[4]$_SDFF_PP0_/SI
       10.6      10.7    -0.0      -3.8      -3.8     256.0  -0.02%  u_register_block.g_mask[5].value[14]$_SDFF_PP0_/SI
       11.2      10.9     0.3      -3.6      -3.9     256.9   0.13%  u_register_block.g_h3[20].value[1]$_SDFF_PP0_/SI
       11.2      11.1     0.2       0.1      -0.1      77.2   0.23%  u_ring_controller.u_bridge_ring.held_data[22]$_DFFE_PP_/D
       11.0      11.1    -0.0      -4.0      -3.9     257.4  -0.02%  u_register_block.g_h3[24].value[6]$_SDFF_PP1_/SI
       10.7      11.1    -0.4      -0.2       0.2      77.3  -0.51%  u_ring_controller.u_bridge_ring.held_data[12]$_DFFE_PP_/D
       10.4      11.2    -0.8      -0.5       0.4      76.4  -1.06%  u_ring_controller.u_bridge_ring.held_data[24]$_DFFE_PP_/D
       11.0      11.3    -0.3      -4.2      -3.8     255.7  -0.12%  u_register_block.g_h3[20].value[19]$_SDFF_PP1_/SI
       11.2      11.6    -0.4      -4.3      -3.9     256.0  -0.16%  u_register_block.g_h3[4].value[19]$_SDFF_PP1_/SI

The difference lies on the clock side. We read the full clock paths of
``sequencer_update_data[116]`` under each extraction with ``report_checks
-path_delay min -format full_clock_expanded``. The flow reads the capture
clock at the update port's registers, at the north edge, 19.7 ps early, and
15.4 ps of that lies in the stage from ``clkbuf_1_0_0_clk`` over the trunk net
``clknet_1_0_0_clk`` through ``clkbuf_2_1__f_clk``, the branch that clocks the
update port and lane 0's order port. The flow's extraction gives that net
21.6 fF against 23.6 fF, with the same resistance (3.27 against 3.28 kohm).
The data side, the port's buffer and two hold buffers, agrees within 0.5 ps.
The launch moves by only 9 ps, because the port's budget counts from the
register at the mean clock arrival, so the flow reads these paths 10 to 11 ps
better than sign-off does.

=================================================== ========= =========
Point on the path of ``sequencer_update_data[116]`` Flow      Sign-off
=================================================== ========= =========
Capture clock at ``clkbuf_1_0_0_clk/Y``             54.5 ps   56.7 ps
Capture clock at ``clkbuf_2_1__f_clk/Y``            104.4 ps  122.1 ps
Capture clock at the register                       261.5 ps  281.2 ps
Budget reference (mean clock arrival)               217.3 ps  226.5 ps
Data path from the port                             71.6 ps   71.1 ps
Hold slack                                          +12.8 ps  +1.9 ps
=================================================== ========= =========

At SS the required times of the same registers move by 19 to 21 ps as well,
which makes the flow 12 to 16 ps pessimistic there. Lane 0's order port has
both ends on that branch and differs by 2.2 ps. The flow's hold figure at the
top therefore reads up to 11 ps better than sign-off, which still passes at
+1.87 ps.

Not run for the grade
~~~~~~~~~~~~~~~~~~~~~

- TT, mode shift and the placement and global route estimates were not
  compared, and no flow stage or sign-off was run.
- The share is taken of the whole data arrival, clock latency included, as
  the rule reads. Against the data path alone the partitions' hold
  differences of up to 1.5 ps would weigh more, which we did not measure.
- The clock paths at SS were not expanded. The SS figures above rest on the
  required-time column alone.
- The memories have a typical view only, so every figure here is an
  estimate.
