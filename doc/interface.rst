Interface of the reference-data unit
====================================

The unit ``rdl_unit`` checks every order on four lanes against an instrument
table and returns the order with a verdict. Venue updates change the table
through a sequencer, which keeps a master copy and writes each changed entry
into all four lanes. This document gives what is seen at the ports and
registers of the unit and of its two partitions, ``rdl_lane`` and
``rdl_sequencer``. The bench checks against it, and the reference model follows
it.

Cycle numbers count rising edges of ``clk``. Edge 0 of a transfer is the edge
at which ``valid`` and ``ready`` are both high at the unit's port.

Data formats
------------

Entry (128 bits), as stored in every way and stash slot:

=========== ========== ================================================
Field       Bits       Meaning
=========== ========== ================================================
id          [31:0]     instrument ID
lower       [63:32]    lower price collar, unsigned
upper       [95:64]    upper price collar, unsigned
max_qty     [111:96]   maximum quantity, unsigned
state       [114:112]  trading state
phase       [117:115]  session phase
version     [126:118]  version, modulo 512
valid       [127]      entry is listed
=========== ========== ================================================

Order (128 bits):

=========== ========== ================================================
Field       Bits       Meaning
=========== ========== ================================================
id          [31:0]     instrument ID
price       [63:32]    unsigned
quantity    [95:64]    unsigned
type        [99:96]    order type, 0 to 15
tag         [127:100]  client tag, returned unchanged
=========== ========== ================================================

Verdict (16 bits):

=========== ========== ================================================
Bit         Bits       Set when
=========== ========== ================================================
reject      [0]        any of bits 1 to 6 is set
unknown     [1]        no listed entry has the order's ID
state_bar   [2]        STATE_MASK of the entry's state has the order's type
phase_bar   [3]        PHASE_MASK of the entry's phase has the order's type
below       [4]        price < lower
above       [5]        price > upper
over_qty    [6]        quantity > max_qty
version     [15:7]     the matched entry's version, 0 when unknown
=========== ========== ================================================

For a known instrument, bits 2 to 6 are each computed on their own, so several
can be set together. For an unknown one, only bits 0 and 1 are set.

Update (192 bits):

=========== ========= =================================================
Field       Bits      Meaning
=========== ========= =================================================
image       [127:0]   entry image, in the entry format
opcode      [131:128] 0 entry write, 1 state change, 2 phase change,
                      3 collar change, others malformed
sequence    [159:132] sequence number, returned in the status record
reserved    [191:160] must be zero, else malformed
=========== ========= =================================================

Status record (32 bits):

=========== ========= =================================================
Field       Bits      Meaning
=========== ========= =================================================
sequence    [27:0]    the update's sequence number
result      [31:28]   result code, below
=========== ========= =================================================

==== ============ ======================================================
Code Result       When
==== ============ ======================================================
0    inserted     entry write with valid set, for an ID not listed
1    replaced     entry write over a listed entry, or a state, phase or
                  collar change, with a newer version
2    deleted      entry write with valid clear, for a listed ID, with a
                  newer version
3    stale        the update's version is not newer than the stored one
4    unknown      change or delete for an ID that is not listed
5    table full   insert that finds no place, see "Placement"
6    malformed    opcode above 3, or reserved bits not zero
==== ============ ======================================================

A version ``new`` is newer than ``old`` when ``(new - old) mod 512`` lies in 1
to 255. A change (opcodes 1 to 3) takes its field and its version from the
image and keeps the other fields of the stored entry. An entry write takes the
whole image.

Ring word (48 bits):

=========== ========= =================================================
Field       Bits      Meaning
=========== ========= =================================================
hop         [2:0]     hop count
response    [3]       1 in a response
write       [4]       1 for a write
error       [5]       1 in an error response
address     [15:6]    register word address
data        [47:16]   write data, or read data in a response
=========== ========= =================================================

Unit ports
----------

Every port is on the ``clk`` domain except the ring ports, which are on
``ring_clk``. Every output is driven from a register.

