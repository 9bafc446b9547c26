Sensor alarm ECO
================

Release 1.1 holds ``sensor_alarm`` until ALARM[0] is cleared. The RTL patch
gives the output register the next value ``alarm | alarm_sticky`` under the same
reset. We made the change on the routed top of release 1.0.1 (its ECO round,
``eco.odb``) with spare gates and new wires alone, so the base layers of 1.0.1
stay as they are.

Cone of the output register
---------------------------

The ECO stage (``make alarm-eco``) found the cone by query. In this database
the output register ``u_sensor_interface.sensor_alarm$_SDFF_PP0_`` sits at
(108.8, 8.0) um, at the end of scan chain 14. Its D pin is driven by the NOR2
``_10823_`` at (108.2, 19.3). Input A of the NOR2 (net ``net4732``) traces back
through two inverters, a buffer and a hold buffer to the QN of the first alarm
register, which sits beside the sensor at (81.0, 158.6) um, so it carries the
inverted alarm. Input B is the core reset. ALARM[0]
(``u_register_block.alarm_sticky$_SDFFE_PP0P_``) is at (83.0, 35.8) um, and its
QN net ``_03381_`` carries the inverted sticky bit.

The new next value is ``NOR2(INV(NAND2(net4732, _03381_)), reset)``, which
needs one spare NAND2 and one spare inverter. The NOR2, the reset input, SE and
SI of the register stay, so the reset and the scan chain are unchanged.

Spares
------

The top has 15 spare clusters. The stage takes the one whose free NAND2 and
inverter need the least new wire, counted from each spare to the nearest pin of
the net it joins:

======= ==================================== ==================
Cluster Place                                New wire, estimate
======= ==================================== ==================
12      beside the driver of ``net4732``,    50.4 um
        (110 to 112, 35) um
10      (91 to 94, 36) um                    51.2 um
11      (98 to 101, 32) um                   57.1 um
8       (77 to 80, 11) um                    79.3 um
======= ==================================== ==================

``spare_nand_12`` and ``spare_inverter_12`` were used. Their inputs left the
tie net ``spare_low_12``, and the NOR2's input A moved to the inverter.

Hold on the new path from ALARM[0] was 75.7 ps at FF on placement estimates,
over the stage's floor of 10 ps, so no spare buffer was needed. With the floor
raised to force it, the stage put ``spare_buffer_12`` in front of the NOR2 and
routed it clean, which shows that the repair works. With one spare moved by a
site after the edit, the stage stopped on its own check of the base layers, as
it must.

Routing
-------

Incremental global routing and detailed routing took only the five nets whose
pins changed (``net4732``, ``_03381_``, the two new nets and ``spare_low_12``).
The router also moved the pin access of one neighbour, ``_05869_``, by 36 nm
beside the ALARM[0] register to make room for the new branch. Neither setting
those nets dont_touch nor keeping the old wire of ``_03381_`` stopped that.
The router left no violation, and the stage took about 50 seconds.

Timing of the changed paths
---------------------------

Both sides are timed with the flow's extraction of each database, with the
constraints of each mode. Slack in ps:

========================= ===== ================ ================
Path                      Scene Setup            Hold
========================= ===== ================ ================
to the output register D  SS    421.7 -> 366.4   159.8 -> 159.9
to the output register D  FF    690.2 -> 672.7   80.1 -> 80.2
through ``_03381_``       SS    565.1 -> 501.5   71.8 -> 118.5
through ``_03381_``       FF    768.6 -> 739.7   26.5 -> 50.0
through ``net4732``       SS    199.5 -> 205.4   359.3 -> 354.1
through ``net4732``       FF    579.9 -> 582.0   176.5 -> 173.9
through the new nets      SS    366.4            179.3
through the new nets      FF    672.7            81.2
========================= ===== ================ ================

The figures are for mode func. Mode shift gives the same hold figures, and
setup 9000 ps higher, since its period is 10 ns. The path from ALARM[0] now
sets the register's setup, with 366 ps to spare at SS. Hold through
``_03381_`` rose because its wire grew by the new branch.

Over the whole top, after the change, setup is 69.2 ps at SS and hold 8.5 ps
at FF in mode func, as before it.

