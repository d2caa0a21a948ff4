.. ======================================================================
.. specification.rst
.. Wombat-PPE tile specification and plan
.. ======================================================================

========================
Wombat-PPE Specification
========================

1 Design
========

Wombat-PPE is a packet-processing engine tile that classifies the frames of two
gigabit TSN ports. It is a barrel-scheduled RV32E pipeline of six stages with
``THREADS`` thread contexts (3 to 6 allowed, 3 chosen in 13.6, 4 in the
derivative of section 15), extended with custom
instructions of one and two words in the RISC-V custom opcode space. The
double-word instruction and its backwarding path follow Yazdanbakhsh, Salehi and
Fakhraie, "Customized pipeline and instruction set architecture for embedded
processing engines", The Journal of Supercomputing 68 (2014), sections 4 and 5,
with the RISC-V custom opcodes in place of the MIPS encoding used there.

One SystemVerilog RTL serves two kits. The IHP SG13G2 tile is the one that ships.
It is closed flat at 8.0 ns and sold in two speed grades, 115 MHz and 125 MHz,
from the one layout (section 11). The sky130hd build is synthesized only, at 85 MHz,
as the reference, and both netlists must produce the same descriptor trace cycle
for cycle. Only the kit layer, which holds the memory wrappers, the clock gate and
the synchronizer flop, differs between them. A four-thread derivative,
``wombat_ppe_t4``, is laid out from the same RTL on an outline of its own and
signed off at 115 MHz only (section 15).

The tile is built from the units below. The instance names are fixed because the
floorplan and the sign-off configuration find objects by them.

+-------------------------------+----------------------+------------------------------------------+
| Instance                      | Module               | Function                                 |
+===============================+======================+==========================================+
| ``u_core``                    | ``ppe_core``         | scheduler, fetch, register file, decode, |
|                               |                      | execute, memory stage, writeback, custom |
|                               |                      | unit, header writer, descriptor queue,   |
|                               |                      | trie walker, thread control and counters |
+-------------------------------+----------------------+------------------------------------------+
| ``u_axi``                     | ``ppe_axi_slave``    | AXI4-Lite slave on ``axi_clk``           |
+-------------------------------+----------------------+------------------------------------------+
| ``u_bist``                    | ``ppe_bist``         | BIST entry and exit sequencer, March C-  |
|                               |                      | controller                               |
+-------------------------------+----------------------+------------------------------------------+
| ``u_rst_core``, ``u_rst_axi`` | ``ppe_reset_sync``   | reset synchronizers of the core and AXI  |
|                               |                      | domains                                  |
+-------------------------------+----------------------+------------------------------------------+
| ``u_prog0``, ``u_prog1``      | ``ppe_mem_sp512x32`` | program banks                            |
+-------------------------------+----------------------+------------------------------------------+
| ``u_tbl0``, ``u_tbl1``        | ``ppe_mem_sp512x64`` | table banks                              |
+-------------------------------+----------------------+------------------------------------------+
| ``u_hdr0``, ``u_hdr1``        | ``ppe_mem_tp512x32`` | header banks                             |
+-------------------------------+----------------------+------------------------------------------+
| ``u_scr``                     | ``ppe_mem_sp512x32`` | scratch bank                             |
+-------------------------------+----------------------+------------------------------------------+

Headers arrive on the west edge and are written into 32 slots of the header banks.
A thread claims the oldest full slot with ``HGET``, reads the header fields with
ordinary loads, classifies the frame with ``CRC4``, ``TWALK`` and ``TMATCH``, and
sends a 64-bit descriptor out of the east edge with ``DSEND``, which frees the
slot. The host loads programs, trie nodes and rules and controls the threads over
the AXI4-Lite slave on the south edge.

The RTL is frozen at commit ``9dd9da6``, the last change to ``rtl/``, whose
reason is three bench tests at the AXI and BIST boundaries (Wombat-PPE
interface, sections 5.4 and 8). The thread count comes from the build's
``WOMBAT_THREADS`` define (default 3), so that the four-thread derivative of
section 15 is built from its design file alone. Release 1.0 froze the RTL at
``d5eb0d3`` after the first full sign-off pass asked for no RTL change.
Release 1.3 changed it for power: the sign-off's power report of run 15,
split by register group (14.1), showed four fifths of the power in the clock
network and the flops, with 3,154 bits clocked on every edge while they held
under an enable, and ``81dd348`` gates them (14.3). A later RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

2 Instruction Set
=================

2.1 Base instructions
---------------------

Firmware runs RV32E with registers ``x0`` to ``x15``, and ``x0`` reads zero. All
RV32I base instructions are implemented: ``LUI``, ``AUIPC``, ``JAL``, ``JALR``,
the six branches, ``LB``, ``LH``, ``LW``, ``LBU``, ``LHU``, ``SB``, ``SH``, ``SW``
and the register-immediate and register-register ALU instructions. ``FENCE``
executes as a no-op.

The following are illegal:

- any other opcode or function code, ``ECALL``, ``EBREAK`` and the CSR
  instructions
- a register field of 16 or more
- bits 26:25 of a custom word other than ``00``
- a custom-2 word that is not issued right after its custom-1 word (for example
  one reached by a branch)
- a custom-1 word whose next word is not a custom-2 word with the same funct3, in
  which case both words are illegal and the pair still takes two issue slots
- a ``TMATCH`` first word with ``rd`` other than 0
- bits 31:27 other than 0 in ``DSEND`` or in either word of a pair

An illegal instruction writes nothing, the thread continues at PC + 4, and the
thread's sticky illegal flag (``STATE`` bit 16) and interrupt status bit 2 are
set. An illegal field in either word of a pair makes both words illegal, so
nothing is written and the thread continues at PC + 8.

The PC is a byte address of 12 bits, so the program space is 4 KB (1,024 words).
The upper bits and bits 1:0 of a jump or branch target are ignored. The link value
is PC + 4 in 32 bits, so a jump at 0xFFC links 0x1000. A double-word pair is not
a jump, so PC + 8 is never a link value.

2.2 Custom encodings
--------------------

Custom instructions use three major opcodes. A single-word instruction is encoded
in custom-0, and a double-word instruction is a custom-1 word followed at PC + 4
by a custom-2 word with the same funct3. The opcodes are listed below.

+----------+-------------+-------------------------+
| Opcode   | Bits 6:0    | Use                     |
+==========+=============+=========================+
| custom-0 | ``0001011`` | single-word instruction |
+----------+-------------+-------------------------+
| custom-1 | ``0101011`` | first word of a pair    |
+----------+-------------+-------------------------+
| custom-2 | ``1011011`` | second word of a pair   |
+----------+-------------+-------------------------+

All custom words use the R4 layout below. In a second word the rs1 and rs2 fields
name the third and fourth sources (rs3 and rs4).

+-------+-------+-------+-------+-------+--------+------+--------+
| Bits  | 31:27 | 26:25 | 24:20 | 19:15 | 14:12  | 11:7 | 6:0    |
+=======+=======+=======+=======+=======+========+======+========+
| Field | rd2   | 00    | rs2   | rs1   | funct3 | rd   | opcode |
+-------+-------+-------+-------+-------+--------+------+--------+

Bits 31:27 carry a second destination (rd2) for ``HGET`` and ``TWALK`` and must be
0 in ``DSEND`` and in both words of a pair. ``HGET`` ignores its rs1 and rs2
fields, and ``DSEND`` its rd field. The instructions are listed below with their
(inputs, outputs) form as in the reference paper.

+------------+--------------------+--------+-------+------------------------+---------------------+
| Name       | Words              | funct3 | Form  | Sources                | Results             |
+============+====================+========+=======+========================+=====================+
| ``HGET``   | custom-0           | 000    | (0,2) | none                   | rd = slot base      |
|            |                    |        |       |                        | address (0x1000 +   |
|            |                    |        |       |                        | 128 x slot), rd2 =  |
|            |                    |        |       |                        | header info         |
+------------+--------------------+--------+-------+------------------------+---------------------+
| ``TWALK``  | custom-0           | 001    | (2,2) | rs1 = key, rs2 bits    | rd = leaf result,   |
|            |                    |        |       | 9:0 = root node        | rd2 = walk info     |
+------------+--------------------+--------+-------+------------------------+---------------------+
| ``DSEND``  | custom-0           | 010    | (2,0) | rs1, rs2 = descriptor  | none                |
|            |                    |        |       | payload                |                     |
+------------+--------------------+--------+-------+------------------------+---------------------+
| ``CRC4``   | custom-1, custom-2 | 000    | (4,2) | first word rs1, rs2,   | first word rd =     |
|            |                    |        |       | second word rs3, rs4   | CRC-32 digest,      |
|            |                    |        |       |                        | second word rd =    |
|            |                    |        |       |                        | 10-bit node index   |
+------------+--------------------+--------+-------+------------------------+---------------------+
| ``TMATCH`` | custom-1, custom-2 | 001    | (4,1) | first word rs1, rs2,   | second word rd =    |
|            |                    |        |       | second word rs3, rs4   | match result        |
+------------+--------------------+--------+-------+------------------------+---------------------+

The GNU assembler writes these words with ``.insn r4``, whose last operand is the
field at bits 31:27. For example, ``HGET a0, a1`` is ``.insn r4 CUSTOM_0, 0, 0,
a0, x0, x0, a1`` (0x5800050B).

``HGET``, ``TWALK`` and ``DSEND`` can wait for a resource. A wait is a replay (see
3.4): ``HGET`` waits while no slot is full, the first issue of ``TWALK`` starts a
walk and waits for it, and ``DSEND`` waits while the descriptor queue is full.

2.3 Custom functions
--------------------

``CRC4`` computes CRC-32 as in IEEE 802.3 (reflected, initial value 0xFFFFFFFF,
final XOR 0xFFFFFFFF, the same as zlib ``crc32``) over 16 bytes, taken in the
order rs1 byte 0 (bits 7:0), rs1 bytes 1 to 3, then rs2, rs3 and rs4 in the same
way. The node index folds the digest ``d`` to 10 bits.