========================== === ===== =================================================
Port                       Dir Width Description
========================== === ===== =================================================
``clk``                    in  1     core clock, 1.0 GHz
``rst_n``                  in  1     core reset, asynchronous, active low
``ring_clk``               in  1     register ring clock, 200 MHz, asynchronous to clk
``ring_rst_n``             in  1     ring reset, asynchronous, active low
``scan_en``                in  1     scan shift enable, 0 in mode func
``scan_in``                in  16    scan chain inputs
``scan_out``               out 16    scan chain outputs
``order<n>_valid``         in  1     lane n order offered, n = 0 to 3
``order<n>_data``          in  128   order
``order<n>_ready``         out 1     lane n accepts an order at the next edge
``result<n>_valid``        out 1     lane n result, no backpressure
``result<n>_data``         out 128   the order, unchanged
``result<n>_verdict``      out 16    verdict
``update_valid``           in  1     update offered
``update_data``            in  192   update
``update_ready``           out 1     update accepted at the next edge
``status_valid``           out 1     one status record, no backpressure
``status_data``            out 32    status record
``ring_in_valid``          in  1     ring word in
``ring_in_data``           in  48
``ring_out_valid``         out 1     ring word out
``ring_out_data``          out 48
``sensor_alarm``           out 1     sensor alarm, held from release 1.1, see Sensor
========================== === ===== =================================================

Lookups
-------

An order is accepted at edge 0 when ``order<n>_valid`` and ``order<n>_ready``
are both high. Its result leaves at edge 6: ``result<n>_valid`` is high for one
cycle from edge 6 with the same order and its verdict. The latency is exactly 6
cycles on every lane, and results leave each lane in order. A lane accepts one
order a cycle while ``order<n>_ready`` is high.

``order<n>_ready`` is low, on all four lanes together:

- during a core reset and the table clear that follows it, and during a clear
  started from CONTROL;
- while CONTROL.ENABLE is 0;
- for exactly one cycle for each write into the lane SRAMs, as below.

A lookup searches the four ways at the indexes that their H3 matrices give,
and the four stash slots. The lowest way that holds a listed entry with the
order's ID wins, then the lowest stash slot. The verdict is formed from that
entry, the order and the masks.

Each way has an H3 matrix of 32 rows of 8 bits. The index for ID ``x`` is the
XOR of the rows ``r`` for which bit ``r`` of ``x`` is 1 (0 when ``x`` is 0).

Updates and the lanes
---------------------

An update is accepted at edge 0 when ``update_valid`` and ``update_ready`` are
both high. ``update_ready`` can fall at any time; an update offered while it is
high is never lost. Updates are applied one at a time in the order accepted,
so two updates of one instrument always take effect in that order, and the
second is checked against the result of the first.

For an update accepted at edge ``U`` that finds the queue empty:

- its status record leaves at edge ``U + 7`` (``status_valid`` high for one
  cycle);
- a lookup accepted at edge ``U + 10`` or later, on any lane, sees the result
  of the update; a lookup accepted at edge ``U + 8`` or earlier sees the table
  before it; no lookup is accepted at edge ``U + 9`` if the update writes a
  lane SRAM (ready is low in the cycle before), and one accepted there
  otherwise (a stash write, or no write) sees the table before it;
- the entry is written into every lane at edge ``U + 11``.

This is the update latency of 11 cycles against the bound of 12. The
sequencer takes an update in 5 edges before its status record leaves. An
update accepted 2 or more edges after the update before it was taken in finds
the queue empty. Otherwise its status record leaves 4 edges after the one
before, or 5 when it was accepted in the edge after that one was taken in.
Updates that wait in the queue take effect later, in order. Status records
leave in the order of the updates, one for each update.

A lookup and an update of one instrument therefore meet with a fixed outcome:
the lookup sees either the whole entry before the update or the whole entry
after it, never a mixture, and which one is fixed by the edges above. A write
into a lane SRAM and a lookup never meet at the SRAM, because the lookup that
would meet it is refused at the port.

Placement
---------

An entry write with valid set for an ID that is not listed is placed in:

1. the lowest way whose candidate slot is empty;
2. else the lowest way whose candidate slot holds a deleted record (below) of
   another ID;
3. else the lowest free stash slot, if at least two stash slots are free
   before the insert;
4. else the update waits at the head of the queue while relocation rounds run,
   and is tried again after each round. When every listed stash entry is
   parked, it is refused with "table full".

A stash slot is free when it is empty or holds a deleted record. Rule 3 keeps
one slot spare for relocation. Rule 4 applies only when the table is nearly
full, or when IDs collide in every way. The update then waits for rounds, and
the updates queued behind it wait with it, so the 12-cycle bound holds for
none of them. Each round raises one entry's round count by one, and only a
round of two broadcasts frees a slot, so the insert is placed or refused
within 3 x 256 = 768 rounds (96 in releases 1.1 to 1.3). Rounds while an insert
waits start every 13 to 14 cycles, so that wait lasts up to about 10,800
cycles.

