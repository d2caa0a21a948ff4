.. ======================================================================
.. integration.rst
.. Wombat-PPE notes for chip integration
.. ======================================================================

============================
Wombat-PPE Integration Notes
============================

1 Block
=======

Wombat-PPE is delivered as a hard IHP SG13G2 block, closed flat, of which the
chip carries four. The block's functions, its outline and its clocking are given
in the Wombat-PPE specification, and its ports, registers and ordering rules in
the Wombat-PPE interface. The views of this commit come from run 29, built
from the RTL of ``9dd9da6``, and the table below gives its figures. A figure
elsewhere in these notes names its run, which is run 22 (commit ``85d6767``,
release 1.4) for the tile or run 24 (commit ``ea8f827``) for the derivative
where run 29 did not measure it again.

A four-thread derivative, ``wombat_ppe_t4``, is delivered beside the tile as a
separate cell with its own GDS, LEF, Liberty models, netlists, SPEF and SDCs
(section 9). It has the tile's ports, pin edges and pin order, clocks, modes
and port budgets on a larger outline, and it is signed off at 115 MHz only. The
Wombat-PPE specification, section 15, derives the derivative's figures. The
main figures of both cells are listed below.

+---------------------------+--------------------------------------+--------------------------------------+
| Figure                    | ``wombat_ppe``, run 29               | ``wombat_ppe_t4``, run 29            |
+===========================+======================================+======================================+
| threads                   | 3                                    | 4                                    |
+---------------------------+--------------------------------------+--------------------------------------+
| die                       | 1810.0 x 1448.0 um (2,620,880 um2)   | 1855.0 x 1484.0 um (2,752,820 um2)   |
+---------------------------+--------------------------------------+--------------------------------------+
| core clock                | ``clk``, 115 MHz (8.695 ns) or 125   | ``clk``, 115 MHz (8.695 ns) only     |
|                           | MHz (8.0 ns), by speed grade         |                                      |
+---------------------------+--------------------------------------+--------------------------------------+
| bus clock                 | ``axi_clk``, ``clk`` divided by 2    | ``axi_clk``, ``clk`` divided by 2    |
|                           | (57.5 or 62.5 MHz)                   | (57.5 MHz)                           |
+---------------------------+--------------------------------------+--------------------------------------+
| standard cells, no fill   | 32,529, of them 357 spare cells      | 35,477, of them 378 spare cells      |
+---------------------------+--------------------------------------+--------------------------------------+
| memories                  | seven IHP SG13G2 SRAM macros         | the same seven macros                |
+---------------------------+--------------------------------------+--------------------------------------+
| power, sustained workload | 29.7 mW at 115 MHz, 32.3 mW at 125   | 33.3 mW at 115 MHz, at the typical   |
|                           | MHz, at the typical corner (section  | corner (section 6.2)                 |
|                           | 6.2)                                 |                                      |
+---------------------------+--------------------------------------+--------------------------------------+

2 Pins
======

The header pins are on the west edge, the descriptor pins on the east edge and
all other signal pins on the south edge, so the MAC is placed to the west and
the queue manager is reached from the east. Signal pins are on Metal3 on the
west and east edges and on Metal2 on the south edge. Each group lies in the
window that the Wombat-PPE interface, section 2.1, gives it, in the order that
the placement of the capture and launch flops chose. The LEF abstract carries
the exact positions, and ``make check-abstract`` holds it to the windows. The
derivative's pins are on the same edges and layers and in the same order,
inside the windows of its table in the Wombat-PPE interface, section 2.1, and
its LEF passed ``make check-abstract`` against that table (run 24).

3 Clocks
========

The tile takes two clocks on the south edge, ``clk`` and ``axi_clk`` at half its
frequency (Wombat-PPE specification, section 11). One layout serves two speed
grades, ``clk`` at 115 MHz (8.695 ns) and at 125 MHz (8.0 ns), and the chip
takes the SDCs of the grade that it is sold at. Both are signed off on the
same netlist, database and GDS. ``axi_clk`` must be made by
the chip's clock controller from the core clock, with its rising edges on every
second rising edge of ``clk``. The tile uses only the rising edges in the
``func`` and ``bist`` modes, and all paths between the two clocks are timed as
synchronous in one core period, with no crossing logic.

The skew between the ``clk`` and ``axi_clk`` pins must stay within 150 ps at
all corners, in either direction. The tile's constraints add this skew to the
uncertainty of all paths between the two clocks, so a larger skew at the pins
is not covered by the tile's timing.

The chip's tree is balanced to the tile's insertion delay, the delay from each
clock pin to the tile's registers, listed below as the mean arrival at the
registers that the sign-off measured with propagated clocks. The latest arrival
at any register is 2.441 ns at the slow corner (run 29), under the 2.7 ns
limit. Each memory's clock pin is reached 0.55 to 0.74 ns before the mean arrival at the
flops that launch into it and capture from it, which the tile's own timing
already contains. The insertion delays do not depend on the grade. The
derivative's figures, from run 24, are in the last two rows. Its latest arrival
at any register is 2.395 ns at the slow corner (run 29), and its memories' clock pins
are reached 0.53 to 0.70 ns before the mean arrival at the flops that they
serve, so a chip that carries both cells balances its tree to each cell's
figures.

