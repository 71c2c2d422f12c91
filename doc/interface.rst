Ossa-SIMT interface
===================

Ossa-SIMT connects to the shader core's front end on its north edge, to the load-store unit on its east edge,
and to the register ring, scan, resets and ``ring_clk`` on its west edge. The core clock ``clk`` enters in the
middle of the south edge. This document gives what is seen at those ports
and in the ring registers, fully enough to build a testbench or a neighbouring block from it. The instruction
set and the internal pipeline are in the Ossa-SIMT specification.

Conventions
-----------

Every interface except the ring is valid/ready on the rising edge of ``clk``. A transfer takes place at a
rising edge where valid and ready are both high. A valid, once raised, stays high with its payload unchanged
until the transfer (the source may not withdraw it). A ready may rise and fall at any time. Every output of the
block leaves a flop, except ``scan_out``, which is the last flop of its scan chain gated by ``scan_en`` and is
low while ``scan_en`` is low. There is no combinational path from an input port to an output port, so the
readys of the block do not depend on the valids in the same cycle. Most inputs enter a flop through buffers
alone, but some handshake inputs (``ls_req_ready`` and ``fe_done_ready`` among them) pass through logic inside
the block before their first flop and so need more setup time at the pin. The Ossa-SIMT integration notes list
them with their setup times (section Port timing).

``fe_inst_ready`` and ``fe_launch_ready`` have one bit per warp. A transfer on these two interfaces takes place
when the valid and the ready bit of the warp named by the payload are both high. The source may present any
warp and change its choice only after a transfer.

Ports
-----

.. list-table:: Clocks, resets, ring and scan (west edge, ``clk`` on the south edge)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 ns (1.111 ns in release 1.3, the 900 MHz grade).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``. Hold low for at least 4 ``clk`` cycles.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 10 ns, unrelated to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous to ``ring_clk``. Hold low for at least 4 ``ring_clk`` cycles.
   * - ``ring_in``
     - in
     - 1
     - Serial data into the ring shift register.
   * - ``ring_out``
     - out
     - 1
     - Serial data out of the ring shift register (bit 0).
   * - ``ring_shift``
     - in
     - 1
     - Shift the ring by one bit.
   * - ``ring_capture``
     - in
     - 1
     - Load the status fields into the shift register.
   * - ``ring_update``
     - in
     - 1
     - Copy the configuration field of the shift register into the configuration register.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional mode.
   * - ``scan_in``
     - in
     - 17
     - Scan chain inputs. Chains 0 to 15 are clocked by ``clk``, chain 16 by ``ring_clk``.
   * - ``scan_out``
     - out
     - 17
     - Scan chain outputs. The chains invert (see the specification, section Scan).

.. list-table:: Front end (north edge)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``fe_inst_valid``
     - in
     - 1
     - A decoded instruction is offered.
   * - ``fe_inst_ready``
     - out
     - 8
     - Bit w: warp w is running and its instruction buffer can take an instruction.
   * - ``fe_inst_warp``
     - in
     - 3
     - Warp of the instruction.
   * - ``fe_inst_op``
     - in
     - 64
     - The decoded instruction (encoding in the specification, section Instruction encoding).
   * - ``fe_launch_valid``
     - in
     - 1
     - A warp launch is offered.
   * - ``fe_launch_ready``
     - out
     - 8
     - Bit w: warp w is idle, enabled and out of reset, and takes a launch.
   * - ``fe_launch_warp``
     - in
     - 3
     - Warp to launch.
   * - ``fe_launch_pc``
     - in
     - 16
     - Word PC of the warp's first instruction.
   * - ``fe_launch_mask``
     - in
     - 32
     - Initial active mask, bit t for thread t. Must not be zero.
   * - ``fe_done_valid``
     - out
     - 1
     - A warp has completed.
   * - ``fe_done_ready``
     - in
     - 1
     - The front end takes the completion.
   * - ``fe_done_warp``
     - out
     - 3
     - The completed warp.
   * - ``fe_redirect_valid``
     - out
     - 1
     - The front end must continue a warp at a new PC.
   * - ``fe_redirect_ready``
     - in
     - 1
     - The front end takes the redirect.
   * - ``fe_redirect_warp``
     - out
     - 3
     - Warp to redirect.
   * - ``fe_redirect_pc``
     - out
     - 16
     - Word PC at which the warp continues.