The table is rated at 950 instruments. In the reference model, 10,000 loads of
950 random IDs under random H3 matrices, inserted back to back, met "table
full" in none (release 1.4). With the limit of 32 rounds of releases 1.1 to 1.3,
13.99% of such loads met it. A load that meets it has three stash entries
parked.

Deleted records
---------------

A delete clears the valid bit in the lanes. The master copy in the sequencer
keeps the ID and version of a deleted entry as a deleted record in the same
slot. An entry write for that ID is checked against the record's version: a
version that is not newer is stale, and a newer one is inserted into that slot.
Changes for a deleted ID return "unknown", and so does a delete with a newer
version, which writes nothing. A deleted record is reclaimed when
an insert of another ID takes its slot (rules 2 and 3 above), when a
relocation round writes over it or takes it as its spare slot, or by a clear.
A newer entry write for an ID whose deleted record is in the stash is placed
in its own slot if at least two stash slots, its own included, are free, and
otherwise waits under rule 4.
After that the ID has no history, and an entry write for it is a new insert.

Relocation rounds
-----------------

When the sequencer is idle, the queue is empty or its head is an insert that
waits under rule 4, and a token is available, it runs a relocation round for
the next listed stash entry that is not parked (round robin over the slots).
Updates queued behind a waiting insert abandon no round. A round reads the
entry's four candidate slots in the master table. If one is empty or holds a
deleted record, the entry is written into the lowest way whose candidate slot
is empty, else the lowest that holds a deleted record, and its stash slot is
freed (two broadcasts). Otherwise a victim way is chosen (a rotating
pointer), and three broadcasts follow in consecutive cycles: the victim is
copied to the lowest free stash slot (the spare), the entry is written over the victim, and the
entry's stash slot is freed. Every instrument stays findable in every lane at
every cycle. The victim pointer moves on to the next way after every round of
three broadcasts, and a round of two broadcasts leaves it. A core reset sets it
to way 0 and the round robin to stash slot 0, and a clear leaves both where
they are.

The victim takes over the round count of the entry plus one. An entry whose
round count reaches 256 is parked, and stays in the stash until the next delete
of a listed entry (result "deleted") or clear, which unparks every stash entry
and sets the counts to 0. Deletes that write nothing leave parking as it is. Releases
1.1 to 1.3 park at 32 rounds. An entry
that an update inserts into the stash, a revival included, starts with a count
of 0 and unparked. A replace or change of an entry in the stash keeps its
count, and a parked entry stays parked.

A round whose write steps have not begun is abandoned when an update arrives
at the sequencer. One whose first write has begun ends its steps before the
update reads the master table, so the update is not delayed. For a round that
starts at edge ``I``, an update accepted at the unit's port up to edge ``I + 2``
abandons it, and one accepted from ``I + 3`` on finds its first write begun.
A round can start at the edge at which an update is accepted at the port or at
the next one. That update abandons it. An abandoned round moves the round robin
on as if it had run, and leaves the entry's count and the victim pointer as
they were. An update that waits under rule 4 does not abandon rounds.

Round writes into the lane SRAMs are paced by a token bucket. It gains one
token every 8 cycles, up to 4. Every SRAM write, by an update or a round,
spends one token, down to a floor of -8. A gain and a spend at one edge
cancel. An update never waits for a token, and a round starts only when at
least one token is held. While CONTROL.ENABLE is 0 rounds start without
tokens. Rounds that start at ``A + 2`` or later see an ENABLE written at ``A``
(see Ring timing).

The bucket holds no token when the core domain leaves reset at edge ``R + 4``
(see "Resets and the alarm"). It gains one at edge ``R + 11`` and at every
eighth edge after that, and no clear, traffic or CONTROL.ENABLE moves this
phase. A write spends its token at the edge at which its broadcast leaves the
sequencer (``U + 6`` for an update accepted at ``U``). The writes of a clear
spend none.

A round starts at an edge ``I`` before which the bucket holds a token and the
sequencer is idle. That is one edge after the status record of the update
before it leaves the unit at the earliest, and 8 edges after the start of the
round before it (7 when that round had two broadcasts). Its broadcasts leave
the sequencer at ``I + 4``, ``I + 5`` and ``I + 6``, so its write into the
lane SRAMs holds ``order<n>_ready`` low in the cycle after edge ``I + 6`` in a
round of two broadcasts and ``I + 7`` in one of three. A round that waits for
a token starts at the edge after the gain.

Clear
-----

