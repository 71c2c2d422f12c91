Ossa-SIMT specification
=======================

Ossa-SIMT is one warp execution slice of a GPU shader core. It holds eight resident warps of 32 threads,
issues one warp instruction at a time to four lanes, and keeps each warp's 32 registers in a four-bank
register file built from SRAM macros. The GPU carries 48 shader cores of four slices each, so the block is
built once, as a flat ASAP7 block at 800 MHz, and placed 192 times. The warp scheduling, branch divergence and
operand delivery follow the article "NVIDIA GPU Microarchitecture from Tesla to Blackwell, Vol. 2", sections
1.3 "Scheduling" and 1.5 "Register File".

The ports and the ring registers are specified in the Ossa-SIMT interface document. This document gives the
instruction set, the behaviour of warps and the pipeline that produces it, the memories, clocks and modes, and
the floorplan. The block is flat: it has one sign-off level and no hardened partition, so flat timing across a
hierarchy does not apply to it.

Overview
--------

The front end delivers decoded instructions for each warp. Each warp has a two-entry instruction buffer. Once
a cycle the warp scheduler picks the oldest warp whose head instruction is ready and issues it into one of
three collector units. The collector unit reads the source registers row by row from the four register banks
and dispatches each row either to the lanes (FP32 and integer work) or to the memory and branch port (loads,
stores and branch conditions). Lane results return through the writeback, which merges them into the
destination register under the active mask. Loads leave through the load-store port and their returns are
merged the same way. Branches, SYNC and EXIT act on a reconvergence stack per warp and answer the front end
with redirects and completions.

A warp register is 32 threads of 32 bits, that is eight rows of 128 bits (four threads a row). Row k holds
threads 4k to 4k+3, thread 4k+j in bits 32j+31 to 32j.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``warp_scheduler``
     - Warp state, instruction buffers (2 x 64 bits per warp), scoreboard (8 x 32 pending bits), oldest-ready
       selection by an 8 x 8 age matrix, issue rules.
   * - ``branch_unit``
     - Reconvergence stack per warp (top entry in flops, seven entries in ``stack_ram``), launch, BRA, SYNC
       and EXIT, redirect and completion queues.
   * - ``operand_collector``
     - Three collector units of three operand slots, each slot with two 128-bit row buffers; the lanes port
       and the memory and branch port.
   * - ``bank_arbiter``
     - One per bank. Grants one access a cycle and drives the macro pins in the grant cycle.
   * - ``register_file``
     - Four banks of two ``rf_ram`` each, a read bus per bank.
   * - ``lane``
     - ``LANES`` copies, each an FP32 ``fma_unit`` and a 32-bit ``int_unit`` of four stages.
   * - ``writeback``
     - Lane result queue and load return path, merge under the active mask, read-merge-write of partial
       rows, scoreboard clear.
   * - ``lsu_port``
     - Load table of eight entries, request queue at the east edge (five rows, three in release 1.0), return queue.
   * - ``ring_node``
     - Ring shift register, configuration and status, counter snapshot, on ``ring_clk``.
   * - leaf wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``rf_ram``, ``stack_ram``.

Instruction encoding
--------------------

An instruction is 64 bits. Fields that an operation does not use are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - ``opcode``
     - Operation (table below).
   * - 57:42
     - ``pc``
     - The instruction's own word PC.
   * - 41:37
     - ``dst``
     - Destination register.
   * - 36:32
     - ``src_a``
     - Source A: operand A, the address of LD and ST, the condition of BRA.
   * - 31:27
     - ``src_b``
     - Source B when ``b_mode`` is 0: operand B, the data of ST.
   * - 26:22
     - ``src_c``
     - Source C: the addend of FFMA.
   * - 21:20
     - ``b_mode``
     - Operand B: 0 register ``src_b``; 1 immediate; 2 immediate plus thread index; 3 immediate plus
       32 x warp plus thread index.
   * - 19:16
     - reserved
     - Zero.
   * - 15:0
     - ``imm``
     - Immediate, sign-extended to 32 bits.
   * - 31:16
     - ``target``
     - BRA only: word PC of the taken path.
   * - 15:0
     - ``reconv``
     - BRA and SYNC: reconvergence word PC.

