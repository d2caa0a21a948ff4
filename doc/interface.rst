.. ======================================================================
.. interface.rst
.. Wombat-PPE ports, registers and ordering rules
.. ======================================================================

====================
Wombat-PPE Interface
====================

1 Design
========

The tile has a header stream in on the west edge, a descriptor stream out on the
east edge, and on the south edge an AXI4-Lite slave, the BIST controls, an
interrupt, the clocks, the resets and the test ports. Every port is registered at
the boundary. Outputs are driven from a flop next to the pin. Inputs are captured
by a flop next to the pin, except the ready inputs of the channels on which the
tile sends (``desc_ready``, ``s_axi_bready``, ``s_axi_rready``), which act
directly on the load enable of their output registers, because a registered ready
would repeat or drop a beat. Where the tile receives, its ready output is
registered and a two-entry skid buffer holds the beats in flight.

On each valid and ready pair a beat is transferred at a rising clock edge where
both are high. A source must hold its valid high and its data stable until the
beat is transferred. The tile follows the same rule on its outputs, except when a
reset takes a beat back (section 8).

2 Ports
=======

The ports are listed below. The external delay is the budget that the constraints
give the outside, counted from the mean clock arrival at the tile's registers,
with 0 ns as the minimum. Inputs are driven by an ``sg13g2_buf_4``, and each port
carries 10 fF (20 fF on the descriptor ports). In ``shift`` mode the same budgets
apply against ``scan_clk``.

+-------------------+-----+-------+--------------+---------------------+--------------------------+
| Port              | Dir | Width | Clock        | External delay (ns) | Function                 |
+===================+=====+=======+==============+=====================+==========================+
| ``clk``           | in  | 1     |              |                     | core clock               |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``axi_clk``       | in  | 1     |              |                     | AXI clock, ``clk``       |
|                   |     |       |              |                     | divided by 2             |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``rst_n``         | in  | 1     | async        |                     | core domain reset,       |
|                   |     |       |              |                     | active low               |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``axi_rst_n``     | in  | 1     | async        |                     | AXI domain reset, active |
|                   |     |       |              |                     | low                      |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``hdr_valid``     | in  | 1     | ``clk``      | 3.5                 | header beat valid        |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``hdr_ready``     | out | 1     | ``clk``      | 3.5                 | header beat ready        |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``hdr_data``      | in  | 32    | ``clk``      | 3.5                 | header beat, first byte  |
|                   |     |       |              |                     | in bits 7:0              |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``hdr_last``      | in  | 1     | ``clk``      | 3.5                 | last beat of the header  |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``hdr_port``      | in  | 1     | ``clk``      | 3.5                 | ingress port, held for   |
|                   |     |       |              |                     | the whole header         |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``hdr_len``       | in  | 11    | ``clk``      | 3.5                 | frame length in bytes,   |
|                   |     |       |              |                     | held for the whole       |
|                   |     |       |              |                     | header                   |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``desc_valid``    | out | 1     | ``clk``      | 4.35                | descriptor valid         |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``desc_ready``    | in  | 1     | ``clk``      | 4.35                | descriptor ready         |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``desc_data``     | out | 64    | ``clk``      | 4.35                | descriptor (section 4)   |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_awaddr``  | in  | 16    | ``axi_clk``  | 7.8                 | write address, bytes     |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_awvalid`` | in  | 1     | ``axi_clk``  | 7.8                 | write address valid      |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_awready`` | out | 1     | ``axi_clk``  | 7.8                 | write address ready      |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_wdata``   | in  | 32    | ``axi_clk``  | 7.8                 | write data               |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_wstrb``   | in  | 4     | ``axi_clk``  | 7.8                 | write byte strobes       |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_wvalid``  | in  | 1     | ``axi_clk``  | 7.8                 | write data valid         |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_wready``  | out | 1     | ``axi_clk``  | 7.8                 | write data ready         |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_bresp``   | out | 2     | ``axi_clk``  | 7.8                 | write response           |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_bvalid``  | out | 1     | ``axi_clk``  | 7.8                 | write response valid     |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_bready``  | in  | 1     | ``axi_clk``  | 7.8                 | write response ready     |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_araddr``  | in  | 16    | ``axi_clk``  | 7.8                 | read address, bytes      |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_arvalid`` | in  | 1     | ``axi_clk``  | 7.8                 | read address valid       |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_arready`` | out | 1     | ``axi_clk``  | 7.8                 | read address ready       |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_rdata``   | out | 32    | ``axi_clk``  | 7.8                 | read data                |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_rresp``   | out | 2     | ``axi_clk``  | 7.8                 | read response            |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_rvalid``  | out | 1     | ``axi_clk``  | 7.8                 | read data valid          |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``s_axi_rready``  | in  | 1     | ``axi_clk``  | 7.8                 | read data ready          |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``bist_en``       | in  | 1     | ``clk``      | 4.0                 | requests BIST while high |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``bist_start``    | in  | 1     | ``clk``      | 4.0                 | starts a march on its    |
|                   |     |       |              |                     | rising edge              |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``bist_done``     | out | 1     | ``clk``      | 4.0                 | march finished           |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``bist_fail``     | out | 7     | ``clk``      | 4.0                 | one fail bit per macro   |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``irq``           | out | 1     | ``clk``      | 4.0                 | interrupt, active high   |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``test_mode``     | in  | 1     | static       | 4.0                 | reset bypass and         |
|                   |     |       |              |                     | clock-gate test enable   |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``scan_en``       | in  | 1     | static       | 4.0                 | scan shift enable        |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``scan_in``       | in  | 8     | ``scan_clk`` | 4.0                 | scan chain inputs        |
+-------------------+-----+-------+--------------+---------------------+--------------------------+
| ``scan_out``      | out | 8     | ``scan_clk`` | 4.0                 | scan chain outputs       |
+-------------------+-----+-------+--------------+---------------------+--------------------------+