After every core reset, and when 1 is written to CONTROL.CLEAR, the sequencer
empties the master table and writes an empty entry to every index of every way
and to every stash slot of every lane (256 broadcasts). A clear from CONTROL
waits until the queue is empty and the sequencer idle. For a CLEAR write
performed at edge ``C``, a round can still start at ``C + 1``, and from
``C + 2`` on no round starts while the clear waits, unless an insert waits
under rule 4. That insert's rounds run on until it is placed or refused. A
clear waits for every update queued before it, and each insert among them that
waits under rule 4 can take up to 768 rounds (about 10,800 cycles). A CLEAR
performed while a clear waits for the queue is part of it. One performed once
its broadcasts have begun starts another clear when it ends.

``order<n>_ready`` and ``update_ready`` are low from the CLEAR write (or the
reset) until the clear ends, and CONTROL.CLEAR reads 1 meanwhile. When the
clear ends, ``order<n>_ready`` rises one edge after ``update_ready``. For a
CLEAR write performed at edge ``C``, ``order<n>_ready`` is low from edge
``C + 2``. A write that sets ENABLE and CLEAR together while ENABLE is 0
therefore raises ``order<n>_ready`` for the one cycle after edge ``C + 1``,
and an order accepted at ``C + 2`` sees the table before the clear. ``update_ready`` is low from edge ``C + 3``. An
update accepted at ``C + 3`` or earlier is in the queue, and updates in the
queue are applied first, so an insert accepted there is gone after the clear.
An update offered from ``C + 4`` on waits until the clear ends, at least its
256 broadcasts later, and is applied after it. A clear takes about 270 cycles
once the queue is empty. Edge ``C`` is the access edge ``A`` of the write (see
Ring timing), so it lies at the fourth or fifth ``clk`` edge after the ring
edge at which the write's request line rises.

Registers
---------

Registers are reached over the ring. Addresses are word addresses. A read or
write of an address not listed gets an error response and changes nothing.
Bits that the table does not list read 0 and ignore writes. A write to an RO
register changes nothing and is answered normally. A read changes no register,
whatever the data field of the request holds.

Counters wrap, and a write of any value to a counter sets it to 0. A counter
counts an event at the second edge after it (the order's or update's
acceptance, or the edge at which the result leaves), so a read performed at
``A`` counts the events up to ``A - 3``. A write that sets it to 0 at ``A``
drops the events of ``A - 2``.

QUEUE counts the updates that were accepted 4 or more edges before the read is
performed and that the sequencer had not taken in 2 or more edges before it.
While an insert waits under rule 4, QUEUE may count it or not.

======= ================ ==== ======= =============================================
Address Name             Type Reset   Fields
======= ================ ==== ======= =============================================
0x000   CONTROL          RW   0x1     [0] ENABLE lookups; [1] CLEAR, write 1 to
                                      start, reads 1 while a clear runs
0x001   QUEUE            RO   0       [6:0] updates waiting in the queue
0x002   SENSOR_CONTROL   RW   0x40    [0] sensor enable; [6:1] trim
0x003   SENSOR_READING   RO   0       [9:0] temperature; [17:10] droop; [18] alarm
0x004   ALARM            W1C  0       [0] set at every edge before which the first
                                      alarm register is high (see Sensor)
0x005   LOOKUP_COUNT     WC   0       orders accepted, all lanes
0x006   REJECT_COUNT     WC   0       results with verdict bit 0 set, all lanes
0x007   UPDATE_COUNT     WC   0       updates accepted
0x040   H3 way 0         RW   table   8 words; word k holds rows 4k to 4k+3,
  to                                  row 4k+j in bits [8j+7:8j]; way w at
0x05F                                 0x040 + 8w
0x060   STATE_MASK       RW   0       4 words; state s at 0x060 + s/2, bits
  to                                  [16(s mod 2)+15:16(s mod 2)]; bit t bars
0x063                                 order type t
0x064   PHASE_MASK       RW   0       4 words; phase p as STATE_MASK
  to
0x067
======= ================ ==== ======= =============================================

With three ways, the H3 words of way 3 are not listed.

H3 matrices after reset, rows 0 to 31 in hexadecimal:

===== ===============================================================================================
Way   Rows 0 to 31
===== ===============================================================================================
0     31 b6 2f e0 2f 8d db 97 23 bd 52 cb 5f dc 71 4f 49 d7 1a a1 ea 8c 9d e8 36 2a e7 ac 19 44 68 57
1     46 b8 c6 6f be 42 43 91 22 df ee 2c ba e3 8d 03 41 d9 45 61 76 1e 0f 19 64 3c db 44 6c 08 81 ba
2     17 7a 6c 4c 9d 4f 05 c8 34 60 e1 aa 1a c0 a9 a2 61 99 cd ca 7e c4 e8 a3 8f 29 f2 d5 70 dc 28 a3
3     7c f4 bb 2f 23 2b 3a 73 30 37 c1 fb d7 eb df 64 82 0c 48 95 58 f4 40 bf 91 e9 c2 15 7d 3b 72 4b
===== ===============================================================================================

