Release 1.1.1
=============

Release 1.1.1 is a bench release on the layouts and hand-off of release 1.1.
The RTL, constraints, layout and ECO scripts, the models and the sign-off
settings are those of 101176b. The bench (tb/ and release 1.1's bench patch in
eco/) gains a case for each behaviour that a mutant of the 1.1 sign-off
survived in, and the interface specification gains the sentences that the
cases follow from. The release commit is eacdb17.

Runs
----

* ``make signoff`` on a clean clone at eacdb17 beside the reference copy of
  the limits, with an empty build folder, from 13:33 to 14:32 (layout at 4
  threads, sign-off at 12). It rebuilt release 1.0.1's three levels and 1.1's
  ECO, ran the whole sign-off of all four configurations and the own checks,
  and passed with signoff/pending empty.
* ``signoff run signoff/CONFIG.toml --release`` on all four configurations, in
  the same clone, from 14:17 to 15:15.
* CI (``.ci/run`` with an empty HOME) on a clean clone at eacdb17: 11 steps
  passed in 14 minutes, beside the ``make signoff`` above. On a clean clone at
  d609fe2, which adds only these records, 11 steps passed in 15 minutes.
* ``signoff run CONFIG --only design,bench,coverage,mutants`` on all four
  configurations during development, at eacdb17.

The layouts are release 1.1's. The final DEF, netlist and the flow's
parasitics of each partition, and the DEF and netlist of the top's ECO and of
the alarm ECO, have the same SHA-256 sums as those of release 1.1's clean run.

Sign-off lines
--------------

::

  make signoff, eacdb17:
  SIGNOFF PASS rdl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_sequencer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rdl_unit_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF AND OWN CHECKS PASSED

  signoff run --release, eacdb17:
  SIGNOFF PASS rdl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_sequencer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rdl_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rdl_unit_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release runs' output is in runs/signoff_CONFIG.txt.

=================== ============== ============== ============== =================
Configuration       Setup at SS    Hold at FF     Mutants, all   Mutants, control
=================== ============== ============== ============== =================
rdl_lane            +111.9 ps      +7.2 ps        96.7%          100%
rdl_sequencer       +74.1 ps       +9.1 ps        100%           100%
rdl_unit (1.0.1)    +74.9 ps       +7.9 ps        93.3%          90%
rdl_unit_eco (1.1)  +74.9 ps       +7.9 ps        93.3%          95%
=================== ============== ============== ============== =================

The own checks gave release 1.1's figures: scan shift through all chains, the
four-state run on the frozen and on the patched sources, flat timing (+60.2
ps at SS, +7.4 ps at FF), boundary skew, the sensor's IR drop, the floorplan
checks, the abstract and both timing-view checks.

Survivors and their cases
-------------------------

The survivors are those of release 1.1's ``make signoff`` (run record "Release
1.1"). Each case was written from the interface specification and judged at
the unit's ports or over the ring. "Caught" means that the run named fails
with the mutant on, in the sign-off's mutant check at eacdb17.

============== ======================== ======================================= ================================== ===========
Configuration  Mutant                   Behaviour                               Case (run)                         1.1.1
============== ======================== ======================================= ================================== ===========
rdl_lane       6: ``cfg_address[7]``    a write one address bit away from an    register neighbour sweep (ring)    survives,
               stuck at 0, way 3 word 3 H3 word leaves the word alone                                              see below
               of the lane's copy
rdl_lane       20: ``broadcast_target`` a way write at an index below 4 leaves  stash entries beside way writes    caught
               bit 2 stuck at 1 in the  the stash slot of that number           (config)
               stash decode
rdl_lane       25: way 3's matrix row   every bit of every H3 matrix and of     H3 bit sweep (config)              caught
               11 bit 6 stuck at 1      the ID reaches the index
rdl_sequencer  13: ``update_parked``    a newer change of an unparked stash     relocation chains (directed),      caught
               stuck at 1               entry leaves it unparked                updates in flight (race)
rdl_sequencer  92: ``u_stash.bump``     a round that finds four listed stash    none possible                      set aside,
               stuck at 0               entries                                                                    see below
rdl_unit       3: lane 1's way write    a core reset writes nothing into the    none possible                      survives,
               enables reset to 0010    lanes after ``S + 4``                                                      see below
rdl_unit       23: the bucket's gain    the token refill phase, seen in the     token phase (load)                 caught
               at tick 6, not 7         edges of round writes
rdl_unit       26: temperature bit 6    every bit of SENSOR_CONTROL and         sensor register walk (sensor)      survives,
               stuck at 0               SENSOR_READING                                                             see below
rdl_unit       94: the stash search     a replace or change of a stash entry    relocation chains (directed),      caught
               enable inverted          keeps its own round count               updates in flight (race)
rdl_unit       96: ``!kill`` inverted   as 92                                   none possible                      survives,
               in the stash bump                                                                                   see below