The ``bist_fail`` bits are ordered prog0, prog1, tbl0, tbl1, hdr0, hdr1, scratch,
with bit 0 for program bank 0. In the RTL ``scan_in`` is unread and ``scan_out``
is tied to 0, and both are connected when scan is inserted after synthesis.

2.1 Pin Windows
---------------

Every signal pin touches the die edge inside the window of its group, as placed
by the floorplan. Each window lies between the macros or the keep-out that bound
it (Wombat-PPE specification, section 12.2) and ends 20 um short of them.
Coordinates are in um from the die's south-west corner. The supply pins ``VDD`` and ``VSS`` are the TopMetal1
straps, and the abstract obstructs Metal1 to TopMetal1 over the rest of the tile.
The keep-out is the 200 x 200 um square at the north-east corner of the core,
extended to the die edges, and holds no pin, wire or obstruction of the tile.
Nothing of the tile is on TopMetal2. The regions of the three-thread tile
(``wombat_ppe``, 1810.0 x 1448.0 um die) are listed below.

.. table:: Pin windows of ``wombat_ppe``

   +----------+--------+----------------------+----------------------+----------------------------+
   | Region   | Layer  | x (um)               | y (um)               | Ports                      |
   +==========+========+======================+======================+============================+
   | west     | Metal3 | 0.00                 | 714.08 to 1196.63    | ``hdr_*``                  |
   +----------+--------+----------------------+----------------------+----------------------------+
   | east     | Metal3 | 1810.00              | 491.06 to 1216.40    | ``desc_*``                 |
   +----------+--------+----------------------+----------------------+----------------------------+
   | south    | Metal2 | 814.56 to 994.72     | 0.00                 | every other signal port    |
   +----------+--------+----------------------+----------------------+----------------------------+
   | keep-out |        | 1599.52 to 1810.00   | 1236.40 to 1448.00   |                            |
   +----------+--------+----------------------+----------------------+----------------------------+