Each matrix has rank 8. H3 matrices are written only while ENABLE is 0, and a
clear follows. A round in flight at an H3 write may use either set of
matrices, so the victim pointer and the round robin after the clear are free.
A lookup between an H3 write and the next clear can return "unknown" for a
listed instrument, and never returns another instrument's entry.

A write to a mask during traffic takes effect in all lanes at one edge. A
lookup accepted before the write's response leaves the unit on ``ring_out``
can see the old or the new mask; every lookup accepted after it sees the new
one.

Ring
----

The ring carries one word per ``ring_clk`` cycle. At each edge the ring output
register takes the word sampled from ``ring_in``, changed as follows:

- a response: forwarded, with its hop count decremented modulo 8;
- a request with a hop count other than 0: forwarded, hop count decremented;
- a request with hop count 0 is for this unit and is not forwarded.

A request for this unit is taken when no request is pending. It crosses into
the core domain, is performed, and its response waits in a holding register
until the first edge at which the output register would otherwise be empty. The
response has hop count 0, so each later unit decrements it and the hop count
that reaches the ring master names the sender. A request for this unit is
answered at once, in its own slot, with an error response when a request is
pending or the core domain is in reset. The ring master keeps at most one
request outstanding for each unit.

A response echoes the request's write bit and address. Its data is the read
data, or the write data for a write.

Ring timing
~~~~~~~~~~~

At each ``ring_clk`` edge the output register takes, in this order of
priority, the forwarded word, an error response in a refused request's own
slot, or the waiting response when the slot would otherwise be empty. A taken
request leaves its own slot empty, so its response can use it once ready.

An error response has hop count 0, response and error set, and echoes the
write bit and address. A request refused because one is pending, or because
the core is in reset, echoes its own data. A read of an unlisted address
returns data 0, and a write returns its write data.

The bridge is a four-phase handshake with three lines: request from the ring
half, acknowledge and available from the core half. Available is low during
either reset and until the core half has seen the request low, and the ring
half raises a request only while available is high and acknowledge is low.

Each line passes two synchronizer registers in the clock that receives it. We
count the edges of the receiving clock from the edge of the sending clock that
changes the line. The first is the first receiving edge later than the sending
edge, and an edge at the same instant does not count, because it samples the
old value. The first synchronizer register takes the new value at that first
edge, or at the second when the sending edge falls within its setup and hold
window. That window depends on the phase of the two clocks and on the skew of
their trees at the register, so for a sending edge at any phase every crossing
below has an earliest and a latest edge, one cycle apart. With ideal clocks the
window is empty, and a simulation gives the earliest edge.

For a request taken at ring edge ``T``:

- at ``T`` the held write bit, address and data load;
- the request line rises at ring edge ``T + 1``;
- the core half sees it after the second ``clk`` edge after ``T + 1`` at the
  earliest, the third at the latest, and at the next edge loads
  ``cfg_address`` and ``cfg_data`` from the held registers;
- one ``clk`` edge later, the fourth after ``T + 1`` at the earliest and the
  fifth at the latest, the access is performed (edge ``A``), the held response
  register loads and acknowledge rises; the copies in the lanes and the
  sequencer load at ``A + 1``, all at one edge;
- at the third ``ring_clk`` edge after ``A`` at the earliest, the fourth at the
  latest, the ring half loads its holding register and drops the request, and
  the response leaves in the first empty slot from the next ring edge on, which
  ends the pending state;
- acknowledge falls at the third ``clk`` edge after the ring edge that drops
  the request at the earliest, the fourth at the latest.

========================= ============================ ========================== =========================
Crossing                  Sending edge                 Earliest                   Latest
========================= ============================ ========================== =========================
request, ring to core     ring edge ``T + 1``          access at the fourth       the fifth ``clk`` edge
                                                       ``clk`` edge after it
acknowledge, core to ring ``clk`` edge ``A``           request dropped at the     the fourth ``ring_clk``
                                                       third ``ring_clk`` edge    edge
                                                       after it
CLEAR write               ring edge ``T + 1``          ``update_ready`` low from  the eighth
                                                       the seventh ``clk`` edge
                                                       after it (``A + 3``)
