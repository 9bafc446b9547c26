Flow and sign-off extraction
============================

The top missed setup at sign-off by 6.3 ps after its ECO stage, where the
flow had read +7.3 ps on the same layout. We compared the flow's extraction of
each level with the sign-off's extraction of the same DEF, net by net and path
by path, to find how far the flow's figures can be trusted.

``scripts/compare_extraction.tcl`` reads a level's netlist and the two SPEF
files, matches every net of one file to the other and to the netlist, and
fails on a missing file or an unmatched net. Both extractions are then timed
in one session with the sign-off's constraints of mode func, setup at SS and
hold at FF. The script lists the worst paths of either extraction with both
slacks, and the nets on them with their capacitance, resistance and stage
delay under each. With the sign-off's SPEF it gives the sign-off's own worst
slack at every level (113.52, 63.85 and -6.32 ps at SS, 8.88, 10.02 and
9.69 ps at FF). It failed as it should on a SPEF with one net taken out, on
one with a net renamed, and on a missing file. The comparison run was::

  LEVEL=rdl_unit CORNER=SS PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    NETLIST=build/rdl_unit/layout/eco.v SDC=constraints/rdl_unit_func.sdc \
    FLOW_SPEF=build/rdl_unit/layout/eco.spef \
    SIGNOFF_SPEF=build/signoff/rdl_unit/parasitics/SS.spef \
    EXTRA_LEFS="build/rdl_lane/layout/views/rdl_lane.lef build/rdl_sequencer/layout/views/rdl_sequencer.lef" \
    EXTRA_LIBS="build/rdl_lane/layout/views/rdl_lane_SS.lib build/rdl_sequencer/layout/views/rdl_sequencer_SS.lib" \
    openroad -exit -no_init -no_splash scripts/compare_extraction.tcl

and likewise for FF and for the partitions, which take ``final.v`` and
``final.spef`` and no views. ``PATHS`` sets the number of worst paths (20).

Results
-------

The figures come from run extraction_compare on the current layouts. The
flow's SPEF is the finish stage's for the partitions and the ECO stage's for
the top. The sign-off's SPEF is that of the last full sign-off run of each
level. A ratio is flow over sign-off, so a ratio under 1 means that the flow
reads the net lighter. Path nets are the nets on the worst 20 setup paths at
SS.

============= ============ ============ ============ ============
Level         C, all nets  R, all nets  C, path nets R, path nets
============= ============ ============ ============ ============
rdl_lane      1.143, 0.773 0.982, 0.916 1.116, 0.773 0.985, 0.971
rdl_sequencer 1.168, 0.761 0.981, 0.921 1.130, 0.991 0.983, 0.956
rdl_unit      1.115, 0.715 0.985, 0.633 1.139, 0.715 0.984, 0.957
============= ============ ============ ============ ============

Each cell gives the median and the lowest ratio. Slack differences are flow
minus sign-off on the union of the worst 20 paths of each extraction, so a
positive figure means that the flow reads the path better than sign-off does.

============= ============== ============== ============== ==============
Level         Setup at SS,   Setup at SS,   Hold at FF,    Hold at FF,
              median         largest        median         largest
============= ============== ============== ============== ==============
rdl_lane      -7.4 ps        +10.4 ps       +0.2 ps        +0.6 ps
rdl_sequencer -5.4 ps        -2.2 ps        +0.2 ps        +1.0 ps
rdl_unit      -5.5 ps        +34.0 ps       +0.3 ps        +1.1 ps
============= ============== ============== ============== ==============

Over the worst 200 paths the largest figures are +34.0 ps at SS and +4.2 ps
at FF at the top, +10.4 and +2.5 ps in the lane, and -0.8 and +4.0 ps in the
sequencer. The worst setup paths
at the top read as follows (times in ps)::

       flow   signoff    diff   arrival  required  endpoint
       19.0      -6.3    25.3     -47.6     -22.3  u_lane0/cfg_address[0]
       15.8      16.9    -1.1     -24.2     -25.4  u_lane0/cfg_address[3]
       54.7      20.7    34.0     -51.8     -17.8  u_bridge_core.response_data[0]$_DFFE_PP_/D

    C flow  signoff  ratio   R flow  signoff  ratio   delay signoff   diff  net
     41.92    42.89  0.977   3789.2   3808.0  0.995   117.3   125.0    7.7  net343
      6.25     8.74  0.715    849.1    855.9  0.992    46.2    52.9    6.7  net341

Cause
-----