The four-thread derivative (``wombat_ppe_t4``, 1855.0 x 1484.0 um die) keeps the
edges, layers and order of the pins. Its macros keep their distances from the
west and south edges, so each window starts where the tile's does and ends where
the larger outline moves the header banks, table bank 1 and the keep-out. Its
regions are listed below.

.. table:: Pin windows of ``wombat_ppe_t4``

   +----------+--------+----------------------+----------------------+----------------------------+
   | Region   | Layer  | x (um)               | y (um)               | Ports                      |
   +==========+========+======================+======================+============================+
   | west     | Metal3 | 0.00                 | 714.08 to 1230.65    | ``hdr_*``                  |
   +----------+--------+----------------------+----------------------+----------------------------+
   | east     | Metal3 | 1855.00              | 491.06 to 1250.42    | ``desc_*``                 |
   +----------+--------+----------------------+----------------------+----------------------------+
   | south    | Metal2 | 814.56 to 1039.84    | 0.00                 | every other signal port    |
   +----------+--------+----------------------+----------------------+----------------------------+
   | keep-out |        | 1644.64 to 1855.00   | 1270.42 to 1484.00   |                            |
   +----------+--------+----------------------+----------------------+----------------------------+

3 Header Stream
===============

A header is the first 128 bytes of a frame, so it has 1 to 32 beats. Beat k
carries frame bytes 4k to 4k + 3, with byte 4k in ``hdr_data[7:0]``. ``hdr_last``
marks the header's last beat, which is not always the frame's last byte.
``hdr_port`` and ``hdr_len`` must be held for the whole header. The tile takes one
beat per cycle while ``hdr_ready`` is high.

The tile stores each header in a slot of the header banks and counts its beats. At
``hdr_last`` it compares the beat count with min(32, ceil(``hdr_len`` / 4)). A
header whose count matches is offered to the threads and counted in ``FRAMES``. A
header whose count differs, or that runs past 32 beats, is dropped, its slot is
freed without being offered, and it is counted in ``HDR_DROPS``. Beats after the
32nd are taken but not stored. A core reset in mid-header leaves the rest of the
header on the stream, and the tile treats that rest as a new header, which the
length check drops.

``hdr_ready`` is low in the following cases:

- between headers, while the next slot in ring order is not free
- while the core domain is in reset
- while BIST holds the tile, from ``bist_en`` rising until the BIST exit completes

After a core reset that ends with ``bist_en`` high, ``hdr_ready`` is high for two
cycles before the BIST entry drops it again, so the header stream must be idle,
between headers, while ``bist_en`` is high. A header in progress when it rises is
finished after the BIST exit, and the core reset that ends the lock frees its
slot.

The slot layout, the byte placement and the sequence number are given in the
Wombat-PPE specification, section 6.

4 Descriptor Stream
===================

A thread's ``DSEND`` pushes a descriptor into a queue of four entries and the
output register, which leave in push order. ``desc_data`` is stable while
``desc_valid`` is high, and the descriptor is taken at an edge where
``desc_ready`` is also high. ``desc_ready`` may depend on ``desc_valid``. The
descriptor has the fields below.

+-------+----------------------------------------+
| Bits  | Field                                  |
+=======+========================================+
| 63:54 | frame sequence number                  |
+-------+----------------------------------------+
| 53    | ingress port                           |
+-------+----------------------------------------+
| 52:48 | header slot                            |
+-------+----------------------------------------+
| 47:32 | bits 15:0 of the ``DSEND`` rs1 operand |
+-------+----------------------------------------+
| 31:0  | the ``DSEND`` rs2 operand              |
+-------+----------------------------------------+

Descriptors leave in the order in which threads finish their frames, so the order
across frames is free and a receiver matches descriptors to frames by the sequence
number, which is unique while fewer than 1,024 headers end during one frame's
processing. Firmware must hold a slot for every ``DSEND`` whose descriptor a
receiver matches. A ``DSEND`` from a thread that holds no slot sends 0 in the
sequence number, port and slot fields. ``DESCS`` counts descriptors taken.

5 AXI4-Lite Slave
=================

5.1 Transfers
-------------

