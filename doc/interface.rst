Interface and behaviour
=======================

Manning-BPU predicts the directions of the eight slots of a 32-byte fetch
block in every cycle. You give it a fetch address on the north request port,
and five cycles later it returns eight directions and a metadata word on the
prediction port. When a block retires, or when the back end finds a
misprediction, you return the outcome with the metadata on the south update
port, and the unit trains its tables in the SRAM cycles that lookups leave
idle. This page gives everything that you can see at the ports, cycle by
cycle, so that a model built from it predicts every output exactly.

A cycle is numbered by the rising edge of ``clk`` that starts it. A transfer
is accepted at edge ``n`` when ``valid`` and ``ready`` are both 1 just before
that edge. The unit acts only on accepted transfers, so ``valid`` may fall
again before its transfer is accepted. All outputs on ``clk`` come from
registers, so they change only after a rising edge. The two ready outputs
are gated by the synchronized core reset, which is a register too.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asynchronous to ``clk``
   * - ``req_valid``
     - in
     - 1
     - north
     - A request or a rewind is offered
   * - ``req_pc``
     - in
     - 43
     - north
     - Fetch block address, bits 47 to 5 of the byte address
   * - ``req_rewind``
     - in
     - 1
     - north
     - The offered transfer is a rewind, not a request
   * - ``req_rewind_count``
     - in
     - 3
     - north
     - Number of the youngest accepted requests to remove from the history
   * - ``req_ready``
     - out
     - 1
     - north
     - A request or rewind offered in this cycle is accepted
   * - ``pred_valid``
     - out
     - 1
     - north
     - ``pred_taken`` and ``pred_meta`` hold a prediction
   * - ``pred_taken``
     - out
     - 8
     - north
     - Direction of each slot, bit ``s`` for slot ``s`` (1 is taken)
   * - ``pred_meta``
     - out
     - 64
     - north
     - Per-slot prediction information, returned in ``upd_meta``
   * - ``upd_valid``
     - in
     - 1
     - south
     - An update or a configuration packet is offered
   * - ``upd_pc``
     - in
     - 43
     - south
     - Block address, or the register address of a configuration packet
   * - ``upd_history``
     - in
     - 512
     - south
     - History checkpoint of the block, or the data of a configuration packet
   * - ``upd_branch``
     - in
     - 8
     - south
     - Slot ``s`` holds a conditional branch that executed
   * - ``upd_taken``
     - in
     - 8
     - south
     - Resolved direction of each slot
   * - ``upd_meta``
     - in
     - 64
     - south
     - ``pred_meta`` of the block's prediction, unchanged
   * - ``upd_repair``
     - in
     - 1
     - south
     - Reload the speculative history from this update
   * - ``upd_config``
     - in
     - 1
     - south
     - The transfer is a configuration packet
   * - ``upd_ready``
     - out
     - 1
     - south
     - An update offered in this cycle is accepted
   * - ``sensor_clk``
     - in
     - 1
     - west
     - Sensor sample clock, 10 ns, asynchronous to ``clk``
   * - ``sensor_rst_n``
     - in
     - 1
     - west
     - Sensor domain reset, active low, asynchronous
   * - ``sensor_readout``
     - out
     - 16
     - west
     - Latest sensor sample, on ``clk``
   * - ``sensor_readout_valid``
     - out
     - 1
     - west
     - 1 for one cycle when ``sensor_readout`` takes a new sample
   * - ``scan_en``
     - in
     - 1
     - east
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - east
     - Test mode, opens every clock gate
   * - ``scan_in``
     - in
     - 20
     - east
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - east
     - Scan chain outputs

``scan_en`` and ``test_mode`` must be 0 in functional operation.
``scan_in[k]`` and ``scan_out[k]`` are the ends of scan chain ``k``. The
chains and the shift mode are given in ``doc/integration.rst`` (Scan and
test), and the pins' places and the port timing in the same guide.

Tables and their sizes
----------------------

The unit holds a TAGE predictor with a bimodal base table and four tagged
tables, a hashed perceptron with 32 weight tables, and a perceptron chooser.
``WEIGHT_TABLES`` (W) is 8, so the perceptron has T = 4W = 32 tables. Tagged
table ``k`` (k = 0 to 3, TAGE table k+1) and weight tables ``8k`` to
``8k+7`` lie in partition ``k``.