.. list-table:: Load-store unit (east edge)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``ls_req_valid``
     - out
     - 1
     - A request row is offered.
   * - ``ls_req_ready``
     - in
     - 1
     - The load-store unit takes the request.
   * - ``ls_req_store``
     - out
     - 1
     - 1 for a store row, 0 for a load row.
   * - ``ls_req_tag``
     - out
     - 3
     - Load tag (0 to 7). Don't care for a store.
   * - ``ls_req_warp``
     - out
     - 3
     - Warp of the access.
   * - ``ls_req_row``
     - out
     - 3
     - Row of the warp register: threads 4 x row to 4 x row + 3.
   * - ``ls_req_mask``
     - out
     - 4
     - Bit j: thread 4 x row + j is active. Never zero.
   * - ``ls_req_addr``
     - out
     - 128
     - Bits 32j+31 to 32j: byte address of thread 4 x row + j. Bits 1 and 0 are zero for a valid access.
       Don't care for an inactive thread.
   * - ``ls_req_data``
     - out
     - 128
     - Store data, word j for thread 4 x row + j. Don't care for a load and for an inactive thread.
   * - ``ls_ret_valid``
     - in
     - 1
     - A load return row is offered.
   * - ``ls_ret_ready``
     - out
     - 1
     - The block takes the return.
   * - ``ls_ret_tag``
     - in
     - 3
     - Tag of the load request.
   * - ``ls_ret_row``
     - in
     - 3
     - Row of the load request.
   * - ``ls_ret_data``
     - in
     - 128
     - Loaded words, word j for thread 4 x row + j. Words of inactive threads are don't care.

Warp launch and completion
--------------------------

A warp is idle after reset. ``fe_launch_ready[w]`` is high exactly while warp w is idle (from the second cycle
after its completion), its enable bit in the ring configuration (after synchronization into ``clk``) is set, and
the core is out of reset. The launch makes warp w running with the given start PC and mask as its one stack
entry. The front end then delivers the warp's instructions from the start PC. A launch naming a running or a
disabled warp does not transfer, because that warp's ready bit is low.

A warp completes when all its threads have executed EXIT and all its work has landed: no collector unit, lane
or request queue holds its work, its last register write is done, and all its load returns are written.
The block then offers ``fe_done`` for the warp. The warp becomes idle at the transfer of ``fe_done``, and its
``fe_launch_ready`` bit rises in the second cycle after that transfer if the warp is enabled. Every accepted
launch ends in exactly one ``fe_done``, except for a warp that stopped on a stack overflow (see below), which
never completes.

Instructions and redirects
--------------------------

``fe_inst_ready[w]`` is high while warp w is running and its two-entry instruction buffer has room, and low
while the core is in reset. Instructions of one warp are executed in the order delivered.

After delivering a BRA, SYNC or EXIT for a warp, the front end delivers nothing more for that warp until a
redirect or a completion for it has transferred. The block answers each BRA and SYNC with exactly one redirect,
and each EXIT with a redirect (when threads remain) or with the completion (when none remain). So at most one
redirect or completion is outstanding for each warp, and the order of the two for one warp is never in
question. Redirects and completions of different warps leave in the order in which they were decided, and
completions decided in the same cycle in ascending warp number. Each port keeps this order for itself: a
completion does not wait for another warp's redirect, nor a redirect for a completion. In releases 1.0 to 1.4
the completions keep this order only while at most two wait, and the others leave in ascending warp number.