+--------------------+----------------------+------------------------+----------------------+
| Cell and clock     | slow, 1.08 V, 125 C, | typical, 1.20 V, 25 C, | fast, 1.32 V, -40 C, |
|                    | maximum RC (ns)      | nominal RC (ns)        | minimum RC (ns)      |
+====================+======================+========================+======================+
| ``wombat_ppe``,    | 2.181                | 1.375                  | 0.922                |
| ``clk``            |                      |                        |                      |
+--------------------+----------------------+------------------------+----------------------+
| ``wombat_ppe``,    | 2.287                | 1.430                  | 0.964                |
| ``axi_clk``        |                      |                        |                      |
+--------------------+----------------------+------------------------+----------------------+
| ``wombat_ppe_t4``, | 2.100                | 1.328                  | 0.897                |
| ``clk``            |                      |                        |                      |
+--------------------+----------------------+------------------------+----------------------+
| ``wombat_ppe_t4``, | 2.057                | 1.289                  | 0.870                |
| ``axi_clk``        |                      |                        |                      |
+--------------------+----------------------+------------------------+----------------------+

3.1 Clock Gates
---------------

Four fifths of the tile's flops are clocked through 144 clock gates, each the
kit's gate with a test enable (``sg13g2_slgcp_1``), in front of one register
group and enabled by that group's whole load condition (Wombat-PPE
specification, section 14). The gates belong to the tile's own trees and add
nothing at the pins, and the insertion delays above include them. The chip
must hold ``test_mode`` low in ``func`` and ``bist``. With ``test_mode`` high
every gate is open, which the ``shift`` mode needs so that scan clocks every
flop. The power of ``shift`` is in section 6.2.

4 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI slave. Both are
active low and asynchronous at the pins, and each is synchronized on both edges
inside the tile. After a pin falls, its domain's ready and valid outputs are low
from the third rising edge of the domain's clock and its flops are cleared at
the fifth. After the pin rises, the flops are released at the fifth rising edge
and the ready outputs rise at the sixth, so the first transfer is taken at the
seventh. Both clocks must run while a reset pin is low, for at least six cycles
of each clock, so the clock controller must start the clocks before the resets
are released and keep them running through any later reset. With ``test_mode``
at 1 the synchronizers are bypassed.

A start-up runs in the following order:

1. Start ``clk`` and ``axi_clk`` with both resets low.
2. Hold both resets low for at least six ``axi_clk`` cycles.
3. Release both resets, in either order.
4. Load the program, the trie nodes and the rules over AXI4-Lite.
5. Write the start PCs and set the ``RUN`` bits.

Either reset can later be applied alone in operation. A core reset alone empties
the pipeline and the queues, halts the threads and clears the start PCs but
keeps the memories, so the host writes the start PCs and the ``RUN`` bits again.
An AXI reset alone leaves frame processing running. The effects at the ports are
listed in the Wombat-PPE interface, section 8.

5 Outline, Layers and Keep-Out
==============================

The block is a rectangle of 1.25 to 1 (width to height). The 200 x 200 um square
at the north-east corner of the core, extended to the die edges, is kept out for
the chip's process monitor: the tile places no cell, pin, wire or obstruction
there. Signals are routed on Metal2 to Metal5 and the supply straps are on
TopMetal1. The abstract obstructs Metal1 to TopMetal1 over the rest of the tile.
TopMetal2 is left wholly to the chip.

The derivative, ``wombat_ppe_t4``, has the same shape, layers and keep-out on
a die of 1855.0 x 1484.0 um. Its keep-out is the same 200 x 200 um square at
the north-east corner of its core, extended to the die edges, from
x = 1644.64 um and y = 1270.42 um. The outlines are listed below.

+-----------------------+------------------------+------------------------+
| Figure                | ``wombat_ppe``         | ``wombat_ppe_t4``      |
+=======================+========================+========================+
| die (um)              | 1810.0 x 1448.0        | 1855.0 x 1484.0        |
+-----------------------+------------------------+------------------------+
| core (um)             | 1789.44 x 1425.06      | 1834.56 x 1459.08      |
+-----------------------+------------------------+------------------------+
| keep-out, x and y     | 1599.52 to 1810.00,    | 1644.64 to 1855.00,    |
| (um)                  | 1236.40 to 1448.00     | 1270.42 to 1484.00     |
+-----------------------+------------------------+------------------------+

5.1 Metal Fill over the Tile
----------------------------

The tile's GDS carries no metal fill. The chip fills over the tile, as over the
rest of its area, with the kit's metal filler, and must meet the kit's density
rules there (at least 35% of each metal over the die and 25% in every window
of 800 um). At the kit filler's own spacing the tile stays under those
minimums, so the chip must fill more densely over it. The tile was measured
with fill at 0.6 um between shapes, which meets them.