.. list-table::
   :header-rows: 1

   * - Table
     - Rows
     - Row contents
   * - Tagged table ``k``
     - 512 sets in two banks of 256 (bank = set bit 0, row = set bits 8:1)
     - Four 16-bit entries, way ``i`` in row bits ``16i+15:16i``
   * - Weight table ``t``
     - 256
     - Eight signed 8-bit weights, slot ``s`` in row bits ``8s+7:8s``
   * - Bimodal
     - two banks of 256
     - Four blocks of eight 2-bit counters, block ``q`` slot ``s`` in bits
       ``16q+2s+1:16q+2s``
   * - Chooser
     - 64
     - Four signed 8-bit weights for each slot, slot ``s`` in bits
       ``32s+31:32s`` (w0 in the low byte, then w1, w2, w3)

A tagged entry holds ``tag`` (bits 15:7), ``slot`` (bits 6:4), ``ctr``
(bits 3:1, a 3-bit counter, taken when at least 4) and ``useful`` (bit 0).
An entry serves only the slot that it names.

Every counter and weight changes by add and clamp: the sum is computed one
bit wider and then limited to the field's range, as procedure ``sature`` of
the G.729A ASIP basic package (``G729A_ASIP_BASIC_PKG``) does for 16-bit
words. Weights and chooser weights stay in -128 to 127, tagged counters in 0
to 7, bimodal counters in 0 to 3.

Global history
--------------

The speculative history ``H`` is a 526-bit shift register. Bits 0 to 511 are
the global history, bit 0 the newest. Bits 512 to 525 keep the last 14 bits
shifted out, so that a rewind of up to seven requests can restore them.

Each accepted request (``req_rewind`` = 0) shifts in its path bits ``P`` at
the edge that accepts it: ``H[1:0]`` becomes ``P`` and ``H[i]`` becomes the
old ``H[i-2]``. With ``a = req_pc`` and ``a[x]`` meaning byte address bit
``x``::

    P[0] = a[5] ^ a[7] ^ a[9] ^ a[11] ^ a[13] ^ a[15]
    P[1] = a[6] ^ a[8] ^ a[10] ^ a[12] ^ a[14] ^ a[16]

A request is therefore indexed with the history of the requests accepted
before it, never its own bits.

Folded history
~~~~~~~~~~~~~~

Each table ``x`` with history length ``L`` and fold width ``F`` uses the fold
``fold(H, L, F)``, the XOR over ``i`` from 0 to L-1 of ``H[i]`` placed at bit
``i mod F``. The unit keeps every fold in a register and updates it
incrementally, and the fold unit recomputes it from a full history for
updates, repairs and rewinds. Both give exactly this value.

.. list-table::
   :header-rows: 1

   * - Table
     - L (bits of history)
     - F
   * - Weight table ``t`` = 0
     - 0 (the bias table, no history)
     - 8
   * - Weight table ``t`` = 1 to T-1
     - ``2 * (1 + ((t-1)^2 * 255) div (T-2)^2)``, from 2 to 512
     - 8
   * - Tagged table 0, 1, 2, 3
     - 16, 48, 144, 512
     - 18

For T = 32 the weight tables' lengths are 0, 2, 2, 4, 6, 10, 16, 22, 28, 38,
46, 58, 70, 82, 96, 112, 128, 146, 164, 184, 206, 228, 250, 276, 300, 328,
356, 384, 414, 446, 478 and 512. The formula is the
reference, and ``model/`` computes it.

Indices and tags
~~~~~~~~~~~~~~~~

With ``f`` the table's fold, ``rotl8(v, r)`` an 8-bit rotate left, and
``a[x:y]`` byte address bits of the request or update::

    weight index(t)   = f[7:0] ^ a[12:5] ^ rotl8(a[20:13], t mod 8)
    tagged set(k)     = f[8:0] ^ a[13:5] ^ a[40:32]
    tagged tag(k)     = f[17:9] ^ a[31:23]
    bimodal           = bank a[5], row a[13:6], block a[15:14]
    chooser row       = a[10:5]

Prediction
----------

A request accepted at edge ``n`` gives ``pred_valid`` = 1 with its
``pred_taken`` and ``pred_meta`` in cycle ``n+4``, so that you sample them at
edge ``n+5``. The latency is 5 cycles, against a limit of 6. ``pred_valid``
is 0 in every other cycle, and a rewind gives no prediction. Predictions
leave in the order of their requests, one per cycle at most.

For each slot ``s`` the unit computes, from the rows that the request reads:

1. Tagged hit ``hit(k)`` if some way of the set holds ``tag(k)`` and slot
   ``s``. If several ways match, the lowest-numbered way serves.
2. The provider ``p``: the highest ``k`` with a hit, plus one, or 0 when no
   tagged table hits. The alternate is the next lower table with a hit, or
   the bimodal counter when there is none.
3. ``tage_pred``: the provider's ``ctr >= 4``, or the bimodal counter's
   ``>= 2`` when ``p`` = 0. ``alt_pred`` likewise from the alternate.
   ``tage_strong``: the provider's counter is 0 or 7 (bimodal: 0 or 3).
4. The perceptron sum ``S``, the signed sum of slot ``s``'s weight in the 32
   rows read, 13 bits wide (each partition forms an 11-bit partial sum of
   its eight). ``perc_pred`` = ``S >= 0``. ``perc_weak`` = ``|S| <= theta``,
   with ``theta`` the perceptron threshold register.
5. The chooser, with features ``f1`` = ``tage_strong``, ``f2`` = not
   ``perc_weak`` and ``f3`` = ``p != 0``, each counted as +1 when true and -1
   when false: ``y = w0 + f1*w1 + f2*w2 + f3*w3`` from the chooser row of
   the block. The perceptron is chosen when ``y >= 0``.
6. ``pred_taken[s]`` is ``perc_pred`` if the perceptron is chosen, else
   ``tage_pred``. Chooser mode 1 always takes ``tage_pred``, mode 2 always
   ``perc_pred``, and modes 0 and 3 use the chooser.

``pred_meta`` holds eight bytes, slot ``s`` in bits ``8s+7:8s``:

.. list-table::
   :header-rows: 1

   * - Bits of the byte
     - Field
   * - 2:0
     - ``p``, the provider (0 bimodal, 1 to 4 tagged table 0 to 3)
   * - 3
     - ``tage_pred``
   * - 4
     - ``alt_pred``
   * - 5
     - ``perc_pred``
   * - 6
     - ``perc_weak``
   * - 7
     - ``tage_strong``

``pred_taken`` and ``pred_meta`` cover all eight slots, whether or not a slot
holds a branch. A configuration packet that changes ``theta`` or the chooser
mode at edge ``e`` affects every prediction output at edge ``e+1`` or later.

Updates
-------

An update is accepted at edge ``m``. It is decoded in cycle ``m`` and its
commands enter the update buffers at edge ``m+2``. Slots with
``upd_branch[s]`` = 0 change nothing. For each slot with
``upd_branch[s]`` = 1, with ``t = upd_taken[s]`` and the fields of the
slot's byte of ``upd_meta``:

.. list-table::
   :header-rows: 1

   * - Action
     - When
     - Effect
   * - Weight training
     - ``perc_pred != t`` or ``perc_weak``
     - Slot ``s`` of every weight table's row at the update's index moves by
       +1 if ``t`` else -1
   * - Tagged counter
     - ``p`` from 1 to 4
     - In tagged table ``p-1``, the lowest-numbered way that holds the
       update's tag and slot ``s`` moves ``ctr`` by +1 if ``t`` else -1.
       With no such way, nothing changes
   * - Useful bit
     - ``p`` from 1 to 4 and ``tage_pred != alt_pred``
     - That way's ``useful`` becomes ``tage_pred == t``
   * - Bimodal counter
     - ``p`` = 0
     - The block's counter for slot ``s`` moves by +1 if ``t`` else -1
   * - Allocation
     - ``tage_pred != t`` and ``p <= 3``
     - A new entry for slot ``s`` in tagged table ``p`` (see below)
   * - Chooser training
     - ``tage_pred != perc_pred``
     - With ``g`` = +1 if ``perc_pred == t`` else -1: ``w0`` moves by ``g``
       and ``w1``, ``w2``, ``w3`` by ``g*f1``, ``g*f2``, ``g*f3``

Provider codes 5 to 7 are never produced. An update that carries one makes no
tagged, bimodal or allocation change for that slot.

Each tagged table takes at most one allocation from one update, for the
lowest slot that asks for one there. Allocation is decided when the set is
read, not from the metadata. If a way already holds the update's tag and the
allocated slot, its counter moves as for a counter update, and no entry is
added, so an allocation never adds a second way with a tag and slot that
the set already holds. Otherwise the lowest way whose ``useful`` bit is 0,
as read, receives ``tag``, the slot, ``ctr`` 4 if ``t`` else 3, and
``useful`` 0. If every way's ``useful`` bit is 1, all four useful bits are
cleared instead and nothing is allocated. Counter and useful-bit changes of
other slots in the same command apply first, to the row as read.