The slave runs on ``axi_clk`` with 16-bit byte addresses and 32-bit data. Address
bits 1:0 are ignored. The write address and write data may arrive in either order,
and each channel buffers two beats. A read does not wait for a write whose address
or data has not arrived. The slave serves one request at a time and starts the
next only when the core has finished the previous one. When a read and a write
are both waiting it alternates between them. The responses are listed below.

+----------+------+-------------------------------------------------------------------------------+
| Response | Code | Cause                                                                         |
+==========+======+===============================================================================+
| OKAY     | 00   | mapped address                                                                |
+----------+------+-------------------------------------------------------------------------------+
| SLVERR   | 10   | the core domain entered reset while the request was outstanding (read data 0) |
+----------+------+-------------------------------------------------------------------------------+
| DECERR   | 11   | unmapped address (read data 0, write ignored)                                 |
+----------+------+-------------------------------------------------------------------------------+

5.2 Map
-------

The map is listed below. Memory windows honour ``wstrb`` except the table window.
Registers ignore ``wstrb`` and are written whole, and writes to read-only
registers are ignored with an OKAY response.

+------------------+--------+---------------------------------------------------------------------+
| Address          | Access | Contents                                                            |
+==================+========+=====================================================================+
| 0x0000 to 0x0FFF | RW     | program, word n at 4n (bank n[0], row n[9:1])                       |
+------------------+--------+---------------------------------------------------------------------+
| 0x2000 to 0x3FFF | RW     | table, node n at 0x2000 + 8n, bits 31:0 at +0 and bits 63:32 at +4  |
+------------------+--------+---------------------------------------------------------------------+
| 0x4000 to 0x47FF | RW     | scratch, word n at 0x4000 + 4n (all thread windows and the rules)   |
+------------------+--------+---------------------------------------------------------------------+
| 0x6000 + 16t     | RW     | ``START_PC`` of thread t                                            |
+------------------+--------+---------------------------------------------------------------------+
| 0x6004 + 16t     | RO     | ``STATE`` of thread t                                               |
+------------------+--------+---------------------------------------------------------------------+
| 0x6100           | RW     | ``RUN``                                                             |
+------------------+--------+---------------------------------------------------------------------+
| 0x6104           | RW1C   | ``IRQ_STATUS``                                                      |
+------------------+--------+---------------------------------------------------------------------+
| 0x6108           | RW     | ``IRQ_MASK``                                                        |
+------------------+--------+---------------------------------------------------------------------+
| 0x610C           | RO     | ``BIST_STATUS``                                                     |
+------------------+--------+---------------------------------------------------------------------+
| 0x6110           | RO     | ``FRAMES``, headers offered                                         |
+------------------+--------+---------------------------------------------------------------------+
| 0x6114           | RO     | ``DESCS``, descriptors sent                                         |
+------------------+--------+---------------------------------------------------------------------+
| 0x6118           | RO     | ``HDR_DROPS``, headers dropped by the length check                  |
+------------------+--------+---------------------------------------------------------------------+
| 0x611C           | RO     | ``HALT_DROPS``, slots freed by a halt, a ``START_PC`` write or a    |
|                  |        | second ``HGET``                                                     |
+------------------+--------+---------------------------------------------------------------------+
| 0x6120           | RO     | ``THREADS``                                                         |
+------------------+--------+---------------------------------------------------------------------+
| any other        |        | DECERR                                                              |
+------------------+--------+---------------------------------------------------------------------+

Thread registers exist for t below ``THREADS``, so 0x6008 + 16t, 0x600C + 16t and
the addresses of higher threads are unmapped. A write to table offset +0 goes into
a single staging register and does not reach the bank. A write to offset +4 writes
the whole node n with the new word as bits 63:32 and the staging register as bits
31:0, so a walk never reads half an update. The staging register does not record
the node and is not reset, so a loader must write +0 before +4 for each node. A
read of either offset returns the addressed half of the node in the bank.

5.3 Registers
-------------