ALARM clear               ring edge ``T + 1``          performed at the fourth    the fifth
                                                       ``clk`` edge after it
``rst_n`` into ``clk``    fall or rise of ``rst_n``    ``S`` or ``R`` is the      the second
                                                       first ``clk`` edge after
                                                       it
``rst_n`` into            fall of ``rst_n``            requests refused from the  the fourth
``ring_clk``                                           third ``ring_clk`` edge
                                                       after it
``ring_rst_n`` into       fall of ``ring_rst_n``       ring registers reset at    the fourth
``ring_clk``                                           the third ``ring_clk``
                                                       edge after it
``ring_rst_n`` into       rise of ``ring_rst_n``       a word is handled from     the fourth
``ring_clk``                                           the third ``ring_clk``
                                                       edge after it
``ring_rst_n`` into       fall of ``ring_rst_n``       core half of the bridge    the fourth
``clk``                                                unavailable from the third
                                                       ``clk`` edge after it
========================= ============================ ========================== =========================

A request that is raised when the core reset is seen on the ring side, or when
available falls before acknowledge, gets exactly one error response. If
acknowledge is seen in the same cycle, the real response wins. The
synchronizers of the handshake lines are never reset, so each half always sees
its peer's true line.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronized into
the domains it resets. Each must stay low for at least 4 ``clk`` periods and
4 ``ring_clk`` periods (20 ns at the nominal clocks).

A core reset alone (``rst_n``):

- empties every core pipeline at ``S + 4``: results and status records due at
  ``S + 3`` or earlier leave as usual, and lookups and updates not answered by
  then give none;
- holds ``order<n>_ready`` and ``update_ready`` low, and ``result<n>_valid``
  and ``status_valid`` low, through the reset and the clear that follows.
  ``order<n>_ready`` and ``update_ready`` are low after edge ``S + 3`` (see
  "Resets and the alarm"), so no order or update is accepted at ``S + 4``;
- sets every register to its reset value and clears the table;
- writes nothing into the lanes' ways and stash slots after edge ``S + 4``
  (see "Resets and the alarm"), at which a write already broadcast can still
  land. What they hold then stays until the clear that follows the reset
  writes every slot, and no lookup is accepted before that;
- leaves the ring domain running. Words keep being forwarded. A request for
  this unit that arrives while the core is in reset gets an error response in
  its own slot. A request that was pending when the reset came, and has no
  response yet, gets one error response in the next empty slot.

A ring reset alone (``ring_rst_n``):

- clears the ring registers; ``ring_out_valid`` is low through the reset and
  words arriving meanwhile are dropped;
- drops a pending request and any response waiting for a slot. A write that had
  already reached the core may have been performed;
- leaves the core domain running, lookups and updates included.

Both halves of the ring bridge are reset by both resets and leave reset only
after the peer's handshake lines are low, so the first request after either
reset is answered correctly. The bridge's held address, data and response
registers have no reset.

Sensor
------

The sensor runs on ``clk``. Its enable and trim come from registers beside
it, which load from SENSOR_CONTROL at every edge, so a write performed at edge
``W`` reaches the sensor's pins after edge ``W + 1``. SENSOR_CONTROL resets to
0x40, which leaves the sensor disabled with trim 0x20. The sensor's behavioural
model drives 0 on every output while disabled. While enabled it gives a
temperature of 256 + trim, so temperature bits 6, 7 and 9 are always 0, a droop
count that is 0 at the first enabled edge and steps by one at every edge after
it, wrapping at 256, and an alarm while that count is 255. Its temperature,
droop and alarm are registered beside it at every edge, and SENSOR_READING
reads these registers. The alarm register among them is called the first
alarm register below.

This section holds for release 1.1 and later. Releases 1.0.x register the
alarm once more near the south edge and drive ``sensor_alarm`` with it, as a
pulse exactly as long as the sensor's alarm, two cycles after it. ALARM[0]
behaves the same in every release.

Alarm output
~~~~~~~~~~~~

Let ``E`` be an edge at which the first alarm register loads 1, because the
sensor's alarm was high before it.

* ALARM[0] is set at every edge before which the first alarm register is
  high, so it is 1 after edge ``E + 1``.
* The ``sensor_alarm`` register, near the south edge, loads the OR of the first
  alarm register and ALARM[0] at every edge. It rises at ``E + 1``, two cycles
  after the sensor's output as in 1.0.x, and then stays high, however short
  the alarm was, until the edge after a clear of ALARM[0] takes effect.