The thread index is 0 to 31 (thread t of the warp), and the warp is the issuing warp's number. So
``IADD r1, r0, imm=0, b_mode=3`` with ``r0`` zero gives each thread its global thread number.

.. list-table:: Operations
   :header-rows: 1
   :widths: 10 10 12 68

   * - Opcode
     - Name
     - Sources
     - Result or action (per active thread)
   * - 0x00
     - FFMA
     - A, B, C
     - ``d = fma(a, b, c)``
   * - 0x01
     - FMUL
     - A, B
     - ``d = fma(a, b, -0.0)``
   * - 0x02
     - FADD
     - A, B
     - ``d = fma(a, +1.0, b)``
   * - 0x08
     - IADD
     - A, B
     - ``d = a + b`` modulo 2^32
   * - 0x09
     - ISUB
     - A, B
     - ``d = a - b``
   * - 0x0A
     - AND
     - A, B
     - ``d = a & b``
   * - 0x0B
     - OR
     - A, B
     - ``d = a | b``
   * - 0x0C
     - XOR
     - A, B
     - ``d = a ^ b``
   * - 0x0D
     - SHL
     - A, B
     - ``d = a << b[4:0]``
   * - 0x0E
     - SHR
     - A, B
     - ``d = a >> b[4:0]``, logical
   * - 0x0F
     - SAR
     - A, B
     - ``d = a >> b[4:0]``, arithmetic
   * - 0x10
     - SEQ
     - A, B
     - ``d = (a == b)``, 1 or 0
   * - 0x11
     - SNE
     - A, B
     - ``d = (a != b)``
   * - 0x12
     - SLT
     - A, B
     - ``d = (a < b)``, signed
   * - 0x13
     - SLE
     - A, B
     - ``d = (a <= b)``, signed
   * - 0x14
     - SLTU
     - A, B
     - ``d = (a < b)``, unsigned
   * - 0x15
     - SLEU
     - A, B
     - ``d = (a <= b)``, unsigned
   * - 0x18
     - MIN
     - A, B
     - signed minimum
   * - 0x19
     - MAX
     - A, B
     - signed maximum
   * - 0x1A
     - MINU
     - A, B
     - unsigned minimum
   * - 0x1B
     - MAXU
     - A, B
     - unsigned maximum
   * - 0x20
     - LD
     - A
     - ``d = mem[a]``
   * - 0x21
     - ST
     - A, B
     - ``mem[a] = b``
   * - 0x30
     - BRA
     - A
     - Branch to ``target`` where ``a != 0``, else fall through to ``pc + 1``; reconverge at ``reconv``.
   * - 0x31
     - SYNC
     - none
     - End of a path; continue at ``reconv`` (see Branches and the stack).
   * - 0x32
     - EXIT
     - none
     - The active threads end.

Opcodes 0x00 to 0x1F are lane operations, and the other lane opcodes in that range are reserved and write 0.
Opcodes 0x20 to 0x2F and 0x30 to 0x3F that the table does not list are reserved, and the front end never sends
them. A source is read only where the table lists it, so the scoreboard checks only those registers, and B is
read from the register file only when ``b_mode`` is 0.

Floating point
~~~~~~~~~~~~~~

``fma`` is the IEEE 754 binary32 fused multiply-add with a single rounding, round to nearest, ties to even.
Subnormal inputs and results are kept. Overflow gives an infinity. Every NaN result, whether from a NaN input
or an invalid operation (an infinity times zero, or infinities of opposite sign added), is written as
0x7FFFFFFF. The sign of a zero result follows IEEE 754: an exact zero from operands of opposite sign is +0, and
a result that rounds to zero keeps the sign of the exact value. Because FMUL adds -0.0, -2.0 x +0.0 gives
-0.0, and because FADD multiplies by +1.0, (-0.0) + (-0.0) gives -0.0, as IEEE 754 multiplication and
addition do.

Branches and the stack
----------------------

Each warp has a reconvergence stack of at most eight entries. An entry holds a 32-bit thread mask, a 16-bit
PC and a 16-bit reconvergence PC. The top entry's mask is the warp's active mask. Only active threads read,
write, load, store and branch. A launch sets the stack to one entry: the launch mask, the start PC and the
reconvergence PC 0xFFFF, which no SYNC names.

