.. ======================================================================
.. design_review.rst
.. Wombat-PPE plan review findings and their cover
.. ======================================================================

========================
Wombat-PPE Design Review
========================

1 Review
========

Before design work started, the plan was reviewed by reviewers who had no part in
it and were given only the requirements and the plan. Three of them each looked
for one kind of failure across the whole design (ordinary operation, limits,
errors and mode changes, and the budgets), and a fourth read the plan in general.
They worked concrete cases through it and reported only faults that they could
show, each with its failing case. Each finding was checked against the plan and
the kit views, and the plan was then fixed.

The bench runs named below are the plusargs of the top-level testbench
(``+test=NAME``). They run on the RTL and, in the sign-off, on the synthesized
and final netlists. The status column gives the result and the run of the run
table that it comes from (run 4 is commit ``ae38f48``).

2 Findings
==========

The findings and their cover are listed below. R1 to R8 are serious and R9 to R18
minor.

+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| Finding | Failing case             | Severity | Fix                   | Test or run               | Status           |
+=========+==========================+==========+=======================+===========================+==================+
| R1      | A 32-beat header with    | serious  | Bytes 126 and 127 go  | ``headers``, back-to-back | passes,          |
|         | the two-byte pad in      |          | into the pad lanes of | 128-byte headers with     | run 4            |
|         | front needs 130 bytes in |          | the slot's own word   | every slot byte checked   |                  |
|         | a 128-byte slot. Bytes   |          | 0, written with byte  |                           |                  |
|         | 126 and 127 would be     |          | masks.                |                           |                  |
|         | lost or written into     |          |                       |                           |                  |
|         | word 0 of the next slot, |          |                       |                           |                  |
|         | which can be read in the |          |                       |                           |                  |
|         | same cycle.              |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R2      | With ``desc_ready``,     | serious  | Sender-side ready     | ``backpressure``, ready   | passes,          |
|         | ``s_axi_bready`` and     |          | inputs act directly   | tied high and random on   | run 4            |
|         | ``s_axi_rready`` in      |          | on the output         | all three channels, beats |                  |
|         | boundary flops, a ready  |          | registers' load       | counted                   |                  |
|         | held high sends each     |          | enables.              |                           |                  |
|         | beat twice and a ready   |          | Receiver-side ready   |                           |                  |
|         | low at the edge loses    |          | outputs stay          |                           |                  |
|         | one.                     |          | registered with skid  |                           |                  |
|         |                          |          | buffers.              |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R3      | An AXI scratch write     | serious  | Each bank has a fixed | ``axi_traffic``, AXI      | passes,          |
|         | handed over in the cycle |          | order, pipeline       | reads and writes to all   | run 4            |
|         | of a thread's load, or   |          | first, then AXI, then | memories in mid-traffic   |                  |
|         | an AXI table write in a  |          | the walker. An AXI    |                           |                  |
|         | rule-read cycle, meets   |          | access that waits 16  |                           |                  |
|         | the pipeline on a        |          | cycles gets an empty  |                           |                  |
|         | single-port macro, and   |          | issue slot. Firmware  |                           |                  |
|         | with no stall after ID   |          | reaches the table     |                           |                  |
|         | the load returns the     |          | banks only through    |                           |                  |
|         | wrong word.              |          | ``TWALK``.            |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R4      | A core reset half a core | serious  | A core reset answers  | ``core_reset``, with an   | passes,          |
|         | period after an accepted |          | every accepted AXI    | AXI read and an AXI write | run 4            |
|         | AR clears the handoff,   |          | request with SLVERR.  | outstanding, then an      |                  |
|         | so ``rvalid`` never      |          | Requests and          | access in the first cycle |                  |
|         | rises and the master     |          | responses cross as    | after                     |                  |
|         | hangs. A one-cycle core  |          | levels held until     |                           |                  |
|         | response can also fall   |          | acknowledged.         |                           |                  |
|         | between two ``axi_clk``  |          |                       |                           |                  |
|         | edges.                   |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R5      | A thread halted between  | serious  | A halt or a start PC  | ``halt``, a thread        | passes,          |
|         | ``HGET`` and ``DSEND``   |          | write frees the       | holding a slot is halted  | run 4            |
|         | keeps its slot. Within   |          | thread's slot and     | in mid-traffic            |                  |
|         | 31 headers the ring      |          | counts a halt drop.   |                           |                  |
|         | reaches that slot,       |          |                       |                           |                  |
|         | ``hdr_ready`` stays low  |          |                       |                           |                  |
|         | and the tile stops.      |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R6      | Raising ``bist_en``      | serious  | ``bist_en`` is        | ``bist``, entry and exit  | passes,          |
|         | while threads run leaves |          | sequenced. Issue      | in mid-traffic, with the  | run 4            |
|         | a fetch, a memory        |          | stops, ``hdr_ready``  | wrapper assertions on     |                  |
|         | access, a header beat    |          | drops, AXI and walker | every run                 |                  |
|         | and a walker read in the |          | grants are blocked,   |                           |                  |
|         | cycle before the macros' |          | and the BIST enable   |                           |                  |
|         | BIST enable changes, and |          | rises one idle cycle  |                           |                  |
|         | fetch then captures      |          | after the pipeline is |                           |                  |
|         | march data.              |          | empty. The threads    |                           |                  |
|         |                          |          | stay halted until a   |                           |                  |
|         |                          |          | core reset.           |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R7      | Program banks and        | serious  | Every macro is N or   | CI floorplan check of     | passes,          |
|         | scratch turned R90 or    |          | FS, and the floorplan | macro orientation,        | run 4            |
|         | R270 have their Metal4   |          | was redrawn around    | placement-stage supply    |                  |
|         | supply pins parallel to  |          | that.                 | check                     |                  |
|         | the Metal5 straps, so    |          |                       |                           |                  |
|         | their supplies never     |          |                       |                           |                  |
|         | reach the grid.          |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R8      | After a core reset in    | serious  | The beat count is     | ``core_reset`` in         | passes,          |
|         | mid-header, the rest of  |          | checked against       | mid-header, ``headers``   | run 4            |
|         | the header is stored as  |          | ``hdr_len`` at        | with a 33-beat header and |                  |
|         | a new frame and          |          | ``hdr_last``. A       | wrong lengths             |                  |
|         | classified. A header of  |          | mismatch, or a header |                           |                  |
|         | more than 32 beats       |          | past 32 beats, frees  |                           |                  |
|         | spills into the next     |          | the slot without      |                           |                  |
|         | slot.                    |          | offering it and       |                           |                  |
|         |                          |          | counts a drop.        |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R9      | About 31,000 cells do    | minor    | The logic estimate is | first-synthesis report,   | met, run 2       |
|         | not fit 0.45 mm2 of      |          | 0.57 mm2, and the die | CI floorplan check of     |                  |
|         | logic, because the       |          | is derived again from | utilization               |                  |
|         | register file alone is   |          | the first synthesis.  |                           |                  |
|         | about 0.2 mm2.           |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R10     | A south-east pin pocket  | minor    | The south pin window  | CI floorplan check of pin | pins held; tree  |
|         | of 176 um between two    |          | lies between the two  | sides, post-CTS reports   | 2.25 ns, run 4   |
|         | macros carries 147 pins  |          | table banks, and the  | of insertion delay        |                  |
|         | and both clock trunks,   |          | clock enters near the |                           |                  |
|         | and a clock root there   |          | middle of the south   |                           |                  |
|         | is about 3 mm from the   |          | edge.                 |                           |                  |
|         | farthest sink.           |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R11     | The macros' address and  | minor    | The macro clocks are  | post-CTS reports of setup | hold met at both |
|         | data hold of 0.85 to     |          | advanced about 0.6    | and hold on macro pins at | corners, run 4   |
|         | 0.91 ns at the slow      |          | ns, within the        | both corners              |                  |
|         | corner would need delay  |          | enables' setup of up  |                           |                  |
|         | cells on about 800 macro |          | to 0.97 ns.           |                           |                  |
|         | inputs.                  |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R12     | ``TMATCH`` compared in   | minor    | A (4,1) pair writes   | ``pairs``, ``TMATCH``     | passes,          |
|         | MEM, at its first word's |          | its single result at  | followed by a dependent   | run 4            |
|         | WB, so the backwarded    |          | the second word's WB. | instruction               |                  |
|         | result 1 did not exist   |          |                       |                           |                  |
|         | yet.                     |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R13     | ``TWALK`` runs many      | minor    | Waits are replays.    | ``walks``, all threads    | passes,          |
|         | cycles, but its write    |          | ``TWALK`` sleeps      | walking at once           | run 4            |
|         | ports belong to whatever |          | after starting the    |                           |                  |
|         | is in WB three cycles    |          | walk and its reissue  |                           |                  |
|         | after its ID. ``HGET``   |          | collects the results. |                           |                  |
|         | also needs W1.           |          | ``HGET`` writes rd2   |                           |                  |
|         |                          |          | on W1.                |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R14     | With backwarding keyed   | minor    | Backwarding is keyed  | ``pairs``, a branch into  | passes,          |
|         | on a second word in MEM, |          | on a first word in    | a second word             | run 4            |
|         | a branch into a second   |          | WB, and a lone second |                           |                  |
|         | word would overwrite W0  |          | word is illegal and   |                           |                  |
|         | for another thread's     |          | writes nothing.       |                           |                  |
|         | instruction in WB.       |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R15     | AXI writes a 64-bit node | minor    | The first half is     | ``axi_traffic``, node     | passes,          |
|         | as two 32-bit halves, so |          | staged and the whole  | updates while walks run   | run 4            |
|         | a walk between them      |          | node is written with  |                           |                  |
|         | reads half an update.    |          | the second.           |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R16     | A bench that derives     | minor    | Both clocks are       | every bench run on the    | gatesim passes,  |
|         | ``axi_clk`` from ``clk`` |          | toggled in one        | netlists                  | run 4            |
|         | with a delta delay lets  |          | process in the same   |                           |                  |
|         | ``axi_clk`` flops in the |          | time step.            |                           |                  |
|         | zero-delay netlist       |          |                       |                           |                  |
|         | capture data launched on |          |                       |                           |                  |
|         | the same ``clk`` edge.   |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R17     | The plan gave 6.4 to 6.7 | minor    | The figures are 6.3   | post-CTS reports of macro | setup met at     |
|         | ns for macro read data,  |          | to 6.9 ns.            | read paths at the slow    | sign-off, run 4  |
|         | but the two-port macro   |          |                       | corner                    |                  |
|         | reaches 6.86 ns.         |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R18     | Each ``TMATCH`` rule     | minor    | Rules moved to        | ``walks`` and ``pairs``   | passes,          |
|         | took four table words,   |          | scratch (second       | with the firmware and     | run 4            |
|         | so R rules left 1,024 -  |          | review, case 1), so   | model using the stated    |                  |
|         | 4R words for trie nodes  |          | all 1,024 table words | layout                    |                  |
|         | and the split was        |          | are nodes.            |                           |                  |
|         | nowhere stated.          |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+