The two extractions use the same rules file, but they weigh the layers
differently. We took each net's routed length on every layer from the DEF and
compared the nets that run mostly on one layer. At the top the flow reads
those on M2 17% heavier than sign-off (median), M3 6%, M4 4% and M5 3%, but
M6 3% and M7 4% lighter. Most nets are short and low, so the flow is
pessimistic on most paths. The nets that decide the top are long M7 runs in
the central channel beside the broadcast trunk, which the flow reads up to
28% light (``net341``, 6.25 against 8.74 fF), and the long nets of the top's
clock trunk, which it reads up to 16% light (``clknet_1_0_0_clk``, 25.9
against 31.0 fF). The clock accounts for most of the required-time column
above. The flow reads resistance 1.5% low on the median net, and within 5% on
every net of the worst paths.

The difference is not in the totals alone. Where we scaled each net of the
flow's SPEF to the sign-off's totals, the stages of long nets still read
about 5% faster (``net10410`` at 111.0 against 117.4 ps, with equal
capacitance and resistance), so the two extractions also spread a net's
capacitance and resistance differently. No scale on the flow's wire model
therefore makes it match sign-off net by net. None of the extraction options
that we tried moved the flow's totals.

We also timed the route stage's estimates on the same layouts. At the top
they read the channel nets far shorter than the router later makes them
(``net343`` at 15.1 fF against 42.9 fF routed), and a path up to 86.6 ps
better than sign-off. This is the router's detour round the north channel,
which no wire setting can foresee. In the partitions the estimates are
pessimistic on every worst setup path (by 10.8 ps at least), and hold at FF
reads at most 4.8 ps better, which the 10 ps hold margin of the tree and
route stages covers.

Fix
---

The ECO stage is where the top closes, and it already reads the sign-off's
extraction in its first round. The proposal changes what later rounds read.
After each round the flow extracts as before, but only the nets whose own
capacitance moved by more than 2% since the finished layout take the flow's
values. Every other net keeps the sign-off's. Those nets still read paths up
to 10.6 ps better than sign-off, so rounds judged on them aim at 11 ps more
setup, and the stage stops only at 11 ps. The floor on hold becomes 1 ps.
Without sign-off parasitics every net takes the flow's extraction and the
margin is 34 ps.

In run extraction_eco_trial we ran the stage with this change on the ECO
layout and the sign-off's extraction of it, in a scratch folder, and then ran
the sign-off's parasitics, slack and electrical checks on the result::

  eco: round 1, 10 cells changed, 6 of them to another footprint, 0 nets for repeaters, setup -0.0 ps, hold 9.6 ps, 0 slew pins, SLVT 9.3%
  eco: 394 nets timed on the flow's extraction, the others on the sign-off's
  eco: round 1, setup 10.1 ps at SS, hold 9.6 ps at FF, 0 pins over the slew limit
  eco: round 2, 1 cells changed, 1 of them to another footprint, 0 nets for repeaters, setup 19.5 ps, hold 9.6 ps, 0 slew pins, SLVT 9.3%
  eco: setup WNS 19.5 ps TNS 0.0 ps at SS, hold WNS 9.6 ps TNS 0.0 ps at FF, 19112 cells, utilization 73.8%
  PASS  slack        36 of 36 items passed, 226 s
  figures: period_ns=1 setup_slack_ns=0.017592 hold_slack_ns=0.009686

============================== ================ =================
Figure                         ECO layout       Trial with change
============================== ================ =================
Flow's setup at SS             +7.3 ps          +19.5 ps
Sign-off setup at SS (func)    -6.3 ps          +17.6 ps
Sign-off hold at FF (func)     +9.7 ps          +9.7 ps
Sign-off pins over slew limit  2                0
Largest flow lead, setup, SS   +34.0 ps         +10.6 ps
Largest flow lead, hold, FF    +1.1 ps          +1.0 ps
Nets routed again              39               16
============================== ================ =================

The flow's setup figures use the flow constraints, and the flow leads are
measured with the sign-off's constraints on the worst 20 paths. The trial's
own flow extraction, read whole, still leads sign-off by up to 31.2 ps. A
first trial that took the flow's values for every net whose capacitance
moved at all (2,921 nets, among them the clock trunk) still led by 25.2 ps,
hence the 2% threshold. The change stands as a patch for the ECO script.

Not checked
-----------

- The trial started from the ECO layout, with the sign-off's extraction of
  that layout. A rebuilt top starts from the finished layout, and the stage
  then needs a sign-off extraction of that layout, or it falls back to the
  flow's extraction and the 34 ps margin.
- The 2% threshold and the 11 ps margin rest on one layout and two trials.
- Routing, DRC, LVS and the GDS merge were not run on the trial layout. The
  router reported no violation.
- TT, mode shift and the partitions' finish stage were not compared. The
  partitions keep more than 60 ps of setup at sign-off, so their 10.4 ps lead
  changes nothing there, and no partition setting is proposed.
- The comparison reads the platform's Liberty, in which a clock gate held
  enabled passes no edge, so it leaves the registers behind such gates
  untimed, as the flow does. Sign-off times them. The worst slacks still
  equal the sign-off's at every level.
- The memories have a typical view only, so every figure here is an estimate.