BRA (target T, reconvergence R) reads its condition register for the active threads. The taken threads are
the active threads whose condition is non-zero. A path is a set of threads with the PC at which they continue:
the taken path (T) and the not-taken path (``pc + 1``).

A path whose PC equals the reconvergence PC of the region it belongs to has arrived: its threads wait in the
reconvergence entry below, which already holds them, so the path is not kept. If no path of the top entry is
left, the top entry is popped. The rules below apply this to every branch.

* Uniform branch (all active threads taken, or none), path PC P: if P equals the top entry's reconvergence PC,
  the top entry is popped. Otherwise the stack is unchanged. The block redirects to P, or after a pop to the PC
  of the new top entry.
* Divergent branch, top reconvergence PC differs from R: the top entry becomes the reconvergence entry (the
  whole active mask, PC R, its old reconvergence PC). Then the not-taken path and the taken path are pushed in
  that order, each with reconvergence PC R, leaving out a path whose PC equals R.
* Divergent branch, top reconvergence PC equals R: the top entry is already a path of the region that
  reconverges at R, and the entry for R below it holds all its threads. No new reconvergence entry is made.
  The paths whose PC is not R take the place of the top entry: one path replaces it, and two replace it and
  push one more (not-taken in place of the top, taken pushed on it).

After a divergent branch the block redirects to the PC of the new top entry. A loop whose closing branch
reconverges at the instruction after it (``R = pc + 1``) therefore keeps a constant depth however many
iterations its threads leave at, and the last group to leave pops its entry and rejoins the others at R. A
branch that would take the stack beyond eight entries changes nothing, sets the warp's error bit and stops the
warp (Ossa-SIMT interface, Instructions and redirects).

SYNC (reconvergence R) marks the end of a path. If the top entry's reconvergence PC equals R, the top entry is
popped and the block redirects to the PC of the new top entry, which becomes active with its mask. Otherwise
(the end of a path of a uniform branch) the block redirects to R and the stack is unchanged. Every pop
therefore removes an entry that a divergent branch pushed or rewrote. The reconvergence PC is the first
instruction after its region, so a program never places a SYNC at its own reconvergence PC. A SYNC or branch
that would pop the launch entry cannot occur in such a program, and the block then only redirects.

EXIT removes the active threads from the top entry and from every stored entry (one masked write of the stack
memory a cycle). Entries whose mask becomes empty are then popped until an entry with a thread is on top, and
the block redirects to its PC. When no entry remains, the warp completes once its work has landed. A warp
whose threads all leave inside a divergent region therefore completes at its last EXIT.

Pipeline
--------

Cycle numbers count from the issue cycle I. Every unit boundary is registered.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - I
     - The scheduler selects the oldest ready warp, marks the destination pending and loads a collector unit,
       with the top-of-stack mask.
   * - I+1
     - The collector unit's slots load their first row requests into registers.
   * - I+2
     - The bank arbiters grant, and drive address, chip enable, write enable and data into the macros.
   * - I+3
     - The macro output (about 220 ps) drives the bank read bus. Row k dispatches into the lane input
       registers if every slot has it on a bus or in a buffer; otherwise it waits in the slots' buffers.
       Inactive threads keep their old operands.
   * - I+4 to I+7
     - The four lane stages (FMA and integer alike, so results leave in order).
   * - I+8
     - The result row enters the writeback queue.
   * - I+9
     - Writeback grant and macro write of row 0.

Issue to the first row written is 9 cycles for a full row and 10 for a partial row (an old-row read at I+9
and the merged write at I+10), against the limit of 12. An instruction of full rows whose destination lies in
the bank of one of its sources holds its first write to I+10, so that its own last read does not meet its
first write on the single port (writeback priority would otherwise stall that read for seven cycles). The scoreboard bit clears when the last row is
written, so a dependent instruction issues 17 cycles after its producer at the earliest. The next instruction of
the same warp waits for the same write under the first issue rule, so it too issues 17 cycles after a lane
instruction of full rows at the earliest, and exactly then if nothing else holds it.

Rows with no active thread are neither read, dispatched, requested nor written. A row whose four threads are
all active is a full row, one with some active is a partial row.