rdl_unit       103: UPDATE_COUNT bit 18 each counter carried through its upper  counter carries (resets)           survives,
               stuck at 0               bits                                                                       see below
rdl_unit       110: ``s5_three_step``   the victim pointer after rounds of two  relocation chains (directed)       caught
               stuck at 1               and of three broadcasts
rdl_unit_eco   112: ``write_strobe``    a read leaves every register as it      register neighbour sweep (ring)    caught
               stuck at 1, H3 word 12   is, whatever its data field
============== ======================== ======================================= ================================== ===========

The new cases cover the class and not only the drawn bit:

* Register neighbour sweep (ring). Every listed register is written with a
  value of its own and read twice with the complement of that value in the
  request's data field, after a write and after a read. All 200 unlisted
  addresses one bit away from a listed one are written and read, and must
  answer with an error and change nothing. Every register is then read back,
  and the lanes' own copies of the matrices and masks are judged by lookups of
  four entries in every way, with every state, phase and order type. The sweep
  runs in ascending and in descending address order, because a stray write
  into a copy is undone by the next write of the copy's own address.
* Stash entries beside way writes (config). Three entries wait in the stash
  until their rounds park, then inserts write every way at indexes 0 to 3,
  and every stash and way entry is looked up on every lane.
* H3 bit sweep (config). For each way, the ways below it map every ID to one
  filled index, and the 32 IDs with a single bit set are inserted into the
  way and looked up on every lane, once with a matrix of distinct rows and
  once with its complement.
* Relocation chains (directed). A chain of 32 rounds of three broadcasts to
  parking, changes of every entry involved while it is parked, a delete that
  unparks and a round of two broadcasts, a second chain from the moved victim
  pointer, a deleted record in the stash searched after updates of other
  instruments and then revived, and a delete of another instrument partway
  through a chain. Lookups run on every lane throughout.
* Updates in flight (race). A change of the entry that the next round
  carries, or of its victim, at every offset from 0 to 11 cycles after a
  round's write.
* Token phase (load). Forty-four writes drain the bucket, and three inserts
  that share every slot give 96 rounds. A model of the bucket in the bench,
  with the phase of the specification and a spend for every write seen on
  ``order<n>_ready``, predicts the edge of each round's write.
* Sensor register walk (sensor). Ones and zeros walk over every bit of
  SENSOR_CONTROL, with the sensor disabled and enabled, and SENSOR_READING is
  checked at the edge of each read against the sensor's model.
* Counter carries (resets). Unknown lookups on all four lanes and malformed
  updates carry LOOKUP_COUNT and REJECT_COUNT from 0x1FFFF to 0x20000 and
  UPDATE_COUNT from 0x1FFF to 0x2000, read exactly with the unit quiet one
  count before and after each carry. QUEUE is read at 548 timed edges during
  update streams and after bursts of 2 to 11 updates.

Each relocation case counts the cycles in which ``order<n>_ready`` is low, one
for each write into the lane SRAMs, against the reference model's count of
writes and rounds.

Survivors that stay
-------------------

No case at the unit's ports or over the ring can see these, for the reasons
below, found by reading the RTL and the specification.

* rdl_lane 6. The register block raises ``cfg_write`` only for a write to a
  listed address, and no listed address has bit 7, 8 or 9 set. The only
  address that differs from way 3's word 3 (0x05B) in bit 7 alone is 0x0DB,
  which is unlisted, so the lane never takes a write there. The mutant shows
  only where a lane's configuration inputs are driven freely.
* rdl_sequencer 92 and rdl_unit 96. Both act only in a round that finds no
  free way slot and four listed stash entries. An update puts an entry into
  the stash only when two slots are free (rule 3), so at most three are listed
  after it. A round of three broadcasts makes a fourth for two cycles, and no
  stash search falls inside them: a round starts only with the sequencer idle,
  an update that arrives at the round's decision cancels its writes, and one
  that arrives during its writes reaches its search after the slot is freed.
  That logic is therefore never active. The sign-off set 92 aside in the
  clean run, and its analysis of the unit's 96 did not finish (see Mutant
  figures).
* rdl_unit 3. Lane 1 writes way 1 during a core reset, from edge ``S + 5`` to
  ``R + 4``. Only a lookup reads a lane's table, no order is accepted from the
  reset until the clear after it ends, and that clear writes every index of
  every way in every lane first. The specification now says that a core reset
  writes nothing into the lanes after ``S + 4``, but no case can see the
  difference.
* rdl_unit 26. The sensor's model gives a temperature of 256 + trim, and trim
  is at most 63, so temperature bits 6, 7 and 9 are never 1 and a stuck-at-0
  there changes nothing. The walk sees bits 0 to 5 and 8, every droop bit and
  the alarm.