A warp whose divergent branch would need more than eight stack entries stops. The block makes no push, sets
the warp's error bit in the ring status, sends no redirect, and issues nothing more for the warp until the next
core reset. Other warps are not affected.

Disabling a warp (clearing its enable bit through the ring) stops its issue after the instruction in flight.
The warp stays running, its buffer still takes instructions, and it resumes when enabled again. A disabled
warp still completes if its last instruction was already issued.

Load-store requests
-------------------

A LD or ST sends one request row for each row of the warp register that has an active thread, in ascending row
order, and rows with no active thread are not sent. Requests leave in the order of issue of the memory
instructions, over all warps, so a warp's loads and stores reach the load-store unit in program order. The
load-store unit must perform accesses to one address in the order of their requests: a load after a store to
the same address returns the stored word.

In release 1.1 the rows of one LD or ST leave on consecutive cycles while ``ls_req_ready`` stays high, so a
full LD or ST (eight rows) offers its last row 7 cycles after its first. The operand reads can still space
them out, for instance a ST whose address and data registers share a bank. Release 1.0 offered rows three in
five cycles, and a full LD or ST took 11 cycles from its first row to its last. When ``ls_req_ready`` is low,
``ls_req_valid`` and the row stay as they are, and the block holds up to five rows (three in release 1.0),
the offered one included, until the load-store unit takes them.

A load carries a tag, which is the index of its load-table entry. All rows of one load carry the same tag. A tag
is not reused until every returned row of its load has been written to the register file. For each request
row of a load, the load-store unit returns exactly one row with the same tag and row number, after any latency
and in any order relative to other returns. Stores get no return. Only the active threads' words of a returned
row are written to the destination register, so the returned words of inactive threads may hold anything.

Addresses are byte addresses of 32-bit words. The block passes them unchanged from the address register.
Unaligned addresses are outside this specification.

Resets
------

Each reset input passes through a two-flop synchronizer in its own clock domain, and the domain's flops are
then reset synchronously. The synchronized reset asserts two or three cycles after the reset input falls and
releases two or three cycles after it rises.

Core reset (``rst_n``), with the ring running
  Every warp becomes idle, and the scoreboard, instruction buffers, collector units, lanes, writeback queues,
  load table, request queue, redirect and completion queues, the two counters and the error bits are
  cleared. The contents of the register file and the stack memory are not cleared. While the core is in
  reset, every valid and every ready output of the core interfaces is low, so no port accepts a transfer, and a
  valid offered by the block before the reset is withdrawn. The ring configuration is kept, and the ring keeps
  working. A capture made while the core is in reset, or within five ``ring_clk`` cycles after it, may read
  counter values that mix old and new bits.

  The load-store unit must discard every request of this block that it still holds, and every return that it
  still has to deliver (including one waiting on ``ls_ret_ready``), before ``rst_n`` rises. Otherwise an old
  return could match the tag of a new load.

  The first cycle after the reset: ``fe_launch_ready[w]`` rises for each enabled warp, and ``ls_ret_ready``
  rises, within five rising edges of ``clk`` after ``rst_n`` rises. A launch in the first cycle in which the
  ready is high is accepted and runs normally.

Ring reset (``ring_rst_n``), with the core running
  The configuration register (warp enables) is cleared, so every warp is disabled after the reset reaches
  ``clk`` through the synchronizers. The counter handshake keeps running (in releases 1.0 to 1.4 its ring side
  is cleared, and a capture at the fourth edge below loads the counters from before the reset). Running warps
  stay resident and resume when they are enabled again. Nothing else in the core is affected. The ring shift
  register has no reset: shifts are honoured from the first ``ring_clk`` edge after ``ring_rst_n`` rises, and
  while the reset is held. Capture and update are ignored while the synchronized ring reset is asserted, and
  are honoured when sampled at the fourth ``ring_clk`` rising edge after ``ring_rst_n`` rises or later. An
  ignored capture counts as low, so a shift sampled in the same edge acts.

The counter handshake recovers by itself after either reset alone.