A completion waits for the warp's own work. Once the EXIT that leaves no stack entry has been carried out,
``fe_done_valid`` rises at the second rising edge of ``clk`` after the transfer of the warp's last request row
and at the third after the write of its last load row, or at the first after the EXIT itself when that comes
last. It rises one edge later if, in the cycle that ends two edges before that one (the cycle of that
transfer, the cycle after that write, or the cycle before the last cycle of the EXIT), another warp's load
takes a load-table entry that still names this warp, and one edge more for each cycle straight after in which
a further such load takes another such entry. An entry names the warp of its previous load until the edge
after it is taken, and an unknown warp until its first load after power-up. Beyond these, only an earlier
completion that still waits in the completion queue can delay it.

Operand collection
~~~~~~~~~~~~~~~~~~

A collector unit holds one instruction: warp, operation, registers, immediate, PC and mask. Each slot that
reads a register requests its rows in ascending order of the non-empty rows. A slot holds at most two rows that
were granted and not yet dispatched, counted from registers: a request is made only while fewer than two such
rows are held. Because a row dispatches in the cycle after its grant, the request loop is two cycles long and
the two buffers sustain one row a cycle. The buffers fill only while another slot of the same unit waits on a
busy bank.

Two ports dispatch rows: the lanes port (lane operations) and the memory and branch port (LD, ST and BRA).
Each port serves its collector units in issue order, at most one row a cycle. A lane row is dispatched only when the
writeback has a queue entry for it, counting the rows in the four lane stages. A partial lane row is followed
by one free cycle of the lanes port, so the writeback's read and merged write keep pace. The memory and branch
port sends each row of a LD or ST to the request queue, and each row of a BRA condition to the branch
unit, which collects the taken mask. A LD or ST row needs a credit, one for each entry of the load-store
port's request queue. A credit comes back in the cycle after its row leaves the queue, so it is used again
five cycles after the port decided to send its row: a row decided in cycle D is read from the banks in
D+1, sits in the port register in D+2 and is offered at ``ls_req_*`` from D+3, and when it is taken in D+3
its credit returns in D+4 and serves the row decided in D+5. Release 1.1 has five credits, as many as the
loop is long, so while ``ls_req_ready`` stays high and the operand rows are granted without conflict the port
sends one LD or ST row a cycle, and a full LD or ST takes 8 cycles of the port, from its first request row to
its last one 7 cycles later. Release 1.0 had three credits and sent LD and ST
rows three in five cycles (rows 0, 1, 2, 5, 6, 7, 10 and 11 of a full store), so a full LD or ST took 12
cycles. When ``ls_req_ready`` falls, the rows already dispatched fill the queue, and the port stops for want
of credits once the five entries are spoken for. The rate also needs the operand rows: a ST whose address and
data registers lie in one bank reads two rows from that bank for each request row.

SYNC and EXIT read nothing. They go from the scheduler straight to the branch unit. The branch unit collects
the condition rows of one BRA at a time, so the memory and branch port holds the first row of a BRA until the
branch unit has taken the previous one.

Instructions and launches enter through staging registers, so an instruction reaches its buffer entry, and a
launch its top-of-stack entry, one cycle after the transfer. Every clock-gate enable then comes from a flop.
The request queue of the load-store port holds five rows in release 1.1 (three in release 1.0), and the
return path a staging register and two entries.

In release 1.1 the request queue is a head register, which drives ``ls_req_*``, and a ring of four entries
behind it that is written in place at a write pointer and read at a read pointer. A row from the port
register goes straight into the head when the head is empty, or when its row leaves in the same cycle and the
ring is empty. Otherwise it is written into the ring. When the head's row is taken, the head loads the
ring's oldest row in the same edge, so a queue that holds rows offers one in every cycle. ``ls_req_ready``
then decides only the head's next row, the read pointer, the valid bits and the credit, and never moves a
row inside the ring. Release 1.0's queue of three entries shifted its rows towards the head on every pop.

The outputs leave the head register and not a select over the entries. The load-store unit takes 680 ps of
the cycle after ``ls_req_*``, and in release 1.0 the outputs met that budget with 243 ps to spare at SS, with
only the head flop and the output buffers on the way. A five-way select behind the read pointer would add its
depth and the pointer's fanout of 270 select inputs to every output bit, while the head register already
keeps ``ls_req_ready`` off the ring.

