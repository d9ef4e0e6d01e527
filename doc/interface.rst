======================
Bengbu-OEI interface
======================

The engine is driven through three ports. The host writes pair descriptors, charges and
commands on the north work port and takes the results from the north result port, both on
``clk``. The west register port, on ``reg_clk``, loads the Boys table and reads the identity,
status and counters. Word 0 of a beat or row is in bits ``[31:0]``, and every value is an FP32
bit pattern unless a table says otherwise.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``wk_valid``
     - in
     - 1
     - ``clk``
     - work beat offered
   * - ``wk_ready``
     - out
     - 1
     - ``clk``
     - work beat can be accepted
   * - ``wk_kind``
     - in
     - 2
     - ``clk``
     - beat kind
   * - ``wk_data``
     - in
     - 256
     - ``clk``
     - beat content
   * - ``rs_valid``
     - out
     - 1
     - ``clk``
     - result beat offered
   * - ``rs_ready``
     - in
     - 1
     - ``clk``
     - result beat can be accepted
   * - ``rs_last``
     - out
     - 1
     - ``clk``
     - last beat of a pair and block
   * - ``rs_tag``
     - out
     - 16
     - ``clk``
     - block number and pair index
   * - ``rs_data``
     - out
     - 128
     - ``clk``
     - four result values
   * - ``rp_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``rp_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``rp_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - in
     - 16
     - ``reg_clk``
     - word address
   * - ``rp_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``rp_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``rp_ack`` is high after a read
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 1 while shifting
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - chain outputs, 0 in the RTL before the chains are stitched

``wk_ready`` and every ``rs_*`` output come straight from flip-flops. No output depends on an
input in the same cycle, because the 480 ps input and output budgets leave no time for such a
path.

Work port
=========

A beat transfers at a rising edge of ``clk`` where ``wk_valid`` and ``wk_ready`` are both high.
The host holds ``wk_kind`` and ``wk_data`` stable while ``wk_valid`` is high and the beat has
not transferred. It may drop ``wk_valid`` before the beat transfers. The port takes at most one
beat every second cycle, and ``wk_ready`` may be low in any cycle, for example while a pair or
charge memory is being read, so the host must not assume a rate.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - ``wk_kind``
     - Beat
     - Action
   * - 0
     - descriptor
     - written to pair row ``pointer``, then the pointer increments modulo 256
   * - 1
     - two charges
     - written to the charge memory as part of the current block
   * - 2
     - command
     - decoded as below
   * - 3
     - reserved
     - accepted and dropped, ERRORS counts one

Descriptor and charge beats
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits of ``wk_data``
     - Descriptor beat
     - Charge beat
   * - ``[31:0]``
     - A.x
     - x of charge 2i
   * - ``[63:32]``
     - A.y
     - y of charge 2i
   * - ``[95:64]``
     - A.z
     - z of charge 2i
   * - ``[127:96]``
     - alpha
     - q of charge 2i
   * - ``[159:128]``
     - B.x
     - x of charge 2i + 1
   * - ``[191:160]``
     - B.y
     - y of charge 2i + 1
   * - ``[223:192]``
     - B.z
     - z of charge 2i + 1
   * - ``[255:224]``
     - beta
     - q of charge 2i + 1

Centre A carries the shell of the higher angular momentum. Descriptor beats are written
whatever else is in progress, including between the charge beats of a block.

Commands
--------

The opcode is ``wk_data[3:0]``. Bits not named in the table are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - Opcode
     - Command
     - Fields
     - Action
   * - 0
     - NOP
     -
     - none
   * - 1
     - PAIRS
     - ``[15:8]`` descriptor pointer
     - sets the row of the next descriptor beat
   * - 2
     - GROUP
     - ``[15:8]`` first pair k, ``[18:16]`` count n, ``[21:20]`` la, ``[23:22]`` lb
     - opens a group of pairs k to k + n - 1 (modulo 256) in slots 0 to n - 1
   * - 3
     - BLOCK
     - ``[14:8]`` charge count minus 1, ``[15]`` last
     - takes the next block of charges and runs it against every pair of the open group
   * - 4 to 15
     - reserved
     -
     - dropped, ERRORS counts one

The angular momenta la and lb are 0 for s, 1 for p and 2 for d, and every pair of a group has
the same class (la, lb). A GROUP is dropped, and ERRORS counts one, if n is 0 or more than 5,
la or lb is 3, or la is less than lb. A dropped GROUP leaves the open group as it was.