Register ring
-------------

The ring is an 80-bit shift register on ``ring_clk``. The ring inputs ``ring_in``, ``ring_shift``,
``ring_capture`` and ``ring_update`` are sampled into flops at every rising edge of ``ring_clk``, and the shift
register acts on the sampled values at the next rising edge. ``ring_out`` is bit 0 of the shift register.

At an edge where the sampled ``ring_capture`` is high, the shift register loads the status fields below. Else,
at an edge where the sampled ``ring_shift`` is high, it shifts towards bit 0: bit i takes bit i+1, and bit 79
takes the sampled ``ring_in``. At an edge where the sampled ``ring_update`` is high, the configuration register
takes bits 7 to 0 of the shift register as they were before the edge. Capture and update in the same edge are
allowed: the configuration takes the old shift register bits, and the captured value shows the old
configuration.

So after a capture, the next shift edges present bit 0, bit 1 and so on at ``ring_out``. To write the
configuration, a master shifts 80 bits in, with the bit for position 0 first, and then updates.

.. list-table:: Ring fields
   :header-rows: 1
   :widths: 12 22 10 56

   * - Bits
     - Field
     - Access
     - Meaning
   * - 7:0
     - ``warp_enable``
     - read, write
     - Bit w enables warp w. Cleared by the ring reset. Capture reads the configuration register.
   * - 15:8
     - ``warp_error``
     - read
     - Bit w is set when warp w stopped on a stack overflow. Cleared by the core reset only.
   * - 47:16
     - ``issued``
     - read
     - Warp instructions issued since the core reset, modulo 2^32.
   * - 79:48
     - ``conflict_stalls``
     - read
     - Cycles since the core reset in which at least one collector request for a register bank was refused,
       modulo 2^32.

The warp enables reach ``clk`` through two-flop synchronizers, two to three ``clk`` cycles after the update
edge. Each bit is independent, so bits that change together may arrive one cycle apart. The error bits reach
``ring_clk`` the same way. The counters are snapshots: the block refreshes a copy in the ring domain
continuously through a toggle handshake, and a capture loads a snapshot taken at most five ``ring_clk``
cycles before the capture edge.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Register bank: writeback, load return and operand reads in one cycle
     - One access per bank and cycle. The write half of a read-merge-write pair goes first, then the lane
       writeback, then the load return, then operand reads in the order of their instructions' issue. A refused
       request is repeated the next cycle. The lanes never stall, because a row is dispatched only when the
       writeback has room for it.
   * - One warp and register: an issue against pending writes
     - An instruction does not issue while one of its source registers or its destination register has a
       pending write (lane result or load).
   * - One warp and register: an issue against pending reads
     - An instruction does not issue while its destination register is a source that a collector unit of the
       same warp still has to read. A younger write therefore never overtakes an older read.
   * - One warp: lane work in flight
     - A warp issues nothing while one of its lane instructions has a row not yet written.
   * - One address: a load and a store of the block
     - Requests leave in issue order, and the load-store unit keeps that order for one address.
   * - Redirect and completion of one warp
     - At most one is outstanding for a warp, since the front end holds the warp after a BRA, SYNC or EXIT.
   * - A launch against the warp's enable
     - The ready bit of a disabled warp is low, so its launch waits. The enable is sampled through the
       synchronizer, so an update that disables a warp and a launch of that warp within three ``clk`` cycles
       may see either order. The launch, if it transfers, runs to completion once the warp is enabled again.
   * - A launch against a running warp
     - The ready bit of a running warp is low, so the launch waits until the warp has completed.
   * - Ring capture or update against the ring reset
     - Ignored while the synchronized ring reset is asserted; honoured from the fourth edge after the reset
       input rises.
   * - Ring capture and update in one edge
     - Both take place; see Register ring.
   * - Instruction and launch in one cycle
     - Independent; an instruction for a warp that is being launched in the same cycle is not accepted
       (its ready bit is low until the warp is running).