Fill adds capacitance to the long wires that end at the memory inputs, and
the densest fill took 0.24 ns of setup from the worst path at the slow corner
(run 10). The GDS therefore carries no-fill markers (``MetalN.nofill`` and
``TopMetal1.nofill``, datatype 23, which the kit's filler keeps out of) 2 um
around every wire of the nets on setup paths that meet the slow corner at
125 MHz by less than 0.80 ns (1,054 nets in run 22, with those below), and of
the nets whose drivers reach 0.8 of a slew or load limit,
on the wire's own layer and the layers next to it. The chip's
filler must honour them. Nothing is marked on TopMetal2, which is the chip's
own layer, and the keep-out takes no fill from the tile's side.

The fill over the tile must keep to the kit filler's shapes and spacing to
metal, listed below, at 0.6 um between fill shapes on Metal1 to Metal5.

+------------------+---------------------+----------------+--------------------+
| Layer            | Fill shapes (um)    | Space to metal | Space between fill |
|                  |                     | (um)           | shapes (um)        |
+==================+=====================+================+====================+
| Metal1, Metal2   | 3.5 x 3.5 and 1 x 1 | 0.42           | 0.6                |
+------------------+---------------------+----------------+--------------------+
| Metal3 to Metal5 | 4 x 4 and 1 x 1     | 0.42           | 0.6                |
+------------------+---------------------+----------------+--------------------+
| TopMetal1        | 5 x 10              | 3.0            | 3.05               |
+------------------+---------------------+----------------+--------------------+

With that fill and the markers in place, the tile reaches the densities below
(run 22, ``make fill-timing``), over the whole die and over windows of 800 um
at a 400 um step.

+-----------+-----------------+-----------------+-------------------+
| Layer     | Global, without | Global, with    | Windows, with     |
|           | fill (%)        | fill (%)        | fill, min/max (%) |
+===========+=================+=================+===================+
| Metal1    | 27.3            | 33.5            | 30.4 / 35.9       |
+-----------+-----------------+-----------------+-------------------+
| Metal2    | 17.1            | 35.4            | 24.9 / 43.3       |
+-----------+-----------------+-----------------+-------------------+
| Metal3    | 20.8            | 37.0            | 27.0 / 44.4       |
+-----------+-----------------+-----------------+-------------------+
| Metal4    | 19.0            | 41.4            | 29.6 / 49.6       |
+-----------+-----------------+-----------------+-------------------+
| Metal5    | 10.7            | 48.5            | 32.5 / 57.3       |
+-----------+-----------------+-----------------+-------------------+
| TopMetal1 | 5.6             | 39.2            | 33.8 / 43.6       |
+-----------+-----------------+-----------------+-------------------+

Metal1 stays under the 35% global minimum over the tile, so the chip's fill
over its own area, or Activ and GatPoly fill, must make it up. The wider guard
of the 125 MHz grade leaves one window of Metal2 at 24.9%, just under the
25% window minimum, which the chip's fill around the tile must make up too.

The effect of the fill was measured by extracting the tile with and without
it at both RC corners and timing every mode at each corner. Fill was extracted
as grounded metal, which bounds the added capacitance from above. These are the
project's own figures, since the sign-off's figures hold for the tile without
fill. The worst slack of each grade is listed below (run 22); hold does not
depend on the grade.

+--------------+--------+----------------+----------------+----------------+----------------+
| Mode and     | Corner | Setup, no fill | Setup, fill    | Hold, no fill  | Hold, fill     |
| grade        |        | (ns)           | (ns)           | (ns)           | (ns)           |
+==============+========+================+================+================+================+
| func, bist,  | slow   | +0.815         | +0.772         | +0.021         | +0.045         |
| 115 MHz      |        |                |                |                |                |
+--------------+--------+----------------+----------------+----------------+----------------+
| func, bist,  | slow   | +0.120         | +0.077         | +0.021         | +0.045         |
| 125 MHz      |        |                |                |                |                |
+--------------+--------+----------------+----------------+----------------+----------------+
| func, bist,  | fast   | +2.935         | +2.921         | +0.014         | +0.018         |
| 115 MHz      |        |                |                |                |                |
+--------------+--------+----------------+----------------+----------------+----------------+
| func, bist,  | fast   | +2.240         | +2.226         | +0.014         | +0.018         |
| 125 MHz      |        |                |                |                |                |
+--------------+--------+----------------+----------------+----------------+----------------+
| shift, 115   | slow   | +2.415         | +2.291         | +0.021         | +0.045         |
| MHz          |        |                |                |                |                |
+--------------+--------+----------------+----------------+----------------+----------------+
| shift, 125   | slow   | +1.720         | +1.596         | +0.021         | +0.045         |
| MHz          |        |                |                |                |                |
+--------------+--------+----------------+----------------+----------------+----------------+

Fill delays both clock trees. At the slow corner the mean arrival at the
registers of ``clk`` moves from 2.181 to 2.235 ns and that of ``axi_clk`` from
2.287 to 2.327 ns, so a chip tree balanced to the tile with fill in place
should allow for the filled figures. The capacitance that fill adds at the slow
corner is 5.1% at the median and 17.0% at the 95th percentile on the clock
nets, 0.9% and 12.9% on the nets of the 200 worst setup paths, and 6.9% and
23.5% on the nets at half a slew or load limit or more. No pin passes a slew
or load limit with fill, since the tile holds every memory input to its slew
limit over 1.33, the largest rise that fill gave such a net.

The derivative's GDS carries markers of the same kind, built on its own
115 MHz constraints. They surround the nets on setup paths that meet the slow
corner by less than 1.01 ns, its 0.35 ns bar plus the largest loss of one
endpoint under fill without markers (0.654 ns in ``func`` and ``bist`` on the
database of run 23), and the nets at 0.8 of a slew or load limit (810 nets in
run 24). The chip fills over it by the same rules.

With that fill and its markers in place, the derivative reaches the
densities below (run 24, ``make fill-timing``), over the whole die and over
windows of 800 um at a 400 um step.

+-------------+-------------------+-------------------+---------------------+
| Layer       | Global, without   | Global, with fill | Windows, with fill, |
|             | fill (%)          | (%)               | min/max (%)         |
+=============+===================+===================+=====================+
| Metal1      | 27.7              | 33.7              | 30.4 / 36.0         |
+-------------+-------------------+-------------------+---------------------+
| Metal2      | 16.9              | 34.4              | 22.4 / 41.6         |
+-------------+-------------------+-------------------+---------------------+
| Metal3      | 20.6              | 36.0              | 24.4 / 43.1         |
+-------------+-------------------+-------------------+---------------------+
| Metal4      | 18.3              | 41.2              | 26.8 / 49.2         |
+-------------+-------------------+-------------------+---------------------+
| Metal5      | 10.7              | 48.4              | 31.4 / 58.3         |
+-------------+-------------------+-------------------+---------------------+
| TopMetal1   | 5.6               | 40.3              | 34.7 / 44.5         |
+-------------+-------------------+-------------------+---------------------+

One window of the derivative stays under the kit's 25% window minimum with the
chip's fill. Metal2 reaches 22.4% in the window from (800, 400) to (1600, 1200)
um, where the drawn metal covers 12.0% and the markers 14.3%, and Metal3 24.4%
in the same window. Without the markers the same fill would give about 24.5% on
Metal2 there, so the markers are not the only cause. The window lies inside the
derivative, so the chip's fill around it cannot make it up, and ``make fill-
timing`` ends with a failure of its density check on run 24. Metal1 and Metal2
stay under the 35% global minimum over the derivative (33.7% and 34.4%), which
the chip's fill over its own area must make up as for the tile.

The derivative's slacks with and without the chip's fill are listed below,
at 115 MHz only (run 24, read from the timing sessions of ``make
fill-timing``, whose summary was not written because its density check
failed).

+--------------+----------+----------------+----------------+----------------+----------------+
| Mode         | Corner   | Setup, no fill | Setup, fill    | Hold, no fill  | Hold, fill     |
|              |          | (ns)           | (ns)           | (ns)           | (ns)           |
+==============+==========+================+================+================+================+
| func, bist   | slow     | +0.460         | +0.394         | +0.016         | +0.050         |
+--------------+----------+----------------+----------------+----------------+----------------+
| func, bist   | fast     | +2.888         | +2.843         | +0.021         | +0.022         |
+--------------+----------+----------------+----------------+----------------+----------------+
| shift        | slow     | +2.141         | +1.611         | +0.016         | +0.050         |
+--------------+----------+----------------+----------------+----------------+----------------+
| shift        | fast     | +6.245         | +6.078         | +0.021         | +0.027         |
+--------------+----------+----------------+----------------+----------------+----------------+

6 Supply
========

The tile has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its pins are the
TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, running north to south across
the whole block, and the chip's grid connects to them from TopMetal2. Inside,
the Metal1 rails are joined to the straps by via stacks, and the memories'
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins by Metal5 stripes across their Metal4
pins.

Static IR drop is budgeted per rail. The tile's share is 2% (24 mV) from its
TopMetal1 pins to the cells, with the activity of the sustained workload, and
the sign-off measured 0.100% (1.20 mV, run 22 at 125 MHz; 0.092% at 115 MHz)
with the straps fed along their
length. The chip's drop to the tile's pins comes on top of this, because the two
levels are in series, so the chip grid must hold its drop to the tile within the
share of the chip's budget that is left after the tile's 2%.

The derivative's supply is the tile's, with the same pair at 1.2 V, the same
TopMetal1 straps at the same width and pitch across its wider die (25 pin
shapes of each net) and the same 2% budget. Its sign-off measured 0.094% (1.12
mV on ``VSS``, 0.079% on ``VDD``) at 115 MHz (run 24).

6.1 Current Density
-------------------

The tile's supply grid, clock nets and busiest signal nets stay within the
direct-current limits of the technology LEF at the fast corner on the
sustained workload at 125 MHz, the worse grade (Wombat-PPE specification,
section 12.4). The supply grid reads 0.326 of its limit at worst and the clock
nets 0.790, by RMS current, which binds on every net. These limits hold for a failure
rate below 0.01% after 11 years at 105 C. Above a junction temperature of
105 C the chip must derate them by the foundry's figures, which the open kit
does not give.

Each TopMetal1 strap delivers at most 2.95 mA in the busiest eighth of the
workload at 125 MHz (run 22), so a single TopVia2 cut (10 mA) from the chip's
TopMetal2 is enough for each strap, and a strap fed at one end only stays at
about a tenth of its limit.

The derivative's current is judged at 115 MHz, its only grade, on the same
limits (Wombat-PPE specification, section 15.8). Its clock nets read 0.860
of the RMS bound at worst and its busiest signal nets 0.202, at the fast
corner (run 24).

The derivative's supply grid reads 0.270 of its limit at worst in the
busiest eighth of the workload at the typical corner, 0.332 at the fast
corner, and each of its TopMetal1 straps delivers at most 2.73 mA, so the
same single TopVia2 cut per strap is enough.

The kit's views give only a direct-current figure for each layer and cut. A
chip team needs the following from the foundry before it can sign off
electromigration:

- limits for bidirectional (AC) average and RMS current, with the recovery
  that the average of a bidirectional wire may take,
- peak current limits for short pulses,
- derating of every limit with temperature, in particular above 105 C, the
  temperature of the tile's slow corner being 125 C,
- self-heating (Joule heating) limits, as the temperature rise allowed for an
  RMS current, and the rise to assume from neighbouring wires.

6.2 Power
---------

The power below is the sign-off's, from the activity of the final netlist and
its extracted parasitics (``make power-modes``), for each grade of the tile
(run 22) and for the derivative at 115 MHz (run 24). The ``func`` figures come
from the sustained workload, the ``bist`` figure from the testbench's march
run, each at its own corner's Liberty, supply and extraction. The chip's budget
takes the cell, the corner of its own analysis and the grade that the chip is
sold at.

+-----------------------------+-----------+-----------------+-----------------+--------------------+
| Mode and run                | Corner    | ``wombat_ppe``, | ``wombat_ppe``, | ``wombat_ppe_t4``, |
|                             |           | 115 MHz (mW)    | 125 MHz (mW)    | 115 MHz (mW)       |
+=============================+===========+=================+=================+====================+
| ``func``, workload          | typical   | 29.16           | 31.70           | 33.44              |
+-----------------------------+-----------+-----------------+-----------------+--------------------+
| ``func``, workload          | slow      | 24.24           | 26.35           | 27.82              |
+-----------------------------+-----------+-----------------+-----------------+--------------------+
| ``func``, workload          | fast      | 36.08           | 39.21           | 41.12              |
+-----------------------------+-----------+-----------------+-----------------+--------------------+
| ``bist``, march             | typical   | 23.09           | 25.10           | 24.34              |
+-----------------------------+-----------+-----------------+-----------------+--------------------+
| ``shift``, chain simulation | typical   | 30.88           | 30.88           | 34.79              |
| (project's own figure)      |           |                 |                 |                    |
+-----------------------------+-----------+-----------------+-----------------+--------------------+
| ``shift``, bench            | typical   | 18.75           | 18.75           | 21.16              |
| ``test_mode`` run           |           |                 |                 |                    |
+-----------------------------+-----------+-----------------+-----------------+--------------------+


In ``shift`` every clock gate is open and the clocks run at 25 MHz in both
grades. The chip's test-power budget takes the chain-simulation figure: all
eight chains shift random data at 40 ns, every one of the 5,501 scan flops
toggles, and OpenSTA times that activity on the final netlist with the
sign-off's typical parasitics. The bench's ``test_mode`` run, the only shift
activity that the sign-off has, holds ``scan_en`` low and shifts no chain, so
its figure is too low for the budget. Shift power was measured at the typical
corner only.

The derivative draws more on the workload because four threads handle 16%
more frames in the same time (Wombat-PPE specification, section 15.7). In its
chain simulation all 6,393 scan flops toggle.

7 Timing Views
==============

All ports are registered next to their pins, and the port budgets are the
external delays listed in the Wombat-PPE interface, section 2. They count from
the mean clock arrival at the tile's registers, so the chip must meet them with
its tree balanced to the insertion delay of section 3. ``desc_ready``,
``s_axi_bready`` and ``s_axi_rready`` act on output registers inside the same
cycle and have the shortest internal paths, so the chip must not exceed their
external delays.

The Liberty models are written from the routed tile, one corner each, each from
its own RC corner's extraction. The clock pins of the models carry the
insertion delay, so the chip times the tile's arcs from its own clock arrival at
the pins. The models have no input driving cell, so the chip's own drivers and
wires are added by the chip's timing. Clock-to-output arcs can read up to 1.5%
early at the budget loads, because the model counts the tile's own pin wire
against the driver only once. ``make check-models`` compares every arc with
flat timing of the routed tile to 20 ps or 3%, whichever is larger, once
under each grade's constraints. The models do not depend on the period,
because every setup, hold, clock-to-output and insertion arc is measured from
the clock edge, so one set serves both grades, and the models written under
the two grades' constraints are identical apart from the library name.

+--------------------------+------------------------+---------------------+
| Model                    | Cells and memories     | Parasitics          |
+==========================+========================+=====================+
| ``wombat_ppe_slow.lib``  | 1.08 V, 125 C          | maximum RC          |
+--------------------------+------------------------+---------------------+
| ``wombat_ppe_typ.lib``   | 1.20 V, 25 C           | nominal RC          |
+--------------------------+------------------------+---------------------+
| ``wombat_ppe_fast.lib``  | 1.32 V, -40 C (SRAM    | minimum RC          |
|                          | -55 C)                 |                     |
+--------------------------+------------------------+---------------------+

Setup is judged with the slow model and hold with the fast one. Hold inside the
tile has its least margin at the fast corner, +0.014 ns in run 22, and
+0.023 ns on memory write data (section 11).

The derivative's models (``wombat_ppe_t4_slow.lib``, ``wombat_ppe_t4_typ.lib``
and ``wombat_ppe_t4_fast.lib``) are written in the same way, under its
115 MHz constraints only. Hold inside the derivative has its least margin on
memory write data, +0.021 ns at the fast corner (``tbl0_wdata[28]`` into
``u_tbl1``) and +0.016 ns at the slow corner (``hdr0_wdata[18]`` into
``u_hdr1``), in run 24.

8 Test
======

8.1 Scan
--------

The tile has eight scan chains, inserted and stitched by the flow in placement
order, on ``scan_in[7:0]`` and ``scan_out[7:0]`` on the south edge. With
``test_mode`` at 1 the reset synchronizers are bypassed and the clock gates are
held open, and ``scan_en`` at 1 selects the chains. In ``shift`` mode both clock
pins carry the tester clock, at most 25 MHz, and the port budgets of the
functional modes apply against it. A chain that passes from the ``axi_clk``
tree to the ``clk`` tree does so through a lockup latch (``scan_lockup_*``).
The chains are listed below, as ``make check-scan`` shifted them through the
final netlist of each cell (run 22 and run 24).

+-------+-------------------+-------------------+-------------------+-------------------+
| Chain | Flops,            | Lockup latches,   | Flops,            | Lockup latches,   |
|       | ``wombat_ppe``    | ``wombat_ppe``    | ``wombat_ppe_t4`` | ``wombat_ppe_t4`` |
+=======+===================+===================+===================+===================+
| 0     | 688               | 1                 | 799               | 1                 |
+-------+-------------------+-------------------+-------------------+-------------------+
| 1     | 688               | 1                 | 800               | 1                 |
+-------+-------------------+-------------------+-------------------+-------------------+
| 2     | 687               | 1                 | 799               | 0                 |
+-------+-------------------+-------------------+-------------------+-------------------+
| 3     | 688               | 0                 | 799               | 0                 |
+-------+-------------------+-------------------+-------------------+-------------------+
| 4     | 688               | 0                 | 799               | 0                 |
+-------+-------------------+-------------------+-------------------+-------------------+
| 5     | 687               | 0                 | 799               | 0                 |
+-------+-------------------+-------------------+-------------------+-------------------+
| 6     | 688               | 0                 | 799               | 0                 |
+-------+-------------------+-------------------+-------------------+-------------------+
| 7     | 687               | 0                 | 799               | 0                 |
+-------+-------------------+-------------------+-------------------+-------------------+

8.2 Memory BIST
---------------

Each memory macro is tested by March C- in parallel with the others, with the
functional clocks running:

1. Raise ``bist_en``. The tile stops issue, drops ``hdr_ready``, drains the
   pipeline and raises the macros' BIST enable. The header stream must be idle,
   between headers, while ``bist_en`` is high. A header in progress when it rises
   is finished after the BIST exit, and the core reset that ends the lock frees
   its slot.
2. Pulse ``bist_start``. ``bist_done`` and ``bist_fail`` clear and the march
   runs.
3. Wait for ``bist_done``. Each ``bist_fail`` bit is one macro's result, in the
   order prog0, prog1, tbl0, tbl1, hdr0, hdr1, scratch (bits 0 to 6). The same
   bits are in ``BIST_STATUS`` (done in bit 0, running in bit 1, locked in bit
   2, fail in bits 14:8), and ``IRQ_STATUS`` bit 3 is set when ``bist_done``
   rises.
4. Lower ``bist_en``. The result holds until the next march or a core reset.
   The march has overwritten the memories, so the threads stay locked until a
   core reset, after which the program, trie and rules are loaded again.

A core reset in mid-march aborts it and clears ``bist_done`` and the fail bits.

9 Hand-Off Views
================

The hand-off is built by ``make views`` from a clean checkout into
``build/views``, and ``make manifest`` lists each file with its size and
SHA-256. The manifest of release 1.4 is ``runs/manifest_1.4.csv``, those of
releases 1.3, 1.2, 1.1 and 1.0 ``runs/manifest_1.3.csv``,
``runs/manifest_1.2.csv``, ``runs/manifest_1.1.csv`` and
``runs/manifest_1.0.csv``.

+---------------------------------+----------------------------------------------------+
| View                            | Contents                                           |
+=================================+====================================================+
| ``wombat_ppe.gds``              | IHP SG13G2 layout of ``wombat_ppe``, with filler   |
|                                 | cells and no-fill markers, no metal fill           |
+---------------------------------+----------------------------------------------------+
| ``wombat_ppe.lef``              | abstract: pins, obstructions, keep-out left open   |
+---------------------------------+----------------------------------------------------+
| ``wombat_ppe_{slow,typ,fast}``  | Liberty timing model per corner (section 7)        |
| ``.lib``                        |                                                    |
+---------------------------------+----------------------------------------------------+
| ``wombat_ppe_{slow,typ,fast}``  | parasitics per RC corner (maximum, nominal,        |
| ``.spef``                       | minimum)                                           |
+---------------------------------+----------------------------------------------------+
| ``wombat_ppe.v``,               | gate-level netlist with scan, without and with     |
| ``wombat_ppe_pg.v``             | supply pins                                        |
+---------------------------------+----------------------------------------------------+
| ``wombat_ppe_{func,shift,bist}``| constraints of each mode at 115 MHz as applied     |
| ``.sdc``                        | after the clock tree                               |
+---------------------------------+----------------------------------------------------+
| ``wombat_ppe_125_{func,shift,`` | constraints of each mode at 125 MHz as applied     |
| ``bist}.sdc``                   | after the clock tree                               |
+---------------------------------+----------------------------------------------------+
| ``wombat_ppe_sky130.v``,        | sky130hd reference netlist at 85 MHz and its       |
| ``wombat_ppe_sky130.sdc``       | constraints                                        |
+---------------------------------+----------------------------------------------------+
| ``port_table.rst``              | each sky130 macro and clock cell with its IHP      |
|                                 | replacement and each kit's timing                  |
+---------------------------------+----------------------------------------------------+

The two netlists are required to produce the same descriptor trace, cycle for
cycle, on the sustained workload, and ``make check-trace`` compares them.

The four-thread derivative has the same views under its own cell name,
``wombat_ppe_t4``, built by ``make LAYOUT=wombat_ppe_t4 views`` into
``build/wombat_ppe_t4/views``. The name is the GDS top cell, the LEF macro, the
netlist module, the Liberty cell and the SPEF design, so that the two layouts
cannot be mistaken for each other in a chip. Its constraints are those of 115
MHz (``wombat_ppe_t4_{func,shift,bist}.sdc``), and the sky130 reference views
belong to the tile alone. The flow's database and the sign-off keep the RTL's
design name, ``wombat_ppe``, for both layouts. The derivative is a separate
cell, signed off at 115 MHz only, and none of its views may be mixed with the
tile's. Its Liberty models passed ``make check-models`` under its ``func`` SDC
at all three corners, every one of the 760 arcs within 20 ps or 3% of flat
timing of the routed cell (run 24).

9.1 Dates and Rebuilds
----------------------

The GDS and the three SPEF files are the only views whose format carries a
date. Each takes, in UTC, the date of the last commit that changed an input of
the build, instead of the time of the run. Commits that change only the run
records (``runs/``), the documents (``doc/``) or the README leave that date
alone, so the release commit, which adds the records of its own run, builds
the same views as the commit that the run was made from. In the GDS it is the modification and access time of
the library and of every structure, and in the SPEF it is the ``*DATE`` line of
the header. ``SOURCE_DATE_EPOCH`` (seconds since 1970) replaces the commit date
when it is set, and the build stops when neither is available. No view holds a
path of the build, so a rebuild of one commit reproduces every view byte for
byte.

``make manifest`` records the date of each dated view in the column
``source_date_epoch``, which is empty for the other views. The views of release
1.4 are compared with its manifest as follows:

1. Check out the release commit and build the views with ``make views`` (or
   ``make signoff``). No date is set by hand.
2. Run ``make check-manifest MANIFEST=runs/manifest_1.4.csv``.

From release 1.5 each row of a manifest names its layout in a first column,
``layout``. ``make manifest`` writes the rows of the views of ``LAYOUT``, and
``make manifest-release`` writes ``build/manifest.csv`` with the views of both
layouts, each read from its own folder. ``make check-manifest`` judges the views
of ``LAYOUT`` against that layout's rows alone and notes the rows of the other
layout without judging them. The rows of a manifest without the column, such as
that of release 1.4, are taken as the rows of the layout judged.
``make check-manifest-release`` judges both layouts against every row.

Release 1.1 took the date of the commit itself, so its views match
``runs/manifest_1.1.csv`` only when they are built with
``SOURCE_DATE_EPOCH`` set to the manifest's ``source_date_epoch``.

The check passes when every view of the manifest is built with its size and
SHA-256 and no other view is built. It builds nothing itself, so a view that
has not been built is reported as missing. Each difference is reported on a
line of its own, as the following table shows.

+----------------------+-------------------------------------------------------+
| Line                 | Meaning                                               |
+======================+=======================================================+
| ``FAIL missing``     | the manifest lists a view that is not built           |
+----------------------+-------------------------------------------------------+
| ``FAIL unlisted``    | a view is built that the manifest does not list       |
+----------------------+-------------------------------------------------------+
| ``FAIL size``        | the view's size differs from the manifest's           |
+----------------------+-------------------------------------------------------+
| ``FAIL hash``        | the view's SHA-256 differs from the manifest's        |
+----------------------+-------------------------------------------------------+
| ``FAIL date``        | the view was built with another date, which the line  |
|                      | gives for the rebuild                                 |
+----------------------+-------------------------------------------------------+
| ``FAIL layout``      | a row or a built view is named for another cell than  |
|                      | the layout that it is listed or built under           |
+----------------------+-------------------------------------------------------+

The manifest of release 1.0 was written before the views took the commit date
and has no ``source_date_epoch`` column. Its GDS and SPEF rows hold the time of
their own run, so a rebuild cannot match them, and the check reports these four
views by hash. The other twelve views match it. The release 1.0 database
restreamed and extracted again differs from the released GDS only in its date
records and from each released SPEF only in the ``*DATE`` line.

10 Spare Cells and Metal-Only ECOs
==================================

The base layers hold 18 groups of spare cells (Wombat-PPE specification,
section 13.8), so that a logic fix after tape-out needs new metal masks only.
Each group has two inverters, two NAND2, two NOR2, an AND-OR-invert, an
OR-AND-invert, an XOR2, a multiplexer, a buffer, two flops behind a clock gate
whose enable is tied low, two unconnected antenna diodes and its tie cells.
``build/pnr/reports/4_spares.rpt`` lists each group with its place. The
derivative has 18 groups of the same contents by the same rule, listed in
``build/wombat_ppe_t4/pnr/reports/4_spares.rpt``. The spare
flops are clocked by ``clk`` only and are not on a scan chain, so a fix that
needs a register on ``axi_clk``, or one that must be scanned, needs new base
layers.

A metal-only ECO is ordered as a case folder like ``tests/cases/eco_metal``:
a unified diff of ``rtl/`` and the matching diff of the testbench's reference
model. ``make eco-metal`` then builds the patched copies, synthesizes them,
computes and maps the patch onto the spares, routes it, and writes the new
database, GDS, netlists and views into ``build/eco_metal`` (the
derivative's into ``build/wombat_ppe_t4/eco_metal``). Its reports
(``build/eco_metal/wombat_ppe_eco_metal.rpt`` at 115 MHz and
``wombat_ppe_125_eco_metal.rpt`` at 125 MHz, and the derivative's
``wombat_ppe_t4_eco_metal.rpt``) list the spares used, the nets
rerouted, the layers changed and the slack before and after, and the case's
sign-off run at each grade judges it against the base (specification,
section 13.9). The base layers, pins and outline stay as released, so the
chip takes only the changed metal and via masks.

On release 1.4's base, the planted case of ``tests/cases/eco_metal``
(``HDR_DROPS`` counting halt drops as well) took five spare gates and both
spare flops of group 01, rerouted 17 nets on Metal2 to Metal4, and left the
worst setup slack at the base's +0.815 ns at 115 MHz and +0.120 ns at 125 MHz.
A spare flop hangs on the free clock tree and a gated register captures
later, so the stage checks hold after routing and puts a spare buffer, or two
spare inverters, ahead of an endpoint that the change feeds and that misses,
by metal; on this base none missed. Its sign-off run at each grade passed
every check but mutants, which it leaves out, with no cell added, moved or
removed (run record, section 10). An ECO for a part sold at 125 MHz is held
to the 125 MHz target by the stage and signed off at both grades.

11 Known Limitations
====================

- Hold margin inside the tile is small at the fast corner (+0.014 ns with
  the 50 ps hold uncertainty already taken, and +0.023 ns on the memory write
  data into ``u_tbl1``). The chip must not add hold
  pessimism on these paths beyond its own tree's skew.
- The memories' timing rests on the kit's Liberty views of the SRAM macros, and
  the fast view is characterized at -55 C where the cells are at -40 C.
- The minimum-RC SPEF and the fast Liberty model of releases 1.0 and 1.1 were
  written at 0.786 of the nominal capacitance instead of 0.88, so their fast
  views are about 11% light on wire capacitance. Release 1.2's views are not.
- The kit's density deck was not run on the GDS, which carries no fill. The
  densities with fill in section 5.1 come from the project's own fill in a
  scratch database, and the timing with fill from grounded fill.
- Electromigration is judged against the kit's direct-current figures alone
  (section 6.1). The worst clock net reads 0.877 of the RMS bound at the fast
  corner at 125 MHz (run 29).
- Under the 125 MHz grade's wider fill guard, one 800 um window of Metal2
  reaches 24.9% with fill, under the kit's 25% (section 5.1).
- The outline is release 1.3's, 1810.0 x 1448.0 um, and the pins keep their
  edges, order and windows (Wombat-PPE interface, section 2.1).
- The spare flops are clocked by ``clk`` only and are on no scan chain. A fix
  that needs a register on ``axi_clk`` or a scanned register needs new base
  layers.
- The sky130 reference is a synthesized netlist without layout, so its timing
  is judged only by the early constraint checks.
- The derivative, ``wombat_ppe_t4``, is signed off at 115 MHz only. Its views
  and constraints hold for no faster clock, and it has no 125 MHz grade.
- The derivative's hold margin is small on memory write data (+0.016 ns at
  the slow corner and +0.021 ns at the fast corner, run 24).
- With the chip's fill, one 800 um window of Metal2 inside the derivative
  reaches 22.4%, under the kit's 25%, and 24.4% even without its no-fill
  markers (section 5.1, run 24). The chip's fill outside the cell cannot make
  it up.