* rdl_unit 103. The counters cannot be loaded, and a write sets them to 0.
  UPDATE_COUNT takes at most one update a cycle, and the malformed updates of
  the case came at one every 4 cycles, so bit 18 needs about 1,048,576 cycles
  at that rate and bit 31 about 8.6 x 10^9. LOOKUP_COUNT and REJECT_COUNT take
  up to four a cycle: bit 18 needs 65,536 cycles, past the bench's watchdog of
  60,000 ns, and bit 31 about 5.4 x 10^8.

Mutant figures
--------------

From the ``make signoff`` of release 1.1.1 at eacdb17, against release 1.1's:

============== ================= ================= =================== ===================
Configuration  All, 1.1          All, 1.1.1        Control, 1.1        Control, 1.1.1
============== ================= ================= =================== ===================
rdl_lane       27 of 30 (90%)    29 of 30 (96.7%)  20 of 20 (100%)     20 of 20 (100%)
rdl_sequencer  29 of 30 (96.7%)  30 of 30 (100%)   19 of 20 (95%)      20 of 20 (100%)
rdl_unit       27 of 30 (90%)    28 of 30 (93.3%)  16 of 20 (80%)      18 of 20 (90%)
rdl_unit_eco   27 of 30 (90%)    28 of 30 (93.3%)  16 of 20 (80%)      19 of 20 (95%)
============== ================= ================= =================== ===================

The sign-off sets a survivor aside, and draws another in its place, when an
analysis shows that it changes only a RAM's idle pins or reads that no output
uses, and that analysis is bounded in time. In the clean run it set aside the
sequencer's mutant 92 (the stash bump), as it had the patched top's mutant 96
(``!kill`` in the bump) in release 1.1. In the sequencer's release run and
in the development runs at eacdb17, with the machine more loaded, it did not
finish on 92, which then survived, and the sequencer's control figure was 19
of 20, still above the bar of 70%. It never finished on the unit's 96.

Line and branch coverage did not move: 98.8% and 98.3% at the top, 98.3% and
98.1% in the sequencer, 100% in the lane. The workload's figures did not move
either (3.501 lookups a cycle, latencies 6 and 11, 3,840 cycles).

Bench cost
----------

The twelve runs took 1.40 s of CPU on the RTL at release 1.1 and 3.33 s at
eacdb17, the longest being ``load`` at 0.64 s and ``resets`` at 0.64 s. A
mutant's run takes up to about 3 s.

With the new cases the simulator compiled the bench's main block as one
function of 190,000 lines, and a single compile of it ran past 14 minutes in
each of the four sign-off runs. Each test now runs in a process of its own,
which the simulator compiles as a separate function (the largest 48,000
lines), and the bench compiles in about a minute at four threads, with every
run's result and figures unchanged.

Findings
--------

* A write of 0x3 to CONTROL while ENABLE is 0 leaves ``order<n>_ready`` high
  for one cycle before the clear takes it low. The specification said only
  that the ports are low "from the CLEAR write". It now gives the edge,
  ``C + 2`` for a write performed at ``C``, and says that an order accepted in
  that cycle sees the table before the clear. The bench checks that no port is
  ready at each read of CONTROL during a clear, not the exact edge.
* The reference model set the round robin and victim pointers to 0 at every
  clear, and the RTL keeps them. No earlier case depended on it. The
  specification now says that only a core reset sets them, and the model
  follows it.
* The sequencer's stash bump (survivors 92 and 96) is logic that never acts.
  It is left in the frozen RTL.

Checks seen failing
-------------------

Each new check failed on a mutant of the draw, apart from two that no drawn
mutant touches. Those were shown failing on scratch copies of the register
block, which were not committed:

* QUEUE bit 2 held at 0 in the read-back failed the QUEUE reads of the resets
  run ("QUEUE 16 at edge 37612, expected 20").
* SENSOR_CONTROL bit 3 held at 0 in the read-back failed the sensor walk and
  the ring run's sweep ("SENSOR_CONTROL reads 00000074 after a write of
  0000007c").

The register sweep's check of unlisted addresses and the stash case's check
that rounds have stopped were shown failing by a temporary change of the bench
in a scratch copy.

Weaknesses
----------

* LOOKUP_COUNT and REJECT_COUNT are seen only up to bit 17, UPDATE_COUNT up to
  bit 13, and QUEUE bit 6 never at 1, because a stream of updates holds the
  queue at 59 at most.
* Temperature bits 6, 7 and 9 are never 1 (see rdl_unit 26).

What was not run
----------------

* ``make handoff`` was not run at eacdb17. The hand-off set of release 1.1
  stands, because the layouts' DEF and netlist checksums are unchanged.
* ``make check-faults`` was not run again, because no own check changed.
* The new cases ran on the RTL, on the synthesized and final netlists (the
  sign-off's gate-level runs) and in every mutant, but not in the four-state
  simulator, whose run in ``make signoff`` is the short ``four_state`` test.