Register banks
~~~~~~~~~~~~~~

Register r of warp w lies in bank (r + w) mod 4, at row address {w, r >> 2, row} (9 bits, the top bit choosing
one of the bank's two macros). Each bank grants one access a cycle, with this priority:

1. the write half of a read-merge-write pair whose read was granted in the previous cycle;
2. the lane writeback (a full-row write or an old-row read);
3. the load return path (a full-row write or an old-row read);
4. operand reads, by the issue order of their collector units, and slots A, B, C within a unit.

A partial row is written as a pair: the old row is read in one cycle and the merged row (new words for active
threads, old words for the rest) is written in the next. The macros have no write mask, so this costs one
extra bank cycle. Load returns take the same path, with the row's mask from the load table.

Issue rules
~~~~~~~~~~~

The head instruction of a warp issues when all of these hold:

* the warp is running, enabled and not stopped, and has no lane instruction with a row not yet written;
* its source registers and its destination are not pending in the scoreboard;
* its destination is not a source register that a collector slot of the same warp still has to read;
* for LD, ST and BRA, a collector unit is free, and for LD also a load-table entry;
* for a lane operation, a collector unit is free and the lanes port will be free for its first row by I+3
  (the scheduler keeps the lanes port's reservation, counting one cycle for each full row and two for each
  partial row of the instructions already issued);
* for a lane operation, none of its source registers lies in the destination bank of the previous lane
  instruction, unless its waiver (below) has freed it;
* for SYNC and EXIT, the branch unit can take it;
* the warp did not issue in the previous cycle.

The lanes port's reservation counts the port cycles that issued lane instructions still need, and it counts
down only in cycles in which the port dispatches, so a port delayed by a bank conflict delays the next issue
instead of its first write. A lane instruction issues when at most two reserved cycles remain.

The destination-bank rule holds until another lane instruction issues, also after the previous one has written
its last row. Its waiver counts the cycles in which the rule alone holds the head instruction back: its
registers are free, a collector unit is free, the lanes port's reservation allows it and the warp did not issue
in the previous cycle. The instruction may issue in the cycle after the 16th such cycle. In releases 1.0 to
1.4 the waiver also counts the cycles in which a busy lanes port or the lack of a free collector unit holds the
instruction too, so under load most heads have earned it before the port is free.

Among the warps whose head instruction can issue, the oldest is chosen: a warp's age is the time at which its
current head instruction reached the head of its buffer, kept in an 8 x 8 age matrix. One instruction issues
a cycle at most.

The destination-bank rule keeps a lane instruction's operand reads away from the bank that the previous lane
instruction is writing in the same cycles. Without it, writeback priority would hold the reads for up to seven
cycles while the lanes port waits.

Throughput
~~~~~~~~~~

At four lanes a full warp instruction occupies the lanes port for eight cycles, and the memory and branch port
for eight cycles too (release 1.0: eight for BRA, 12 for LD and ST). The lanes port carries the
lane operations (about 70% of the mix) and the memory and branch port the loads, stores and branch conditions,
so the two overlap. The sustained mixed workload must average at most 10 cycles per warp instruction. The
testbench measures ``cycles_per_instruction`` as the cycles from the first accepted instruction to the last
completion, over the number of warp instructions accepted.

The workload keeps all eight warps busy for at least 4,000 warp instructions: about 40% FP32 (half of it
FFMA), 30% integer, 12% loads, 6% stores and 8% branches with SYNC, at least a quarter of the branches
divergent, and load latencies of 24 to 64 cycles with returns out of order. Register numbers are allocated as
a bank-aware compiler would, with two sources in one bank in one instruction of eight. The figure also depends
on which threads the divergent branches split and on how often a source is the result of one of the warp's
previous four instructions. The limit holds for any program so described, and release 1.5 is measured with
divergent branches that split the odd threads from the even ones or threads 0 to 7 from the rest, and with
one source in five taken from the previous four results.

The testbench's workload run plays the workload program and twelve kernels drawn with fixed seeds, each
one program on all eight warps with every thread active, and fails when any of them averages more than 10
cycles per warp instruction. Its figure is the worst of them. The kernels put two sources in one bank more
often than the description above (in about one instruction with two or three register sources in four), so
they are harder than it asks. Release 1.5 gives 8.18 for the workload program and 8.83 to 9.25 for the
kernels, and release 1.1's RTL 10.34 to 10.92 for the kernels (run record Release 1.5). The figure of
releases 1.0 to 1.4 comes from the workload program alone, whose divergent regions split whole rows.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Memory
     - Macro
     - Organisation
   * - Register bank b (0 to 3)
     - two ``fakeram_256x128`` (16.72 x 84 um) behind ``rf_ram``
     - 512 rows of 128 bits; row address {w, r >> 2, row}.
   * - Reconvergence stack
     - one ``fakeregfile_64x64`` (8.36 x 28 um) behind ``stack_ram``
     - word {w, level}, 64 bits: mask, PC, reconvergence PC; read and write ports on ``clk``; bit mask on
       writes.

The shipped model of the register file macro ORs write data into the array, and the shipped model of the
stack macro has other ports than its LEF, so the project carries its own simulation models of both macros at
their LEF pins. The macros come with typical Liberty only, so every timing and power figure that rests on them
is an estimate.

Clocks, resets and modes
------------------------

``clk`` (1.25 ns) and ``ring_clk`` (10 ns) are unrelated. The ring configuration reaches ``clk`` through
two-flop synchronizers, one for each warp enable bit, and the error bits reach ``ring_clk`` the same way. The
counters reach the ring by a toggle handshake: the ring side toggles a request, the core side copies both
counters into a snapshot register and toggles its acknowledge, and the ring side copies the snapshot when the
synchronized acknowledge equals its request, then toggles again. The snapshot is stable whenever the ring side
copies it. In release 1.5 the request is the inverted synchronized acknowledge at every ``ring_clk`` edge,
which is the same toggle, so the ring reset does not stop the loop, and after a core reset the loop resumes
within a few cycles. In releases 1.0 to 1.4 the ring reset held the request low, so no snapshot was taken
during it, and the first capture honoured after it loaded the copy from before the reset.

Each reset input passes through its own two-flop synchronizer (``reset_sync``) and then resets its domain's
flops synchronously. No flop has an asynchronous reset. What each reset alone does, and what the first cycle
after it accepts, is in the Ossa-SIMT interface, section Resets.

The modes are ``func`` (both clocks at their periods, ``scan_en`` low) and ``shift`` (scan shift, ``clk`` and
``ring_clk`` at 10 ns, ``scan_en`` high). The functional ports keep their budgets in ``shift``, and the scan
ports carry no function in ``func``.

Release 1.3 is a 900 MHz grade of release 1.1: the same function at the ports and inside, with ``clk`` at
1.111 ns. ``ring_clk``, the scan shift mode and the port budgets stay as they are, since they belong to the
chip, so the paths from and to the ports have 139 ps less room inside the block. Every crossing bound of the
grade is 1.111 ns in both modes (``constraints/g900``). Measured in ``clk`` cycles, the grade's latencies and
rates are release 1.1's.

Clock tree
~~~~~~~~~~

Each clock has its own tree from its pin: ``clk`` from the middle of the south edge, ``ring_clk`` from the
west edge. The SRAM macros' clock pins hang on the ``clk`` register tree, not on a tree of their own, so the
macros are clocked within a few picoseconds of the flops that talk to them. The gated branches are balanced
with the free ones, and the tree is built to a skew of 30 ps on estimated M5 wires. On the routed block
``clk`` reaches its registers after 334 ps at SS with 23 ps of skew, and ``ring_clk`` after 180 ps (the
integration notes give every corner). Port budgets count from the mean arrival, so the constraints are read
again once the tree is built.

Scan
~~~~

Every flop is a scan flop. The kit's scan flop has only an inverted output, so each chain inverts between its
flops. There are 16 chains on ``clk`` and one on ``ring_clk``, balanced within one flop, on ``scan_in[16:0]``
and ``scan_out[16:0]``. They are stitched by location after global placement and cut again once the clock tree
is built, from whole clock leaves in location order, so that nearly every shift path joins two flops of one
leaf and needs no hold buffer. No chain ends on the first stage of a synchronizer. ``scan_en`` drives every clock gate's test enable, so all flops are clocked during
shift. In the RTL the scan outputs are tied low.

Clock gating
~~~~~~~~~~~~

At least 90% of the flops sit behind clock gates in the RTL. The gates form two levels. The first level gates
a whole unit or warp: each lane, each collector unit, the collector's control, the writeback, the bank
arbiters, the load-store port, the branch unit, the scheduler's warp state and its issue logic, and each warp's
scheduler state. The second level, under the first, gates each row buffer and lane input register per 32-bit
thread word, each instruction buffer entry, each warp's top-of-stack entry and scoreboard row, each pipeline
register group, and the queues. The ring shift register is gated on shift and capture. Gate enables come from
flops, and a gate that covers flops with a reset opens while the reset is asserted.

Only 15 gates hang on the free-running ``clk``. The flops that no gate covers are the synchronizers, the
reset synchronizers, the counter handshake's acknowledge and the ring's input flops, 46 in all. So at idle
(warps disabled, clock running) the clock tree below the first level stops, and 99.6% of the flops are gated.

Outputs after reset
~~~~~~~~~~~~~~~~~~~

Every valid and ready output is low in reset and known from then on. ``fe_done_warp``, ``fe_redirect_warp``
and the request fields ``ls_req_store``, ``ls_req_tag``, ``ls_req_warp``, ``ls_req_row`` and ``ls_req_mask``
are 0 from reset and otherwise hold their last value while their valid is low. ``fe_redirect_pc``,
``ls_req_addr`` and ``ls_req_data`` may be unknown while their valid is low.

Sizing
------

The lane count ``LANES`` is 4. A lane takes one thread word a cycle, so four lanes take one 128-bit row a
cycle, which is what a register bank delivers to one slot. Two lanes would need 16 cycles per warp
instruction, which misses the throughput target, and eight lanes would idle half the time, since a single-port
bank gives each source one row a cycle. The first synthesis counted the cells (runs/ records the figure).

Floorplan
---------

The die is a rectangle of 1.5:1. Its core is sized for a starting utilization of 54%: the scan-inserted
netlist's cell area plus the macros' area, over the core area. The die is fixed at RTL freeze from the
measured netlist.

The eight register macros stand upright in one row flush with the north edge of the core, in four bank pairs
from west to east. The two macros of a pair face each other (the west one mirrored, MY) across a 15 um channel
that holds the bank's arbiter, address mux and read mux, so the grant reaches the pins within the channel. A
channel of 14 um or more keeps its rows long enough for taps. Pairs are 2 um apart, and the load-store port
takes a column on the east side. The logic fills the band below the macro row: the collector below the middle of
the macro row where the four bank read buses meet, the lanes below and beside it, the writeback between the
lanes and the bank channels, the load-store port along the east edge and the ring node on the west edge.
``stack_ram`` stands on the south core edge east of the keep-out with its pin edge facing west, so the branch
unit and the scheduler settle in the lower band beside it, away from the read-bus crossing. The front-end
pins reach the scheduler over the macros on M5 to M7.

A keep-out of 15 x 15 um, centred 40% along the south edge and 20 um inside it, is reserved for the core's
thermal sensor and process monitor. It gets a hard placement blockage and routing blockages on M1 to M5, so the
grid's lower layers stop around it and signals cross it on M6 and M7.

Signals route on M2 to M7 (M1 carries only the rails), and M8 and M9 carry only the supply. The grid has
followpins on M1 and M2, straps on M5 and M6 over the logic and the macros (reaching the macros' M4 pins),
upright M7 straps that join M6 to the mesh, and a mesh on M8 and M9 that carries the block's supply pins.
Front-end pins are on the north edge, load-store pins on the east edge, ring, scan, ``ring_clk`` and reset
pins on the west edge, and ``clk`` in the middle of the south edge. The Ossa-SIMT floorplan document derives
the sizes.

RTL freeze
----------

The RTL was frozen after the first full layout and sign-off pass, with the changes that pass called for
(reset queue heads at the ports, and unit and warp clock gates for idle power). The outline was fixed then
from the frozen netlist: die 243.00 x 162.00 um, core 238.68 x 157.68 um (37,635 um2) at 53.9% starting
utilization. After the freeze an RTL change needs a reason from a report, a review or a failing test.