::

    node = d[9:0] ^ d[19:10] ^ d[29:20] ^ {8'b0, d[31:30]}

``TWALK`` walks the trie from a root node (section 7). Its first issue starts the
walk and puts the thread to sleep, and the reissue after the walk collects the
results. ``TMATCH`` compares its four sources with the rule that the thread's last
walk selected (section 7.3). ``DSEND`` builds the descriptor from its two sources
and the thread's claimed header (section 6.4).

An ``HGET`` from a thread that already holds a slot frees the old slot and
counts it as a halt drop (``HALT_DROPS``, interrupt status bit 1). The old slot is
freed when the ``HGET`` reaches EX, even if it finds no full slot and replays, to
avoid the ring stopping at the held slot while the thread waits.

3 Pipeline
==========

3.1 Stages
----------

The pipeline has the six stages below. Memory requests are driven in the cycle
before the macro access, and read data is used from the wrappers' capture flops
two cycles after the request (section 10.2).

+-------+-----------------------------------------------------------------------------------------+
| Stage | Work                                                                                    |
+=======+=========================================================================================+
| TS    | Round-robin selection among selectable threads. The selected PC addresses both program  |
|       | banks.                                                                                  |
+-------+-----------------------------------------------------------------------------------------+
| IF    | Program bank access. The word at PC and the word at PC + 4 come from the two banks and  |
|       | are captured together.                                                                  |
+-------+-----------------------------------------------------------------------------------------+
| ID    | Decode, two register file reads, bypass from the write ports into the operand           |
|       | registers.                                                                              |
+-------+-----------------------------------------------------------------------------------------+
| EX    | ALU, branch resolution and redirect of the same thread's next PC, address generation,   |
|       | custom functions, replay decision. Scratch and header read requests are driven here.    |
+-------+-----------------------------------------------------------------------------------------+
| MEM   | Scratch and header bank access, descriptor push, slot release by ``DSEND``.             |
+-------+-----------------------------------------------------------------------------------------+
| WB    | Load alignment, register file writes on ports W0 and W1, backwarded result of a pair.   |
+-------+-----------------------------------------------------------------------------------------+

A thread is selectable in TS when it runs, is not draining, is not locked after
BIST, is not asleep, and has no instruction in TS, IF or ID. A thread's next
instruction can therefore enter TS while its previous instruction is in EX, so a
thread issues at most once every three cycles, and the pipeline issues one
instruction per cycle while three threads are selectable. There is no stall after
ID.

The register file holds ``THREADS`` x 15 x 32 bits in flops (``x0`` is not
stored). Each 32-bit register has one clock gate, enabled by a write on either
port, and a 2:1 data mux between W0 and W1, so no flop has a hold mux. If both
ports write one register in the same cycle, W1 wins. W0 writes the first
destination of the instruction in WB. W1 writes rd2 of ``HGET`` and ``TWALK`` and
the result of a second word. Instructions of one thread are at least three cycles
apart in ID, so the only bypass sources are the two write ports in WB, and each of
the four operand muxes selects among a read port, W0 data and W1 data. A load's
value is therefore available to the next instruction of the same thread.

3.2 Single-word instruction
---------------------------

The table below follows one single-word instruction of thread A that enters TS in
cycle 0. The same thread can enter TS again in cycle 3.

+-------+------------+---------------------------------------------------------------------+
| Cycle | Stage of A | Work for A                                                          |
+=======+============+=====================================================================+
| 0     | TS         | A is selected, its PC drives both program banks                     |
+-------+------------+---------------------------------------------------------------------+
| 1     | IF         | the banks are read, both words are captured at the end of the cycle |
+-------+------------+---------------------------------------------------------------------+
| 2     | ID         | decode, rs1 and rs2 read, bypass from WB                            |
+-------+------------+---------------------------------------------------------------------+
| 3     | EX         | ALU or address, branch redirect to A's next TS, load request        |
+-------+------------+---------------------------------------------------------------------+
| 4     | MEM        | scratch or header bank read or write                                |
+-------+------------+---------------------------------------------------------------------+
| 5     | WB         | load alignment, write on W0 (and W1 for rd2), bypass to A's next ID |
+-------+------------+---------------------------------------------------------------------+

3.3 Double-word pair and backwarding
------------------------------------

Because each fetch returns the word at PC and its successor, a pair needs no
second fetch. When ID decodes a custom-1 word, the pair lock gives the next ID
slot to the custom-2 word from the pair buffer and holds TS and IF for one cycle,
so the pair issues in two consecutive cycles and no issue slot is lost. The first
word reads rs1 and rs2 in its ID and the second word reads rs3 and rs4 in the next
cycle. The first word's EX does no work. The second word's EX computes both
results, result 1 is backwarded from the second word's EX/MEM register to the
first word's WB on W0, and result 2 is written on W1 at the second word's WB.

The table below follows a pair of thread A with threads B, C and D behind it, with
the pair's words named A1 and A2.

+-------+----------+------------+-----------+--------------+-------------+----+-------------------+
| Cycle | TS       | IF         | ID        | EX           | MEM         | WB | Register writes   |
+=======+==========+============+===========+==============+=============+====+===================+
| 0     | A        |            |           |              |             |    |                   |
+-------+----------+------------+-----------+--------------+-------------+----+-------------------+
| 1     | B        | A (A1, A2) |           |              |             |    |                   |
+-------+----------+------------+-----------+--------------+-------------+----+-------------------+
| 2     | C        | B          | A1 reads  |              |             |    |                   |
|       |          |            | rs1, rs2  |              |             |    |                   |
+-------+----------+------------+-----------+--------------+-------------+----+-------------------+
| 3     | C (held) | B (held)   | A2 reads  | A1           |             |    |                   |
|       |          |            | rs3, rs4  |              |             |    |                   |
+-------+----------+------------+-----------+--------------+-------------+----+-------------------+
| 4     | D        | C          | B         | A2 computes  | A1          |    |                   |
|       |          |            |           | both results |             |    |                   |
+-------+----------+------------+-----------+--------------+-------------+----+-------------------+
| 5     | A        | D          | C         | B            | A2 holds    | A1 | W0 = result 1     |
|       |          |            |           |              | result 1    |    | (backwarded)      |
+-------+----------+------------+-----------+--------------+-------------+----+-------------------+
| 6     |          | A          | D         | C            | B           | A2 | W1 = result 2     |
+-------+----------+------------+-----------+--------------+-------------+----+-------------------+

Both results are written four and five cycles after the pair's IF, inside the
required nine cycles. A's next instruction can enter TS in cycle 4 at the earliest
and then reaches ID in cycle 6, where it takes result 2 from the W1 bypass. A
(4,1) pair (``TMATCH``) has no result 1 and writes its result on W1 at the second
word's WB.

A pair is atomic and reads all four sources from the register state before the
pair, because neither result is written before the second word's ID. The
backwarding select is keyed on a first word in WB, so a second word reached
without its first word is an illegal instruction that writes nothing, and W0
cannot be taken from another thread's instruction.

3.4 Replay
----------

A wait is a replay. The instruction is found blocked in EX, writes nothing and
passes MEM and WB without effect. The thread sleeps with its PC at the blocked
instruction, TS does not select it in that cycle, and it wakes when its condition
is seen. The table below follows an ``HGET`` of thread A that finds no full slot.

+-------+-----------------------+---------------------------------------------------------+
| Cycle | Stage of the ``HGET`` | Event                                                   |
+=======+=======================+=========================================================+
| 0     | TS                    | A selected                                              |
+-------+-----------------------+---------------------------------------------------------+
| 3     | EX                    | no slot is full, A goes to sleep at this PC, no claim   |
+-------+-----------------------+---------------------------------------------------------+
| 4, 5  | MEM, WB               | no write                                                |
+-------+-----------------------+---------------------------------------------------------+
| w     |                       | a header ends and its slot becomes full, A wakes        |
+-------+-----------------------+---------------------------------------------------------+
| w + 1 | TS                    | A can be selected again at the same PC (earliest cycle) |
+-------+-----------------------+---------------------------------------------------------+
| w + 4 | EX                    | the ``HGET`` claims the oldest full slot                |
+-------+-----------------------+---------------------------------------------------------+
| w + 6 | WB                    | rd on W0 and rd2 on W1                                  |
+-------+-----------------------+---------------------------------------------------------+

The wake conditions are the following:

- ``HGET`` wakes when a full slot is available.
- ``TWALK`` wakes when the walker has finished the thread's walk and loaded its
  rule. The reissue then collects the results.
- ``DSEND`` wakes when the descriptor queue has space.

4 Thread Scheduling
===================

TS searches the selectable threads in round-robin order, starting after the thread
it selected last. A thread runs from its start PC when its ``RUN`` bit is set and
stops selection when the bit is cleared. A halt, a change of start PC and a BIST
entry stop selection first and let the thread's instructions leave the pipeline,
as the Wombat-PPE interface, sections 5.4 and 6, describe.

The pair lock described in 3.3 overrides the round robin for one cycle. The
scheduler also leaves an issue slot empty for an AXI access that has waited 16
cycles for a program or scratch bank (section 10.3).

5 Memory Map (Firmware View)
============================

Instructions come from the 4 KB program space. Loads and stores use a separate
data address space in which bits 31:13 are ignored. The table banks have no data
address and are read only by the walker.

+-------------------+------------------------+-----------------------+----------------------------+
| Address bits 12:0 | Region                 | Access                | Word                       |
+===================+========================+=======================+============================+
| 0x0000 to 0x0FFF  | the thread's scratch   | byte, half and word   | scratch word thread x 32 + |
|                   | window                 | loads and stores      | addr[6:2], addr[11:7]      |
|                   |                        |                       | ignored                    |
+-------------------+------------------------+-----------------------+----------------------------+
| 0x1000 to 0x1FFF  | header region, all 32  | byte, half and word   | slot addr[11:7], word      |
|                   | slots                  | loads, stores ignored | addr[6:2]                  |
+-------------------+------------------------+-----------------------+----------------------------+

``LW`` and ``SW`` ignore address bits 1:0, and the half-word accesses ignore bit
0. Each thread sees 32 private scratch words. The scratch bank is shared between
the thread windows, words that only the host can reach, and the rules.

+---------------------------+--------------------------------+
| Scratch words             | Use                            |
+===========================+================================+
| 0 to 32 x ``THREADS`` - 1 | thread windows, 32 words each  |
+---------------------------+--------------------------------+
| 32 x ``THREADS`` to 255   | host only (unused by firmware) |
+---------------------------+--------------------------------+
| 256 to 511                | rules 0 to 31, 8 words each    |
+---------------------------+--------------------------------+

6 Header Slots
==============

6.1 Placement
-------------

The two header banks hold 32 slots of 32 words. Header word ``w10 = slot x 32 +
word`` (10 bits) is in bank ``w10[0]`` at row ``w10[9:1]``, so the two words of
any beat are in different banks. Beat k of a header (k from 0) carries frame bytes
4k to 4k + 3 with byte 4k in ``hdr_data[7:0]``. The header is stored two bytes
later so that the IPv4 addresses and ports of an untagged frame are word aligned.
Each beat writes two half words in the same cycle with byte masks, as the table
below shows.

+-------------+----------------------------+----------------------------------------+
| Beat        | ``hdr_data[15:0]`` goes to | ``hdr_data[31:16]`` goes to            |
+=============+============================+========================================+
| k = 0 to 30 | slot word k, bits 31:16    | slot word k + 1, bits 15:0             |
+-------------+----------------------------+----------------------------------------+
| k = 31      | slot word 31, bits 31:16   | slot word 0, bits 15:0 (the pad lanes) |
+-------------+----------------------------+----------------------------------------+

Frame byte b is therefore at slot byte offset b + 2 for b up to 125, and bytes 126
and 127 are at offsets 0 and 1. Words beyond the header's length keep old data.

6.2 Slot ring
-------------

Each slot is free, filling, full or claimed. Slots are filled in ring order 0, 1,
... 31, 0 from the fill pointer. The expected beat count is min(32, ceil(``hdr_len``
/ 4)), and beats after the 32nd are not written. The transitions are listed
below.

+---------+------------------------------------------+--------------------------------------------+
| From    | Event                                    | To                                         |
+=========+==========================================+============================================+
| free    | first beat accepted at the fill pointer  | filling                                    |
+---------+------------------------------------------+--------------------------------------------+
| filling | ``hdr_last`` with the beat count equal   | full, fill pointer advances, ``FRAMES`` +  |
|         | to the expected count and at most 32     | 1                                          |
+---------+------------------------------------------+--------------------------------------------+
| filling | ``hdr_last`` with any other beat count   | free, fill pointer stays, ``HDR_DROPS`` +  |
|         |                                          | 1, interrupt status bit 0                  |
+---------+------------------------------------------+--------------------------------------------+
| full    | ``HGET`` claims the oldest full slot     | claimed by the thread                      |
+---------+------------------------------------------+--------------------------------------------+
| claimed | ``DSEND`` of the holding thread          | free                                       |
+---------+------------------------------------------+--------------------------------------------+
| claimed | halt, start PC write or a second         | free, ``HALT_DROPS`` + 1, interrupt status |
|         | ``HGET`` of the holding thread           | bit 1                                      |
+---------+------------------------------------------+--------------------------------------------+

A core reset frees all slots. ``hdr_ready`` is low between headers while the slot
at the fill pointer is not free, and also during a core reset and while BIST holds
the tile.

6.3 Header info
---------------

A 10-bit frame sequence number counts each header that ends (an accepted beat with
``hdr_last``), dropped headers included. A header gets the count before the
increment, so the first header after a core reset has number 0. ``HGET`` returns
the following word in rd2.

+-------+-----------------------------+
| Bits  | Field                       |
+=======+=============================+
| 31:22 | sequence number             |
+-------+-----------------------------+
| 21    | 0                           |
+-------+-----------------------------+
| 20:16 | slot                        |
+-------+-----------------------------+
| 15:13 | 0                           |
+-------+-----------------------------+
| 12    | ingress port (``hdr_port``) |
+-------+-----------------------------+
| 11    | 0                           |
+-------+-----------------------------+
| 10:0  | frame length (``hdr_len``)  |
+-------+-----------------------------+

6.4 Descriptor
--------------

``DSEND`` pushes the descriptor below and frees the thread's slot. A ``DSEND``
from a thread that holds no slot sends 0 in the sequence, port and slot fields and
frees nothing.

+-------+---------------------------------------+
| Bits  | Field                                 |
+=======+=======================================+
| 63:54 | sequence number of the claimed header |
+-------+---------------------------------------+
| 53    | ingress port of the claimed header    |
+-------+---------------------------------------+
| 52:48 | slot                                  |
+-------+---------------------------------------+
| 47:32 | rs1 bits 15:0                         |
+-------+---------------------------------------+
| 31:0  | rs2                                   |
+-------+---------------------------------------+

7 Trie and Rules
================

7.1 Trie nodes
--------------

All 1,024 table words are trie nodes. Node n is in table bank ``n[0]`` at row
``n[9:1]``. A node has the fields below.

+-------+----------------------------------------+
| Bits  | Field                                  |
+=======+========================================+
| 63    | child, the node has children           |
+-------+----------------------------------------+
| 62    | result, the node carries a result      |
+-------+----------------------------------------+
| 61:59 | stride - 1 (stride of 1 to 8 key bits) |
+-------+----------------------------------------+
| 58    | 0                                      |
+-------+----------------------------------------+
| 57:48 | child base node                        |
+-------+----------------------------------------+
| 47:38 | 0                                      |
+-------+----------------------------------------+
| 37    | rule valid                             |
+-------+----------------------------------------+
| 36:32 | rule index                             |
+-------+----------------------------------------+
| 31:0  | leaf result                            |
+-------+----------------------------------------+

7.2 Walk
--------

A walk of key K from root R starts with node = R, consumed = 0 and no best result,
and repeats the following for each node:

1. Read the node.
2. If it carries a result, record its leaf result, rule valid bit and rule index
   as the best result, with length = consumed.
3. If it has children and consumed is below 32, take s = stride, go to node (child
   base + (K[31:24] >> (8 - s))) mod 1024, shift K left by s and add s to
   consumed. Otherwise stop.

The length therefore counts the key bits consumed before the node that holds the
result, and a walk reads at most 33 nodes. The walker takes two cycles per node
while the table banks are free. The table banks are read in the first, and in the
second the registered node word is turned into the next table address, which is
the one-cycle path that the Wombat-PPE requirements fix. The walker is shared by
all threads and serves waiting walks in round-robin order.

When the walk stops and the best result has a valid rule, the walker loads that
rule from scratch into the thread's rule buffer, and the thread wakes only after
the load. Otherwise the thread's rule becomes invalid. The reissued ``TWALK``
writes the best leaf result to rd and the walk info below to rd2, and both are 0
when the walk found no result.

+-------+------------+
| Bits  | Field      |
+=======+============+
| 31    | hit        |
+-------+------------+
| 30:14 | 0          |
+-------+------------+
| 13    | rule valid |
+-------+------------+
| 12:8  | rule index |
+-------+------------+
| 7:6   | 0          |
+-------+------------+
| 5:0   | length     |
+-------+------------+

7.3 Rules
---------

Rules are kept in the upper half of scratch, so no table word is taken from the
trie. Rule r (0 to 31) is scratch words 256 + 8r to 256 + 8r + 7, laid out as
below.

+--------+-----------------------+
| Word   | Contents              |
+========+=======================+
| 0 to 3 | values for rs1 to rs4 |
+--------+-----------------------+
| 4 to 7 | masks for rs1 to rs4  |
+--------+-----------------------+

``TMATCH`` hits when the thread's rule is valid and ``((rsN ^ valueN) & maskN) ==
0`` for N = 1 to 4. Its result is ``0x80000000 | rule`` on a hit and 0 otherwise.
A core reset, a halt and a start PC write invalidate the thread's rule.

8 Resets
========

Each domain has a reset pin (``rst_n`` for the core, ``axi_rst_n`` for the AXI
slave), and each pin is synchronized on both edges by a chain of five flops on
the domain's clock, with no asynchronous clear on the chain. The first two form
the synchronizer. The chain has two outputs. ``rst_block`` rises with the second
stage, three cycles before the domain's flops clear, and falls when they are
released. It blocks memory enables and the requests and acknowledges between the
domains at once, and the registered ready and valid outputs fall from their flops
one cycle later, so no port takes a transfer while the logic behind it is in
reset. The lead also lets the AXI slave, on the half-rate clock, close its
channels before a core reset clears the core. ``rst_n_sync`` is the fifth stage
and drives the asynchronous clear and set pins of the domain's flops. It changes
only on a clock edge, so it is timed by recovery and removal checks. Both clocks
must run during reset, for at least six cycles of each clock while the pin is
low. With ``test_mode`` at 1 the chain is bypassed, ``rst_n_sync`` follows the
pin and ``rst_block`` its inverse.

Memory contents are kept through either reset. The table below lists what each
reset alone does.

+----------------------------------+-----------------------------------+--------------------------+
| Item                             | Core reset alone                  | AXI reset alone          |
+==================================+===================================+==========================+
| pipeline, walker, header writer  | emptied, walker idle              | running                  |
+----------------------------------+-----------------------------------+--------------------------+
| threads                          | halted, start PCs 0, rules        | unchanged                |
|                                  | invalid                           |                          |
+----------------------------------+-----------------------------------+--------------------------+
| header slots, fill pointer,      | all free, 0, 0                    | unchanged                |
| sequence number                  |                                   |                          |
+----------------------------------+-----------------------------------+--------------------------+
| descriptor queue                 | empty, ``desc_valid`` low         | unchanged                |
+----------------------------------+-----------------------------------+--------------------------+
| ``hdr_ready``                    | low                               | unchanged                |
+----------------------------------+-----------------------------------+--------------------------+
| counters, interrupt status and   | 0                                 | unchanged                |
| mask, BIST status and lock       |                                   |                          |
+----------------------------------+-----------------------------------+--------------------------+
| AXI slave                        | accepts nothing, answers accepted | cleared, accepts nothing |
|                                  | requests with SLVERR              |                          |
+----------------------------------+-----------------------------------+--------------------------+

The AXI slave accepts nothing while either domain's ``rst_block`` is 1. The
outcomes at the ports are given in the Wombat-PPE interface, section 8.

9 Modes and BIST
================

9.1 Modes
---------

The modes are listed below. ``test_mode`` and ``scan_en`` are static in each
mode. ``bist_en`` is sampled by the BIST sequencer's input flop on ``clk``, and
its edges enter and leave BIST while the clocks run. Its path into that flop is
timed in ``func`` against its input budget. In ``bist`` it is held at 1,
because it stays high through a march.

+-----------+---------------+-------------+-------------+----------------------------------+
| Mode      | ``test_mode`` | ``scan_en`` | ``bist_en`` | Clocks                           |
+===========+===============+=============+=============+==================================+
| ``func``  | 0             | 0           | 0           | ``clk``, ``axi_clk``             |
+-----------+---------------+-------------+-------------+----------------------------------+
| ``shift`` | 1             | 1           | 0           | ``scan_clk`` on both clock ports |
+-----------+---------------+-------------+-------------+----------------------------------+
| ``bist``  | 0             | 0           | 1           | ``clk``, ``axi_clk``             |
+-----------+---------------+-------------+-------------+----------------------------------+

Scan is inserted after synthesis as eight chains, balanced by length and stitched
by placement, on ``scan_in[7:0]`` and ``scan_out[7:0]``. A chain that passes
between the two clock trees gets a lockup latch. The clock gates are the kits'
gates with test enable, and the test enable is driven by ``test_mode``.

9.2 BIST sequencing
-------------------

The macros allow no access in the cycle before or after their BIST enable changes,
so ``bist_en`` is sequenced:

1. When ``bist_en`` rises, the tile stops issue, drops ``hdr_ready`` and blocks
   the host and walker memory grants. Instructions already issued complete.
2. When the pipeline, the walker and the header writer are idle and no descriptor
   push is in flight, the tile waits one more idle cycle and raises the macros'
   BIST enable. A walk that waits for a table grant leaves the walker idle and
   is finished after the BIST exit. From this point the threads are locked, and
   a halt does not wait for their walks (Wombat-PPE interface, section 5.4).
3. A ``bist_start`` pulse runs March C- over all seven macros in parallel (up w0,
   up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0). The two-port macros are
   written on port A and read on port B.
4. The march ends with ``bist_done`` and the fail bits, one per macro.
5. When ``bist_en`` falls, the tile lowers the BIST enable, waits one idle cycle
   and releases the hold. The threads stay locked, and ``RUN`` writes are ignored,
   until a core reset, because the march has overwritten the memories.

A fail bit rises during the march, in the cycle after its macro's read is
compared, and it holds with ``bist_done`` over the BIST exit until the next
``bist_start`` or a core reset. A core reset clears the BIST state, ``bist_done``
and the fail bits, and aborts a running march. If ``bist_en`` is still high when
the reset ends, the tile enters BIST again as in steps 1 and 2, and a march needs
a new ``bist_start`` pulse.

Each memory wrapper asserts that no functional access is made in the cycle before
or after its BIST enable changes. After a passing march all memory words read 0.

10 Memories
===========

10.1 Macros
-----------

The nine 512 x 32 macros of the sky130 reference become seven macros on IHP, as
the table below shows. Each memory keeps its one-cycle load-use latency on both
kits.

+---------+-------+--------------------------------------+----------------------------------------+
| Memory  | Words | IHP macro                            | sky130 macros                          |
|         | x     |                                      |                                        |
|         | bits  |                                      |                                        |
+=========+=======+======================================+========================================+
| Program | 2 x   | 2 x                                  | 2 x                                    |
| banks 0 | 512 x | ``RM_IHPSG13_1P_512x32_c2_bm_bist``  | ``sky130_sram_2kbyte_1rw1r_32x512_8``  |
| and 1   | 32    |                                      |                                        |
+---------+-------+--------------------------------------+----------------------------------------+
| Table   | 2 x   | 2 x                                  | 4 x                                    |
| banks 0 | 512 x | ``RM_IHPSG13_1P_512x64_c2_bm_bist``  | ``sky130_sram_2kbyte_1rw1r_32x512_8``  |
| and 1   | 64    |                                      |                                        |
+---------+-------+--------------------------------------+----------------------------------------+
| Header  | 2 x   | 2 x                                  | 2 x                                    |
| banks 0 | 512 x | ``RM_IHPSG13_2P_512x32_c2_bm_bist``  | ``sky130_sram_2kbyte_1rw1r_32x512_8``  |
| and 1   | 32,   |                                      |                                        |
|         | two   |                                      |                                        |
|         | ports |                                      |                                        |
+---------+-------+--------------------------------------+----------------------------------------+
| Scratch | 512 x | 1 x                                  | 1 x                                    |
|         | 32    | ``RM_IHPSG13_1P_512x32_c2_bm_bist``  | ``sky130_sram_2kbyte_1rw1r_32x512_8``  |
+---------+-------+--------------------------------------+----------------------------------------+

The kit layer has the same module names and ports in both kits. The cells behind
it are listed below.

+----------------------+-------------------------------------+----------------------------------------+
| Wrapper              | IHP SG13G2                          | sky130hd                               |
+======================+=====================================+========================================+
| ``ppe_mem_sp512x32`` | ``RM_IHPSG13_1P_512x32_c2_bm_bist`` | ``sky130_sram_2kbyte_1rw1r_32x512_8``, |
|                      |                                     | port 0                                 |
+----------------------+-------------------------------------+----------------------------------------+
| ``ppe_mem_sp512x64`` | ``RM_IHPSG13_1P_512x64_c2_bm_bist`` | two                                    |
|                      |                                     | ``sky130_sram_2kbyte_1rw1r_32x512_8``  |
|                      |                                     | side by side (``u_macro_lo``,          |
|                      |                                     | ``u_macro_hi``)                        |
+----------------------+-------------------------------------+----------------------------------------+
| ``ppe_mem_tp512x32`` | ``RM_IHPSG13_2P_512x32_c2_bm_bist`` | ``sky130_sram_2kbyte_1rw1r_32x512_8``, |
|                      |                                     | write on port 0, read on port 1        |
+----------------------+-------------------------------------+----------------------------------------+
| ``ppe_clock_gate``   | ``sg13g2_slgcp_1``                  | ``sky130_fd_sc_hd__sdlclkp_1``         |
+----------------------+-------------------------------------+----------------------------------------+
| ``ppe_sync``         | two ``sg13g2_dfrbpq_1``             | two ``sky130_fd_sc_hd__dfrtp_1``       |
+----------------------+-------------------------------------+----------------------------------------+

The IHP wrappers tie ``A_DLY`` and ``B_DLY`` to 1, expand the byte mask to the bit
mask and use the macros' own BIST multiplexers. The sky130 wrappers multiplex BIST
into the functional ports. The sky130 macro timing is available at the typical
corner only, so sky130 figures that depend on it are estimates.

10.2 Latency
------------

A request (enable, write enable, address, data, mask) driven during cycle N is
sampled by the macro at the end of cycle N. The macro output settles during cycle
N + 1 and is loaded into a capture flop at the end of N + 1, so ``rdata`` holds
the word throughout cycle N + 2 and until the next read. A write does not change
``rdata``. For the pipeline, a load's address is driven in EX, the macro reads in
MEM and the data is used in WB.

At the slow corner the IHP macros drive read data 6.3 to 6.9 ns after their clock,
so the capture flop is placed at the macro's pin edge with no logic in front of
it, and banks are selected after the capture flops. The address and data inputs
need 0.85 to 0.91 ns of hold at the slow corner, and the enable inputs (``MEN``,
``WEN``, ``REN``) need up to 0.97 ns of setup. The macro clocks are therefore
advanced by about 0.6 ns against the flops (section 13.4).

10.3 Clients
------------

Each bank is arbitrated in a fixed order, as the table below shows. The pipeline's
accesses are known a cycle ahead, so they always take the bank.

+---------------+---------------------------------------------------+
| Memory        | Clients, first to last                            |
+===============+===================================================+
| Program banks | fetch, AXI                                        |
+---------------+---------------------------------------------------+
| Table banks   | AXI, walker                                       |
+---------------+---------------------------------------------------+
| Header banks  | port A the header writer, port B the load unit    |
+---------------+---------------------------------------------------+
| Scratch       | pipeline loads and stores, AXI, walker rule loads |
+---------------+---------------------------------------------------+

An AXI access that has waited 16 cycles for a program or scratch bank makes the
scheduler leave one issue slot empty. The empty slot frees the program banks in
its TS cycle and the scratch bank when it reaches EX. The outcome wherever two
requests meet is given in the Wombat-PPE interface, section 9.

11 Clocking
===========

The tile has the clocks below. ``axi_clk`` is made by the chip's clock controller
from the core clock, and its rising edges coincide with every second rising edge
of ``clk``. One layout is sold in two speed grades, which differ only in the
core period. The flow closes the layout at the faster grade, and the same
netlist, database and GDS are signed off at both.

+--------------+---------------------+------------------+------------------+--------------------+---------------------+
| Clock        | Port                | 115 MHz grade    | 125 MHz grade    | Modes              | Definition          |
+==============+=====================+==================+==================+====================+=====================+
| ``clk``      | ``clk``             | 8.695 ns         | 8.0 ns           | ``func``, ``bist`` | primary             |
+--------------+---------------------+------------------+------------------+--------------------+---------------------+
| ``axi_clk``  | ``axi_clk``         | 17.39 ns (57.5   | 16.0 ns (62.5    | ``func``, ``bist`` | generated from      |
|              |                     | MHz)             | MHz)             |                    | ``clk``, divided by |
|              |                     |                  |                  |                    | 2, on its port      |
+--------------+---------------------+------------------+------------------+--------------------+---------------------+
| ``scan_clk`` | ``clk`` and         | 40 ns (25 MHz)   | 40 ns (25 MHz)   | ``shift``          | tester clock        |
|              | ``axi_clk``         |                  |                  |                    |                     |
+--------------+---------------------+------------------+------------------+--------------------+---------------------+

Each grade's core period is stated once, in its grade file (``grade_115.sdc``,
``grade_125.sdc``). The entry file of each mode and grade reads the grade file
and then the mode's constraints, which both grades share, so the two grades'
SDCs differ in the ``clk`` period and in the one-period bound on the reset
wires alone. The sign-off configurations are listed below.