A write to ALARM with bit 0 set is a clear, and a write with bit 0 clear
changes nothing. For a clear performed at edge ``C`` (see Ring timing), the
outcome depends on the first alarm register before edges ``C`` and ``C + 1``:

=================== =================== ================================ ===========================
Before ``C``        Before ``C + 1``    ALARM[0]                         ``sensor_alarm``
=================== =================== ================================ ===========================
high                high or low         stays 1, the clear has no effect stays high
low                 high                0 after ``C``, 1 again after     stays high
                                        ``C + 1``
low                 low                 0 after ``C``                    low after ``C + 1``
=================== =================== ================================ ===========================

Only the last row ends the output. An alarm that loads the first alarm
register at ``C + 1`` then raises ``sensor_alarm`` again at ``C + 2``, after
one cycle low. In the middle row no access can be performed at ``C + 1``, so
every read after the clear returns 1. A clear while ALARM[0] is already 0
changes nothing.

Clearing by software
~~~~~~~~~~~~~~~~~~~~

A clear performed at ``C = E + 2`` or later, after a one-cycle alarm, ends
``sensor_alarm`` after ``C - E`` cycles and leaves no record in ALARM. A clear
sent without reading ALARM first can therefore cut an alarm down to a pulse of
2 cycles. To avoid this, software must:

* write 1 to ALARM only after a read of ALARM that returned 1, and never as
  part of initialization, because a core reset already clears it;
* read ALARM again once the response to the clear has arrived. A 1 means that
  an alarm was present at the clear or has come since, and ``sensor_alarm`` is
  high;
* read ALARM again when a ring reset has dropped the response to a clear,
  because the clear may or may not have been performed.

Under this rule ``sensor_alarm`` stays high for at least 36 cycles each time
it rises at the nominal clocks, and an alarm that comes while it is high is
covered by that period. A read performed at ``P`` returns 1 only for
``P >= E + 2``. The ring master sends the clear only after the read's response
has come round the ring, so the clear is performed more than six ``ring_clk``
periods and three ``clk`` periods after ``P``, even with every crossing at its
earliest edge (see Ring timing). In whole cycles:

=============================== ===================== =======================
Clocks                          Read to clear         ``sensor_alarm`` high
=============================== ===================== =======================
``clk`` 1.0 ns, ``ring_clk``    at least 34 (more     at least 36
5.0 ns                          than 33)
``clk`` 0.909 ns, ``ring_clk``  at least 37 (more     at least 39
5.0 ns                          than 36.003)
=============================== ===================== =======================

For other periods the read to clear is at least ``floor(6 x ring period /
clk period) + 4`` cycles, and ``sensor_alarm`` stays high for two cycles more.
This holds for a ring with a single register outside the unit between
``ring_out`` and ``ring_in``, as the ring's port budgets assume. Each further
register on the ring adds one ``ring_clk`` period.

Resets and the alarm
~~~~~~~~~~~~~~~~~~~~

Let ``S`` be the first ``clk`` edge at which the core reset synchronizer
samples ``rst_n`` low, and ``R`` the first at which it samples it high again.
``S`` is the first ``clk`` edge after ``rst_n`` falls at the earliest and the
second at the latest, and ``R`` likewise after it rises (see Ring timing).
The reset passes the two synchronizer registers and two pipeline registers,
so the registers of the core domain take their reset values at ``S + 4`` and
leave reset at ``R + 4``. The ``order<n>_ready`` and ``update_ready``
registers take the first pipeline register, so they are reset one edge
earlier, at ``S + 3``, and leave reset at ``R + 3``, when the clear that
follows the reset still holds them low.

* A core reset alone sets the first alarm register, ALARM[0] and
  ``sensor_alarm`` to 0 at ``S + 4`` and holds them there until ``R + 4``. A
  held ``sensor_alarm`` falls at ``S + 4``. No alarm is recorded during the
  reset, so ALARM reads 0 after it.
* A core reset also returns SENSOR_CONTROL to 0x40, which disables the sensor.
  No alarm can be raised until SENSOR_CONTROL is written with bit 0 set, and
  the chip must do so after every core reset.
* A ring reset alone changes none of the three registers. A held
  ``sensor_alarm`` stays high through it, and the first read of ALARM after it
  returns 1.
* Both resets together act on the alarm as a core reset alone.

Around a core reset, the first alarm register keeps sampling the sensor up to
edge ``S + 3`` and takes its first sample after the reset at ``R + 4``. For
an output that was low before, alarms near these edges give:

=============================== =====================================================
First alarm register loads 1 at ``sensor_alarm``
=============================== =====================================================
``E <= S``                      high from ``E + 1`` until ``S + 4``
``E = S + 1``                   high for 2 cycles, from ``S + 2`` to ``S + 4``
``E = S + 2``                   high for 1 cycle, from ``S + 3`` to ``S + 4``
``E = S + 3``                   stays low
``E >= R + 4``                  rises at ``E + 1`` and holds, as outside a reset
=============================== =====================================================

A sensor alarm that has ended before edge ``R + 4`` is not seen. Before the
first core reset after power-up, and after a scan shift, ALARM[0] can hold 1
and keep ``sensor_alarm`` high until a core reset or a clear.

Partition ports
---------------

Both partitions run on ``clk`` alone and take a synchronous, active-high
``rst`` from the top, already synchronized and pipelined. Edges in this section
count from the unit's port, as above.

``rdl_lane`` (instances ``u_lane0`` to ``u_lane3``):

========================== === ===== =================================================
Port                       Dir Width Description
========================== === ===== =================================================
``clk``                    in  1
``rst``                    in  1     synchronous reset
``scan_en``                in  1     scan shift enable
``scan_in``                in  2     scan chain inputs
``scan_out``               out 2     scan chain outputs
``order_valid``            in  1     from the top's order input register (edge 0)
``order_data``             in  128   lane input register takes it at edge 1
``result_valid``           out 1     lane output register (edge 5)
``result_data``            out 128
``result_verdict``         out 16
``broadcast_target``       in  3     from the third top broadcast stage (edge 9)
``broadcast_index``        in  8     lane broadcast register takes it at edge 10,
``broadcast_entry``        in  128   the write lands at edge 11
``cfg_write``              in  1     from the top's configuration register
``cfg_address``            in  10    register word address
``cfg_data``               in  32    the copy loads at the next edge
========================== === ===== =================================================

Broadcast targets:

==== ============= ==================================================
Code Target        Action at edge 11
==== ============= ==================================================
0    idle          none
1-4  way 0 to 3    write the entry at the index of that way's SRAM
5    stash         write the entry into stash slot index[1:0]
6    clear index   write an empty entry at the index of every way, and
                   into stash slot index[1:0] when the index is below 4
7    none          ignored
==== ============= ==================================================

A broadcast writes only the places that its target names. A way write at an
index below 4 leaves the stash slot of that number as it is.

The lane holds the H3 matrices and both masks, written from the ``cfg_`` bus
at the addresses of the register map. ``cfg_write`` is high for one cycle for
each write performed to a listed address, and never for an unlisted one, so no
write that a lane takes has bit 7, 8 or 9 of its address set. ``cfg_address``
and ``cfg_data`` also change for reads and unlisted writes. A lane searches its
stash in the same cycle as its SRAM read (edge 2 of the lookup): a stash write
at edge ``E`` is seen by a lookup whose SRAM read is at edge ``E + 1`` or
later.

``rdl_sequencer`` (instance ``u_sequencer``):

========================== === ===== =================================================
Port                       Dir Width Description
========================== === ===== =================================================
``clk``                    in  1
``rst``                    in  1     synchronous reset; a clear follows it
``scan_en``                in  1     scan shift enable
``scan_in``                in  2     scan chain inputs
``scan_out``               out 2     scan chain outputs
``update_valid``           in  1     from the top's update input register (edge 0)
``update_data``            in  192   the sequencer's input register takes it at edge 1
``update_ready``           out 1     registered; the top's port register loads it, so up
                                     to four updates can arrive after it falls
``status_valid``           out 1     status output register (edge 6)
``status_data``            out 32
``status_queue``           out 7     updates waiting in the queue
``status_clearing``        out 1     a clear is running
``cfg_write``              in  1     from the top's configuration register
``cfg_address``            in  10
``cfg_data``               in  32
``cfg_enable``             in  1     CONTROL.ENABLE
``cfg_clear``              in  1     one-cycle pulse: start a clear
``broadcast_target``       out 3     broadcast output register (edge 6)
``broadcast_index``        out 8
``broadcast_entry``        out 128
========================== === ===== =================================================

The top passes the broadcast through three registers (edges 7, 8 and 9) to all
four lanes alike. The first of them gives notice to the order ready registers:
when it holds target 1 to 4 or 6, every ``order<n>_ready`` is low in the cycle
after edge 8.

Scan chains: lane n uses ``scan_in[2n+1:2n]``, the sequencer ``scan_in[9:8]``,
the top's ``clk`` registers ``scan_in[14:10]`` and the ``ring_clk`` registers
``scan_in[15]``. ``scan_out`` is numbered the same way.