The registers live in the core domain. A core reset sets them to the reset values
below, and an AXI reset leaves them unchanged. Bits not listed read 0.

+-----------------+------+--------------+-------------+-------------------------------------------+
| Register        | Bits | Field        | Reset       | Description                               |
+=================+======+==============+=============+===========================================+
| ``START_PC``    | 11:2 | start word   | 0           | where the thread starts, bits 1:0 and     |
|                 |      |              |             | 31:12 ignored on write                    |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``STATE``       | 0    | run          | 0           | the thread's ``RUN`` bit                  |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 1    | sleeping     | 0           | the thread waits in a replay              |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 2    | holds slot   | 0           | the thread has claimed a header slot      |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 12:8 | held slot    | 0           | the claimed slot, 0 when none is held     |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 16   | illegal seen | 0           | sticky, set by an illegal instruction,    |
|                 |      |              |             | cleared by a ``START_PC`` write           |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``RUN``         | t    | run          | 0           | thread t runs, bits at and above          |
|                 |      |              |             | ``THREADS`` ignored                       |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``IRQ_STATUS``  | 0    | header drop  | 0           | set by a header drop                      |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 1    | halt drop    | 0           | set by a halt drop                        |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 2    | illegal      | 0           | set by an illegal instruction of any      |
|                 |      |              |             | thread                                    |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 3    | BIST done    | 0           | set when ``bist_done`` rises              |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``IRQ_MASK``    | 3:0  | mask         | 0           | enables the status bits onto ``irq``      |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``BIST_STATUS`` | 0    | done         | 0           | the last march has finished               |
|                 |      |              |             | (``bist_done``)                           |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 1    | running      | 0           | a march is running                        |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 2    | locked       | 0           | the threads are locked after BIST until a |
|                 |      |              |             | core reset                                |
+-----------------+------+--------------+-------------+-------------------------------------------+
|                 | 14:8 | fail         | 0           | ``bist_fail``                             |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``FRAMES``      | 31:0 | count        | 0           | wraps at 2^32                             |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``DESCS``       | 31:0 | count        | 0           | wraps at 2^32                             |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``HDR_DROPS``   | 31:0 | count        | 0           | wraps at 2^32                             |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``HALT_DROPS``  | 31:0 | count        | 0           | wraps at 2^32                             |
+-----------------+------+--------------+-------------+-------------------------------------------+
| ``THREADS``     | 31:0 | threads      | ``THREADS`` | the build's thread count                  |
+-----------------+------+--------------+-------------+-------------------------------------------+

``IRQ_STATUS`` bits are cleared by writing 1. ``irq`` is a flop that follows the
OR of ``IRQ_STATUS & IRQ_MASK`` one cycle later.

5.4 Thread control
------------------

Writing ``RUN`` bit t from 0 to 1 starts thread t at its ``START_PC``. Writing a
``START_PC`` of a halted thread only stores it. Writing ``RUN`` bit t from 1 to 0,
or writing the ``START_PC`` of a running thread, goes through these steps:

1. The scheduler stops selecting the thread.
2. The tile waits until no instruction of the thread is in the pipeline and the
   walker holds no request or walk of it. Once BIST has locked the threads, the
   tile does not wait for a walk, which cannot move before the BIST exit and is
   finished after it.
3. The thread's slot is freed (``HALT_DROPS`` + 1 if it held one), and its walk
   state, rule and sleep state are cleared.
4. For a ``START_PC`` write, the thread restarts at the new PC.

The write response is returned after the last step, so the next AXI request finds
the thread halted or restarted. A halt at the BIST entry is therefore answered
while BIST holds the tile. Once BIST has raised the macros' BIST enable, ``RUN``
reads 0, the threads stay halted and ``RUN`` writes are ignored until a core reset
(``BIST_STATUS`` bit 2).

6 BIST Ports
============