+--------------------+-------------------------------+--------------------------------------+-----------------------------------+
| Grade              | Configuration                 | Design file                          | SDC of each mode                  |
+====================+===============================+======================================+===================================+
| 115 MHz            | ``wombat_ppe.toml``           | ``wombat_ppe.json`` (8.695 ns)       | ``wombat_ppe_<mode>.sdc``         |
+--------------------+-------------------------------+--------------------------------------+-----------------------------------+
| 125 MHz            | ``wombat_ppe_125.toml``       | ``wombat_ppe_125.json`` (8.0 ns)     | ``wombat_ppe_125_<mode>.sdc``     |
+--------------------+-------------------------------+--------------------------------------+-----------------------------------+

The design file gives the bench its clock period, and the sign-off's power
needs the workload at the SDC's period, so each grade has its own design file.

All paths between ``clk`` and ``axi_clk`` are synchronous and timed in one core
period, so no crossing logic is needed. Requests and responses between the domains
are levels held until the other side acknowledges them (a four-phase handshake),
because a one-cycle core pulse can fall between two ``axi_clk`` edges.

Setup uncertainty is 260 ps and hold uncertainty 50 ps in all modes, with 5% OCV.
The chip may deliver the two clocks with up to 150 ps of skew between the ``clk``
and ``axi_clk`` pins, so the constraints add 150 ps to the uncertainty of paths
between the two clocks. The insertion delay must stay under 2.7 ns at the slow
corner, the chip tree is balanced to it, and the tile's two trees are balanced to
each other.

The testbench toggles both clocks in one process in the same time step, because a
zero-delay gate simulation would otherwise let ``axi_clk`` flops capture data
launched on the same ``clk`` edge.

Most registers are clocked through clock gates. Each gate is the kit's gate
with a test enable (``ppe_clock_gate``), placed in the RTL in front of one
register group and enabled by that group's whole load condition, with
``test_mode`` on its test enable so that every gate is open in ``shift``. The
144 gates (45 in the register file, 99 elsewhere, seven of them for the memory
read capture, one on ``axi_clk``) hold 4,433 of the 5,501 flops. Section 14
gives the rule, the groups and the power.

12 Floorplan
============

12.1 Outline and macros
-----------------------

The outline is a rectangle of 1.25 to 1 (width to height). A 200 x 200 um keep-out
at the north-east corner is reserved for the chip's process monitor and holds no
cell, pin or signal route of the tile. Each macro keeps its drawn orientation or
its mirror (N or FS), because the macros' Metal4 supply pins must cross the
horizontal Metal5 straps. Each macro's pin edge faces the logic that it serves,
with channels of at least 30 um. The macros have the outlines below.

+-------------------------------------+---------------------+------------+-------+
| Macro                               | Width x height (um) | Area (mm2) | Count |
+=====================================+=====================+============+=======+
| ``RM_IHPSG13_1P_512x32_c2_bm_bist`` | 416.64 x 191.34     | 0.0797     | 3     |
+-------------------------------------+---------------------+------------+-------+
| ``RM_IHPSG13_1P_512x64_c2_bm_bist`` | 784.48 x 191.34     | 0.1501     | 2     |
+-------------------------------------+---------------------+------------+-------+
| ``RM_IHPSG13_2P_512x32_c2_bm_bist`` | 685.49 x 219.77     | 0.1507     | 2     |
+-------------------------------------+---------------------+------------+-------+

The first placement is given in the table below.

+----------------------+-------------------------+---------------------+--------------------------+
| Macro                | Place                   | Orientation         | Serves                   |
+======================+=========================+=====================+==========================+
| Header banks 0 and 1 | north edge, from the    | N (pins south)      | header writer at the     |
|                      | west corner             |                     | north-west, load unit    |
+----------------------+-------------------------+---------------------+--------------------------+
| Table banks 0 and 1  | south edge, one at each | FS (pins north)     | trie walker above them   |
|                      | corner, with the south  |                     |                          |
|                      | pin window between them |                     |                          |
+----------------------+-------------------------+---------------------+--------------------------+
| Program banks 0 and  | west edge, a facing     | bank 0 FS, bank 1 N | fetch capture flops in   |
| 1                    | pair around one channel |                     | the channel, scheduler   |
|                      | (bank 0 below, bank 1   |                     | east of it               |
|                      | above)                  |                     |                          |
+----------------------+-------------------------+---------------------+--------------------------+
| Scratch              | east edge, below the    | N                   | load unit and walker     |
|                      | descriptor pins         |                     | rule loads               |
+----------------------+-------------------------+---------------------+--------------------------+

12.2 Pins and data flow
-----------------------

Header data runs west to east through the core to the descriptor queue. The
register file, decode and execute sit in the middle. The pins are grouped by edge
as below.

+-------+---------------------------------------+------------------------------------------+------+
| Edge  | Window                                | Ports                                    | Pins |
+=======+=======================================+==========================================+======+
| west  | between the program banks and the     | header in                                | 47   |
|       | header banks                          |                                          |      |
+-------+---------------------------------------+------------------------------------------+------+
| east  | between the scratch bank and the      | descriptor out                           | 66   |
|       | keep-out                              |                                          |      |
+-------+---------------------------------------+------------------------------------------+------+
| south | between the two table banks           | AXI4-Lite, BIST, ``irq``, clocks,        | 147  |
|       |                                       | resets, test and scan                    |      |
+-------+---------------------------------------+------------------------------------------+------+

The AXI slave and the BIST controller are placed at the south window, and the
clock enters near the middle of the south edge. The macros block Metal1 to Metal4,
so the channel widths and pin windows are checked on the global-route congestion
map.

12.3 Layers and power
---------------------

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails, horizontal
Metal5 straps and vertical TopMetal1 straps, with the tile's supply pins on
TopMetal1, and TopMetal2 is left to the chip. The Metal5 straps cross the Metal4
supply pins of all macros, and one strap of each net lies inside the band near
each macro's pin edge where ``VDD!`` is drawn (about 39 um deep, 47 um on the
two-port macro). Static IR drop must stay within 2% per rail.

12.4 Current density
--------------------

The supply grid, the clock nets and the busiest signal nets are held to the
direct-current limits of the technology LEF (``DCCURRENTDENSITY``). They are
the figures of the SG13G2 Process Specification, section 2.15, and allow a
failure rate below 0.01% after 11 years of operation at 105 C. The kit gives
no figure for alternating, RMS or peak current, so the direct-current figure
is also taken as the bound for the average and the RMS current of each
direction on clock and signal wires. The limits are listed below.

+-----------------------+------------------+
| Layer                 | Limit            |
+=======================+==================+
| Metal1                | 1 mA/um of width |
+-----------------------+------------------+
| Metal2 to Metal5      | 2 mA/um of width |
+-----------------------+------------------+
| TopMetal1             | 15 mA/um         |
+-----------------------+------------------+
| Via1 to Via4          | 0.4 mA per cut   |
+-----------------------+------------------+
| TopVia1               | 1.4 mA per cut   |
+-----------------------+------------------+

The process specification allows a fixed 0.36 mA on Metal1 up to 0.36 um wide
and 0.6 mA on Metal2 to Metal5 up to 0.3 um wide. The LEF's figure per width
is lower for such narrow wires and is the one used.

The conditions of both checks are listed below.

+---------------------------+--------------------------------------------------+
| Condition                 | Value                                            |
+===========================+==================================================+
| activity                  | sustained workload of the sign-off, 145.6 us     |
+---------------------------+--------------------------------------------------+
| supply currents           | sign-off static analysis at the typical corner   |
|                           | (1.20 V, 25 C), 29.32 mW (run 18)                |
+---------------------------+--------------------------------------------------+
| scale of supply currents  | 1.340, the busiest eighth of the workload (39.30 |
|                           | mW) over its mean, at the typical corner         |
+---------------------------+--------------------------------------------------+
| fast corner, same activity| 36.27 mW (1.237), below the busiest eighth's     |
|                           | factor                                           |
+---------------------------+--------------------------------------------------+
| clock and signal nets     | fast corner, 1.32 V, fast-corner extraction      |
+---------------------------+--------------------------------------------------+
| temperature of the limits | 105 C, 11 years, below 0.01% failures            |
+---------------------------+--------------------------------------------------+

12.4.1 Supply grid
~~~~~~~~~~~~~~~~~~

``make em-grid`` reads the current of every segment and via of ``VDD`` and
``VSS`` from the sign-off's static analysis, which runs at the typical corner
with the activity of the sustained workload. These currents are scaled to the
worst condition that the tile meets in use, the larger of two factors. The
fast corner (1.32 V) on the same workload draws 36.27 mW against 29.32 mW at
the typical corner, a factor of 1.237. The busiest eighth of the workload
(18.2 us) draws 39.30 mW at the typical corner, a factor of 1.340, which sets
the scale. Both figures come from the sign-off's activity on the final
database, and the typical one equals the sign-off's own. With the clock gates
the power follows the traffic more closely: in release 1.2 the fast corner's
factor of 1.233 set the scale and the busiest eighth's was 1.179.

Each wire segment is held to its layer's limit times the narrowest
cross-section of the net's metal along it, and each via array to its cut
layer's limit times its cuts, with the current shared equally between them.
The sign-off feeds every TopMetal1 strap along its whole length, so the
straps' own currents read zero. Each strap is held instead to the whole
current that it delivers, as if the chip joined it at one end only.

The worst element of each layer at the factor of 1.340 is listed below
(run 18).

+---------------------------+----------+----------+----------+-------------------+-------+
| Layer or array            | Elements | Current  | Size     | Place (um)        | Ratio |
+===========================+==========+==========+==========+===================+=======+
| Metal1 rail               | 382,786  | 109.4 uA | 0.44 um  | VDD, 1727.3 756.0 | 0.249 |
+---------------------------+----------+----------+----------+-------------------+-------+
| Metal1, cell supply pin   | 47,904   | 52.5 uA  | 0.26 um  | VDD, 694.3 324.9  | 0.202 |
+---------------------------+----------+----------+----------+-------------------+-------+
| Via1 to Via4, rail stack  | 5,758    | 76.1 uA  | 5 cuts   | VSS, 704.1 517.9  | 0.038 |
+---------------------------+----------+----------+----------+-------------------+-------+
| Metal4, memory pins       | 4,272    | 33.6 uA  | 2.81 um  | VSS, 21.4 352.5   | 0.006 |
+---------------------------+----------+----------+----------+-------------------+-------+
| Via4, memory pins         | 4,372    | 22.9 uA  | 36 cuts  | VDD, 205.5 344.8  | 0.002 |
+---------------------------+----------+----------+----------+-------------------+-------+
| Metal5 memory straps      | 7,629    | 42.8 uA  | 3.00 um  | VDD, 214.3 344.8  | 0.007 |
+---------------------------+----------+----------+----------+-------------------+-------+
| TopVia1, rail stack       | 5,758    | 76.1 uA  | 2 cuts   | VSS, 704.1 517.9  | 0.027 |
+---------------------------+----------+----------+----------+-------------------+-------+
| TopVia1, memory straps    | 749      | 61.0 uA  | 6 cuts   | VDD, 212.7 344.8  | 0.007 |
+---------------------------+----------+----------+----------+-------------------+-------+
| TopMetal1 strap, one end  | 48       | 2.74 mA  | 2.20 um  | VDD, x 893.1      | 0.083 |
+---------------------------+----------+----------+----------+-------------------+-------+

Every element stays below a quarter of its limit, so the grid needs no change.
The fast corner during the busiest eighth would be 1.658 times the typical
current, and the worst ratio 0.308. The cell's own supply pin is the
library's metal and is listed only because the sign-off's analysis includes
it.

12.4.2 Clock and signal nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make em-signal`` judges all 2,116 clock nets and the 100 signal nets with
the highest toggle rate on the workload. Each edge moves the charge of the net's extracted wire and pin
capacitance at the supply, both at the fast corner (1.32 V). The average current of each direction is that
charge times the rate of rising edges. For the RMS current of each direction,
the charge of each edge is taken to flow as a triangle that lasts the
driver's whole output edge (the Liberty's 20 to 80% slew divided by 0.6). The
whole current of the net passes the driver's first via and first wire
segment, and it is held against the narrowest wire and the via with the
fewest cuts anywhere on the net. The routing has no non-default rule, so the
bound is 0.4 mA for every net (a single cut or a 0.2 um wire). The results,
as fractions of that bound, are listed below.