An update whose ``upd_repair`` is 1 trains as above and also repairs the
history.

Update buffers and SRAM cycles
------------------------------

Each partition has an eight-entry update buffer, and the top has two more,
one for the bimodal table and one for the chooser. The bimodal banks and the
chooser are read two cycles apart by one lookup, so at three requests in four
cycles they are never idle in the same cycle, and one buffer serving both
would fall behind. A command enters a buffer only if its decoded actions
touch that buffer's tables, even when the values would not change (a
saturated weight, or a tag that no way holds). A partition's command touches its weight SRAMs when any slot
trains weights, and the tagged bank of the update's set when any tagged
counter, useful bit or allocation falls in that partition. The bimodal command
touches the bimodal bank of the update's block and is sent when any bimodal
counter moves. The chooser command touches the chooser and is sent when any
slot trains it.

An SRAM is busy in a cycle when a lookup presents its address in that cycle,
and idle otherwise. For a request accepted at edge ``n``, the weight SRAMs
and the tagged bank of its set are busy in cycle ``n``, its bimodal bank in
cycle ``n+1`` and the chooser in cycle ``n+2``.

Each buffer serves its oldest entry, the head:

1. The head reads all the rows it touches in the first cycle ``r`` at or
   after it becomes head in which all the SRAMs it touches are idle.
2. The modified rows are computed from the read data in cycle ``r+1``.
3. The head writes the modified rows in the first cycle ``w >= r+2`` in which
   all the SRAMs it touches are idle, and leaves the buffer at edge ``w+1``.
   The next entry can read in cycle ``w+1``.

A command that enters an empty buffer at edge ``e`` can read in cycle ``e``.
A lookup that reads a row in a cycle between an update's read and write sees
the old row. Two updates to one row never overlap, because each reads after
the previous one has written. A lookup never meets a write in the same cycle.

Ready and back-pressure
-----------------------

The top counts free entries ``avail(b)`` for each of the six buffers. It
falls by one at edge ``m+1`` for each command of an update accepted at edge
``m``, and rises by one at the edge after the buffer reports that an entry
has left (each buffer reports it in the cycle after edge ``w+1``, so
``avail`` rises at edge ``w+2``). ``age(b)`` is a register that is cleared
at an edge before which ``avail(b)`` was 8 or a credit was reported, and
otherwise counts up by one, up to 63. It therefore counts the cycles since the buffer
last reported an entry leaving, while the buffer is in use.

The unit throttles requests while some buffer is at least half full
(``avail(b) <= 4``) or its head has waited long (``age(b) >= 24``). A 2-bit
phase counter is 0 in the cycle that begins at the edge at which the
synchronized reset falls (``e+1`` in Reset) and advances every cycle. While
throttling, ``req_ready`` is 0 in each cycle whose phase is 3, which leaves
every SRAM one idle cycle in four. An entry that has waited 24 cycles
therefore leaves within another 12, and a full buffer drains even with a
request offered in every cycle.

The ready outputs come from registers. The value of ``req_ready`` in cycle
``c`` is 1 exactly when all of these hold:

* the core is out of reset and its tables are initialized (see Reset);
* no repair was accepted at edge ``c``, and no rewind at edge ``c``;
* no rewind is waiting for its reload after edge ``c``;
* the unit is not throttling after edge ``c``, or the phase in cycle ``c``
  is not 3.

``upd_ready`` in cycle ``c`` is 1 exactly when the core is out of reset with
its tables initialized, no rewind was accepted at edge ``c`` or is waiting
for its reload, and every ``avail(b) >= 2`` after edge ``c``.

At three requests in four cycles and one update in ten, every buffer stays
below half full and no update is refused. With no updates, a request is
accepted in every cycle.

Repairs
-------

A repair (``upd_repair`` = 1, ``upd_config`` = 0) accepted at edge ``m``
reloads the history at edge ``m+1``: ``H[1:0]`` becomes the path bits of
``upd_pc``, ``H[511:2]`` becomes ``upd_history[509:0]``, ``H[513:512]``
becomes ``upd_history[511:510]`` and ``H[525:514]`` becomes 0. Every fold is
recomputed from the new history at the same edge. ``req_ready`` is 0 in
cycle ``m`` and a request offered in cycle ``m+1`` can be accepted.