``bist_en`` is low in functional operation and in ``shift``. It is sampled by a
flop on ``clk``, and its edges enter and leave BIST while the functional clocks
run. When it rises, the tile stops issue, drops ``hdr_ready``, blocks the AXI and
walker memory accesses, waits for the pipeline to drain and one more idle cycle,
and raises the macros' BIST enable. A rising edge of ``bist_start`` while
``bist_en`` is high starts a march, at once or as soon as the BIST enable is up. A
rising edge of ``bist_start`` during a march starts another march when that one
finishes. ``bist_done`` and ``bist_fail`` are cleared when a march starts, and
``bist_done`` rises when it finishes and stays high until the next march or a
core reset. A fail bit rises during the march, in the cycle
after its macro reads a wrong value, and holds with ``bist_done`` over the BIST
exit. ``bist_en`` falling ends BIST, and aborts a running march. The sequence is
given in the Wombat-PPE specification, section 9.2.

7 Interrupt
===========

``irq`` is high while any ``IRQ_STATUS`` bit that ``IRQ_MASK`` enables is set. The
status bits are listed in 5.3.

8 Resets at the Ports
=====================

Each reset pin is asynchronous and is synchronized inside the tile on both
edges. After the pin falls, the domain's ready and valid outputs are low from the
third rising edge of the domain's clock and its flops are cleared at the fifth.
After the pin rises, the flops are released at the fifth rising edge and the
ready outputs rise at the sixth, so the first transfer is taken at the seventh.
The AXI slave needs both domains out of reset. Both clocks must run while a pin
is low, for at least six cycles of each. The table below lists what each reset
alone does at the ports.

+-------------------------------------+------------------------------+----------------------------+
| Port                                | Core reset alone             | AXI reset alone            |
+=====================================+==============================+============================+
| ``hdr_ready``                       | low                          | unchanged                  |
+-------------------------------------+------------------------------+----------------------------+
| header beats in flight              | a header in progress is cut, | unchanged                  |
|                                     | and its rest is dropped by   |                            |
|                                     | the length check after the   |                            |
|                                     | reset                        |                            |
+-------------------------------------+------------------------------+----------------------------+
| ``desc_valid``                      | low, the queued descriptors  | unchanged                  |
|                                     | and a descriptor offered but |                            |
|                                     | not taken are lost           |                            |
+-------------------------------------+------------------------------+----------------------------+
| ``s_axi_awready``,                  | low                          | low                        |
| ``s_axi_wready``, ``s_axi_arready`` |                              |                            |
+-------------------------------------+------------------------------+----------------------------+
| ``s_axi_bvalid``, ``s_axi_rvalid``  | unchanged                    | low, a response offered    |
|                                     |                              | but not taken is lost      |
+-------------------------------------+------------------------------+----------------------------+
| AXI request outstanding             | answered with SLVERR, which  | abandoned without a        |
|                                     | the master must accept       | response                   |
+-------------------------------------+------------------------------+----------------------------+
| ``irq``                             | low                          | unchanged                  |
+-------------------------------------+------------------------------+----------------------------+
| ``bist_done``, ``bist_fail``        | 0                            | unchanged                  |
+-------------------------------------+------------------------------+----------------------------+

A write that is answered with SLVERR may or may not have taken effect, and so may
a request abandoned by an AXI reset. A request that the core has already taken
is still performed and its acknowledge is dropped, and a request still in the
slave's buffers is lost. A transfer offered in the first cycle after a reset ends
waits for its ready and is then taken normally. After an AXI reset alone its
request starts only when the core has finished the abandoned one, which can wait
for a walk (a ``RUN`` write) or for the BIST exit (a memory access).

9 Where Requests Meet
=====================

9.1 Memories
------------

The memories are single-port except the header banks, and each bank serves its
clients in the fixed order of the Wombat-PPE specification, section 10.3. The
table below gives the outcome wherever two requests can meet on one bank.