+----------------------+-------+---------------+----------------+--------------------------+
| Nets                 | Count | Worst average | Worst RMS      | Worst net                |
+======================+=======+===============+================+==========================+
| clock, fast corner   | 2,111 | 0.053         | 0.790          | clknet_3_6_0_clk         |
+----------------------+-------+---------------+----------------+--------------------------+
| signal, fast corner  | 100   | 0.014         | 0.165          | net15077                 |
+----------------------+-------+---------------+----------------+--------------------------+

The table gives run 22's figures at 125 MHz, as fractions of the bound (run 18
at 115 MHz: 2,116 clock nets, worst 0.872 on ``clknet_3_1_0_clk``; the same
net would read about 0.872 x (125/115)^0.5 = 0.909 at 125 MHz).

On release 1.1 (run 10), four clock nets exceeded the bound in RMS current at
the fast corner, by up to 9.4%. Each was driven by an ``sg13g2_buf_16`` into
150 to 195 fF with a 20 to 32 ps edge, while its average current stayed below
7% of the limit. The clock tree stage now steps such drivers down at the
cause. Right after the tree is built, it estimates the RMS current of every
clock net driven by an ``sg13g2_buf_16`` with the same model, from the
placement estimate at the fast corner, and every driver above 0.8 of the bound
becomes an ``sg13g2_buf_8``, whose slower edge keeps the current under it. The
memory clock advance, the balance of the two trees and the repair that follow
are fitted to the changed tree. A non-default rule of double width with
double-cut vias was the other remedy, but the router's use of double cuts at
the driver pins is not controlled by the flow.

In run 15 the step took seven nets, estimated at 0.327 to 0.380 mA before and
0.241 to 0.289 mA after. The worst net after routing, at 0.973 of the bound,
was estimated under 0.8 from the placement parasitics and kept its
``sg13g2_buf_16``.

The threshold is set from the ratio of each clock net's routed current to
its estimate (``make clock-current-ratio``). The RMS current binds on every
net, since the edges last a few tens of picoseconds, and it grows with the
square root of the rate, while the average grows with the rate. The estimate
takes its rate from the SDC that the flow reads, now the 125 MHz one, and
both sides of the ratio scale alike, so the ratio does not depend on the
grade. ``em-signal`` and ``em-grid`` are judged at 125 MHz, the worse grade.
On run 20, the first layout closed at 8.0 ns, the ratio of the full-rate nets
reached 1.443 (99th percentile 1.30), so a driver steps down above
0.9 / 1.443 = 0.62 of the bound, so that no net should pass 0.9 of it after
routing. The step goes from ``sg13g2_buf_16`` to ``sg13g2_buf_8`` and on to
``sg13g2_buf_4`` while the estimate stays above the threshold, and each net's
rate is that of the fastest clock on its driver (``axi_clk`` nets switch at
half the rate). A tree net feeds at most one memory's clock buffer. In run 20
the two nets that passed the bound after routing (1.017 and 1.016, both
``sg13g2_buf_16``) were taps that a memory's buffer had taken over the share
after the step, which the stage only listed. The stage now steps such a tap's
driver before it measures the memory's clock (13.4). In run 22 the step took 158 nets (140 to ``sg13g2_buf_8``, 18 to
``sg13g2_buf_4``) and six memory taps, and the worst clock net after routing
read 0.790 of the bound at 125 MHz: ``clknet_3_6_0_clk``, an ``sg13g2_buf_16``
net under the threshold at the step that read 0.304 mA once the memories were
fitted. The stage lists such nets and does not step them; the cause of its
rise was not traced.

13 Sizes and Margins
====================

13.1 Die
--------

Starting utilization is 52%, counted as the synthesized standard-cell area plus
the seven macros over the core area less the keep-out. The plan estimated the
logic for four threads, and the floorplan script now derives the die from the
netlist of the first synthesis at the chosen three threads (13.6). The macro
figure is the sum of the outlines in 12.1. The derivation is listed below.

+------------------------------------+------------------+------------------+------------------+
| Item                               | Plan's estimate, | First synthesis, | Release 1.3,     |
|                                    | four threads     | three threads    | three threads    |
+====================================+==================+==================+==================+
| standard cells                     | 0.57 mm2         | 0.506 mm2        | 0.463 mm2        |
+------------------------------------+------------------+------------------+------------------+
| seven macros                       | 0.84 mm2         | 0.841 mm2        | 0.841 mm2        |
+------------------------------------+------------------+------------------+------------------+
| cells and macros at 52%            | 2.71 mm2         | 2.590 mm2        | 2.508 mm2        |
+------------------------------------+------------------+------------------+------------------+
| keep-out, 200 x 200 um             | 0.04 mm2         | 0.04 mm2         | 0.04 mm2         |
+------------------------------------+------------------+------------------+------------------+
| core area                          | 2.75 mm2         | 2.624 mm2        | 2.550 mm2        |
+------------------------------------+------------------+------------------+------------------+
| core, width x height               | 1.859 x 1.480 mm | 1.817 x 1.444 mm | 1.789 x 1.425 mm |
+------------------------------------+------------------+------------------+------------------+
| die at 1.25 to 1, core margin      | 1.879 x 1.503 mm | 1.8375 x 1.4700  | 1.8100 x 1.4480  |
| 10.08 um                           |                  | mm               | mm               |
+------------------------------------+------------------+------------------+------------------+

Release 1.3's clock gates took out most hold multiplexers, so the same rule
gives a die 3.0% smaller (2,620,880 against 2,701,125 um2), with the pins on
the same edges and in the same order. The four-thread derivative's outline
follows the same rule from its own synthesis (15.3).

The sign-off figure ``utilisation_pct`` divides by the whole core, so it reads
about one point lower than this definition. The floorplan fits the
macros with room for the channels. Along the north edge the two header banks and
one channel take 1.40 mm of the 1.86 mm core width, next to the 0.2 mm keep-out.
Along the south edge the two table banks take 1.57 mm and leave a window of about
0.29 mm for the 147 south pins. Along the west edge the program-bank pair and its
channel take 0.41 mm of the 1.07 mm between the table and header banks.

13.2 Issue budget
-----------------

A minimum-size frame occupies 84 bytes on the wire (64 bytes, preamble and
inter-frame gap), or 672 bits. At the tile's share of 2 Gb/s that is 336 ns, which
is 38.6 cycles at 115 MHz and 42.0 at 125 MHz. The tile therefore has 38 issue
cycles per frame, which covers both grades. A
minimum-size frame needs about 17 instructions (``HGET``, four header loads,
``CRC4``, ``TWALK`` and its reissue, ``TMATCH``, three to four for the descriptor,
``DSEND`` and a branch), counting a pair as two. The sustained workload offers
minimum-size frames back to back and its mean cycles per descriptor in steady
state must be 38 or fewer.

13.3 Clock insertion
--------------------

The clock enters near the middle of the south edge, so the farthest sinks, below
the header banks at the north-west, are about 2.2 mm away along the routes. The
budget below is an estimate from the slow-corner Liberty of ``sg13g2_buf_16`` and
``sg13g2_slgcp_1`` and the flow's clock wire RC. The post-CTS report replaces it.

+-------------------------------------------------+----------+
| Part                                            | Estimate |
+=================================================+==========+
| buffered trunk, about 2.2 mm at about 0.4 ns/mm | 0.9 ns   |
+-------------------------------------------------+----------+
| three levels of distribution, about 0.2 ns each | 0.6 ns   |
+-------------------------------------------------+----------+
| register file clock gate driving 32 flops       | 0.4 ns   |
+-------------------------------------------------+----------+
| insertion delay                                 | 1.9 ns   |
+-------------------------------------------------+----------+
| margin to the 2.7 ns limit                      | 0.8 ns   |
+-------------------------------------------------+----------+

The macro clock pins are taken from the tree about 0.6 ns earlier than the flops
(13.4), which keeps them inside the same budget.

13.4 Macro clock advance
------------------------

Advancing the macro clocks by 0.6 ns against the flops moves each macro path by
the same amount, as the table below shows for the slow corner. Port paths are not
affected.

+-----------------------------+----------------------------------+--------------------------------+
| Path                        | Requirement at the macro         | With 0.6 ns advance            |
+=============================+==================================+================================+
| request into the macro,     | 0.91 ns + 0.05 ns uncertainty    | 0.36 ns after the launching    |
| hold                        |                                  | flop's clock, met by the flop  |
|                             |                                  | and its route                  |
+-----------------------------+----------------------------------+--------------------------------+
| request into the macro,     | 0.97 ns for the enables + 0.26   | 6.865 ns left for the request  |
| setup                       | ns uncertainty                   | logic in TS or EX              |
+-----------------------------+----------------------------------+--------------------------------+
| read data to the capture    | 6.9 ns access + 0.26 ns          | 2.135 ns left for the capture  |
| flop                        | uncertainty                      | flop's setup and OCV           |
+-----------------------------+----------------------------------+--------------------------------+

Each further 0.1 ns of advance takes 0.1 ns from the request logic, which already
carries the enables' setup of 0.97 ns, so the advance is kept near 0.6 ns.

The advance of each memory is counted from the mean late arrival of its own
flops, those that launch into it and those that capture from it, not from the
mean of all flops. Four fifths of the flops sit behind clock gates (14) and
arrive later than the free ones, which would move a memory's clock away from
the free flops that launch its address and data and shrink their hold margin
into it. The tree stage lists each memory's flops, their mean and the advance,
and the sign-off's fast-corner hold gives the margin of the memory inputs, as
below (run 22, the layout of both grades). The arrivals are the tree stage's
estimate, and the hold is the sign-off's worst slack at the memory's input
pins in the ``func`` mode.

+-------------+-----------+------------------+------------------+-----------+--------------+
| Memory      | Own flops | Their mean       | Memory clock     | Advance   | Input hold,  |
|             |           | arrival, slow    | pin, slow (ns)   | (ns)      | fast (ns)    |
|             |           | (ns)             |                  |           |              |
+=============+===========+==================+==================+===========+==============+
| ``u_prog0`` | 284       | 2.333            | 1.653            | 0.681     | +0.177       |
+-------------+-----------+------------------+------------------+-----------+--------------+
| ``u_prog1`` | 284       | 2.331            | 1.870            | 0.461     | +0.228       |
+-------------+-----------+------------------+------------------+-----------+--------------+
| ``u_tbl0``  | 193       | 2.376            | 1.662            | 0.714     | +0.112       |
+-------------+-----------+------------------+------------------+-----------+--------------+
| ``u_tbl1``  | 193       | 2.356            | 1.679            | 0.677     | +0.023       |
+-------------+-----------+------------------+------------------+-----------+--------------+
| ``u_hdr0``  | 118       | 2.365            | 1.748            | 0.617     | +0.058       |
+-------------+-----------+------------------+------------------+-----------+--------------+
| ``u_hdr1``  | 118       | 2.330            | 1.733            | 0.596     | +0.030       |
+-------------+-----------+------------------+------------------+-----------+--------------+
| ``u_scr``   | 170       | 2.316            | 1.717            | 0.599     | +0.216       |
+-------------+-----------+------------------+------------------+-----------+--------------+

At 125 MHz each memory's clock buffer can take its tap net over the clock
current's share (12.4.2), so the tree stage steps that net's driver before
it measures the arrival, and then takes the memory's target again, since the
step also moves the memory's own flops. The step of one memory's tap moves
the flops of the memories fitted before it as well, and the stage fits each
memory once, so four memories ended 0.08 to 0.14 ns from 0.6 ns (``u_prog1``
at 0.46 ns, ``u_prog0``, ``u_tbl0`` and ``u_tbl1`` at 0.68 to 0.71 ns). A
second pass over the memories after all the steps would bring them back
within the tolerance; it was not made in release 1.4. The memory paths keep
at least +0.38 ns of setup at 125 MHz at the slow corner (the write data and
address of ``u_scr``), and their input hold at the fast corner is in the table,
so the advances were kept.

13.5 Port budgets
-----------------

All ports are registered at the boundary, so the time left inside is the period
less the external delay and the setup uncertainty. Port budgets count from the
mean clock arrival at the tile's registers, so the insertion delay does not enter.
The external delays are the neighbours' and stay the same in both grades. The
figures are listed below.

+------------------+----------------+---------------------+---------------------+
| Interface        | External delay | Left inside, 115    | Left inside, 125    |
|                  |                | MHz                 | MHz                 |
+==================+================+=====================+=====================+
| header in        | 3.5 ns         | 4.935 ns            | 4.240 ns            |
+------------------+----------------+---------------------+---------------------+
| descriptor out   | 4.35 ns        | 4.085 ns            | 3.390 ns            |
+------------------+----------------+---------------------+---------------------+
| AXI4-Lite        | 7.8 ns         | 9.330 ns            | 7.940 ns            |
+------------------+----------------+---------------------+---------------------+
| BIST and ``irq`` | 4.0 ns         | 4.435 ns            | 3.740 ns            |
+------------------+----------------+---------------------+---------------------+

The shortest case is ``desc_ready``, which acts directly on the load enables of
the 65 descriptor output flops (``desc_valid`` and ``desc_data``) and must reach
them in 4.085 ns (3.390 ns at 125 MHz) less the flops' setup.

13.6 Thread count
-----------------

The requirements set the tile at about 31,000 standard cells as placed and let
``THREADS`` range from 3 to 6. The whole tile was synthesized and placed at four
and at three threads, with the counts below (flow of the closure runs, shared
flop tie cells, counted after detailed placement without fill).

+----------------------------------+--------------+---------------+
| Figure                           | Four threads | Three threads |
+==================================+==============+===============+
| synthesized cells, no buffers    | 27,956       | 25,993        |
+----------------------------------+--------------+---------------+
| registers                        | 6,386        | 5,494         |
+----------------------------------+--------------+---------------+
| placed standard cells            | 34,510       | 31,957        |
+----------------------------------+--------------+---------------+
| flop pins tied high              | 5,821        | 4,977         |
+----------------------------------+--------------+---------------+
| tie cells serving them           | 947          | 852           |
+----------------------------------+--------------+---------------+
| workload, cycles per frame       | 26.5         | 30.7          |
+----------------------------------+--------------+---------------+

Three threads come nearest the placed target, so ``THREADS`` is 3 by default.
Every flop of the kit has a reset pin, so each flop without a reset has its
clear tied high. Those pins share tie cells in groups of at most eight, the
kit's fanout limit, with every pin within 40 um (Manhattan) of its group's
centre, where the tie cell is placed. Legalization may move the tie cell, so
the flow stops if a pin ends up more than 50 um from it. Each memory pin that
is tied keeps a tie cell of its own beside the pin, so that no tie net runs
along a memory channel. The throughput at three threads stays inside the
38-cycle budget of 13.2. The four-thread build is the derivative
``wombat_ppe_t4`` of section 15, laid out on a larger outline and signed off at
115 MHz, and 15.2 gives its cell counts on the current RTL.


13.7 Wire parasitics and repair margins
---------------------------------------

Every stage of the flow estimates wire parasitics from one table,
``flow/rc_table.tcl``, in place of the platform's stock layer values. The table
is fitted to the sign-off extraction of a routed build of this tile (``make
rc-table``), so that repair before routing sees the loads and delays that the
sign-off will see. The committed table comes from the routed and extracted
databases of run 12, which took run 11's scan-stitched database through the
clock tree, routing and the ECO stage with the ECO stage's corrected
minimum-RC extraction (below).

The fit works per net, on every signal net with one driver and at least one
load. The extracted side is the ECO stage's extraction, which uses the kit's
nominal rules with capacitance scaled by 1.12 at maximum RC and 0.88 at minimum
RC, as the sign-off does. The estimated side is the global route of the same
run, with each net's length per layer read by setting one picofarad per micron
on one layer at a time, and the placement estimate, with each net's horizontal
and vertical length read the same way. The capacitance per micron of each
layer, and of each direction for the placement estimate, is the least-squares
fit of the extracted wire capacitance, with each net weighted by its total
load. The weighting favours the long nets, which carry the wire delay and meet
the capacitance limits. An unweighted fit left the nets at half their limit or
more 18% under the extraction at the median, because their long Metal5 runs
couple more per micron than short ones. Clock nets get their own placement
values. Resistance is the kit rules' value for each layer at minimum width, and
each cut takes the technology LEF's value (20 ohm for Via1 to Via4). The
placement estimate has no vias, so its resistance per micron is scaled by the
median ratio of extracted to estimated wire delay over the nets with at least
1 ps of wire delay (2.26 for signal nets, 1.86 for clock nets).

The table below gives the fitted values at the slow corner (maximum RC) and
the fast corner (minimum RC).

+-----------------------------+-----------------+----------------+----------------+
| Layer or wire               | Resistance      | Capacitance,   | Capacitance,   |
|                             | ohm/um          | slow, fF/um    | fast, fF/um    |
+=============================+=================+================+================+
| Metal2                      | 0.440           | 0.119          | 0.094          |
+-----------------------------+-----------------+----------------+----------------+
| Metal3                      | 0.440           | 0.191          | 0.149          |
+-----------------------------+-----------------+----------------+----------------+
| Metal4                      | 0.440           | 0.136          | 0.107          |
+-----------------------------+-----------------+----------------+----------------+
| Metal5                      | 0.440           | 0.218          | 0.171          |
+-----------------------------+-----------------+----------------+----------------+
| signal, placement, H / V    | 0.989           | 0.222 / 0.137  | 0.174 / 0.109  |
+-----------------------------+-----------------+----------------+----------------+
| clock, placement, H / V     | 0.823           | 0.189 / 0.173  | 0.146 / 0.137  |
+-----------------------------+-----------------+----------------+----------------+