A BLOCK of c charges (1 to 128) is followed by ``ceil(c/2)`` charge beats, which fill the next
half of the charge memory. The halves alternate, and the first block after a core reset uses
half 0. An odd count leaves the upper charge of the last beat unused. A BLOCK with no open group
counts one error, and its charge beats are accepted and dropped without further errors. A
charge beat outside a block counts one error and is dropped.

Between a BLOCK and its last charge beat, descriptor beats, NOP and PAIRS act as usual. A GROUP
or BLOCK there counts one error and is dropped, and the block goes on.

Flow control
------------

Besides the short stalls of memory reads, a beat can wait for long in three cases:

* A BLOCK waits until its half of the charge memory is free, that is, until every pair of the
  earlier block in that half has finished reading it.
* A GROUP waits until pair setup has read every descriptor of the previous group.
* A descriptor beat waits while the descriptors of the latest accepted GROUP are not all read.

A waiting beat holds every beat behind it, because the port takes beats in order. The host must
take results while it sends work, because with ``rs_ready`` low the work port stops after about
two blocks.

Pair groups
===========

The coefficient memory holds five pairs, so the host sends pairs in groups of at most five and
streams every charge block against each group. The coefficients of a group are built once and
kept while all blocks run. For the next group the host sends the blocks again.

A session runs as follows:

1. Load the Boys table through the register port.
2. Send PAIRS with the first row, then one descriptor beat per pair.
3. Send GROUP for up to five of those pairs and their class.
4. Send each block as a BLOCK command and its charge beats. The last block of the group carries
   the last flag, which closes the group.
5. Repeat from step 3 for the next group, or from step 2 with new descriptors. The blocks are
   sent again for every group.

The following rules apply:

* A GROUP that arrives while a group is open first closes that group, as if its latest block
  had carried the last flag.
* A group always runs on the descriptors written before its GROUP. Any row, including one of
  that group, may be overwritten by the beats that follow the GROUP.
* A group without blocks produces no results. Its pair setups still count in PAIRS_DONE.

As an example, ten (d|p) pairs in rows 0 to 9 against three blocks of 128 charges take the
beats: PAIRS 0, ten descriptors, GROUP (k = 0, n = 5, la = 2, lb = 1), then BLOCK and 64
charge beats three times with the last flag on the third, then GROUP (k = 5, n = 5, la = 2,
lb = 1) and the same three blocks again. The engine returns 30 pair-block results of five
beats each.

Results
=======

For each pair and block the engine returns ``n = nc(la) * nc(lb)`` values, with
``nc(0) = 1``, ``nc(1) = 3`` and ``nc(2) = 6``. Value ``a * nc(lb) + b`` is

.. code-block:: text

   V_ab = sum over charges C of the block:  q_C * integral of phi_a(r) phi_b(r) / |r - C| dr

   phi_a(r) = (x - A.x)^ax (y - A.y)^ay (z - A.z)^az exp(-alpha |r - A|^2)

over unnormalized primitives, with phi_b alike on B with beta. The reference model gives every
value bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Shell
     - Cartesian order of a and b
   * - s
     - 1
   * - p
     - x, y, z
   * - d
     - xx, yy, zz, xy, xz, yz

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Class
     - Values
     - Beats
     - Unused words in the last beat
   * - (s|s)
     - 1
     - 1
     - 3
   * - (p|s)
     - 3
     - 1
     - 1
   * - (p|p)
     - 9
     - 3
     - 3
   * - (d|s)
     - 6
     - 2
     - 2
   * - (d|p)
     - 18
     - 5
     - 2
   * - (d|d)
     - 36
     - 9
     - 0

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Content
   * - ``rs_data[32j+31:32j]``
     - value ``4i + j`` in beat i, 0 for an unused word
   * - ``rs_last``
     - 1 on the last beat of a pair and block
   * - ``rs_tag[7:0]``
     - pair index (its descriptor row)
   * - ``rs_tag[15:8]``
     - block number within the group, from 0, modulo 256

A beat transfers at a rising edge of ``clk`` where ``rs_valid`` and ``rs_ready`` are both high.
Once ``rs_valid`` is high, it stays high and ``rs_last``, ``rs_tag`` and ``rs_data`` stay stable
until the beat transfers. Results come in this order: groups in order, within a group the
blocks in arrival order, and within a block the pairs in slot order.