+---------------+---------------------------------------+-----------------------------------------+
| Resource      | Requests                              | Outcome                                 |
+===============+=======================================+=========================================+
| program banks | fetch and an AXI access               | Fetch is served first, and the AXI      |
|               |                                       | access takes the next cycle with no     |
|               |                                       | fetch. After 16 cycles of waiting the   |
|               |                                       | scheduler leaves one issue slot empty   |
|               |                                       | for it. A fetch reads both banks.       |
+---------------+---------------------------------------+-----------------------------------------+
| program banks | AXI write and the fetch of the same   | The fetch returns the old or the new    |
|               | word                                  | word, depending on the cycle. A loader  |
|               |                                       | must halt the threads that run the code |
|               |                                       | it changes.                             |
+---------------+---------------------------------------+-----------------------------------------+
| table banks   | AXI access and a walker read          | The AXI access is served first and the  |
|               |                                       | walker reads one cycle later.           |
+---------------+---------------------------------------+-----------------------------------------+
| table banks   | AXI node update and a walk            | A walk sees each node wholly before or  |
|               |                                       | wholly after the update, because the    |
|               |                                       | halves are staged. A walk that runs     |
|               |                                       | during an update of several nodes can   |
|               |                                       | see some old and some new nodes, so a   |
|               |                                       | loader writes new children before the   |
|               |                                       | node that points to them.               |
+---------------+---------------------------------------+-----------------------------------------+
| scratch       | a thread's load or store, an AXI      | The thread is served first, then AXI,   |
|               | access and a walker rule load in one  | then the walker. After 16 cycles of     |
|               | cycle                                 | waiting the AXI access gets an empty    |
|               |                                       | issue slot, which frees the bank when   |
|               |                                       | it reaches EX. Rule loads use cycles    |
|               |                                       | that neither the pipeline nor AXI uses. |
+---------------+---------------------------------------+-----------------------------------------+
| scratch       | AXI write and a rule load of the same | Each word is read before or after the   |
|               | rule                                  | write. A rule that is changed while it  |
|               |                                       | is being loaded can be loaded half old  |
|               |                                       | and half new, so rules are changed      |
|               |                                       | while no walk can select them.          |
+---------------+---------------------------------------+-----------------------------------------+
| header banks  | header writer (port A) and load unit  | The writer writes only the slot at the  |
|               | (port B)                              | fill pointer, which is free or filling. |
|               |                                       | A thread reads only the slot it has     |
|               |                                       | claimed, which is full until it is      |
|               |                                       | freed. A slot is therefore never        |
|               |                                       | written and read in the same cycle. A   |
|               |                                       | load from a slot the thread does not    |
|               |                                       | hold is outside this rule and returns   |
|               |                                       | undefined data.                         |
+---------------+---------------------------------------+-----------------------------------------+
| any bank      | an access while BIST holds the tile   | AXI and walker memory accesses wait     |
|               |                                       | until the BIST exit completes, while    |
|               |                                       | AXI register accesses are served,       |
|               |                                       | except one queued behind a waiting      |
|               |                                       | memory access, which waits with it.     |
|               |                                       | After a passing march all words read 0. |
+---------------+---------------------------------------+-----------------------------------------+

9.2 Threads, slots and descriptors
----------------------------------

The table below covers the places where the threads, the header writer, the walker
and the descriptor queue meet.