You must not offer a request in the cycle in which you offer a repair, nor
afterwards until the repair is accepted and ``req_ready`` is 1 again,
because ``upd_valid`` arrives too late in the cycle to lower ``req_ready``.
If you do and the request is accepted at edge ``m``, it is predicted with
the old history, and its path bits are lost at the reload.

Rewinds
-------

When the front end discards requests that it had already sent, for example
the sequential blocks behind a block that is now predicted taken, it removes
their path bits with a rewind. A rewind is offered on the request port with
``req_rewind`` = 1 and ``req_rewind_count`` = K (0 to 7), and is accepted
like a request. It gives no prediction, reads no SRAM and shifts in no path
bits.

A rewind accepted at edge ``n`` reloads ``H`` with its 2K newest bits
removed: the new ``H[i]`` is the old ``H[i+2K]``, and 0 where ``i+2K`` is
beyond 525. The folds are recomputed at the same time. The reload happens at
edge ``n+1``, unless an update or configuration packet was accepted at edge
``n``, in which case it happens at edge ``n+2``. ``req_ready`` and
``upd_ready`` are 0 from cycle ``n`` until the cycle after the reload. A
repair accepted at edge ``n`` takes precedence and the rewind is dropped.

The formula holds whatever was accepted since the last reset, repair or
rewind, and zeros enter only from beyond bit 525.

Configuration packets
---------------------

A transfer with ``upd_config`` = 1 writes the register at address
``upd_pc[7:0]`` (byte address bits 12 to 5) with data ``upd_history[31:0]``
at edge ``m+1``. It trains nothing, repairs nothing, and uses no buffer
entry. Packets and updates are applied in the order accepted: an update
accepted before a packet was decoded with the old values, and one accepted
after it with the new ones. Writes to other addresses have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset value
   * - 0x00
     - ``sensor_control``
     - bit 0 ``enable``, bits 15:8 ``trim``
     - enable 0, trim 0x80
   * - 0x01
     - ``theta``
     - bits 7:0, unsigned
     - 64
   * - 0x02
     - ``chooser_mode``
     - bits 1:0
     - 0

Sensor readout
--------------

The sensor samples on the rising edge of ``sensor_clk`` while enabled and
drives ``data`` at most 1.2 ns later. Its earliest change is taken as 0 ns.
A holding register captures ``data`` on the falling edge of ``sensor_clk``,
while the sensor side's ``enable`` is 1, and flips a toggle. The toggle is
synchronized into ``clk`` by two flops. When it changes, ``sensor_readout``
takes the held sample and ``sensor_readout_valid`` is 1 for that one cycle.
Each sample reaches ``sensor_readout`` between 2 and 4 cycles of ``clk``
after the falling edge that captured it, and no sample is lost or repeated.

``trim`` and ``enable`` cross to the sensor by request and acknowledge. A
write of ``sensor_control`` is held on the core side and sent when the
previous transfer has been acknowledged. If several writes arrive while a
transfer is in flight, only the newest is sent next, so the last write
always reaches the sensor. The sensor side launches ``trim`` and ``enable``
from registers on the falling edge of ``sensor_clk``, within 80 ns (eight
cycles of ``sensor_clk``) of the edge that accepts the packet, unless a reset
intervenes.

Reset
-----

``rst_n`` and ``sensor_rst_n`` are each synchronized by two flops in their
own domain and then used as synchronous resets. Each synchronized reset is
also synchronized into the other domain, so a reset of either domain clears
both ends of every crossing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 60 ns: 48 cycles of ``clk`` at 800 MHz, 55 at 900 MHz
     - Every ``clk`` register: history, folds, pipelines, buffers, credits,
       configuration registers and the sensor readout. Then every SRAM row is
       written to 0. The sensor domain's registers are cleared through the
       crossing.
   * - ``sensor_rst_n``
     - 6 cycles of ``sensor_clk`` (60 ns)
     - The sensor domain's registers and both ends of the sensor crossings.
       Tables, history, configuration registers and the ready outputs keep
       their state.
   * - both together
     - as each alone
     - Both of the above

The lengths cover the synchronizers, the crossing of each reset into the
other domain, and three cycles of the slower clock afterwards. The clock
gates are open during reset, so every gated branch sees clock edges, except
the update port's field gate, which opens on ``upd_valid`` alone: its flops
have no reset, and every reader qualifies them with the port's valid bit,
which is reset.