Register port
=============

An access is a four-phase handshake on ``reg_clk``:

1. The host raises ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` and holds them.
2. The port performs the access and raises ``rp_ack``. For a read, ``rp_rdata`` is valid while
   ``rp_ack`` is high.
3. The host drops ``rp_req``.
4. The port drops ``rp_ack``. The host starts the next access only after ``rp_ack`` is low.

``rp_rdata`` is 0 after a write and after an aborted access. Accesses to ID, STATUS and unused
addresses are answered locally, one to two ``reg_clk`` cycles after ``rp_req`` rises. Accesses
to core registers and the table cross to ``clk`` and back through two-stage synchronizers and
take about six ``reg_clk`` cycles. A table access waits at most 12 ``clk`` cycles for the grant,
so any core or table access is answered within ten ``reg_clk`` cycles of ``rp_req`` rising while
the core is out of reset. The port issues a core access only after its crossing request has
been low for three ``reg_clk`` cycles and the returned acknowledge is low, so that the
acknowledge of an earlier withdrawn request has drained.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 10 40

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - ``0x0000``
     - ID
     - RO
     - register
     - ``0x0E1A0001``
   * - ``0x0001``
     - STATUS
     - RO, bit 0 W1C
     - register
     - see below
   * - ``0x0010``
     - PAIRS_DONE
     - RO
     - core
     - pair setups completed
   * - ``0x0011``
     - BLOCKS_DONE
     - RO
     - core
     - pair-blocks written to the result buffer, up to two ahead of those whose last beat has
       transferred
   * - ``0x0012``
     - BEATS_OUT
     - RO
     - core
     - result beats transferred
   * - ``0x0013``
     - ERRORS
     - RO
     - core
     - work port errors
   * - ``0x0014``
     - BUSY
     - RO
     - core
     - bit 0 set while a group is open, a block's charge beats are still expected, or work
       taken has results not yet transferred
   * - ``0x1000`` to ``0x17FF``
     - TABLE
     - RW
     - core
     - Boys table, point k word w at ``0x1000 + 8k + w``

The counters are 32 bits wide, wrap, and clear to 0 on a core reset. A counter read returns the
value at the ``clk`` edge where the core takes the request, and an event reaches the counter two
``clk`` cycles after it happens. Writes to ID, STATUS bit 1 and the counters are ignored. Every
other address reads 0, ignores writes, and is answered normally.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - STATUS bit
     - Name
     - Meaning
   * - 0
     - abort
     - sticky, set when an access was answered without a result (see Resets), cleared by
       writing 1
   * - 1
     - core in reset
     - live, set while the core is in reset and after it until the core has seen the crossing
       request low, so a host that polls can miss a core reset of the minimum length
   * - 31 to 2
     -
     - 0

Boys table window
-----------------

Point k (0 to 255) has eight words. Words 0 to 5 are ``F_(4+j)(k/8) / j!`` for j = 0 to 5,
word 6 is ``exp(-k/8)``, and word 7 is stored but unused (the generated table puts 0 there).
Words 0 to 3 form row k of the first Boys memory, words 4 to 7 row k of the second.

The memories have no write mask, so writes collect in an eight-word staging register in the
core domain, one entry per word index:

* A write to word w of any point stores the data in staging entry w.
* A write to word 3 of point k then writes staging entries 0 to 3 to the first memory at row k.
  A write to word 7 of point k writes entries 4 to 7 to the second memory at row k.
* The host therefore writes each point in the order 0 to 7, or at least writes words 0 to 3
  before word 3 commits and words 4 to 7 before word 7 commits.
* A partial row writes whatever the other staging entries hold, which is the last value written
  to that word index for any point. The staging register is not reset, so after power-up its
  entries are unknown until written.
* A read of a table word returns the word from the memory, not from the staging register, so a
  word that has been written but not yet committed reads its old value.

Resets
======

Each reset can be asserted alone and at any time. The pin is asynchronous and passes two
flip-flops of its own clock, so the internal reset begins two or three edges after the pin
falls and ends two or three edges after it rises (three when the pin changes inside the first
flip-flop's sampling window). It is then applied synchronously. Only control state is reset,
and every control register clears at the first edge of the internal reset. The clock gates are
held open during reset, so they add no cycle. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - State
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - pair, charge, coefficient and Boys memories
     - contents kept, pair setups and blocks in progress abandoned
     - kept
   * - table staging register
     - kept (unknown after power-up)
     - kept
   * - work input register, open group, GROUP and BLOCK in progress
     - cleared, a beat accepted but not yet acted on is lost
     - kept
   * - descriptor pointer
     - row 0
     - kept
   * - charge half pointer
     - half 0
     - kept
   * - result buffer and result port
     - cleared, a pair-block partly sent is lost
     - kept
   * - counters and BUSY
     - 0
     - kept
   * - register port, core side
     - idle, waits to see the crossing request low
     - finishes or abandons the access in progress
   * - register port, register side
     - aborts a pending core access
     - idle, ``rp_ack`` and ``rp_rdata`` 0, STATUS abort 0, crossing request low
   * - STATUS core in reset
     - set
     - follows the core

The ports behave as follows in and after reset:

* ``wk_ready`` is low during the core reset and in the first cycle after it. No beat transfers at
  the first three rising edges of ``clk`` after ``rst_n`` rises, and ``wk_ready`` can be high from
  the fourth edge, or the fifth when the pin rose inside the sampling window.
* ``rs_valid``, ``rs_last`` and ``rs_tag`` are 0 during the core reset. ``rs_data`` is not reset
  and is unknown until the first result beat.
* ``rp_ack`` is low during the register port reset.
* While STATUS bit 1 is set, an access to a core register or the table waits, with ``rp_ack``
  low, and is forwarded once the core is out of reset and has seen the crossing request low.

Core reset during an access
---------------------------

The core raises its acknowledge at the ``clk`` edge where the access takes effect: at acceptance
for a write that only fills the staging register, at the memory grant for a row write, and one
cycle after the data is held for a read. That acknowledge is not reset, so an access performed
just before a core reset is still answered normally. A table access that has not been granted
when the core reset hits is cancelled and never performed.

The core's reset state, as seen in ``reg_clk``, stays set after the reset until the core has
seen the crossing request low. A forwarded access whose crossing request has been high for four
``reg_clk`` cycles while that state is set is aborted. The register port answers it with
``rp_ack``, read data 0 and STATUS abort, and drops its crossing request. A pending access is
therefore answered even after a core reset of one cycle. After its reset the core takes a
request only once it has seen the crossing request low, so the old request is never executed
again.

After a core reset alone, an aborted access was not performed, and an access answered normally
was performed exactly once.

Register port reset during an access
------------------------------------

``rp_req`` is also sampled by a flip-flop that ``reg_rst_n`` does not clear. The port's internal
reset ends two ``reg_clk`` edges after ``reg_rst_n`` rises, or three when the pin rose inside the
sampling window. A request that is high in the last cycle of that internal reset is answered in
the first cycle after it with ``rp_ack``, read data 0 and STATUS abort, and is not forwarded to
the core. This includes a request raised in the first ``reg_clk`` cycle after ``reg_rst_n``
rises. The host then drops ``rp_req`` as usual, and ``rp_ack`` falls. A request raised from the
third ``reg_clk`` cycle after ``reg_rst_n`` rises is served normally.

The reset drops the crossing request. A table access that the core has not yet granted is then
cancelled, but one already performed stays performed and is not acknowledged. After a register
port reset an aborted access may therefore have been performed, if it reached the core before
the reset, but never twice. The host repeats such a write if it needs it.

The port issues its next core access only after the crossing request has been low for three
``reg_clk`` cycles and the returned acknowledge is low. Any acknowledge of the abandoned access
ends within about 4.3 ns, so this requires ``clk`` to be more than four times as fast as
``reg_clk``.

Minimum lengths
---------------

A pulse of length L on an asynchronous pin gives at least ``floor(L / T) - 1`` clean samples at
clock period T, because an edge inside the sampling window can resolve either way. One clean
sample gives one cycle of internal reset, which clears every control register.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 4 ``reg_clk`` periods (40 ns)
     - One clean ``clk`` sample needs 2 x 1.07 = 2.1 ns. Every pipeline valid bit, program
       counter and handshake flag has a synchronous reset, and macro enables come from reset
       registers, so one edge clears the core, and the clock gates add none. A pending register
       access needs no length, since the reset state is stretched until the crossing request
       is seen low. For STATUS bit 1 to show the reset, it must cover a ``reg_clk`` edge with
       margin, which needs one ``reg_clk`` period and three ``clk`` periods, about 13.2 ns. We
       specify 40 ns, which also leaves room for 35 flush cycles should a unit ever need them.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` periods (40 ns)
     - One clean sample needs 2 x 10 = 20 ns. Every register of the port, including the request
       flag and the quiet counter, clears at the first edge, and the domain has no clock gate.
       The crossing request falls at that edge and the core sees it within three ``clk``
       periods, and the quiet counter holds the next request for three ``reg_clk`` periods.
       The specified 40 ns gives at least three clean edges, one spare on each side of the one
       needed.