+-----------------------+------------------------------------+------------------------------------+
| Place                 | Requests                           | Outcome                            |
+=======================+====================================+====================================+
| slot ring             | a header ends while a thread waits | The slot becomes full first, and   |
|                       | in ``HGET``                        | the ``HGET`` claims it when the    |
|                       |                                    | thread is reissued. A dropped      |
|                       |                                    | header is never offered.           |
+-----------------------+------------------------------------+------------------------------------+
| slot ring             | ``HGET`` of two threads in         | Each claims a different slot, in   |
|                       | consecutive cycles                 | fill order by the order in EX. The |
|                       |                                    | second replays if no full slot is  |
|                       |                                    | left.                              |
+-----------------------+------------------------------------+------------------------------------+
| slot ring             | ``HGET`` by a thread that holds a  | The old slot is freed when the     |
|                       | slot                               | ``HGET`` reaches EX, whether or    |
|                       |                                    | not a full slot is waiting, and    |
|                       |                                    | counts as a halt drop. A waiting   |
|                       |                                    | thread therefore never holds the   |
|                       |                                    | slot at the fill pointer.          |
+-----------------------+------------------------------------+------------------------------------+
| slot ring             | ``DSEND`` by a thread that holds   | The descriptor is sent with        |
|                       | no slot                            | sequence number, port and slot 0,  |
|                       |                                    | and no slot is freed.              |
+-----------------------+------------------------------------+------------------------------------+
| slot ring             | ``DSEND`` and a halt of the same   | The halt waits until the ``DSEND`` |
|                       | thread                             | has left the pipeline, so the slot |
|                       |                                    | is freed exactly once.             |
+-----------------------+------------------------------------+------------------------------------+
| descriptor queue      | ``DSEND`` of two threads in        | The first pushes, the second       |
|                       | consecutive cycles with one free   | replays and waits for space.       |
|                       | entry                              |                                    |
+-----------------------+------------------------------------+------------------------------------+
| descriptor order      | threads finishing in any order     | Descriptors leave in push order,   |
|                       |                                    | so one thread's descriptors keep   |
|                       |                                    | program order and the order across |
|                       |                                    | threads is free.                   |
+-----------------------+------------------------------------+------------------------------------+
| walker                | walks of several threads           | Waiting walks are served in        |
|                       |                                    | round-robin order, and the order   |
|                       |                                    | in which they finish is free. Each |
|                       |                                    | thread collects only its result.   |
+-----------------------+------------------------------------+------------------------------------+
| walker and ``TMATCH`` | a rule load and a ``TMATCH``       | ``TMATCH`` reads the thread's rule |
|                       |                                    | buffer. The walker writes that     |
|                       |                                    | buffer only during the thread's    |
|                       |                                    | own walk, while the thread sleeps, |
|                       |                                    | so the two never meet.             |
+-----------------------+------------------------------------+------------------------------------+
| header banks          | header write and a load of the     | Covered by the ownership rule in   |
|                       | same slot                          | 9.1.                               |
+-----------------------+------------------------------------+------------------------------------+

9.3 AXI and the core
--------------------

The table below covers AXI requests that meet thread activity or a reset.

+-------------------------------+------------------------------+----------------------------------+
| Place                         | Requests                     | Outcome                          |
+===============================+==============================+==================================+
| ``RUN`` or ``START_PC`` write | the thread is running,       | The thread is drained before it  |
|                               | sleeping or walking          | is halted or restarted (5.4),    |
|                               |                              | and the write response waits for |
|                               |                              | it. A sleeping thread has no     |
|                               |                              | instruction in the pipeline, so  |
|                               |                              | a walk in progress is the only   |
|                               |                              | long delay, except under the     |
|                               |                              | BIST lock.                       |
+-------------------------------+------------------------------+----------------------------------+
| ``RUN`` write                 | after BIST                   | Ignored until a core reset.      |
+-------------------------------+------------------------------+----------------------------------+
| ``STATE`` read                | during a drain               | Returns the state of that cycle. |
+-------------------------------+------------------------------+----------------------------------+
| counter read                  | a counted event in the same  | The read returns the value       |
|                               | cycle                        | before or after the event.       |
+-------------------------------+------------------------------+----------------------------------+
| ``IRQ_STATUS`` write of 1     | an event setting the same    | The event wins and the bit stays |
|                               | bit in the same cycle        | set.                             |
+-------------------------------+------------------------------+----------------------------------+
| AXI read and write            | both waiting                 | Served one at a time,            |
|                               |                              | alternating.                     |
+-------------------------------+------------------------------+----------------------------------+
| AXI request                   | core reset                   | SLVERR, the access may or may    |
|                               |                              | not have taken effect (section   |
|                               |                              | 8).                              |
+-------------------------------+------------------------------+----------------------------------+
| AXI request                   | AXI reset                    | Abandoned, the access may or may |
|                               |                              | not have taken effect (section   |
|                               |                              | 8).                              |
+-------------------------------+------------------------------+----------------------------------+