After ``rst_n`` rises, the core's synchronized reset falls at the second
rising edge of ``clk`` that samples ``rst_n`` high. The unit then writes 0
to every row of all 43 SRAMs and keeps both ready outputs at 0. If the
first edge that samples ``rst_n`` high is ``e``, ``req_ready`` and
``upd_ready`` are first 1 in cycle ``e + 265``. A cleared tagged entry has
tag 0, slot 0, counter 0 and useful bit 0, so a lookup whose tag is 0 hits
it for slot 0. Cleared weights are 0, so the first predictions choose the
perceptron with a sum of 0, which is taken. Transfers offered while either
ready output is 0 are not accepted.
When ``rst_n`` falls, the synchronized reset rises at the second rising edge
of ``clk`` that samples it low, ``x``. Both ready outputs are 0 from cycle
``x``, and the pipelines and the registers behind ``pred_valid``,
``sensor_readout`` and ``sensor_readout_valid`` are cleared at edge ``x+1``.
A prediction due in cycle ``x`` or earlier still appears, and a request
accepted at edge ``x-3`` or later gets none.

After a sensor reset alone, the current ``trim`` and ``enable`` are sent
again as soon as both sides are out of reset, ``sensor_readout`` keeps its
value, and ``sensor_readout_valid`` stays 0 until a sample captured after
the reset arrives. After a core reset, ``sensor_readout`` is 0.

Partition interface
-------------------

``bpu_part`` is placed four times and never knows its rank. Its ports lie on
its inner edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Gated clock and synchronous reset from the top
   * - ``lookup_valid``
     - in
     - 1
     - A lookup presents its addresses in this cycle
   * - ``lookup_weight_index``
     - in
     - 8W
     - Row of each weight table, table ``j`` in bits ``8j+7:8j``
   * - ``lookup_tag_set``, ``lookup_tag``
     - in
     - 9, 9
     - Set and tag of the tagged table
   * - ``result_hit``
     - out
     - 8
     - Tagged hit per slot, registered at edge ``n+2``
   * - ``result_counter``
     - out
     - 24
     - Counter of the hitting way per slot (0 without a hit)
   * - ``result_sum``
     - out
     - 8(8 + clog2 W)
     - Signed partial sum per slot
   * - ``update_valid``
     - in
     - 1
     - A command is presented in this cycle
   * - ``update_weight_index``
     - in
     - 8W
     - Rows of the weight tables
   * - ``update_weight_train``, ``update_taken``
     - in
     - 8, 8
     - Weight training and direction per slot
   * - ``update_tag_set``, ``update_tag``
     - in
     - 9, 9
     - Set and tag of the update
   * - ``update_tag_count``
     - in
     - 8
     - Counter change per slot
   * - ``update_tag_useful_enable``, ``update_tag_useful``
     - in
     - 8, 8
     - Useful-bit change per slot
   * - ``update_alloc``, ``update_alloc_slot``
     - in
     - 1, 3
     - Allocation and its slot
   * - ``update_credit``
     - out
     - 1
     - A buffer entry left at the previous edge
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in/out
     - 1, 1, 4, 4
     - Scan

The partition registers ``rst_n`` once before use, so its reset lags the
top's by one cycle. It writes its rows to 0 in the 256 cycles after its reset
ends and starts its buffer afterwards. The top never starts a lookup before
then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup and update on one row
     - The lookup sees the row as it was before the update's write, if it
       reads in or before the write cycle, and the new row otherwise.
   * - Two updates to one row
     - Applied in the order accepted, each to the result of the one before.
   * - Two updates to one tagged set allocating one tag and slot
     - The second finds the first's entry and moves its counter. No
       duplicate is made.
   * - Repair and request in one cycle
     - Not allowed. If it happens, the request is predicted on the old
       history and its path bits are lost.
   * - Repair and rewind at one edge
     - The repair reloads the history and the rewind is dropped.
   * - Rewind and update at one edge
     - The update is decoded first and the rewind reloads one cycle later.
   * - Configuration packet among updates
     - Applied in the order accepted, at decode.
   * - Several ``sensor_control`` writes in flight
     - The last write reaches the sensor. Intermediate values may be skipped.
   * - Back-pressure
     - An offered transfer waits while its ready is 0. Nothing is dropped.
   * - Core reset alone
     - As in Reset. Sensor-side registers are cleared through the crossing.
   * - Sensor reset alone
     - As in Reset. Predictions and updates continue.
   * - Both resets together
     - Both domains are cleared. The trim is sent once both are out of
       reset.