Metal2 reads low because the global route joins each pin at the centre of its
routing cell, which overstates the Metal2 length of the many short nets.
Metal1 carries no global-route length and takes the mean of the horizontal
layers.

``make route-load-ratio`` holds every routed build to the table. It compares
the extracted load and wire delay of each net with the global-route and
placement estimates at both corners, and fails unless the median ratio of
extracted to estimated load at global route lies between 0.9 and 1.1 and its
95th percentile is at most 1.3. The stock table fails it (median 0.87 at the
slow corner and 0.78 at the fast corner on run 10). Wire delay is recorded but
not bounded: a per-micron table cannot follow the vias of short nets, and the
extracted wire delay spreads to about twice the estimate at the 95th percentile.

Setup repair after the clock tree and at global route can string long chains
of ``rebuffer`` cells in series on a short net, which it reports as met and
which fail once they are legal (47 cells and -0.57 ns in runs 13 and 14).
Both stages therefore take out every chain of four or more such cells and
repair the path again by sizing alone. The ECO stage also sizes the slow
corner up to the setup target of the grade whose SDC it reads (0.10 ns at
125 MHz, 0.35 ns at 115 MHz) when the routed slack falls under it. The flow
reads the 125 MHz SDC, so the 115 MHz grade has 0.695 ns more on every path
timed at the core period.

A move next to a routed net makes the resizer read that net by its placement
estimate, which can fall well under the extracted load on a net that detours
(41 fF against 68 fF on one 270 um net of run 26). Before its setup repair the
ECO stage therefore upsizes each driver on a failing slow-corner path whose
output slew exceeds 0.75 ns, or places a ``sg13g2_buf_4`` beside it where no
larger size exists.

The repair margins follow from the ratios that remain. They are listed below.

+------------------------------+---------+---------------------------------------------+
| Margin                       | Value   | Reason                                      |
+==============================+=========+=============================================+
| slew and capacitance at      | 25%     | covers the 99th percentile of the load and  |
| global route                 |         | slew ratio (1.29, so 22% and 23%) over the  |
|                              |         | nets at half their capacitance limit or     |
|                              |         | more                                        |
+------------------------------+---------+---------------------------------------------+
| setup, after the clock tree  | 0.22 ns | the 125 MHz grade's 0.10 ns target and the  |
| and at global route          |         | 0.12 ns by which the flow read above the    |
|                              |         | extracted slack at 8.0 ns (run 19: +0.21 ns |
|                              |         | at global route, +0.093 ns extracted); the  |
|                              |         | chip's fill is kept off the critical wires  |
|                              |         | instead (13.10)                             |
+------------------------------+---------+---------------------------------------------+
| hold, after the clock tree   | 0.03 ns | unchanged; the ECO stage mends what remains |
| and at global route          |         |                                             |
+------------------------------+---------+---------------------------------------------+
| ECO stage, slew and          | 5%,     | the ECO stage repairs at sign-off           |
| capacitance, setup, hold     | 0.02 ns,| parasitics, so its margins cover only the   |
|                              | 0.01 ns | nets that it routes again                   |
+------------------------------+---------+---------------------------------------------+
| ECO stage, slew at memory    | 33%     | the chip's fill raised the slew of the      |
| inputs                       |         | 1,168 nets into memory inputs by up to      |
|                              |         | 32.3% (median 3.9%, 99th percentile 22.8%;  |
|                              |         | run 18 filled without a guard), so the      |
|                              |         | largest rise is covered                     |
+------------------------------+---------+---------------------------------------------+

The ECO stage reads timing as the sign-off does. It extracts the routed
database once with the kit's nominal rules and writes the SPEF of each RC
corner after ``adjust_rc`` at that corner's factor, 1.12 at maximum RC and 0.88
at minimum RC. The factor of ``adjust_rc`` applies to the extracted values and
not to the last adjusted ones. Run 10's stage passed the ratio to the previous
corner instead, so its minimum-RC SPEF carried 0.786 of the nominal
capacitance. On the endpoint where the sign-off read +0.022 ns of hold at the
fast corner (``tbl0_wdata[30]_reg`` to ``A_DIN[30]`` of ``u_tbl1``), the stage
read +0.013 ns. Its data arrived 17.6 ps earlier and its memory clock 14.0 ps
earlier, the memory's hold time read 4.0 ps longer, and pessimism removal gave
1.0 ps less.

The stage also reads the SDC only after the extracted parasitics. Each port
budget counts from the register nearest the mean clock arrival (section 13.5),
and that register is chosen when the SDC is read. Run 10's stage read the SDC
before any parasitics, so the register was chosen on unannotated wires, and
its port paths read up to 69 ps away from the sign-off at the slow corner.

The table below compares the stage's readings on run 10's routed database
before and after both changes with run 10's sign-off. The stage was run with
each mode's SDC. The last two columns give the largest difference between the
stage and the sign-off over all endpoints.

+-------+--------+-------+----------+---------+---------+-------------+-------------+
| Mode  | Corner | Check | Sign-off | Stage,  | Stage,  | Largest     | Largest     |
|       |        |       | ns       | before, | after,  | difference, | difference, |
|       |        |       |          | ns      | ns      | before, ps  | after, ps   |
+=======+========+=======+==========+=========+=========+=============+=============+
| func  | slow   | setup | +0.497   | +0.497  | +0.497  | 69.5        | 1.1         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| func  | slow   | hold  | +0.066   | +0.066  | +0.066  | 62.9        | 0.7         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| func  | fast   | setup | +2.884   | +2.892  | +2.883  | 129.4       | 0.8         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| func  | fast   | hold  | +0.022   | +0.013  | +0.022  | 76.4        | 0.7         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| shift | slow   | setup | +1.947   | +1.947  | +1.947  | 40.5        | 1.2         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| shift | slow   | hold  | +0.066   | +0.066  | +0.066  | 36.9        | 0.5         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| shift | fast   | setup | +6.212   | +6.318  | +6.212  | 127.9       | 0.7         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| shift | fast   | hold  | +0.022   | +0.013  | +0.022  | 76.4        | 0.6         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| bist  | slow   | setup | +0.497   | +0.497  | +0.497  | 69.5        | 1.1         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| bist  | slow   | hold  | +0.066   | +0.066  | +0.066  | 62.9        | 0.7         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| bist  | fast   | setup | +2.884   | +2.892  | +2.883  | 129.4       | 0.8         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+
| bist  | fast   | hold  | +0.022   | +0.013  | +0.022  | 76.4        | 0.7         |
+-------+--------+-------+----------+---------+---------+-------------+-------------+

The residual of about 1 ps lies on port paths alone. The stage loads both
corners in one session, where one reference register serves both, while the
sign-off chooses one for each corner. The stage's hold margin of 0.01 ns covers
it, and the stage also mends every endpoint that meets hold by less than that
margin.

The table of release 1.1 was fitted to run 7's extraction, whose minimum-RC
capacitance was 0.786 of nominal, so its fast-corner values were about 11%
low. The committed table is fitted to run 12's corrected extraction. The
same scaling error was in the hand-off views of releases 1.0 and 1.1, so
their minimum-RC SPEF and fast Liberty model were light by as much (the
integration notes, Known Limitations).


13.8 Spare cells
----------------

The base layers hold groups of spare cells, so that a logic fix after
tape-out needs new metal masks only. The groups are created right after global
placement and made legal with the other cells. Each group holds the cells
listed below, chosen for the usual late fixes: an inverted or added term, a
changed enable, a select and one or two new register bits.

+----------------------+-----------------------+-------+---------------------------------------+
| Cell                 | Master                | Count | In the base                           |
+======================+=======================+=======+=======================================+
| inverter             | ``sg13g2_inv_1``      | 2     | input tied low                        |
+----------------------+-----------------------+-------+---------------------------------------+
| two-input NAND       | ``sg13g2_nand2_1``    | 2     | inputs tied low                       |
+----------------------+-----------------------+-------+---------------------------------------+
| two-input NOR        | ``sg13g2_nor2_1``     | 2     | inputs tied low                       |
+----------------------+-----------------------+-------+---------------------------------------+
| AND-OR-invert        | ``sg13g2_a21oi_1``    | 1     | inputs tied low                       |
+----------------------+-----------------------+-------+---------------------------------------+
| OR-AND-invert        | ``sg13g2_o21ai_1``    | 1     | inputs tied low                       |
+----------------------+-----------------------+-------+---------------------------------------+
| exclusive OR         | ``sg13g2_xor2_1``     | 1     | inputs tied low                       |
+----------------------+-----------------------+-------+---------------------------------------+
| multiplexer          | ``sg13g2_mux2_1``     | 1     | inputs tied low                       |
+----------------------+-----------------------+-------+---------------------------------------+
| buffer               | ``sg13g2_buf_2``      | 1     | input tied low                        |
+----------------------+-----------------------+-------+---------------------------------------+
| clock gate           | ``sg13g2_slgcp_1``    | 1     | on the clk tree, enables tied low     |
+----------------------+-----------------------+-------+---------------------------------------+
| flop                 | ``sg13g2_dfrbpq_1``   | 2     | behind the group's clock gate, data   |
|                      |                       |       | and clear tied low                    |
+----------------------+-----------------------+-------+---------------------------------------+
| antenna diode        | ``sg13g2_antennanp``  | 2     | unconnected                           |
+----------------------+-----------------------+-------+---------------------------------------+
| tie-high             | ``sg13g2_tiehi``      | 1     | on a net of its own with no load, a   |
|                      |                       |       | logic one for an ECO                  |
+----------------------+-----------------------+-------+---------------------------------------+
| tie-low              | ``sg13g2_tielo``      | 4     | eight tied inputs each at most        |
+----------------------+-----------------------+-------+---------------------------------------+

The spare flops cost no clock power until they are used. Their clock gate
holds its enable low, and an ECO that needs a flop moves that enable to the
group's tie-high cell by metal. The gate itself is a clock pin of the tree,
at about 1.7 uW on the workload. It is left out of the tree builder and hung
on the nearest tree net with room under the fanout limit, so the tree and its
balance are those of a tile without spares. Gates and ties carry
``dont_touch``, so that repair neither sizes nor removes them. The flops and
the clock gate do not, because the tree builder stops at a flop that it may
not touch.