Sign-off
--------

The first sign-off of the ECO, at 87bc828, ran before the bench patch of
release 1.1 was in eco/. Everything passed but the bench, which still expected
a pulse of one cycle ("sensor_alarm high for more than one cycle" at cycle
873), and the coverage, mutant and gate-level runs that stop on the same test.
With the bench patch (``+test=sensor`` now runs the sensor checks and the
eight directed ``alarm_`` cases, each after a core reset) the whole run passes.

The ECO's whole sign-off in release 1.1, ``signoff run
signoff/rdl_unit_eco.toml`` at 101176b on the layouts of the clean checkout's
``make signoff`` (run record "Release 1.1")::

  PASS  equiv        6 of 6 items passed, 98 s
  PASS  frozen       7 of 7 items passed, 131 s
  PASS  rtl          6 of 6 items passed, 221 s
  PASS  bench        16 of 16 items passed, 323 s
  PASS  slack        36 of 36 items passed, 324 s
  PASS  coverage     3 of 3 items passed, 363 s
  PASS  lvs          7 of 7 items passed, 440 s
  PASS  gatesim      24 of 24 items passed, 610 s
  PASS  ir           2 of 2 items passed, 694 s
  PASS  mutants      2 of 2 items passed, 1453 s
  PASS  drc          3 of 3 items passed, 1467 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS rdl_unit_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check compared the ECO's DEF with the 1.0.1 top's:

=============== ======= =====================================================
Figure          Value   Goal
=============== ======= =====================================================
cells added     0       at most 0
cells removed   0       at most 0
cells resized   0       at most 0
cells moved     0       at most 0
nets rerouted   6       at most 6, the five nets of the change and one
                        neighbour whose pin access moved by 36 nm
=============== ======= =====================================================

Ports, base layers, placement, clock tree, pins, pin order and outline show no
change. The rtl check proves the ECO netlist against the patched RTL, and
equiv against the patched RTL's synthesis, which is the only synthesis the
change needs (7,082 cells at 1.0.1, 6,986 for the patched top, which is
synthesis noise; the ECO itself uses spares). Other lines of the same run::

  drc   deck ran 258 rules; 0 wires, vias or pins of the database missing from the GDS;
        0 cells differ between the GDS and the database
  lvs   0 shorts, 0 of 16150 nets open, 0 of 1465 ports lack their label
  ir    drop/VDD 0.68143 % (at most 2), drop/VSS 0.73171 % (at most 2)
  slack setup +74.9 ps at SS, hold +7.9 ps at FF, as the 1.0.1 top

The mutant draw of the patched top left one survivor that the 1.0.1 draw did
not make: ``write_strobe`` stuck at 1 in the word enable of an H3 register
(rdl_register_block.sv, line 201), which lets a read of an H3 word overwrite
it. The ring test reads each H3 word once after writing it and then resets the
matrices, so the overwrite is never read back. It stands in the README's open
items.

Own checks
----------

All with ``CHECK_STAGE=alarm_eco``, on the same layout:

=========================== ======================================================
Check                       Result
=========================== ======================================================
floorplan, utilization,     PASS; 73.4%, SLVT 2.5%, 3406 of 3406 scan flops in
channels, keep-out          chains, nearest cell 4.036 um from the sensor, no
                            signal shape on M1 to M5 over it
scan shift                  SCAN PASS, 16 chains, chain 14 652 flops
four-state run              passed on the patched sources
flat timing                 FLAT TIMING PASS, setup +60.2 ps at SS, hold +7.4 ps
                            at FF, both modes
boundary skew               BOUNDARY SKEW PASS, at most 22.1 ps from the mean
sensor IR                   SENSOR IR PASS, 0.229% on VDD and 0.212% on VSS
abstract                    ABSTRACT PASS
partition views             PARTITION VIEWS PASS
unit model                  UNIT MODEL PASS
=========================== ======================================================

The own checks of the table above ran on the ECO of the development build at
87bc828 and again inside release 1.1's ``make signoff`` (run record "Release
1.1"). ``make handoff UNIT_STAGE=alarm_eco`` builds the hand-off set of
release 1.1 from the ECO database and the sign-off's extraction.