When both resets are asserted together, they act independently and the same minima apply. In
mode ``shift`` the synchronizers are bypassed and the tester holds both resets inactive.

Where requests meet
===================

Wherever two requests can meet on one address or resource, the table gives the outcome or says
that the order is free. The last column names the run of the top-level testbench
(``tb/oei_tb.sv``) that checks the outcome.

.. list-table::
   :header-rows: 1
   :widths: 17 27 38 18

   * - Resource
     - Requests that can meet
     - Outcome
     - Bench run
   * - pair memory row
     - two descriptor writes
     - the later write wins
     - ``groups``
   * - pair memory row
     - descriptor write and pair setup read of the same row
     - the write waits until the latest group's descriptors are all read, so the group uses
       the descriptor written before its GROUP
     - ``groups``, ``mixed``
   * - pair or charge memory
     - write from the work port and read by pair setup or the front end in one cycle
     - the read goes first, and the beat waits
     - ``workload``, ``mixed``, ``groups``
   * - charge memory half
     - host filling and lanes consuming
     - never the same half, because a BLOCK waits until its half is free
     - ``workload``, ``mixed``
   * - work commands
     - GROUP or BLOCK before the last charge beat of a block
     - counts one error and is dropped
     - ``groups``
   * - work commands
     - GROUP while an earlier GROUP or BLOCK is not yet taken by the sequencer, or while the
       descriptors of the previous group are not all read
     - waits
     - ``groups``, ``mixed``, ``edges``
   * - work port and result port
     - work beats while ``rs_ready`` stays low
     - the lanes stop once the result buffer holds a finished pair-block, and the work port
       holds ``wk_ready`` low once the engine has no room for its next beat. No beat or result
       is lost, and the results keep their order
     - ``backpressure``
   * - Boys table row
     - table write from the register port and a Boys unit read
     - the Boys unit's reads go first and the table access takes a free cycle, so each read
       sees the old or the new row of each memory. Load the table while BUSY reads 0 (close
       the group first), or the results of charges computed meanwhile are undefined. A row
       written again with the values it holds changes no result
     - ``regport``
   * - Boys table word
     - register read of a word that has been written but not committed
     - the read returns the memory, which still holds the old value
     - ``regport``
   * - table staging entry
     - two writes to one word index
     - the later write wins
     - ``regport``
   * - STATUS abort
     - a write of 1 and a new abort
     - cannot meet, because one state machine does both
     - ``reset_reg``
   * - counter
     - register read and a counting event in one cycle
     - the read returns the value before or after the event, never a mix
     - ``backpressure``
   * - result port
     - results of several pairs and blocks
     - fixed order, see Results
     - every run
   * - work port and result port
     - core reset and a beat in transfer
     - a work beat accepted but not yet acted on is lost, and so is a pair-block partly sent.
       No result of work sent before the reset comes out after it
     - ``reset_core``
   * - register port
     - core reset and a pending core access
     - answered normally if performed before the reset, otherwise answered with abort and not
       performed
     - ``reset_core``
   * - register port
     - ``reg_rst_n`` and a held ``rp_req``
     - answered with abort and not forwarded. It may have been performed before the reset,
       never twice
     - ``reset_reg``
   * - register port
     - core reset and a new access
     - waits until the core is out of reset and has seen the crossing request low
     - ``reset_core``
   * - both resets
     - ``rst_n`` and ``reg_rst_n`` in either order, during traffic and a register access
     - each reset acts as it does alone
     - ``reset_both``

Scan
====

In mode ``shift`` (``scan_mode`` and ``scan_en`` at 1) the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]`` on ``clk`` at 100 MHz, with the register port domain clocked from ``clk`` too.
The chains differ in length by at most one flip-flop. In mode ``func`` both test inputs are 0.
The flow ends every chain on a flip-flop with a synchronous core reset, so that each
``scan_out`` bit is known once the core reset has acted.