Groups are placed by a fixed rule. The core is cut into tiles of 360 um, and
every tile that holds at least 400 standard cells after global placement gets
one group at the centre of its cells. The quarter of those tiles with the most
control registers (every register of the core outside the register file, the
header writer's data path and the rule data) gets a second group at the centre
of those registers, since late fixes land mostly in control. On this tile the
rule gives 18 groups, three of them for control. Their 252 gates and flops are
0.97% of the 25,986 logic cells of release 1.2, within the usual 1%, and the
378 spare cells take 4,964 um2, 0.3% of the standard-cell area. Release 1.3
removed most hold multiplexers, and the same 252 gates and flops are 1.11% of
its 22,610 logic cells. The rule and the contents of a group are unchanged,
and the 1.3 base places its groups by the same rule.

A fix takes its spares from the group nearest to the cells that it serves,
and from another group only when that group's centre lies within 400 um of
them. The reach follows from the grid. On release 1.4's layout the groups of
adjacent tiles lie 200 to 413 um apart and every group has another within
353 um (217 to 422 um and 367 um on the four-thread derivative's first
routed layout), so the reach takes in the nearest group's neighbours and no
group beyond them. The wire to a spare runs there and back, so its distance
costs setup twice. Both steps of the metal-only ECO keep to the rule: the
patch measures from its centre, and the hold repair from the endpoint's
cell.

13.9 Metal-only ECO
-------------------

A functional change after tape-out is made on the spare cells by
``make eco-metal``. It takes a released routed database and a patch of the
RTL with the matching patch of the reference model, and writes a new
database, GDS and views beside the base, never over it. Both patches are
applied to copies in the build folder, and ``rtl/`` and ``tb/`` are not
touched. The patched copy is synthesized by the project's own synthesis with
the same settings.

No tool computes the patch. ``scripts/eco_patch.py`` simulates the base's
final netlist and the patched netlist with random vectors, with the registers,
ports and memory outputs as cut points, and finds the registers whose next
state changed. For each changed register's fan-in cone it looks for base nets
that a patched net can replace at loads that lead only to changed registers,
so that only the logic that is really new is built from spares. The remaining
gates are mapped by ABC onto the spare masters alone, each is given the
nearest free spare of its master within the reach of section 13.8, and a
second simulation checks the edited
netlist against the patched one. A gate that the change leaves without loads
stays in place with its inputs moved to its group's tie-low net. A new
register takes a spare flop, whose group's clock gate is opened by moving its
enable to the net of the group's tie-high cell. That net is made with the
group, so opening the gate adds wire only. In release 1.2 the tie-high was
unconnected, and the sign-off's frozen comparison, which counts only cells
with a signal pin connected, read it as one added cell once the ECO wired it,
although the cell list and places were the same. A change to a gated register
moves its gate's enable pin as well, which metal can do.

``flow/eco_metal.tcl`` applies the edits to the base's database by metal only.
It destroys the wires of every touched net, routes them incrementally, and
reads the antenna check. A net that breaks an antenna rule takes a free spare
diode of its group and is routed again. The stage then times hold at both
corners at the sign-off's parasitics, because a spare flop hangs on the free
tree while most registers capture behind a clock gate, up to 0.4 ns later.
The timer's path search leaves out the paths of ``set_min_delay`` and
``set_max_delay``, so every endpoint whose own hold slack is under the
0.01 ns margin is also searched on its own. An endpoint that the change
feeds and that misses by more than the margin takes the nearest group's
free spare buffer, or else two of its spare inverters, ahead of its pin,
wired by metal, and is routed again. Another group serves only within the
reach of section 13.8, and the worst miss is served first. The stage
stops if hold at either corner still misses, if slow-corner setup falls
below the setup target of the grade whose SDC it reads (or below the routed
patch's own slack, where that is lower), or if the spares run out. The
stage stops if any cell was added, moved or removed. The patch is refused, with no edit written, when a new
register has no spare flop of its master and clock (a register on
``axi_clk``, since the spare flops hang on the ``clk`` tree), when an output
port changes, when a net would pass the fanout limit of 8, and when the spares
run out. ``make eco-metal-bad`` holds the stage to the first of these.

``make eco-metal-hold`` drives the hold repair into each of its branches on
the base alone. Every case reroutes the wire from ``stage3_reg`` to
``stage4_reg`` of the core's reset synchronizer, so that the endpoint counts
as fed by the change, and plants a hold miss at ``stage4_reg``: a hold
uncertainty that its D and SCD inputs miss by about 0.02 ns, or a minimum
delay that its D input misses by about 0.03 ns. The table below lists the
cases.

+------------------------------+--------------------------------------------+-------------------------------+
| Case                         | Planted                                    | Expected end                  |
+==============================+============================================+===============================+
| ``eco-metal-hold-setup``     | 115 MHz grade, the same wire held to a     | stop, setup below the target  |
|                              | maximum delay that leaves it the worst     |                               |
|                              | endpoint at about +0.39 ns                 |                               |
+------------------------------+--------------------------------------------+-------------------------------+
| ``eco-metal-hold-inverters`` | 125 MHz grade, every spare buffer taken    | mended by a pair of inverters |
+------------------------------+--------------------------------------------+-------------------------------+
| ``eco-metal-hold-spent``     | 125 MHz grade, every spare buffer and one  | stop, no spare left           |
|                              | inverter of each group taken               |                               |
+------------------------------+--------------------------------------------+-------------------------------+
| ``eco-metal-hold-min-delay`` | 125 MHz grade, ``set_min_delay`` of        | mended by a spare buffer      |
|                              | 0.26 ns from ``stage3_reg``'s clock pin to |                               |
|                              | ``stage4_reg/D``, no hold uncertainty      |                               |
+------------------------------+--------------------------------------------+-------------------------------+

The tile's case is judged by a sign-off run at each speed grade, since one
layout serves both, and the runs follow one another. The derivative's case
is judged at 115 MHz, its only grade, on its own spares and in its own
folder, so that the two layouts' cases share no file. Each configuration is
made from the grade's own, with its design file. It names the patched copies and
holds ``[frozen]`` base layers, pins and outline against the base,
``equiv`` against the patched RTL's netlist, ``rtl`` and the bench on the
patched copy, and every other check but mutants. One mutant of the draw
makes the bench grow past 30 GB until the machine runs out of memory, and the
draw judges the RTL and bench rather than the change, so mutants are left to
the tile's own sign-off. The kit's stricter antenna deck runs on the case's
GDS.

13.10 Metal fill over the tile
------------------------------

The chip fills over the tile with the kit's metal filler. At the density that
the kit's rules need over the tile (0.6 um between fill shapes), grounded fill
took slow-corner setup from +0.497 to +0.254 ns on release 1.1's database,
with the loss spread from 0.1 to 0.6 ns over the endpoints. A margin large
enough to cover it everywhere is not practical, and raising the flow's setup
margin to 0.65 ns made repair string long buffer chains (13.7). The stream
therefore draws the kit's no-fill markers 2 um around every wire of the nets
on slow-corner setup paths under 0.80 ns at 8.0 ns, on the wire's own layer
and the layers next to it. The bound is the 125 MHz grade's bar with fill
(positive slack) and the largest loss of one endpoint under fill made
without a guard, 0.797 ns (run 18's database at 8.0 ns, shift mode; 0.752 ns
in ``func`` and ``bist``). A path timed at the core period has 0.695 ns
more at 115 MHz, so the guard also covers that grade's bar of 0.35 ns. Nets
at 0.8 of a slew or load limit or more are guarded too. The list comes from
the flow's own extraction of the final database, under the 125 MHz SDCs.
``make fill-timing`` fills a scratch copy of the final database at 0.6 um,
keeps out of the same rectangles, and times every mode at both corners with
and without the fill, once under each grade's SDCs. The 115 MHz grade
must keep setup of at least +0.35 ns with fill and the 125 MHz grade
positive setup, and hold must be positive at both. These are the project's
own figures, since the sign-off judges the tile without fill.

14 Power and Clock Gating
=========================

The tile's power is judged on the sustained workload (``+test=workload``) in the
``func`` mode at the typical corner (1.20 V, 25 C), with the activity of the final
netlist and its extracted parasitics, so gated and stopped clocks count. The
limit is 42.0 mW. Release 1.2 drew 52.15 mW (run 15), of which 20.89 mW was in the
clock network and 20.62 mW in the flops, while only the register file was clock
gated. Release 1.3 gates every register group that holds its value under an
enable, and the function is unchanged in every cycle.

14.1 Power by group in release 1.2
----------------------------------

The table below splits run 15's power by unit, from the sign-off's power of each
instance (``scripts/power_groups.py``, which reconciles with the sign-off's total
to 0.001 mW). Each clock buffer's power is shared among the flops and memories
below it by sink count, up the tree, and a combinational cell is counted in the
unit whose flops, gate enables or memory pins it reaches.

+------------------------------------+----------+----------+----------+----------+----------+----------+
| Unit                               | Flops mW | Clock    | Hold mux | Other    | Memories | Total mW |
|                                    |          | share mW | mW       | logic mW | mW       |          |
+====================================+==========+==========+==========+==========+==========+==========+
| ``u_core`` (pipeline, no           | 6.50     | 6.45     | 0.07     | 3.55     |          | 16.56    |
| submodule)                         |          |          |          |          |          |          |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| ``u_core.u_hdr_writer``            | 4.36     | 4.87     | 0.03     | 0.04     |          | 9.29     |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| top level (memory ports, host      | 2.82     | 3.20     | 0.01     | 0.06     |          | 6.09     |
| request, capture)                  |          |          |          |          |          |          |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| ``u_core.u_regfile`` (gated)       | 1.75     | 0.74     | 0.31     | 0.45     |          | 3.25     |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| ``u_core.u_desc_queue``            | 1.04     | 1.28     | 0.00     | 0.08     |          | 2.39     |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| ``u_core.u_walker``                | 1.07     | 1.21     | 0.00     | 0.05     |          | 2.32     |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| ``u_core.u_control``               | 0.76     | 0.78     | 0.00     | 0.00     |          | 1.54     |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| ``u_core.u_sched``                 | 0.60     | 0.64     | 0.01     | 0.05     |          | 1.30     |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| ``u_core.u_execute``               | 0.59     | 0.70     | 0.00     | 0.00     |          | 1.29     |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| memories (seven macros)            |          | 0.06     |          | 0.23     | 4.71     | 5.00     |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| other units and shared logic       | 1.14     | 1.01     | 0.00     | 0.97     |          | 3.12     |
+------------------------------------+----------+----------+----------+----------+----------+----------+
| total                              | 20.62    | 20.92    | 0.43     | 5.47     | 4.71     | 52.15    |
+------------------------------------+----------+----------+----------+----------+----------+----------+

The largest groups that held under an enable and were clocked on every edge are
listed below. The enable's duty is the share of cycles in which it loads, read
from the select pin of the hold multiplexer on the workload where the netlist
has one, and otherwise from the enable pin of the group's gate in release 1.3,
which is proved equal to it (14.3). The read capture flops of the memories had
no enable at all.

+----------------------------------------------+--------+-----------+--------------+
| Register group                               | Bits   | Power mW  | Enable duty  |
+==============================================+========+===========+==============+
| ``u_core.rule_data`` (walker result words)   | 768    | 7.20      | 0.003        |
+----------------------------------------------+--------+-----------+--------------+
| ``u_hdr_writer.slot_len``                    | 352    | 3.47      | 0.001        |
+----------------------------------------------+--------+-----------+--------------+
| ``u_hdr_writer.slot_seq``                    | 320    | 3.02      | 0.001        |
+----------------------------------------------+--------+-----------+--------------+
| ``u_desc_queue.entry``                       | 256    | 2.26      | 0.006        |
+----------------------------------------------+--------+-----------+--------------+
| ``u_hdr_writer.skid``                        | 102    | 0.98      | 0.012        |
+----------------------------------------------+--------+-----------+--------------+
| ``u_execute.leaf`` (walker result leaves)    | 96     | 0.88      | 0.008        |
+----------------------------------------------+--------+-----------+--------------+
| ``u_walker.request_key``                     | 96     | 0.85      | 0.008        |
+----------------------------------------------+--------+-----------+--------------+
| ``tbl0_rdata``, ``tbl1_rdata`` (capture)     | 128    | 1.30      | every edge   |
+----------------------------------------------+--------+-----------+--------------+
| ``prog0_rdata``, ``prog1_rdata`` (capture)   | 64     | 0.87      | every edge   |
+----------------------------------------------+--------+-----------+--------------+
| ``desc_data`` (port register)                | 64     | 0.57      | 0.024        |
+----------------------------------------------+--------+-----------+--------------+
| ``u_sched.pair_word`` (stall family)         | 32     | 0.33      | 0.048        |
+----------------------------------------------+--------+-----------+--------------+
| ``prog0_wdata`` (host request)               | 32     | 0.33      | 0.019        |
+----------------------------------------------+--------+-----------+--------------+
| ``u_control`` event counters                 | 128    | 1.25      | up to 0.024  |
+----------------------------------------------+--------+-----------+--------------+

In all, 112 enabled groups outside the register file held 3,154 bits and drew
28.8 mW with their clock share.

The memories drew 4.71 mW. Their macro enables are raised only for an access,
so an idle cycle costs a macro its standby power alone, and most of the figure
is instruction fetch: each program bank drew 1.31 mW and is read in 55% of
the cycles, each header bank 0.92 mW, and the table and scratch banks 0.06 to
0.12 mW each. Their read capture flops loaded on every edge, though the macro
holds its output between reads, and the clock tree drove 1,496 buffers, 1,468
of them ``sg13g2_buf_16``, for 5,494 flops and 45 gates, whose power is the
clock share above.

14.2 Gating rule
----------------

A gate saves the clock-pin power of its flops and the tree below it in the cycles
in which its enable is low, and costs its own power and one seat on the free tree.
Run 15 gives the figures below.

+--------------------------------------------------------+----------------------------------------------+
| Item                                                   | Power at 115 MHz                             |
+========================================================+==============================================+
| ``sg13g2_slgcp_1``, enable held low (18 spare gates)   | 1.73 uW                                      |
+--------------------------------------------------------+----------------------------------------------+
| ``sg13g2_slgcp_1``, enable active, per unit of duty    | 13.9 uW                                      |
+--------------------------------------------------------+----------------------------------------------+
| flop clock pin, clocked on every edge                  | 4.44 uW                                      |
+--------------------------------------------------------+----------------------------------------------+
| clock tree share of a free flop                        | 5.13 uW, of which 3.07 uW in its leaf buffer |
+--------------------------------------------------------+----------------------------------------------+
| buffers below a gate, per flop and unit of duty        | 10.6 uW                                      |
+--------------------------------------------------------+----------------------------------------------+
| hold multiplexer, per bit (median group)               | 0.02 uW                                      |
+--------------------------------------------------------+----------------------------------------------+

With these, a gate of ``n`` flops at duty ``d`` saves about
``n((1 - d) 4.44 + 5.13 - 10.6 d) - (1.73 + 13.9 d + 5.13)`` uW. The kit's fanout
limit of 8 gives every gate at least one clock buffer (14.6), so a group of 8
flops fills one leaf. At 8 bits a gate saves power up to a duty of 0.52, at 32
bits up to 0.60, and at any size it loses above 0.7. The rule is therefore:

- a group is a register, an array row, or several registers of one unit and one
  clock with the same load condition,
- a group of at least 8 bits is gated when its enable loads in fewer of the
  workload's cycles than the duty at which a gate of its size stops saving
  (0.52 at 8 bits, 0.60 at 32 bits, 0.62 at 64 bits),
- a register on a port path stays free (14.4), and so does the scheduler's stall
  family, whose enable is long and loads in most cycles.

On the workload (run 18, the duty of each gate's enable pin), most gated groups
load in less than 5% of the cycles. The busiest are the read capture of the
program banks (0.55), of the header banks (0.39) and of the scratch bank
(0.11), the header bank write data (0.38) and the thread PCs (0.18), each
under the bound for its size.

14.3 Gated registers
--------------------

Each gate is a ``ppe_clock_gate`` of the kit (``sg13g2_slgcp_1`` or
``sky130_fd_sc_hd__sdlclkp_1``) with ``test_mode`` on its test enable, so scan
shift clocks every flop. Its enable is the OR of every condition that assigns the
register, which ``make check-enables`` proves equal to the load enable that Yosys
infers for the same register of release 1.2 (commit ``f214224``). The hold
multiplexers are gone except where 14.5 keeps them. The gates are listed below.

+--------------------------------+--------+--------+----------------------------------------------------------+
| Unit                           | Gates  | Bits   | Groups                                                   |
+================================+========+========+==========================================================+
| ``u_core.u_hdr_writer``        | 39     | 915    | slot detail rows (32, each slot's sequence, port and     |
|                                |        |        | length), thread records (3), skid rows (2), bank write   |
|                                |        |        | data and addresses, sequence number                      |
+--------------------------------+--------+--------+----------------------------------------------------------+
| ``u_core.u_desc_queue``        | 4      | 256    | queue entries, one per row                               |
+--------------------------------+--------+--------+----------------------------------------------------------+
| ``u_core.u_walker``            | 33     | 1,130  | result words (24, one per word and thread), result leaf  |
|                                |        |        | and info (3), request key and root (3), walk state, best |
|                                |        |        | match, rule load                                         |
+--------------------------------+--------+--------+----------------------------------------------------------+
| ``u_core.u_sched``             | 3      | 57     | PC of each thread (word and row)                         |
+--------------------------------+--------+--------+----------------------------------------------------------+
| ``u_core.u_control``           | 10     | 275    | event counters (4), host request, staged table word,     |
|                                |        |        | start PCs (3), host read data                            |
+--------------------------------+--------+--------+----------------------------------------------------------+
| ``u_axi`` (on ``axi_clk``)     | 1      | 53     | host request fields                                      |
+--------------------------------+--------+--------+----------------------------------------------------------+
| ``u_bist``                     | 2      | 19     | march address, memory BIST address and data              |
+--------------------------------+--------+--------+----------------------------------------------------------+
| memory wrappers                | 7      | 288    | read capture (14.6)                                      |
+--------------------------------+--------+--------+----------------------------------------------------------+
| ``u_core.u_regfile`` (release  | 45     | 1,440  | registers x1 to x15 of each thread                       |
| 1.2)                           |        |        |                                                          |
+--------------------------------+--------+--------+----------------------------------------------------------+
| total                          | 144    | 4,433  | 80.6% of the 5,501 flops                                 |
+--------------------------------+--------+--------+----------------------------------------------------------+

14.4 Registers left free
------------------------

The groups below keep the free clock. A port register stays free so that its
clock arrives with the other port registers near the mean that the port budgets
count from (13.5). With most flops behind gates, the mean moves later, and a
gated port register would sit at the far side of the window.

+----------------------+--------------------------------------------------+--------------------------------+
| Kind                 | Registers                                        | Reason                         |
+======================+==================================================+================================+
| port registers       | ``desc_data``, ``desc_valid``, ``hdr_ready``,    | their data or load condition   |
|                      | the header input beat, ``s_axi_*`` outputs, the  | meet a tile port               |
|                      | AXI slave's request entries, ``bist_done``,      |                                |
|                      | ``bist_fail``, ``irq``                           |                                |
+----------------------+--------------------------------------------------+--------------------------------+
| stall family         | ``u_sched`` fetch PC, thread, pair word and      | load in most cycles, and their |
|                      | valid, ``id_busy``, ``if_busy``, ``id_thread``   | enable is the longest path of  |
|                      |                                                  | the scheduler                  |
+----------------------+--------------------------------------------------+--------------------------------+
| pipeline registers   | the ``ex_``, ``mem_`` and ``wb_`` registers,     | load on every edge             |
|                      | decode write data                                |                                |
+----------------------+--------------------------------------------------+--------------------------------+
| groups under 8 bits  | ``slot_state`` (32 rows of 2 bits), pointers,    | a gate and its buffer cost     |
|                      | counts, state codes, ``result_rule`` (3 rows of  | more than 8 flops save         |
|                      | 5 bits), event flops                             |                                |
+----------------------+--------------------------------------------------+--------------------------------+

14.5 Hold multiplexers kept for test mode
-----------------------------------------

With ``test_mode`` high every gate is open, and the tile must still work at the
ports (the testbench's ``test_mode`` run loads programs, writes tables, starts
threads and reads the counters). A gated register whose next value is only
right in the cycles of its load condition therefore keeps its hold multiplexer
behind its gate. Its gate still stops the clock in ``func`` and ``bist``, and
``make check-enables`` proves the kept enable equal to the gate's.

+--------------------------------------+--------+----------------------------------------------------------+
| Register                             | Bits   | Without the multiplexer, in test mode                    |
+======================================+========+==========================================================+
| ``u_core.u_control.table_staged``    | 32     | the upper table word would take the lower word's data    |
+--------------------------------------+--------+----------------------------------------------------------+
| ``u_core.u_control.start_word``      | 30     | a ``RUN`` write would overwrite the start PCs            |
+--------------------------------------+--------+----------------------------------------------------------+
| ``u_core.u_control.host_rdata``      | 32     | the read data would change before the AXI slave takes it |
+--------------------------------------+--------+----------------------------------------------------------+
| ``u_axi`` host request fields        | 53     | the fields would follow the slave's buffer pointers past |
|                                      |        | the request                                              |
+--------------------------------------+--------+----------------------------------------------------------+

The event counters add their event bit rather than a constant one, so they need
no multiplexer and still count right with the gate open. No register of the
tile holds a different value from release 1.2 in any cycle of ``func`` or
``bist``. In test mode the control unit's host request registers follow the
AXI slave's fields in every cycle, while nothing reads them.

14.6 Read capture of the memories
---------------------------------

A memory's output changes only after an access edge, so its capture register
needs to load only on the edge after an access. The gate of each capture
register is enabled by a flop that registers any access of the macro's read
port, functional or BIST, read or write (the macro's enable and ``bist_req``).
A write is counted because the testbench's fault models change the output on a
write, and counting it costs nothing on the workload. The sky130 wrappers
register the read select, which covers BIST reads too: their macro model drives
unknown data after a write, which a capture on writes would load. In both kits
the capture register holds the value of release 1.2 in every cycle in which the
tile reads it, which the testbench's ``bist``, ``bist_faults`` and workload runs
check on the RTL and both netlists, and the two kits' descriptor traces match.

14.7 Gates in the clock tree
----------------------------

The tree builder treats each gate's output as the root of a tree of its own.
Its flops are clustered eight at most to a leaf buffer, and the gate drives one
root buffer of that tree, so no gate drives flops directly and its output slew
stays that of one buffer load. The gate itself is a sink of the tree above it,
and the builder balances the levels below each gate by its own clustering, not
against the free tree. The gates hang higher in the free tree than the leaf
buffers, which makes up for most of the gate and its root buffer: in run 17 the
4,374 gated flops of ``clk`` were reached at 1.93 to 2.43 ns at the slow corner
(mean 2.10 ns) and the 887 free ones at 1.90 to 2.14 ns (mean 2.07 ns). The
free tree is 10 to 11 levels deep and the trees below the gates 2 to 5 levels,
their root buffer included. Global placement puts each gate at the centre of
its flops, since the gate's output net is one of the nets that it places by.

A gate's enable must arrive before the gate's clock, which is earlier than its
flops' clock, so an enable path has less time than a path to the flops. The
flow times the gate's setup check at its clock pin with the other endpoints, at
the slow corner with OCV and the setup uncertainty, from placement on.


14.8 Power of release 1.3
-------------------------

Run 18 signed off the gated tile at the power below, on the same workload,
mode and corner as release 1.2.

+----------------+-----------------------+-----------------------+
| Group          | Release 1.2, run 15   | Release 1.3, run 18   |
|                | (mW)                  | (mW)                  |
+================+=======================+=======================+
| clock network  | 20.89                 | 9.75                  |
+----------------+-----------------------+-----------------------+
| sequential     | 20.62                 | 8.86                  |
+----------------+-----------------------+-----------------------+
| combinational  | 5.93                  | 6.00                  |
+----------------+-----------------------+-----------------------+
| memories       | 4.71                  | 4.71                  |
+----------------+-----------------------+-----------------------+
| total          | 52.15                 | 29.32                 |
+----------------+-----------------------+-----------------------+

The power at the other corners and in the ``bist`` mode, for the chip's
budget, is given by the sign-off's power check run on the same final netlist
(``make power-modes``). Each corner takes its own Liberty, supply and
extraction, with the activity of its run.

+--------------------+----------------------+---------+---------+---------+---------+----------+---------+
| Mode and run       | Corner               | Total   | Clock   | Flops   | Logic   | Memories | Leakage |
|                    |                      | mW      | mW      | mW      | mW      | mW       | mW      |
+====================+======================+=========+=========+=========+=========+==========+=========+
| ``func``, workload | typical, 1.20 V, 25  | 29.32   | 9.75    | 8.86    | 6.00    | 4.71     | 0.012   |
|                    | C                    |         |         |         |         |          |         |
+--------------------+----------------------+---------+---------+---------+---------+----------+---------+
| ``func``, workload | slow, 1.08 V, 125 C  | 24.37   | 7.77    | 7.69    | 4.99    | 3.93     | 0.059   |
+--------------------+----------------------+---------+---------+---------+---------+----------+---------+
| ``func``, workload | fast, 1.32 V, -40 C  | 36.27   | 12.18   | 10.68   | 7.13    | 6.28     | 0.027   |
+--------------------+----------------------+---------+---------+---------+---------+----------+---------+
| ``bist``, march    | typical, 1.20 V, 25  | 23.30   | 9.49    | 5.84    | 1.47    | 6.50     | 0.012   |
|                    | C                    |         |         |         |         |          |         |
+--------------------+----------------------+---------+---------+---------+---------+----------+---------+

The slow corner draws less than the typical one on the same activity, since
its supply is 1.08 V. The ``shift`` mode was not measured, since the testbench
has no run that shifts the chains. With ``test_mode`` high every gate is
open.

14.9 Power of release 1.4
-------------------------

Release 1.4 signs off the same layout at 115 MHz and 125 MHz. Every dynamic
figure scales with the clock, so the faster grade draws 8.7% more on the same
workload. The sign-off's figures and those of ``make power-modes`` are listed
below (run 22). The ``shift`` figure marked own comes from the project's
simulation of all eight chains shifting random data at 40 ns, with every scan
flop toggling, timed by OpenSTA on the final netlist with the sign-off's
typical parasitics, since the bench's ``test_mode`` run holds ``scan_en`` low
and shifts no chain. Shift runs at 25 MHz in both grades.

+-----------------------------+---------+---------+---------+
| Mode and run                | Corner  | 115 MHz | 125 MHz |
|                             |         | (mW)    | (mW)    |
+=============================+=========+=========+=========+
| ``func``, workload          | typical | 29.16   | 31.70   |
+-----------------------------+---------+---------+---------+
| ``func``, workload          | slow    | 24.24   | 26.35   |
+-----------------------------+---------+---------+---------+
| ``func``, workload          | fast    | 36.08   | 39.21   |
+-----------------------------+---------+---------+---------+
| ``bist``, march             | typical | 23.09   | 25.10   |
+-----------------------------+---------+---------+---------+
| ``shift``, bench            | typical | 18.75   | 18.75   |
| ``test_mode`` run           |         |         |         |
+-----------------------------+---------+---------+---------+
| ``shift``, own chain        | typical | 30.88   | 30.88   |
| simulation                  |         |         |         |
+-----------------------------+---------+---------+---------+

15 Four-Thread Derivative
=========================

The four-thread derivative, ``wombat_ppe_t4``, is the same RTL built with
``THREADS`` at 4 and laid out on an outline of its own. It gives the firmware
more headroom, since the trial of 13.6 measured 26.5 cycles per minimum-size
frame at four threads against 30.7 at three, both inside the 38 cycles of 13.2.
It keeps the seven macros, the interface, the ports, the pin edges and their
order, the modes, the clocks and the port budgets of the tile. It is a separate
cell with its own netlist, database, GDS and views, and it is signed off at 115
MHz only (``clk`` 8.695 ns, ``axi_clk`` 17.39 ns, scan shift at 40 ns, memory
BIST at the core clock). The three-thread tile stays as release 1.4 built it.

Each figure below names its run. Run 23 is the derivative's first flow, at
commit ``ee9f53e``, with the tile's 0.22 ns setup margin and the tile's clock
tree stage. Run 24 is its closure flow at commit ``ea8f827``, with the flow
stages of ``52f4c76``, and the sign-off of that layout.

15.1 Configuration
------------------

The thread count reaches every build through the design file. The derivative's
design file defines ``WOMBAT_THREADS`` as 4 for the RTL and for the bench, so
the sign-off's synthesis, bench, mutants and coverage all elaborate four
threads without a parameter override. In run 24 the trace comparison (``make
check-trace``) reported four threads at set-up on the RTL and on the routed
netlist. The top level takes ``THREADS`` from ``WOMBAT_THREADS``, which is 3
when no define is given.

The make variable ``LAYOUT`` picks the layout (``wombat_ppe`` or
``wombat_ppe_t4``), and the thread count follows from the layout's design file.
A thread count given by hand that differs from it stops the build, so that one
layout's netlist is never written into the other's folders. Each layout has its
own folders from synthesis on. The flow's database and the sign-off keep the
RTL's design name, ``wombat_ppe``, and the hand-off views carry the cell name
``wombat_ppe_t4`` (Wombat-PPE integration notes, section 9). The two layouts
differ in the items below.

+--------------------------+--------------------------------+--------------------------------+
| Item                     | Tile                           | Derivative                     |
+==========================+================================+================================+
| cell name                | ``wombat_ppe``                 | ``wombat_ppe_t4``              |
+--------------------------+--------------------------------+--------------------------------+
| ``THREADS``              | 3 (the RTL's default)          | 4 (``WOMBAT_THREADS`` in the   |
|                          |                                | design file)                   |
+--------------------------+--------------------------------+--------------------------------+
| design files             | ``wombat_ppe.json``,           | ``wombat_ppe_t4.json``         |
|                          | ``wombat_ppe_125.json``        |                                |
+--------------------------+--------------------------------+--------------------------------+
| sign-off configurations  | ``wombat_ppe.toml``,           | ``wombat_ppe_t4.toml``         |
|                          | ``wombat_ppe_125.toml``        |                                |
+--------------------------+--------------------------------+--------------------------------+
| speed grades             | 115 MHz and 125 MHz            | 115 MHz                        |
+--------------------------+--------------------------------+--------------------------------+
| SDC of each mode         | ``wombat_ppe_<mode>.sdc``,     | ``wombat_ppe_<mode>.sdc``      |
|                          | ``wombat_ppe_125_<mode>.sdc``  |                                |
+--------------------------+--------------------------------+--------------------------------+
| SDC read by the flow     | 125 MHz ``func``               | 115 MHz ``func``               |
+--------------------------+--------------------------------+--------------------------------+
| flow setup margin        | 0.22 ns (13.7)                 | 0.53 ns (15.6)                 |
+--------------------------+--------------------------------+--------------------------------+
| build folder             | ``build``                      | ``build/wombat_ppe_t4``        |
+--------------------------+--------------------------------+--------------------------------+

The derivative reads the tile's 115 MHz SDCs unchanged, so its clocks, modes,
exceptions and port budgets are those of section 11 and 13.5 at 115 MHz.

15.2 Cells by Unit
------------------

The flat synthesis of each layout with the release 1.4 flow is compared below
with the four-thread trial of 13.6, which ran on release 1.2's RTL, before the
clock gates of release 1.3.

+------------------------------------+--------------+--------------+--------------+
| Figure                             | Trial of     | Tile         | Derivative   |
|                                    | 13.6, four   |              |              |
|                                    | threads      |              |              |
+====================================+==============+==============+==============+
| cells                              | not recorded | 24,563       | 26,744       |
+------------------------------------+--------------+--------------+--------------+
| buffers                            | not recorded | 1,944        | 2,230        |
+------------------------------------+--------------+--------------+--------------+
| cells without buffers and ties     | 27,956       | 22,617       | 24,512       |
+------------------------------------+--------------+--------------+--------------+
| registers                          | 6,386        | 5,501        | 6,393        |
+------------------------------------+--------------+--------------+--------------+
| clock gates                        | not recorded | 144          | 172          |
+------------------------------------+--------------+--------------+--------------+
| standard-cell area (um2)           | not recorded | 463,413      | 532,683      |
+------------------------------------+--------------+--------------+--------------+

The fourth thread adds 1,895 cells without buffers and ties (8.4%), of them 892
registers (16.2%) and 28 clock gates, and 15.0% of standard-cell area, since
registers are the largest cells that it adds. Against the trial the derivative
has seven more registers, the access flops of the read capture (14.6), as the
tile has against the three-thread trial (5,501 against 5,494), and 3,444 fewer
cells without buffers and ties (12.3%), because release 1.3's clock gates took
out most hold multiplexers. Run 24's sign-off counted 24,505 logic cells,
against the 69,000 of the derivative's limits, and 35,270 placed cells without
fill, against 34,510 in the trial.

``make unit-count`` maps each layout's RTL by unit without flattening, so logic
that crosses a unit boundary is not merged and the totals run a little above
the flat netlist's (6,405 registers against 6,393). Logic excludes registers,
clock gates, buffers and ties. Each count is given below as tile / derivative.

+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| Unit                     | Registers       | Clock gates     | Logic           | Where the fourth thread      |
|                          |                 |                 |                 | lands                        |
+==========================+=================+=================+=================+==============================+
| ``u_core.u_regfile``     | 1,440 / 1,920   | 45 / 60         | 4,592 / 5,722   | registers x1 to x15 of the   |
|                          |                 |                 |                 | new thread, wider read-port  |
|                          |                 |                 |                 | multiplexers                 |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| ``u_core.u_walker``      | 1,178 / 1,529   | 33 / 43         | 832 / 1,019     | the thread's result words,   |
|                          |                 |                 |                 | leaf, info and request       |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| ``u_core.u_sched``       | 144 / 169       | 3 / 4           | 649 / 764       | the thread's PC, pick among  |
|                          |                 |                 |                 | four                         |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| ``u_core.u_hdr_writer``  | 1,057 / 1,074   | 39 / 40         | 1,553 / 1,626   | the thread's record          |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| ``u_core.u_control``     | 312 / 328       | 10 / 11         | 961 / 1,013     | the thread's start PC and    |
|                          |                 |                 |                 | state bits                   |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| ``u_core.u_execute``     | 84 / 85         | 0 / 0           | 4,041 / 4,159   | selects of each thread's     |
|                          |                 |                 |                 | walk results                 |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| ``u_core.u_decode``,     | 353 / 355       | 0 / 0           | 755 / 750       | one bit of thread state each |
| ``u_core.u_writeback``   |                 |                 |                 |                              |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| other core units         | 341 / 341       | 4 / 4           | 353 / 356       | none                         |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| ``u_axi``, ``u_bist``,   | 309 / 309       | 3 / 3           | 741 / 737       | none                         |
| reset synchronizers      |                 |                 |                 |                              |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| memory wrappers (7)      | 295 / 295       | 7 / 7           | 317 / 317       | none                         |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+
| total                    | 5,513 / 6,405   | 144 / 172       | 14,794 / 16,463 | +892 registers, +28 gates,   |
|                          |                 |                 |                 | +1,669 logic                 |
+--------------------------+-----------------+-----------------+-----------------+------------------------------+

The register file and the walker take 831 of the 892 new registers and 1,317 of
the 1,669 new logic cells. In the register file each read port now chooses
among 60 registers instead of 45, and each write port drives 15 more registers,
so the two path classes that the requirements name as risks, the read ports
into the bypass multiplexers and the write-back into the write ports, both
widen (15.6). The scheduler's pick among four threads adds 115 logic cells, and
the execute unit's selects of each thread's walk results add 118.

15.3 Outline
------------

The derivative's die follows the rule of 13.1 from its own first synthesis. The
synthesized standard-cell area and the seven macros fill 52% of the core less
the keep-out, at 1.25 to 1, with the tile's core margin. The derivation is
listed below beside the plan's estimate and the tile's outline.

+--------------------------------------+--------------------+--------------------+--------------------+
| Item                                 | Plan's estimate,   | Derivative, first  | Tile, releases 1.3 |
|                                      | four threads       | synthesis          | and 1.4            |
+======================================+====================+====================+====================+
| standard cells                       | 0.57 mm2           | 0.533 mm2          | 0.463 mm2          |
+--------------------------------------+--------------------+--------------------+--------------------+
| seven macros                         | 0.84 mm2           | 0.841 mm2          | 0.841 mm2          |
+--------------------------------------+--------------------+--------------------+--------------------+
| cells and macros at 52%              | 2.71 mm2           | 2.641 mm2          | 2.508 mm2          |
+--------------------------------------+--------------------+--------------------+--------------------+
| keep-out, 200 x 200 um               | 0.04 mm2           | 0.04 mm2           | 0.04 mm2           |
+--------------------------------------+--------------------+--------------------+--------------------+
| core area                            | 2.75 mm2           | 2.681 mm2          | 2.550 mm2          |
+--------------------------------------+--------------------+--------------------+--------------------+
| core, width x height                 | 1.859 x 1.480 mm   | 1.835 x 1.461 mm   | 1.789 x 1.425 mm   |
+--------------------------------------+--------------------+--------------------+--------------------+
| die at 1.25 to 1, core margin 10.08  | 1.879 x 1.503 mm   | 1.8550 x 1.4840 mm | 1.8100 x 1.4480 mm |
| um across and 11.34 um up            |                    |                    |                    |
+--------------------------------------+--------------------+--------------------+--------------------+
| die area                             | 2.824 mm2          | 2.7528 mm2         | 2.6209 mm2         |
+--------------------------------------+--------------------+--------------------+--------------------+

The floorplan script sums the cell outlines of the first database, 532,751 um2,
and the macros' 840,665 um2. It solves for the die height at 1.25 to 1 with
margins of whole sites across and whole rows up (10.08 um and 11.34 um), and
rounds the height up to a whole micron. That gives 1855.00 x 1484.00 um, or
2,752,820 um2, 5.0% above the tile's 2,620,880 um2 and 2.6% under the 2,825,000
um2 ceiling of the derivative's limits. ``make check-floorplan`` derives the
rule again from the synthesis summary's 532,683.3 um2 and reads the die +0.01%
from its 2,752,583 um2 (1854.92 x 1483.94 um), within the 0.5% allowed. The
rows fill a core of 1834.56 x 1459.08 um, which the synthesized cells and the
macros fill to 52.09% less the keep-out (57.03% after detail placement and
61.41% in the final database, run 24). The keep-out is the 200 x 200 um square
at the north-east corner of the core, extended to the die edges, from x =
1644.64 um and y = 1270.42 um. Runs 23 and 24 have the same outline, since both
start from the same synthesis.

15.4 Floorplan and Pins
-----------------------

The floorplan, grid, spare, tie and scan scripts are those of the tile, and
every coordinate that they use is derived from the die and the macros by query.
The macros keep the edges, orientations and data-flow placement of 12.1. Those
on the west and south edges keep their places, and those on the north and east
edges move with the larger outline, as listed below (runs 23 and 24).

+----------------+----------+----------------------+----------------------+----------------------------+
| Macro          | Orient   | Tile, x y (um)       | Derivative, x y (um) | Moves with                 |
+================+==========+======================+======================+============================+
| ``u_tbl0``     | FS       | 10.08, 11.34         | 10.08, 11.34         | south-west corner          |
+----------------+----------+----------------------+----------------------+----------------------------+
| ``u_tbl1``     | FS       | 1014.72, 11.34       | 1059.84, 11.34       | east edge, +45.12 um       |
+----------------+----------+----------------------+----------------------+----------------------------+
| ``u_prog0``    | FS       | 10.08, 249.48        | 10.08, 249.48        | west edge                  |
+----------------+----------+----------------------+----------------------+----------------------------+
| ``u_prog1``    | N        | 10.08, 502.74        | 10.08, 502.74        | west edge                  |
+----------------+----------+----------------------+----------------------+----------------------------+
| ``u_hdr0``     | N        | 10.08, 1216.63       | 10.08, 1250.65       | north edge, +34.02 um      |
+----------------+----------+----------------------+----------------------+----------------------------+
| ``u_hdr1``     | N        | 725.76, 1216.63      | 725.76, 1250.65      | north edge, +34.02 um      |
+----------------+----------+----------------------+----------------------+----------------------------+
| ``u_scr``      | N        | 1382.88, 279.72      | 1428.00, 279.72      | east edge, +45.12 um       |
+----------------+----------+----------------------+----------------------+----------------------------+

The three channels along the west and south edges are sized from the nets that
leave them, which are the same on both layouts, so they keep the tile's heights
of 46.80, 61.92 and 77.04 um. Each pin window lies between the macros or the
keep-out that bound it and ends 20 um short of them (12.2). The windows start
where the tile's do. The west and east windows are 34.02 um longer and the
south window 45.12 um longer. Their coordinates are given in the Wombat-PPE
interface, section 2.1, whose table of the derivative ``make check-abstract``
reads.

The pin placer keeps each pin's centre inside its window, so a pin's shape can
pass the window's end by up to half its width. In run 23 ``hdr_data[6]`` passed
the west window by 0.05 um. The flow now narrows a window that a pin passes by
half the widest pin at both ends and places the pins again, and it stops if a
pin still passes. In run 24 the west window was narrowed by 0.10 um, and ``make
check-abstract`` found all 260 signal pins of the LEF inside their windows.
Where no pin passes, as on the tile, the rule changes nothing.

Global routing of run 24 uses 48.6% of Metal2, 47.9% of Metal3, 17.3% of Metal4
and 17.0% of Metal5, with no overflow. The spare rule of 13.8 gives 18 groups,
three of them for control, as on the tile. Their 252 gates and flops are 1.03%
of the 24,505 logic cells. The 5,828 flop pins tied high share 949 tie cells
(5,821 and 947 in the trial), with the farthest pin 46.3 um from its tie. The
eight scan chains hold 799 or 800 of the 6,393 scan flops, with two lockup
latches (``make check-scan``, run 24).

15.5 Clock Tree
---------------

The derivative's tree is built by the tile's clock tree stage (13.3, 13.4 and
12.4.2), with the two settings below, which both layouts now use. In run 23, with the
tile's stage, the step for the clock current took 183 tree nets, 11 of them
down to ``sg13g2_buf_4``, and it stepped each memory's tap again once the
memory's buffer hung on it. A ``sg13g2_buf_4`` on an upper tree net slowed
every register below it by about 0.2 ns, and the latest arrival at the slow
corner read 2.840 ns at the tree stage and 2.802 ns routed, over the 2.7 ns
limit.

The stage therefore makes the two changes below. The tile took them from the
RTL of ``9dd9da6`` on, whose tree without them reached 2.887 ns routed (run
28) and with them 2.441 ns (run 29).

1. Each memory's clock buffer is fed through a repeater placed at its tap's
   driver, so the tap net carries one more input pin and no memory wire,
   and it is not stepped. The repeater takes the largest size whose output net
   stays under the current share.
2. A tree net that the step would take down to ``sg13g2_buf_4``, or that
   stays over the share at the last step that its registers allow, keeps a
   driver one size up, and a copy of that driver takes the farther half of
   its sinks. A tap that a spare clock gate takes over the share is split in
   the same way.

The two runs compare as follows.

+----------------------------------------------+------------------+------------------+
| Figure                                       | Run 23           | Run 24           |
+==============================================+==================+==================+
| tree nets stepped to ``sg13g2_buf_8``        | 172              | 161              |
+----------------------------------------------+------------------+------------------+
| tree nets stepped to ``sg13g2_buf_4``        | 11               | none             |
+----------------------------------------------+------------------+------------------+
| tree nets split                              | none             | 16               |
+----------------------------------------------+------------------+------------------+
| memory taps stepped once tapped              | 7, two of them   | none             |
|                                              | to               |                  |
|                                              | ``sg13g2_buf_4`` |                  |
+----------------------------------------------+------------------+------------------+
| tree nets over the share at the end of the   | 3                | none             |
| stage                                        |                  |                  |
+----------------------------------------------+------------------+------------------+
| latest arrival at the tree stage (ns)        | 2.840            | 2.350            |
+----------------------------------------------+------------------+------------------+
| latest arrival, routed (ns)                  | 2.802            | 2.379            |
+----------------------------------------------+------------------+------------------+

The latest arrivals at the tree stage come from the placement estimate, and the
routed ones from ``make check-clocks`` on the final database with extracted
parasitics. In run 24 the mean arrival at the registers of ``clk`` is 2.205 ns
routed and that of ``axi_clk`` 2.160 ns, 0.045 ns apart (limit 0.150 ns).

Each memory's advance is fitted against its own flops, as in 13.4. The tree
stage's figures of run 24 are listed below at the slow corner, with the advance
of run 23 for comparison.

+---------------+-------------+--------------------+--------------------+-------------+--------------------+
| Memory        | Own flops   | Their mean         | Memory clock pin,  | Advance     | Run 23 advance     |
|               |             | arrival, slow (ns) | slow (ns)          | (ns)        | (ns)               |
+===============+=============+====================+====================+=============+====================+
| ``u_prog0``   | 304         | 2.199              | 1.601              | 0.599       | 0.509              |
+---------------+-------------+--------------------+--------------------+-------------+--------------------+
| ``u_prog1``   | 304         | 2.199              | 1.577              | 0.622       | 0.452              |
+---------------+-------------+--------------------+--------------------+-------------+--------------------+
| ``u_tbl0``    | 193         | 2.183              | 1.519              | 0.663       | 0.684              |
+---------------+-------------+--------------------+--------------------+-------------+--------------------+
| ``u_tbl1``    | 193         | 2.166              | 1.562              | 0.604       | 0.620              |
+---------------+-------------+--------------------+--------------------+-------------+--------------------+
| ``u_hdr0``    | 118         | 2.230              | 1.581              | 0.650       | 0.607              |
+---------------+-------------+--------------------+--------------------+-------------+--------------------+
| ``u_hdr1``    | 118         | 2.238              | 1.707              | 0.531       | 0.611              |
+---------------+-------------+--------------------+--------------------+-------------+--------------------+
| ``u_scr``     | 170         | 2.195              | 1.593              | 0.602       | 0.558              |
+---------------+-------------+--------------------+--------------------+-------------+--------------------+

Every memory ends within 0.07 ns of the 0.6 ns aim (0.531 to 0.663 ns), against
0.452 to 0.684 ns in run 23, where the taps stepped for later memories moved
the flops of those fitted before them. Measured from the mean of all registers
after routing, the advances are 0.557 to 0.712 ns. The worst hold at each
memory's inputs at the fast corner in ``func``, timed on the sign-off's
parasitics of run 24, is +0.208 ns (``u_prog0``), +0.240 ns (``u_prog1``),
+0.119 ns (``u_tbl0``), +0.021 ns (``u_tbl1``), +0.050 ns (``u_hdr0``),
+0.028 ns (``u_hdr1``) and +0.224 ns (``u_scr``), the lowest on write data
(15.6).

15.6 Timing Closure
-------------------

The derivative's flow reads the 115 MHz ``func`` SDC. Its setup margin after
the clock tree and at global route is 0.53 ns, the 0.35 ns target of the 115
MHz grade plus the 0.18 ns by which run 23's global route read above the ECO
stage's extraction (+0.32 ns against +0.141 ns). Run 23, at the tile's 0.22 ns,
ended at +0.326 ns after the ECO stage's sizing, under the target. The other
margins are those of 13.7. The worst slow-corner setup slack of each stage is
listed below.

+------------------------------------------------+--------------+--------------+
| Worst slow-corner setup slack, ``func``        | Run 23 (ns)  | Run 24 (ns)  |
+================================================+==============+==============+
| flow setup margin                              | 0.22         | 0.53         |
+------------------------------------------------+--------------+--------------+
| after the clock tree, placement estimate       | +0.32        | +0.59        |
+------------------------------------------------+--------------+--------------+
| at global route, after repair                  | +0.32        | +0.59        |
+------------------------------------------------+--------------+--------------+
| ECO stage, extracted, before repair            | +0.141       | +0.460       |
+------------------------------------------------+--------------+--------------+
| ECO stage, after repair                        | +0.326       | +0.460       |
+------------------------------------------------+--------------+--------------+
| global route less extracted                    | 0.18         | 0.13         |
+------------------------------------------------+--------------+--------------+

In run 24 the flow read 0.13 ns above the extraction, within the 0.18 ns that
the margin allows for, and the ECO stage found no endpoint under the setup
target. It changed 39 cells and rerouted 65 nets for slew at the stage's
margins of 13.7, 12 pins over the 5% margin and 58 of the 61 memory inputs over
the 33% margin, and left hold at +0.016 ns at the slow corner and +0.021 ns at
the fast corner. Three memory inputs kept less than that margin (the worst,
``A_DIN[48]`` of ``u_tbl0``, at 0.484 ns against its 0.595 ns limit), and with
the chip's fill no pin passes a slew or load limit (15.8).

The sign-off of run 24 is compared below with the sign-off of run 23's layout,
both at 115 MHz without fill.

+--------------+----------+--------------+--------------+--------------+--------------+
| Mode         | Corner   | Setup, run   | Setup, run   | Hold, run 23 | Hold, run 24 |
|              |          | 23 (ns)      | 24 (ns)      | (ns)         | (ns)         |
+==============+==========+==============+==============+==============+==============+
| func, bist   | slow     | +0.326       | +0.460       | +0.061       | +0.016       |
+--------------+----------+--------------+--------------+--------------+--------------+
| func, bist   | typical  | +1.986       | +2.218       | +0.038       | +0.027       |
+--------------+----------+--------------+--------------+--------------+--------------+
| func, bist   | fast     | +2.726       | +2.888       | +0.011       | +0.021       |
+--------------+----------+--------------+--------------+--------------+--------------+
| shift        | slow     | +1.727       | +2.141       | +0.061       | +0.016       |
+--------------+----------+--------------+--------------+--------------+--------------+
| shift        | typical  | +4.552       | +4.796       | +0.038       | +0.027       |
+--------------+----------+--------------+--------------+--------------+--------------+
| shift        | fast     | +6.090       | +6.245       | +0.011       | +0.021       |
+--------------+----------+--------------+--------------+--------------+--------------+


Setup in ``func`` and ``bist`` at the slow corner is +0.460 ns, 0.11 ns over
the 0.35 ns target. ``make path-classes`` on run 24's sign-off finds two
classes of path under 0.65 ns there, the same in both modes. The write-back
into the register file's write ports (``u_core.u_writeback.wb_source`` to the
registers of ``u_core.u_regfile``) holds 25 of the 26 endpoints and the worst
slack, through 9 levels, with its capture clock 0.275 ns before its launch
clock (1.955 against 2.230 ns). One endpoint leads from ``u_core.id_second``
through the operand multiplexers into the execute stage's second operand
(``u_core.ex_op2``), at +0.590 ns. Both classes widen with the fourth thread,
and both are closed by the flow's sizing and placement at the larger margin,
with no change to the RTL.

Hold is least on memory write data, +0.021 ns at the fast corner
(``tbl0_wdata[28]`` into ``u_tbl1``) and +0.016 ns at the slow corner
(``hdr0_wdata[18]`` into ``u_hdr1``). No port register of ``clk`` is more than
0.180 ns from the mean arrival at the slow corner (limit 0.5 ns), and the clock
slew is at most 79.9 ps at the typical corner (limit 150 ps).

Run 24's sign-off of ``wombat_ppe_t4`` passed every check in ``func``,
``shift`` and ``bist``, mutants included (29 checks). DRC, LVS and the
sign-off's antenna check are clean, the static IR drop is 0.094% (1.12 mV on
``VSS``) and the bench gives 26.48 cycles per minimum-size frame. The kit's
stricter antenna deck (``make antenna-strict``) finds two gate inputs of one
net at a cumulative ratio of 200.7 on Ant.b, over the deck's 200 and within the
project's allowed 220, and none above.

15.7 Power
----------

The derivative's power is judged as the tile's (14), on the sustained workload
in ``func`` at the typical corner, here at 115 MHz. Run 24's sign-off gives
33.44 mW, under the derivative's bar of 42.0 mW and 4.28 mW (14.7%) above the
tile's 29.16 mW of release 1.4 at 115 MHz (14.9). The groups are listed below.

+------------------------+----------------------+----------------------+--------------+
| Group                  | Tile, run 22 (mW)    | Derivative, run 24   | Rise (mW)    |
|                        |                      | (mW)                 |              |
+========================+======================+======================+==============+
| clock network          | 9.53                 | 10.28                | +0.75        |
+------------------------+----------------------+----------------------+--------------+
| sequential             | 8.85                 | 9.87                 | +1.02        |
+------------------------+----------------------+----------------------+--------------+
| combinational          | 6.07                 | 7.62                 | +1.55        |
+------------------------+----------------------+----------------------+--------------+
| memories               | 4.71                 | 5.67                 | +0.96        |
+------------------------+----------------------+----------------------+--------------+
| total                  | 29.16                | 33.44                | +4.28        |
+------------------------+----------------------+----------------------+--------------+

The workload offers minimum-size frames back to back, and four threads take
26.48 cycles per frame against 30.73, so the derivative handles 16% more frames
in the same time. Its memories, whose power follows their accesses, draw 20%
more, its logic 26% more, its flops 12% more and its clock network 8% more.

By unit (``make power-groups``, which reconciles with the sign-off's total and
groups to 0.001 mW), the largest units compare as follows, the tile's figures
being those of run 22 at 115 MHz.

+------------------------------------------------+--------------+--------------+----------------+
| Unit                                           | Tile, run 22 | Derivative,  | Rise (mW)      |
|                                                | (mW)         | run 24 (mW)  |                |
+================================================+==============+==============+================+
| ``u_core`` (pipeline)                          | 9.60         | 10.85        | +1.25          |
+------------------------------------------------+--------------+--------------+----------------+
| ``u_core.u_regfile``                           | 3.42         | 4.76         | +1.34          |
+------------------------------------------------+--------------+--------------+----------------+
| top level (memory ports, host request,         | 2.84         | 2.94         | +0.10          |
| capture)                                       |              |              |                |
+------------------------------------------------+--------------+--------------+----------------+
| ``u_core.u_hdr_writer``                        | 2.31         | 2.22         | -0.09          |
+------------------------------------------------+--------------+--------------+----------------+
| ``u_prog0``, ``u_prog1`` with their wrappers   | 1.37, 1.37   | 1.68, 1.65   | +0.31, +0.28   |
+------------------------------------------------+--------------+--------------+----------------+
| ``u_hdr0``, ``u_hdr1`` with their wrappers     | 0.98, 0.98   | 1.18, 1.22   | +0.20, +0.24   |
+------------------------------------------------+--------------+--------------+----------------+
| other units                                    | 6.29         | 6.94         | +0.65          |
+------------------------------------------------+--------------+--------------+----------------+
| total                                          | 29.16        | 33.44        | +4.28          |
+------------------------------------------------+--------------+--------------+----------------+


The register file takes the largest part of the rise, 1.34 mW, with its 480
new flops and their gates and read multiplexers, and the pipeline 1.25 mW.
The program and header banks draw 0.20 to 0.31 mW more each, as more frames
pass in the same time, and the header writer draws about the same.

The power at the other corners and in the other modes (``make power-modes``) is
listed below against the tile's at 115 MHz. The ``shift`` figure marked own
comes from the project's simulation of all eight chains shifting random data at
40 ns, in which all 6,393 scan flops toggle (0.501 toggles per cycle on
average), as in 14.9.

+-----------------------------+-----------+----------------+----------------+--------------+
| Mode and run                | Corner    | Tile, 115 MHz, | Derivative,    | Rise (mW)    |
|                             |           | run 22 (mW)    | run 24 (mW)    |              |
+=============================+===========+================+================+==============+
| ``func``, workload          | typical   | 29.16          | 33.44          | +4.28        |
+-----------------------------+-----------+----------------+----------------+--------------+
| ``func``, workload          | slow      | 24.24          | 27.82          | +3.58        |
+-----------------------------+-----------+----------------+----------------+--------------+
| ``func``, workload          | fast      | 36.08          | 41.12          | +5.04        |
+-----------------------------+-----------+----------------+----------------+--------------+
| ``bist``, march             | typical   | 23.09          | 24.34          | +1.25        |
+-----------------------------+-----------+----------------+----------------+--------------+
| ``shift``, bench            | typical   | 18.75          | 21.16          | +2.41        |
| ``test_mode`` run           |           |                |                |              |
+-----------------------------+-----------+----------------+----------------+--------------+
| ``shift``, own chain        | typical   | 30.88          | 34.79          | +3.91        |
| simulation                  |           |                |                |              |
+-----------------------------+-----------+----------------+----------------+--------------+


15.8 Fill and Current
---------------------

The derivative's fill guard is built by the rule of 13.10 on its own 115 MHz
SDCs. Its bound is 1.01 ns, the 0.35 ns bar plus the largest loss of one
endpoint under fill without a guard on run 23's database (0.654 ns in ``func``
and ``bist``), and in run 24 it covers 810 nets. On run 24's database the
largest loss without a guard is 0.601 ns (the enable of a detail gate of the
header writer), which ``make fill-loss`` finds within the bound. ``make
fill-timing`` judges the derivative at 115 MHz only, in a separate folder.
With the chip's fill, setup in ``func`` and ``bist`` at the slow corner falls
from +0.460 to +0.394 ns, above the 0.35 ns bar, and hold stays positive at
both corners in every mode. The same fill without the guard leaves +0.135 ns.
The slacks and densities are listed in the Wombat-PPE integration notes,
section 5.1.

The density check of ``make fill-timing`` fails on run 24. Metal2 reaches 22.4%
in the 800 um window from (800, 400) to (1600, 1200) um, under the kit's 25%
minimum. The drawn metal covers 12.0% of that window and the guard 14.3%, and
without the guard the fill reaches about 24.5% there, so narrowing the guard alone
would not meet the minimum. Metal3 reads 24.4% in the same window. The window
lies inside the derivative, so the chip's fill cannot make it up, and the
derivative's density target is open. The timing with fill above is read from
the sessions of the same run, whose summary was not written.

The derivative's current is judged at 115 MHz, its only grade, by the methods
of 12.4 on run 24's sign-off. ``make em-signal`` judged its 2,448 clock nets
and the 100 signal nets with the highest toggle rate, with the results below as
fractions of the 0.4 mA bound.

+------------------------+---------+-----------------+-----------------+--------------------------+
| Nets                   | Count   | Worst average   | Worst RMS       | Worst net                |
+========================+=========+=================+=================+==========================+
| clock, fast corner     | 2,448   | 0.061           | 0.860           | ``delaynet_41_clk``      |
+------------------------+---------+-----------------+-----------------+--------------------------+
| signal, fast corner    | 100     | 0.011           | 0.202           | ``net17347``             |
+------------------------+---------+-----------------+-----------------+--------------------------+

The worst clock net, ``delaynet_41_clk``, is an ``sg13g2_buf_16`` into 143.0 fF
with a 28 ps edge, at 0.860 of the bound, so no clock net is above 0.9 of it
after routing.

``make em-grid`` judged the supply grid on the workload's busiest eighth,
which draws 45.38 mW at the typical corner, 1.357 times the workload's mean.
The worst element is a Metal1 rail of ``VSS`` at 0.270 of its limit, each
via stack stays at 0.038 or less, and each TopMetal1 strap carries at most
2.73 mA from one end, 0.083 of its limit. The fast corner during the same
eighth would draw 1.669 times the typical current, for a worst ratio of 0.332,
so the grid needs no change for the derivative.