3 Second Review
===============

A second review of the plan worked five more cases through it, again from the
requirements and the plan alone. Each case held for the plan and is settled in
the design as listed below, with the check that shows it.

+------+-----------------------------------+------------------------------------+--------------------------------------+
| Case | Failing case                      | How the design answers it          | Test or check                        |
+======+===================================+====================================+======================================+
| 1    | Rules stored in the table banks   | Rules are kept in the upper half   | ``walks``: firmware takes the CRC4   |
|      | took words that the 10-bit CRC4   | of the scratch bank. The walker    | node index as the ``TWALK`` root     |
|      | node index can select, so a flow  | loads the selected rule into the   | over 1,024 valid nodes, and the run  |
|      | whose index fell among the rules  | thread's rule buffer before the    | fails unless roots of 768 and above  |
|      | walked a rule's value or mask as  | thread wakes, and ``TMATCH``       | occur. Passes, 00f9da0.              |
|      | a node and returned a wrong leaf. | compares against that buffer. All  |                                      |
|      |                                   | 1,024 table words are trie nodes.  |                                      |
+------+-----------------------------------+------------------------------------+--------------------------------------+
| 2    | An asynchronous reset assertion   | Assertion is synchronized as well  | ``core_reset`` and ``axi_reset``     |
|      | cleared the flops that hold a     | as release. The block rises three  | reset with a table and a scratch     |
|      | memory's address and write enable | cycles before the clear, closing   | write in flight, then read back the  |
|      | at an arbitrary time, so another  | memory enables, ready outputs and  | program, table and scratch. The      |
|      | word could be overwritten while   | the requests between the domains   | recovery and removal checks time the |
|      | the reset was meant to keep the   | first. The clocks must run during  | clear. Passes, 00f9da0.              |
|      | memories.                         | reset.                             |                                      |
+------+-----------------------------------+------------------------------------+--------------------------------------+
| 3    | A halt found no slot to free      | A halt or a start PC write stops   | ``halt``: threads halted and         |
|      | while the thread's ``HGET`` was   | selecting the thread, waits until  | restarted while asleep in ``TWALK``  |
|      | still in ID, and that ``HGET``    | no instruction of it is in the     | with a walk running, and the next    |
|      | then claimed a slot for the       | pipeline and the walker holds      | walk must return the new key's       |
|      | halted thread. A walk cut by a    | nothing of it, then frees its      | result. Passes, 00f9da0.             |
|      | restart left its result behind,   | slot, clears its walk state and    |                                      |
|      | and the next ``TWALK`` returned   | rule, and only then answers the    |                                      |
|      | it as its own.                    | AXI write.                         |                                      |
+------+-----------------------------------+------------------------------------+--------------------------------------+
| 4    | A descriptor named its frame by   | Every header is numbered at        | Every run accounts for each header   |
|      | slot and port only, so after a    | ``hdr_last`` with a 10-bit         | by its sequence number: delivered,   |
|      | dropped frame the next frame in   | sequence number, dropped headers   | dropped for its length, or dropped   |
|      | the same slot could be taken for  | included. ``HGET`` returns it and  | by a halt. Passes, 00f9da0.          |
|      | the lost one, and a freed slot's  | the descriptor carries it. A       |                                      |
|      | reuse was not stated.             | dropped header's slot is refilled  |                                      |
|      |                                   | by the next header.                |                                      |
+------+-----------------------------------+------------------------------------+--------------------------------------+
| 5    | The two clock pins come from      | The chip must hold the skew        | The SDC of the ``func`` and ``bist`` |
|      | separate chip branches, and no    | between the pins within 150 ps,    | modes adds 150 ps to the setup and   |
|      | check limited their skew, so a    | which the integration notes state, | hold uncertainty of every path       |
|      | short path between the domains    | and the SDC adds it to the         | between the clocks. Sign-off slack   |
|      | that met hold inside the tile     | uncertainty of the paths between   | holds with it (run 3).               |
|      | could fail on the chip.           | the two clocks.                    |                                      |
+------+-----------------------------------+------------------------------------+--------------------------------------+

4 Release 1.2 Review
====================

The plan of release 1.2 (spare cells and a metal-only ECO stage,
electromigration, and timing under the chip's fill) was reviewed in the same
way. Each finding is answered in the design as listed below. The status column
gives the result of run 15, the release run.

+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| Finding | Failing case             | Severity | Fix                   | Test or run               | Status           |
+=========+==========================+==========+=======================+===========================+==================+
| R19     | The planted ECO change   | minor    | The case carries the  | The ECO case's sign-off   | met, run 15      |
|         | alters a counter, so the |          | RTL patch and the     | run (``make eco-metal``): | base: frozen,    |
|         | locked bench and the     |          | matching patch of the | ``frozen``, ``equiv``,    | equiv, rtl,      |
|         | ``rtl`` check fail on    |          | reference model,      | ``rtl``, the bench on the | bench, DRC, LVS  |
|         | the patched design, and  |          | applied to a copy in  | patched copy, DRC, LVS    | and slack        |
|         | a run limited by         |          | the build folder. Its | and timing                | passed; mutants  |
|         | ``--only`` is partial.   |          | configuration names   |                           | left out         |
|         |                          |          | that copy, and what   |                           |                  |
|         |                          |          | ``--only`` leaves out |                           |                  |
|         |                          |          | is listed.            |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R20     | An ECO net routed 150 to | minor    | Each spare group      | ``frozen`` on the case    | met, run 15      |
|         | 200 um to a spare gate   |          | holds two unconnected | (base layers, pins,       | base: base       |
|         | breaks the antenna       |          | diodes. The ECO stage | outline) and the stricter | layers unchanged,|
|         | ratio, and the flow's    |          | adds, moves and       | antenna deck on its GDS   | no diode needed, |
|         | remedy adds a diode      |          | removes no cell, and  |                           | strict antenna   |
|         | cell, which a base-layer |          | ties dead gates by    |                           | deck clean       |
|         | freeze refuses. A new    |          | metal.                |                           |                  |
|         | tie cell for a dead gate |          |                       |                           |                  |
|         | is refused the same way. |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R21     | Fill drawn in the GDS    | minor    | The fill goes into a  | ``make fill-timing``:     | met, run 15:     |
|         | alone, or by the kit's   |          | scratch copy of the   | density per layer,        | density per      |
|         | filler without a seal    |          | database. Its density |                           | layer, a clock   |
|         | ring, is not seen by the |          | per layer and a clock | capacitance increase per  | net 164.8 to     |
|         | database extraction, so  |          | net whose extracted   | net class, slack per mode | 195.9 fF, setup  |
|         | the timing with fill     |          | capacitance rose are  | and corner                | +0.384 ns, hold  |
|         | equals the plain one.    |          | shown first.          |                           | +0.021 ns with   |
|         |                          |          |                       |                           | fill             |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R22     | Spare flops on the clock | minor    | The spare flops wait  | Power by group of run 15  | met, run 15:     |
|         | tree cost about 7 uW     |          | behind one clock gate | against run 10            | spares 31 uW,    |
|         | each, and release 1.1    |          | per group whose       |                           | 52.15 mW against |
|         | left 0.26 mW below       |          | enable is tied low,   |                           | 52.24 mW         |
|         | 52.5 mW, so about 40     |          | and the gates are     |                           |                  |
|         | clocked spares would     |          | hung on the finished  |                           |                  |
|         | break the power target.  |          | tree.                 |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R23     | The README names tags    | minor    | Releases are named by | The README and the        | done, release    |
|         | that do not reach the    |          | commit in the README  | release notes of release  | 1.2              |
|         | landed repository, so    |          | and the release       | 1.2                       |                  |
|         | "buildable from its tag" |          | notes, and tag names  |                           |                  |
|         | cannot be checked.       |          | are dropped.          |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+

5 Release 1.3 Review
====================

The plan of release 1.3 (clock gates on the registers that hold under an
enable, for power, with every figure of release 1.2 held) was reviewed in the
same way. Each finding is answered in the design as listed below. The status
column gives the result of run 18, the release run.

+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| Finding | Failing case             | Severity | Fix                   | Test or run               | Status           |
+=========+==========================+==========+=======================+===========================+==================+
| R24     | A register on a port     | serious  | Registers on port     | Sign-off ``clocks``       | met, run 18: the |
|         | path is gated            |          | paths stay free       | (``port_skew`` in every   | 143 clk and 181  |
|         | (``desc_data`` loads on  |          | (specification 14.4). | mode and corner); the     | axi_clk port     |
|         | a pop, about 3% duty).   |          | The window is read at | port-register table of    | registers within |
|         | Behind its gate it is    |          | every corner in every | the 1.3 run record        | 0.177 ns of the  |
|         | clocked about 0.3 ns     |          | mode.                 |                           | mean at every    |
|         | later than the free      |          |                       |                           | corner (limit    |
|         | flops, at the edge of    |          |                       |                           | 0.5)             |
|         | the sign-off's window    |          |                       |                           |                  |
|         | for port registers       |          |                       |                           |                  |
|         | around the mean, and     |          |                       |                           |                  |
|         | with most flops gated    |          |                       |                           |                  |
|         | the mean itself moves    |          |                       |                           |                  |
|         | later, so the free       |          |                       |                           |                  |
|         | boundary flops drift out |          |                       |                           |                  |
|         | from the other side.     |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R25     | The enable named in the  | serious  | Each gate's enable is | ``make check-enables``    | met, run 18:     |
|         | code is not the          |          | the OR of every       | and                       | 4,433 gated bits |
|         | register's whole load    |          | condition that        | ``check-enables-bad``;    | in 245 groups    |
|         | condition (``bist_done`` |          | assigns the register, | the bench's ``bist``,     | equal, the bad   |
|         | and ``bist_fail``        |          | proved equal to the   | ``core_reset`` and        | input refused;   |
|         | cleared in READY,        |          | enable that synthesis | ``backpressure`` runs on  | bench and traces |
|         | ``output_valid`` loaded  |          | infers for the        | the RTL and both          | pass             |
|         | under ``block``). Gated  |          | release 1.2 register  | netlists; the traces      |                  |
|         | on the named enable, a   |          | by ``make             |                           |                  |
|         | clear is lost.           |          | check-enables``,      |                           |                  |
|         |                          |          | which refuses a gate  |                           |                  |
|         |                          |          | with one term         |                           |                  |
|         |                          |          | removed. The three    |                           |                  |
|         |                          |          | registers of the      |                           |                  |
|         |                          |          | finding are port      |                           |                  |
|         |                          |          | registers or under 8  |                           |                  |
|         |                          |          | bits and stay free.   |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R26     | Gating the memory read   | serious  | A capture gate opens  | The bench's ``bist`` and  | met, run 18:     |
|         | capture on the           |          | on the edge after any | ``bist_faults`` runs on   | bist and         |
|         | registered functional    |          | access of the read    | the RTL and both IHP      | bist_faults pass |
|         | read loses the BIST      |          | port, functional or   | netlists; sky130 bench;   | on the RTL and   |
|         | reads, so the march      |          | BIST, in both kits    | traces                    | both netlists,   |
|         | compares a stale word;   |          | (specification 14.6). |                           | traces equal     |
|         | the sky130 wrapper       |          |                       |                           |                  |
|         | already counts BIST      |          |                       |                           |                  |
|         | reads, so the kits would |          |                       |                           |                  |
|         | differ.                  |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R27     | The memory clock advance | serious  | Each memory's advance | Sign-off ``slack`` hold   | met, run 18:     |
|         | is set against the mean  |          | is set against the    | at the fast corner; the   | advance 0.50 to  |
|         | arrival of all flops.    |          | flops that launch     | memory clock table of the | 0.65 ns against  |
|         | With most flops gated    |          | into it and capture   | 1.3 run record            | each memory's    |
|         | that mean moves later    |          | from it               |                           | own flops;       |
|         | and the macro clocks     |          | (specification 13.4). |                           | memory-input     |
|         | follow, so the advance   |          |                       |                           | hold at the fast |
|         | against a free launching |          |                       |                           | corner +0.031 ns |
|         | flop shrinks while       |          |                       |                           | or more (u_tbl1  |
|         | fast-corner hold into    |          |                       |                           | +0.038)          |
|         | ``u_tbl1`` is +0.011 ns. |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R28     | A gate that drives eight | minor    | The tree builder      | Sign-off ``clocks``       | met, run 18:     |
|         | flops directly gives     |          | gives every gate one  | (clock-pin slew) and      | clock-pin slew   |
|         | about 170 ps of slew at  |          | root buffer and       | ``electrical``            | 110 ps at most   |
|         | the typical corner,      |          | clusters its flops at |                           | at the typical   |
|         | above the 150 ps         |          | most eight to a leaf  |                           | corner,          |
|         | clock-pin limit.         |          | buffer, so no gate    |                           | electrical clean |
|         |                          |          | drives flops directly |                           |                  |
|         |                          |          | (specification 14.7); |                           |                  |
|         |                          |          | the buffer is counted |                           |                  |
|         |                          |          | in the gate's cost    |                           |                  |
|         |                          |          | (14.2).               |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+

6 Release 1.4 Review
====================

The plan of release 1.4 (a 125 MHz speed grade signed off from the same
layout as the 115 MHz grade, and release 1.3's fill-timing miss closed) was
reviewed in the same way. Each finding is answered in the design as listed
below. The status column gives the result of run 22, the release run.

+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| Finding | Failing case             | Severity | Fix                   | Test or run               | Status           |
+=========+==========================+==========+=======================+===========================+==================+
| R29     | The 125 MHz              | serious  | A design file of its  | Sign-off of the 125 MHz   | met, run 22: the |
|         | configuration names the  |          | own for the 125 MHz   | configuration with        | bench and the    |
|         | 115 MHz design file, so  |          | grade (``clk`` 8.0    | ``bench``, ``power`` and  | workload at 8.0  |
|         | the bench, gate          |          | ns, ``axi_clk`` 16.0  | ``ir``; the first line of | ns, power 31.70  |
|         | simulation, mutants and  |          | ns); each own check   | each own report names its | mW, IR 0.100%,   |
|         | workload run at 8.695 ns |          | that reads a sign-off | grade, and ``grade-bad``  | SIGNOFF PASS at  |
|         | and ``power`` and ``ir`` |          | run names the grade   | refuses the 115 MHz run   | 125 MHz; reports |
|         | fail; the own current    |          | whose run it reads    | read as the 125 MHz one   | name their       |
|         | and power checks would   |          | (specification 11).   |                           | grade; grade-bad |
|         | report the 115 MHz run's |          |                       |                           | refused          |
|         | figures as 125 MHz ones. |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R30     | The fill guard, built on | serious  | The guard is built on | ``make fill-timing`` at   | met, run 22:     |
|         | the 8.695 ns constraints |          | the 8.0 ns            | each grade and            | 1,054 nets       |
|         | with a 0.95 ns bound,    |          | constraints with a    | ``fill-timing-bad`` with  | guarded; with    |
|         | leaves endpoints between |          | bound of 0.80 ns (the |                           | fill +0.772 ns   |
|         | +0.255 and +0.95 ns at   |          | 125 MHz bar and the   | a table for each grade;   | at 115 MHz and   |
|         | 8.0 ns unguarded, and    |          | largest measured loss |                           | +0.077 ns at 125 |
|         | ``fill-timing`` refuses  |          | of one endpoint,      | the guard's net count and | MHz, no slew     |
|         | any filled setup under   |          | 0.797 ns); each grade | each layer's density in   | miss; both bad   |
|         | 0.35 ns, which the 125   |          | is judged against its | the 1.4 run record        | tables refused   |
|         | MHz grade cannot meet.   |          | own SDCs and bar      |                           |                  |
|         |                          |          | (specification 13.10).|                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R31     | The ECO case reads the   | serious  | The planted miss is   | ``make eco-cases``; the   | met after        |
|         | base's slack at 8.0 ns   |          | cut from the period   | metal-only ECO case's     | d38323f: setup   |
|         | and cuts the 8.695 ns    |          | of the grade named in | sign-off at each grade    | case 3 endpoints |
|         | SDC by it, so it plants  |          | the stage report, and |                           | to 0 (-0.150 to  |
|         | no miss; both ECO stages |          | both ECO stages take  |                           | +0.127 ns);      |
|         | size toward 0.35 ns at   |          | the setup target of   |                           | metal-only case  |
|         | either grade.            |          | the grade that their  |                           | PARTIAL at both  |
|         |                          |          | SDC names             |                           | grades, no cell  |
|         |                          |          | (specification 13.7,  |                           | added (run 22's  |
|         |                          |          | 13.9).                |                           | setup case       |
|         |                          |          |                       |                           | stopped on a     |
|         |                          |          |                       |                           | table row)       |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R32     | The sign-off's power     | serious  | The activity comes    | ``make power-modes`` and  | met, run 22:     |
|         | takes its activity from  |          | from the project's    | ``shift-activity-bad``;   | 5,501 of 5,501   |
|         | the bench, whose         |          | simulation of the     | every scan flop must      | scan flops       |
|         | ``test_mode`` run never  |          | eight chains shifting |                           | toggle; shift    |
|         | shifts a chain, so a     |          | random data at 40 ns, | toggle                    | 30.88 mW against |
|         | ``shift`` figure from it |          | timed by OpenSTA on   |                           | the bench's      |
|         | is far too low for the   |          | the final netlist and |                           | 18.75 mW         |
|         | chip's test-power        |          | the sign-off's        |                           |                  |
|         | budget.                  |          | parasitics, beside    |                           |                  |
|         |                          |          | the bench figure      |                           |                  |
|         |                          |          | (specification 14.8). |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R33     | An RMS current grows     | minor    | ``em-signal`` states  | ``make em-signal`` at 125 | met, run 22: RMS |
|         | with the square root of  |          | which current binds   | MHz and the path-class    | binds on every   |
|         | the frequency, not in    |          | on each net; the      | table of the 1.4 run      | net, worst clock |
|         | proportion, so release   |          | paths to gain time    | record                    | net 0.790 at 125 |
|         | 1.3's worst clock net    |          | are those under about |                           | MHz; on run 18,  |
|         | reads about 0.91 at 125  |          | +0.80 ns at 115 MHz.  |                           | 15 endpoints     |
|         | MHz, not 0.95.           |          |                       |                           | under +0.10 ns   |
|         |                          |          |                       |                           | at 8.0 ns        |
|         |                          |          |                       |                           | (+0.795 ns at    |
|         |                          |          |                       |                           | 115 MHz)         |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+


7 Release 1.5 Review
====================

The plan of release 1.5 (a four-thread derivative, ``wombat_ppe_t4``, on its
own outline at 115 MHz, with the tile of release 1.4 unchanged) was reviewed
in the same way. Each finding is answered in the design as listed below. The
status column gives the result of runs 24 and 25; the release run of 1.5 has
not been made. The minor findings were answered as well: the derivative's
views carry a cell name of their own, the peak memory of the mutant bench at
four threads is recorded at its first sign-off (runs 23 and 24), one
``--record`` run rewrites the tile's rows too, so the tile's manifest
comparison is what shows it held, and CI runs the locked bench at four
threads.

+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| Finding | Failing case             | Severity | Fix                   | Test or run               | Status           |
+=========+==========================+==========+=======================+===========================+==================+
| R34     | The own checks that read | serious  | The checks and their  | run-layout-bad offers the | met, run 24: the |
|         | a sign-off run pick it   |          | folders are keyed by  | tile's run as the         | tile's run       |
|         | by its clk period, which |          | configuration, and    | derivative's; the first   | refused, naming  |
|         | the derivative shares    |          | the guard holds the   | line of each report names | its database;    |
|         | with the tile's 115 MHz  |          | run's database to the | the run, its              | em-signal and    |
|         | grade, so its current    |          | configuration's       | configuration and the     | the power        |
|         | and power reports would  |          | layout (specification | database it judged        | readers name the |
|         | read the tile's run, and |          | 15).                  |                           | derivative's run |
|         | their grade-named        |          |                       |                           |                  |
|         | folders would be         |          |                       |                           |                  |
|         | overwritten by the other |          |                       |                           |                  |
|         | layout.                  |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R35     | The fill guard is built  | serious  | The derivative's      | make fill-timing and make | partly met, run  |
|         | on the 125 MHz           |          | guard is built on its | fill-loss on the          | 24: bound 1.01   |
|         | constraints with a 0.80  |          | own 115 MHz           | derivative at 115 MHz,    | ns over a loss   |
|         | ns bound, which on the   |          | constraints with its  | with their bad inputs     | of 0.601 ns, 810 |
|         | derivative, closed at    |          | bar plus its own      |                           | nets, setup      |
|         | 8.695 ns, would mark far |          | measured loss as its  |                           | +0.394 ns with   |
|         | more nets and thin       |          | bound, and            |                           | fill; one Metal2 |
|         | Metal2 further, and      |          | fill-timing takes a   |                           | window at 22.4%  |
|         | fill-timing judges both  |          | grade list and a      |                           | fails            |
|         | of the tile's grades in  |          | folder per layout     |                           |                  |
|         | one folder.              |          | (specification 15).   |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R36     | Own checks tied to the   | serious  | Each own check takes  | each check's log names    | met, run 24:     |
|         | tile's files pass while  |          | the layout that it    | the derivative's files;   | every layout     |
|         | the derivative goes      |          | judges, the interface | check-abstract-layout-bad | check passed on  |
|         | unchecked: the abstract  |          | gives the             |                           | the derivative;  |
|         | check holds every LEF to |          | derivative's          |                           | the tile's LEF   |
|         | the tile's pin windows,  |          | pin-window table, and |                           | against the      |
|         | and the scan, reset,     |          | make signoff runs     |                           | derivative's     |
|         | clock, floorplan,        |          | each check once per   |                           | table refused,   |
|         | utilization and antenna  |          | layout.               |                           | and the reverse  |
|         | checks read build/pnr.   |          |                       |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R37     | An RTL change for the    | serious  | An RTL change for the | the tile's netlist and    | met, run 25: the |
|         | derivative that moved    |          | derivative must leave | views against release 1.4 | only RTL change  |
|         | the tile would move its  |          | the three-thread      |                           | is the thread    |
|         | die, which the 52% rule  |          | elaboration           |                           | count's define,  |
|         | derives from the         |          | unchanged; otherwise  |                           | the tile's       |
|         | synthesized area, and    |          | it waits for a        |                           | netlist is       |
|         | its 125 MHz grade, which |          | release of the tile.  |                           | byte-equal and   |
|         | has 20 ps over its       |          |                       |                           | its 19 views     |
|         | target.                  |          |                       |                           | equal manifest   |
|         |                          |          |                       |                           | 1.4; no other    |
|         |                          |          |                       |                           | RTL change was   |
|         |                          |          |                       |                           | needed           |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
| R38     | Build outputs are shared | serious  | Each layout has its   | the tile's views against  | met, run 25: 19  |
|         | by kit, not by layout:   |          | own synthesis, flow   | manifest 1.4 with the     | views match; the |
|         | make THREADS=4 synth-ihp |          | and view folders and  | derivative's views built  | derivative's     |
|         | would write the tile's   |          | rules, a thread count | alongside                 | views are not    |
|         | netlist, the view rules  |          | given by hand against |                           | judged against   |
|         | write every SDC from one |          | the layout stops      |                           | manifest 1.4     |
|         | flow folder, and         |          | make, and             |                           |                  |
|         | check-manifest would     |          | check-manifest judges |                           |                  |
|         | report the derivative's  |          | one layout's list     |                           |                  |
|         | views as unlisted.       |          | against one manifest. |                           |                  |
+---------+--------------------------+----------+-----------------------+---------------------------+------------------+
