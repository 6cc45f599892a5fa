.. ============================================================================
.. spec.rst : specification of the ifakara-ste tracking domain
.. ============================================================================

=========================================
ifakara-ste tracking domain specification
=========================================

The tracking domain ``ste_trk`` of the ifakara-ste 4D echocardiography
processor follows up to 1,024 myocardial mesh nodes from one volume to the
next in acoustic coordinates (range r, azimuth a, elevation e). Area and strain
are computed downstream from the node trajectories. For each node the domain
compares a reference kernel from the previous volume with a search region of
the current volume by the sum of absolute differences (SAD), finds the best
integer displacement in a coarse and a fine search, and refines it to 1/32
voxel by a parabolic fit on each axis.

The domain is built in ASAP7 for 1.0 GHz. Eight identical tracking tiles
(``ste_tile``) sit on the switched rail VDD_TRK, which the board regulator
turns off when tracking is idle. The top, on the always-on rail VDD, holds the
dispatcher, the position tables, a 256-bit AXI4 manager, the register ring,
the power sequencer, the clamps and a beam-bus pipeline that only passes
through. Ports, registers and protocols are given in the interface document of
this specification. This document describes the units, the numerics and the
physical design, and derives the sizes and margins.

1. Operation
============

Software loads the seed positions of all nodes once, through the register ring
and an AXI seed load, into the position tables. For each new volume it starts
the domain. The dispatcher then reads the nodes in order from the current
position table and hands each one to a free tile. The tile loads the node's
kernel from the previous volume and its search region from the current
volume, runs the search and the fit, and returns the new position. The top
writes that position into the other position table and to memory. When every
node is done the tables swap roles, so each node's new position seeds its
search in the next volume.

The main figures of the domain are listed in the next table.

=============================== ==============================================
Item                            Value
=============================== ==============================================
Nodes per volume                1 to 1,024
Tiles                           8, one node at a time each
Search region                   32 r x 32 a x 16 e voxels, 8 bits
Kernel                          16 r x 16 a x 8 e voxels
Coarse search                   7 x 7 x 3 points at step 2 (147)
Refinement                      26 points around the coarse best
Fit resolution                  1/32 voxel
SAD lanes per tile              64 (parameter LANES, 32 also supported)
Cycles per node at 64 lanes     about 6,342 (budget 6,500)
Clocks                          clk_core 1.0 GHz, clk_ring 50 MHz
Memory interface                AXI4, 256 bits, 64 outstanding reads
Macros                          84 (80 in tiles, 4 at the top)
Cells                           about 222,000
=============================== ==============================================

2. Tile
=======

2.1 Data flow
-------------

A tile takes a node (its seed position) from the dispatcher, computes the
block centre, and requests the kernel and then the region as 160 read bursts.
The loader writes the arriving beats into the kernel store and the region
banks. When all 576 beats are in, the search controller runs the coarse search
and the refinement through the gather and the SAD array. The fit unit then
computes the subvoxel position, and the result unit offers the 64-bit result
entry to the top.

The units of the tile are listed in the next table.

=================== =======================================================
Unit                Function
=================== =======================================================
Port registers      One register stage on every port
Request generator   Block centre, the 160 burst addresses in load order
Loader              Places kernel and region beats into their macros
Region banks        Eight 256x64 macros holding the 32 x 32 x 16 region
Kernel store        Two 64x256 macros holding the 16 x 16 x 8 kernel
Gather              Line buffer, rotation and funnel feeding 64 lanes
SAD array           64 absolute differences and a pipelined adder tree
Search controller   Candidate sequence, accumulators, best and cube sums
Fit                 Parabolic fit per axis with a 5-bit restoring divider
Result              New position, saturation, flags, result entry
Ring segment        32-bit capture-only status segment on clk_ring
=================== =======================================================

2.2 Request generator
---------------------

The block centre is computed per axis from the seed P (11.5 fixed point) and
the volume size, as given in section 3.1. The region and the kernel start on
brick boundaries, so the generator issues the kernel as 32 bursts of 2 beats
and the region as 128 bursts of 4 beats, in the order fixed by the interface
document (kernel first, elevation brick fastest, then region, azimuth brick
fastest). A request is made in every cycle in which the previous one was
taken, so the requests never limit the load.

The kernel has no prefetch. It travels with the region of the same node,
which keeps the read-data port without a ready safe: every beat has a free
write port when it arrives.

2.3 Loader and region banks
---------------------------

A region beat holds brick (rb, ab, eb) of the region, which is four lines of
8 range voxels, one for each azimuth a = 2ab + i and elevation e = 2eb + j (i,
j in 0..1). Region voxel (r, a, e), counted from the region start, is held as
follows::

    bank  = (e + 4a) mod 8
    word  = 8a + 4 (e div 8) + (r div 8)
    byte  = r mod 8

The four lines of one beat fall into four different banks, so the loader
writes a beat in one cycle as four whole 64-bit words. Any 2 azimuth rows by 4
elevation planes fall into eight different banks, which is what the gather
reads in one cycle. The mapping uses every word of every bank exactly once.

2.4 Kernel store
----------------

A kernel beat holds one kernel brick, which is written as one 256-bit word.
Kernel brick (rb, ab, eb), counted from the kernel start, is held in macro
m = eb mod 2 at word 16 (eb div 2) + 2ab + rb. Only words 0 to 31 (buffer 0)
are used. Because the kernel bursts are requested with the elevation brick
fastest, successive bursts alternate between the two macros. The second macro
is kept for the gather, which needs one kernel word from each macro in the
same cycle.

2.5 Gather
----------

The 64 lanes cover 8 range by 2 azimuth by 4 elevation voxels of one
candidate. A group is one azimuth row pair p (kernel rows 2p and 2p + 1) and
one elevation quad q (kernel planes 4q to 4q + 3) of the kernel, so a
candidate has 16 groups and each group has two halves of 8 range voxels.

For candidate offset (dr, da, de) the group needs the region lines
a = 2p + 8 + da + i and e = 4q + 4 + de + j (i in 0..1, j in 0..3), 32 range
voxels each. These eight lines lie in eight different banks. The gather reads
them as four columns of eight words (column w holds range voxels 8w to
8w + 7 of every line), one column per cycle, into a 32-word line buffer. On
the way in the words are rotated by (e0 + 4 a0) mod 8, where (a0, e0) is the
group's first line, so that line slot j + 4i always holds line (i, j).

From the line buffer a funnel shifter takes 8 consecutive range voxels of
every line, starting at range voxel o + 8h, where o = 8 + dr is the range
offset and h the half. The kernel hold register supplies the matching kernel
voxels, which are the bricks (rb = h, ab = p, eb = 2q) and (h, p, 2q + 1), one
word from each kernel macro. All range candidates that share the azimuth and
elevation offset use the same line buffer, so each group is computed for 7
range candidates in coarse search and for 3 (or 2) in refinement, one half per
cycle, in ascending range offset with half 0 before half 1.

The path from bank address to lane operand is exactly 4 cycles: address
register, macro read, line buffer, operand register.

The line buffer has a single copy, so the next group's columns are written
while the current group is still being computed. Counting the current group's
compute cycles from 0, with cycle C the first compute cycle of the next group,
the next group's columns are written in ascending column order in the cycles
given in the next table. A column written in cycle W is read by the funnel
from cycle W + 1 on. A read in cycle W still sees the old contents. Each slot
lies after the current group's last read of that column and before the next
group's first read of it.

================================ ============== ====== ============= ==============
Search phase and range base      Offsets o      C      Columns       Write cycles
================================ ============== ====== ============= ==============
Coarse                           2 to 14, even  14     0, 1, 2, 3    11, 12, 13, 14
Refinement, base 2, 4 or 6       b - 1 to b + 1 6 or 4 0, 1, 2       C-2, C-1, C
Refinement, base 8               7 to 9         6 or 4 0, 1, 2, 3    C-3 to C
Refinement, base 10, 12 or 14    b - 1 to b + 1 6 or 4 1, 2, 3       C-2, C-1, C
================================ ============== ====== ============= ==============

In the table b = 8 + cr is the range offset of the coarse best cr. C is 4 in
the refinement row through the cube centre, which computes only b - 1 and
b + 1, and 6 in the other eight rows. The slack is zero in the refinement rows,
so these slots are exact. The kernel hold register is split the same way. Its
half-h part (two words, 512 bits) is rewritten in cycle C - 1 + h, just after
the current group's last use of that half.

With 32 lanes a group is one azimuth row pair and one elevation pair, and every
cycle count of the search doubles.

2.6 SAD array
-------------

Each lane forms the absolute difference of two unsigned 8-bit voxels. The 64
differences are summed by an adder tree of six levels to a 14-bit sum
(64 x 255 = 16,320), pipelined at two adder levels per stage, so the tree has
three stages after the difference stage. The search controller adds the group
sums of a candidate into one 19-bit accumulator per range candidate
(2,048 x 255 = 522,240 < 2^19).

2.7 Search controller
---------------------

The coarse search visits dr and da in -6, -4, ..., 6 and de in -2, 0, 2. It
computes one (da, de) row of 7 range candidates at a time, 16 groups of 14
cycles each, and compares the finished sums in the visit order of section 3.3.
The refinement then computes the nine rows of the cube around the coarse best,
in the same way with 3 range candidates per row (2 in the centre row). The
controller keeps the 27 sums of the cube, the centre sum coming from the
coarse search, for the fit.

The search starts only when the whole load is in, because the banks are
single-port and the loader's writes would otherwise contend with the gather.

2.8 Fit and result
------------------

The fit unit takes, for each axis, the three cube sums on the line through
the refined best along that axis and computes the subvoxel offset as in
section 3.4. The quotient comes from a restoring divider that produces 5
quotient bits, one per cycle, and the three axes share it. The result unit
adds the displacement to the seed, saturates it to the volume, and assembles
the result entry with its flags and the scaled best sum.

3. Numerics
===========

The reference model and the RTL agree bit for bit on everything in this
section. Positions are stored as P = 32 x position, 16 bits unsigned.

3.1 Block centre, region and kernel
-----------------------------------

Each axis has a step s and a half width h, as listed in the next table.

====== ====== ============ ============== ===============================
Axis   Step s Half width h Region voxels  Kernel voxels
====== ====== ============ ============== ===============================
r      8      16           32             16
a      2      16           32             16
e      2      8            16             8
====== ====== ============ ============== ===============================

The block centre on each axis is::

    c = s x floor((P + 16 s) / (32 s)), then clamped to [h, size - h]

The region is voxels c - h to c + h - 1 of the current volume and the kernel
is voxels c - h/2 to c + h/2 - 1 of the previous volume. Both consist of whole
bricks.

3.2 Sum of absolute differences
-------------------------------

Kernel voxel k = (kr, ka, ke) runs over [0, 16) x [0, 16) x [0, 8), K(k) is the
kernel voxel and R the region voxel counted from the region start. The SAD of
candidate d = (dr, da, de) is::

    SAD(d) = sum over k of | K(k) - R(kr + 8 + dr, ka + 8 + da, ke + 4 + de) |

3.3 Visit order and ties
------------------------

The coarse candidates are dr, da in {-6, -4, ..., 6} and de in {-2, 0, 2},
visited with de outermost, then da, then dr, each ascending. The best starts
with the first candidate and is replaced only by a strictly lower sum, so the
first minimum in visit order wins.

The refinement visits the 26 points (cr + i, ca + j, ce + k) with i, j, k in
{-1, 0, 1}, except the centre, with k outermost, then j, then i, each
ascending. Its best starts as the coarse best (cr, ca, ce) with its sum and is
replaced only by a strictly lower sum.

3.4 Fit
-------

For each axis x, let c_x be the coarse best coordinate on that axis and b the
refined best. The samples S-, S0 and S+ are the sums at c_x - 1, c_x and
c_x + 1 on the line through b along x, with the other two coordinates taken
from b. All three lie in the cube. Then::

    N = S- - S+
    D = S- - 2 S0 + S+

If D > 0, the offset in 1/32 voxel is f = sign(N) x q, where
q = floor(16 ``|N|`` / D) from the divider when ``|N| < 2D``, and q = 32 otherwise. The
displacement in 1/32 voxel is 32 c_x + f.

If D <= 0, the lowest of S-, S0 and S+, taken in the order -1, 0, +1 and
replaced only by a strictly lower sum, gives k. The displacement is
32 (c_x + k) and the axis's flat flag is set.

The divider starts with the remainder 16 ``|N|`` and for i = 4 down to 0
subtracts D x 2^i when the remainder is at least that value, setting quotient
bit i. It runs only when ``|N| < 2D``, so 5 bits hold the quotient.

3.5 New position and flags
--------------------------

Per axis the new position is P + displacement, saturated to
[0, 32 x size - 1]. An axis that saturates sets its edge flag. A position that
lands exactly on 0 or 32 x size - 1 is not saturated and sets no edge flag.
The result entry carries the three positions, lost = 0, the read error flag of
the load, the three flat and three edge flags and bits 18 to 11 of the best
sum after refinement. The bit layout is given in the interface document, section 5.

The tile's result never has lost set. From release 1.1 (change 1) the top sets
lost in the result of every dispatched node whose tile result has any of
edge_r, edge_a or edge_e set, and keeps the other fields as the tile gave
them (4.2). A saturated position is the volume's boundary, not a tracked
position. In release 1.0 such a node is written with lost clear and is
searched again around that boundary in the next volume. From release 1.1 its
result is written as lost, and the node drops out of every later volume.

4. Top
======

4.1 Units
---------

The units of the top are listed in the next table.

=================== =============================================================
Unit                Function
=================== =============================================================
Dispatcher          Nodes 0 to N - 1 in order, one record per tile, start
                    stagger (offer spacing from release 1.1), lost nodes
                    written without a tile
Position tables     Four 256x128 macros, both tables in every word
AXI manager         Tile reads, seed load and result writes on one AXI4 port
Register ring       Top segment, tile bypass, command and status crossings
Power sequencer     Run state, tile clock gates, tile resets, clamps
Clamps              One gate on every tile output bit, to 0
Beam pipeline       528 bits through two clk_core registers
=================== =============================================================

4.2 Dispatcher
--------------

The dispatcher reads node n from table v of the position tables and checks the
seed. A seed with lost set, or with a position at or beyond 32 x size on any
axis, is not dispatched. Its result is the seed entry with lost set, which is
written to the table and to memory at once. Any other node goes to the lowest
free tile, and the dispatcher keeps one record per tile (node number and seed
entry) until the tile's result arrives.

In release 1.0 the k-th tile receives its first node no earlier than 576k
cycles after the start was accepted. One load takes 576 beats, so the tiles'
loads follow each other on the read channel without queueing. Every node takes
the same number of cycles, so the tiles stay staggered for the rest of the
volume while every seed is dispatched. A run of lost seeds breaks the stagger
(5.5).

From release 1.1 (change 1) a node is offered to a tile no earlier than 576
cycles after the previous node was taken, in every part of the volume. The
start-stagger counter keeps this spacing. It is loaded with 575 when a node is
taken and counts down to zero, where the next offer may go. It is cleared when
a start is accepted, so the first node of a volume is offered at once and the
spacing counts only from takes in the same volume. Lost seeds are
written back while it counts. The per-tile start stagger of release 1.0 is
gone. With every seed dispatchable the tiles still take their first nodes
about 576 cycles apart. After a run of lost seeds, release 1.0 can hand out
nodes a few cycles apart, and release 1.1 never closer than 576 cycles.
Section 5.5 gives the reason.

When a result arrives, the dispatcher writes the whole table word of that node
(new entry in table 1 - v, seed entry from the record in table v) and passes
the entry to the AXI manager. Dispatch reads and result writes on one macro
are arbitrated in any order, because a result write never changes the entry
that a later dispatch reads.

From release 1.1 (change 1) the dispatcher sets lost in the new entry of every
dispatched node whose tile result has any of edge_r, edge_a or edge_e set. The
positions, the flat and edge flags, read_error and best_sum stay as the tile
gave them. That entry goes with lost set into table 1 - v and into the result
write. In the next volume the node is therefore not dispatched, and its result
is its seed entry with lost set, as for any lost seed, until seeds are loaded
again. A user of release 1.0 sees the same entry with lost clear and the node
tracked again from the volume's boundary.

4.3 AXI manager
---------------

The manager serves one tile's load at a time, in the order of the loads'
first requests, and splits bursts at 4 KB boundaries. It counts outstanding
read bursts against a limit of 64 and routes each returning beat by its ID to
the tile (bits 2 to 0) with the kernel flag (bit 3) and the error flag. It
issues the result writes as single 8-byte beats and runs the seed load in
bursts of 16 beats. After an abort it completes every transaction already
issued and discards the read data. Its ports are never stalled by the tiles,
because ``axi_rready`` is always 1 and every tile takes a beat in every cycle.

4.4 Register ring
-----------------

The top segment of 181 bits holds the power controls, the commands, the
configuration and the status. Each tile's 32-bit segment has a bypass
multiplexer in the top, with one select for all eight. The select changes only
at a ring update, so the ring length is constant during a shift. A mux chain
of eight bypasses stays far below half the 20 ns ring period, as required by
"An extension to JTAG for at-speed debug on a system", section
"Re-configurable boundary scan".

The top segment sits at the input end of the ring, so its bits leave through
the tile segments. Beside each tile segment the top keeps a 32-bit shadow
register that shifts the same data on ``clk_ring`` and stands in for the
segment's output while that tile's ring clamp is set. The top bits therefore
pass a clamped tile intact, and only that tile's status reads 0. The interface
document gives the rule in its section 8.1.

The configuration is copied into ``clk_core`` registers when a start or a
seed load is accepted. The copy is safe without a synchronizer on each bit,
because the ring fields have been stable since the update that gave the
command, which reaches the core only through a synchronizer.

4.5 Power sequencer and clamps
------------------------------

The sequencer runs on ``clk_core`` with its own synchronizers for pwr_good
and the isolation request. Every control that gates a ``clk_core`` path (valid
masks, clamps, tile clock gates, tile resets) changes on a ``clk_core`` edge.
The clamp on the tiles' ring outputs is a ``clk_ring`` register. The order of
the steps on entering and leaving run is given in the interface document,
section 9.

Every tile output bit passes one plain gate in the top that forces it to 0,
the inactive value of every valid, ready, data and scan output. ASAP7 has no
isolation cell, so these gates are ordinary logic, placed in the spine along
the tile's edge. They are forced open while ``scan_mode`` is 1.

4.6 Beam pipeline
-----------------

The 512 data bits, the valid and the 15 sideband bits of the beam bus pass
through exactly two ``clk_core`` registers with no reset and no enable. The
first stands in the west third of the spine and the second in the east third.

5. Performance
==============

5.1 Cycles per node
-------------------

The cycles of one node at 64 lanes, from its first read request to its
result, are derived in the next table.

=================================================== ===========
Step                                                     Cycles
=================================================== ===========
Load, 64 kernel and 512 region beats, one per cycle         576
First-beat read latency at the AXI port                     150
Coarse search, 147 candidates x 2,048 / 64                4,704
Refinement, 26 candidates x 32                              832
Line buffer fill, pipeline drain, fit and result       about 80
Total                                               about 6,342
Budget                                                    6,500
=================================================== ===========

The margin is 158 cycles, or 2.4%. A scratch harness of the top RTL, started
cold with a fixed latency and one beat per cycle, measured 6,344 to 6,348
cycles from the first read request to the result for the eight first nodes at
150 cycles of latency, and 6,391 to 6,444 cycles at 192. The workload run of
the top testbench prints ``FIGURE node_cycles 6346``. Neither is a sign-off
figure.

At 32 lanes each of the 173 candidates takes 32 cycles more, so the budget is
6,500 + 173 x 32 = 12,036 cycles. A copy of the tile testbench with LANES =
32 measured 11,892 cycles at 150 cycles of latency (scratch run at commit
97dde7a), about 11,900 and 144 cycles inside the budget. It is not a
sign-off figure.

5.2 Volume time
---------------

The k-th tile starts 576k cycles after the volume start, so the last tile starts
7 x 576 = 4,032 cycles late. Each tile handles at most ceil(N / 8) nodes. A
volume ends when the last result write has its response, which adds the
memory system's write response latency and at most 50 cycles of the result
path. With 150 cycles of write response latency a volume of N nodes ends
within::

    ceil(N / 8) x 6,500 + 7 x 576 + 200 cycles

which is 17,232 cycles for 16 nodes and 836,232 cycles (0.84 ms) for 1,024
nodes at 1.0 GHz.

From release 1.1 the first node is offered at once and every later node no
earlier than 576 cycles after the previous take (4.2). With every seed
dispatchable the k-th tile again starts about 576k cycles after the start,
because a tile's period of about 6,381 cycles is longer than the 8 x 576 =
4,608 cycles of spacing, and the bound stays as given. A run of L lost seeds
delays the tiles that wait behind it by its own length, about 19L cycles,
while it adds about 6,500 / 8 = 812 cycles a node to the bound, so the bound
holds with lost seeds as well. A volume of 16 dispatched nodes ends about
280 cycles inside the bound, so a first offer that waited 576 cycles would
miss it (design review, case E3).

5.3 AXI read bandwidth
----------------------

Eight tiles read 8 x 576 = 4,608 beats about every 6,342 cycles, which
loads the read channel to 73%, or 23 GB/s of the 32 GB/s that a 256-bit port
carries at 1.0 GHz. The result writes (one beat per node) and the seed load
(before a volume) add little.

5.4 Outstanding reads
---------------------

At one beat per cycle with 150 cycles of latency, 150 beats must be in flight.
A load begins with the 2-beat kernel bursts, so the limit is set by the start
of the load. The manager keeps up to 64 bursts outstanding. The first 64 bursts
of a load, 32 kernel and 32 region, carry 192 beats, and any later 64 carry
more. That covers 192 cycles of latency at one beat per cycle, 42 cycles more
than the nominal latency. The integration notes require the memory system to
accept 64 outstanding reads. With 48, the first bursts of a load carry only
128 beats, so the channel idles for about 24 cycles in every load and the
first nodes of a volume queue behind each other (design review, case T1).

5.5 Offer spacing
-----------------

Release 1.0 staggers the loads from the volume start alone. A seed that is not
dispatched is written back without a tile, and each such write-back costs the
dispatcher about 19 cycles, because at most 8 writes are outstanding and each
waits 150 cycles for its response. The next node is offered only after the
write-back, while the start stagger runs on. Tile k becomes eligible 576k
cycles after the start however late tile k - 1 took its node, so the load of
tile k overlaps the one before it by that delay. From about 10 lost nodes at
the start of a volume node_cycles exceeds 6,500. After a run of about 30 lost
nodes at least two tiles are free and eligible, and they take the next nodes
a few cycles apart. The manager serves one load at a time, so the second load
waits about 576 cycles behind the first on the read channel, and that node
takes about 6,900 cycles (node_cycles) against the budget of 6,500. With 300
lost nodes at the start of a volume all eight tiles take nodes together, and
the last of them takes about 10,400 cycles (design review, case E1). Such
runs are rare in release 1.0, where only seeds outside the volume or loaded
as lost are not dispatched. From release 1.1 they are common, because a node
whose position saturates to the volume is lost and never returns.

The offer spacing of release 1.1 (4.2) keeps every load alone on the read
channel in every part of the volume, so each node takes the cycles of 5.1
however many lost seeds come before it. The spacing costs nothing in steady
state, where eight loads take 4,608 of a node's 6,346 cycles, so each tile
becomes free again well after the spacing of the other seven has run out.
A run of up to about 30 lost seeds between two dispatched nodes is written
back within the spacing and costs no time either.

6. Floorplan
============

6.1 Outline
-----------

The block is a rectangle with the tiles in two rows of four on either side of a
west-east spine. Tile k stands in row k div 4 (0 north) and column k mod 4
from the west. The south row is the same tile mirrored about the x axis, so
every tile's pin edge faces the spine. With a tile of W x H um, channels of
12 um, an edge margin of 5 um and a spine of height S, the die is::

    (4W + 46) x (2H + S + 10) um

The spine height S = 92 um is set by the 84 um position-table macros with a
4 um halo. For W = H = 155 um the die is 666 x 412 um, an aspect of 1.62 : 1.
A square tile keeps the aspect at or above 1.6 : 1 for W of 147 um or more,
and no square tile reaches 1.9 : 1. The outline is fixed at RTL freeze, after
trial synthesis of the tile.

6.2 Tile
--------

A tile is near square at 53% utilization (cells, taps and macros over the
core area). Its ten macros take 8,730 um2 (eight 256x64 of 16.7 x 42.0 um and
two 64x256 of 33.3 x 46.8 um), so a 155 um tile leaves 4,000 um2 of cell area
at 53%, or 0.154 um2 per cell for 26,000 cells.

The banks stand in two facing columns of three with their pins toward the
centre, and the other two banks stand on the far edge. The kernel macros are
next to the SAD array. The line buffer and the funnel sit between the banks
and the lanes, and the loader and the port registers sit along the spine edge.
Every signal pin is on the spine-facing edge, about 530 pins on vertical
layers. Routing uses M1 to M6 with the power pins on M6.

6.3 Spine and pins
------------------

The regions of the spine and the pin edges are listed in the next table.

============================ ======================================================
Region                       Contents
============================ ======================================================
Spine, west third            Beam input ports, first beam register, read-data
                             fan-out to tiles 0, 1, 4 and 5, one pair of
                             position tables centred on the channel between
                             columns 0 and 1
Spine, centre                AXI manager, dispatcher, ring top segment, power
                             sequencer, clk_core trunk from the middle channel
Spine, east third            Second beam register, beam output ports, read-data
                             fan-out to tiles 2, 3, 6 and 7, the other pair of
                             position tables centred on the channel between
                             columns 2 and 3
Along each tile edge         That tile's clamp gates, clock gate and pin buffers
North edge                   AXI pins (666), centred over tiles 1 and 2, routed
                             straight south on M7
West and east edges          Beam pins (528 each), within the spine's band
South edge                   Ring, power, scan, clock and reset pins (221)
============================ ======================================================

A position table blocks M1 to M4 over 84 um of the spine's 92 um, so nets
along the spine pass a pair on M5 and M6 or in the strips beside it. The pairs
stand at the channels, where fewer nets run along the spine than at the tiles'
pin edges, and the spine's M6 straps cross each table only in a band across
its middle. With the pairs in the spine's centre global routing overflowed
(design review, case T21). Top nets cross tiles only on M7 and are never
buffered over a tile. The
south-edge pins reach the spine on M7 across the south row, unbuffered, except
clk_core, which runs in the middle channel between tiles 5 and 6.

6.4 Layers
----------

The tiles route on M1 to M6. The top routes signals on M1 to M7, and M8 and M9
carry power only. The top's M7 straps join the tiles' M6 power pins.

7. Clocks and resets
====================

``clk_core`` enters on the south edge in the middle channel, is buffered only
in that channel, and drives a trunk along the spine with one tap for each
tile's clock gate and for the spine's own registers. Each tile's clock comes
from its clock gate in the spine, which the power sequencer controls. The top's
tree is balanced to the tiles' inner insertion delay. ``clk_ring`` is a small
tree to the ring registers and the tiles' ring pins.

The tiles' timing views carry the tiles' extracted wires, and the top is
timed, balanced and repaired with them and the specified uncertainties alone.
At the tile edges the top's timing with the views lies within 3.3 ps of flat
timing across the hierarchy (top run 14 of the run records, commit 405aa89).
The difference stays, because a view holds the tile's clock wire as one
capacitance at its clock pin (10.4 fF), where flat timing also sees the
wire's resistance. The tile's clock gate is therefore about 3.6 ps slower
with the view at FF, so hold into a tile reads up to 3.2 ps worse than in
flat timing and hold out of a tile up to 2.2 ps better.

Every register bank with an enable is clock-gated through the clock gate
wrapper, whose test enable is driven by ``scan_en``. Logic uses synchronous
reset from the synchronized reset, because ASAP7's scan flops have no
asynchronous reset. The AXI handshake outputs are the exception, which are
forced low from the asynchronous assertion of ``rst_core_n``.

The signals that cross between the two clocks are listed in the next table.
Each crossing is constrained to at most 1 ns, the ``clk_core`` period.

============================== ================ ======================================
Signal                         Direction        Method
============================== ================ ======================================
pwr_good                       pin to both      Two-stage synchronizer in each domain
iso_req                        ring to core     Two-stage synchronizer
Commands                       ring to core     One-cycle update pulse, two-stage
                                                synchronizer, rising edge detected
Configuration                  ring to core     Copied at an accepted command, stable
                                                since the update
Power fault                    core to ring     Level held until iso_req is seen set,
                                                synchronizer, sets iso_req
tile_ready, status bits        core to ring     Two-stage synchronizers
nodes_done                     core to ring     Gray code through synchronizers
Tile counters                  core to ring     Inside the tile, Gray code or held
============================== ================ ======================================

A command crosses as a pulse of one ``clk_ring`` cycle rather than as a
toggle. A ring reset returns a toggle register to 0, which the core would take
as a command. The pulse needs no acknowledge, because commands are kept at
least 4 ``clk_ring`` cycles apart and the core takes one within that time.

8. Power
========

8.1 Domains
-----------

The block has two power domains, as the next table shows. Both rails are
0.7 V, so no level shifter is needed.

=========== ========== =========================================================
Domain      Supply     Contents
=========== ========== =========================================================
PD_TOP      VDD, VSS   Top logic, position tables, clamps, beam pipeline
PD_TILE     VDD_TRK,   The eight tiles
            VSS
=========== ========== =========================================================

The UPF describes both domains, their supply ports and nets, and two power
states: both on, and VDD_TRK off with VDD on. The isolation strategy covers
every output of PD_TILE with clamp value 0, located in the parent, mapped to
the clamp instances of the RTL, and enabled by the clamp registers of 4.5.
There is no retention and no switch cell. VDD_TRK is switched off the chip by
the regulator that ``pwr_req`` controls.

8.2 Power grid and IR drop
--------------------------

Bumps stand on one lattice of 50 um pitch, VDD_TRK and VSS over the tiles
and VDD and VSS over the spine, so that a chip's bump array can take the
block under it. The lattice's columns stand 25 um either side of the die's
middle line and its rows 25 um either side of the spine's middle line. A
column then stands over the middle of each pair of position tables, and one
within 17.7 um of each tile's centre line (10.8 um at tiles 0, 3, 4 and 7).
A row lies on the centre line of each tile row. Over a tile VDD_TRK and VSS
alternate in both directions, and VDD_TRK takes the site nearest the middle
of the tile's centre line. Over the spine VDD takes both rows of the column
over each table pair and VSS both rows of the columns either side, and the
nets alternate elsewhere. A site over a channel or a tile's edge takes VSS.
The grid stage stops on a bump off the lattice, two bumps on one site, a VDD
bump outside the spine or a pad outside the die. The next table gives the
bumps of each net.

========= =========================== ============ ======
Net       Over the tiles and channels Over spine   Total
========= =========================== ============ ======
VDD_TRK   40 (5 a tile)               0            40
VSS       44                          16           60
VDD       0                           12           12
========= =========================== ============ ======

The limit is a static drop of 3% per rail at 1.25 times the peak workload.
Static drop is linear in current, so at the peak workload itself the limit
is 3% / 1.25 = 2.4%, or 16.8 mV. The drops of the two levels add, so the
limit is split as 0.5% (3.5 mV) inside the tile and 1.9% (13.3 mV) at the top.

The peak workload is every tile in coarse search with all banks reading each
cycle, the AXI reads at full rate and the beam bus toggling at 50%. The macro
power at that workload is estimated from 3.0 mW per 256x64 and 4.5 mW per
64x256 or 256x128 macro accessed every cycle, as the next table shows.

========================== ===== =============== ==============
Macros                     Count Access rate     Power (mW)
========================== ===== =============== ==============
Region banks               64    every cycle     192
Kernel macros              16    2 of 14 cycles  10.3
Position tables            4     rare            below 1
========================== ===== =============== ==============

The logic power comes from the activity of the workload run of each level's
testbench, counted over a window that the run prints, as section 8.3 gives,
and is added in the IR analysis. At about 1.9 W/mm2 over the tiles (estimate)
the top meets 1.9% only with wide, dense M8 and M9 straps, source points over
each bump's pad footprint, and M7 straps kept over tiles 1 and 2 between the
AXI wires. The tiles draw about 590 mW of the top's 630 mW, so the M8 and M9
straps repeat in the order VSS, VDD_TRK, VSS, VDD_TRK, VDD, which gives the
tile rails two straps in five. The drop analysis draws each tile's current at
the middle of each M6 supply pin, which puts the whole of it on the tile's
centre line. Over each tile the M7 straps alternate VSS and VDD_TRK every
1.35 um, and the strap nearest that line (0.40 um from it) is VDD_TRK's,
since VDD_TRK takes the bump site nearest the middle of that line.

8.3 Workload window
-------------------

The power and IR analyses of each level count activity only inside a window
of its workload run, which the run prints as two figures in ns. The window is
the stretch of normal operation with the most switching logic, since the
macros are already counted at their peak estimates.

In the tile the window is the second node's search, from its last read beat
(``search_from_ns``) to its result (``search_to_ns``), 5,608 cycles in the
tile workload run. The search controller and the SAD array work through all
of it, and no load runs beside it. The eight banks read together in the fill
cycles of each candidate group, 31.72% of the window's cycles. The first node
is left out because its load starts from reset with the array idle.

At the top the window runs from the first read request of the last tile's
first load (``peak_from_ns``) to the first result write of a tracked node
(``peak_to_ns``), 2,314 cycles in the top workload run. Seven tiles search
while the eighth loads at the full AXI read rate, and then all eight search.
Each tile counts at the power of its own level's window.

These windows fall short of the peak workload of 8.2 in two ways, as the
measured rates in the next table show. The tiles' banks read in about a third
of the cycles, since a search reads them only to fill its candidate groups,
and the tiles' fill cycles are staggered. The AXI reads run at full rate only
while the last tile loads, 576 of the window's 2,314 cycles. The power and IR
analyses count every bank and kernel macro at its estimate for an access in
every cycle (33 mW a tile, 264 mW in all, above the 202 mW of the table in
8.2). The position tables count by their activity.

The drop at the peak workload itself comes from a second sign-off
configuration of each level that a chip takes (``signoff/peak/``), run with
its power and ir checks alone, on the same layout, limits and bump feed
points. Its windows lie inside the same workload runs, as the next table
shows. Every tile counts at its peak run's power at the block, so all eight
tiles read every bank in every cycle there.

=========== ========================================= ====================================
Level       Peak window                               Measured by
=========== ========================================= ====================================
Tile        Four cycles of the second node's coarse   The bank read trace of ``make
            search in which all eight banks read at   rates-LEVEL``, read at the four
            every edge (one candidate group's fill)   edges
Block       The last tile's first load, 576 cycles,   ``make peak-window-LEVEL``: a read
            while the seven others search             beat at every edge, beam bus bits
                                                      changing at 50.0%
=========== ========================================= ====================================

=================================== =============== ===============
Rate in the window                  Tile            Top
=================================== =============== ===============
Cycles with every bank reading      31.72%          0% (all 64)
Bank reads, share of bank-cycles    31.72%          28.49%
AXI read beats per cycle            0, no load      0.3146
Beam bus bits changing per cycle    no beam bus     50.04%
=================================== =============== ===============

The bank rates come from ``make rates-ste_tile`` and ``make rates-ste_trk``,
which trace the bank macro reads of the workload run, and the AXI and beam
rates from the workload runs themselves (commit 92cc982).

8.4 IR and clamp results
------------------------

The drops of each rail at the peak workload, in the tile and in the top,
their sum and that sum at 1.25 times the peak workload are given in the next
table. They come from the peak configurations of 8.3, run with their power
and ir checks alone on the layouts of the closing ``make signoff`` run at
commit 78b3d4b (the working build's final DEFs equal that run's), with the
bump feed points of that commit. The tile's VDD pin is the top's VDD_TRK,
and VDD has no drop inside a tile. The sum adds each level's worst point,
wherever it lies, so it bounds the drop at any one point from above. All
figures are estimates, since the macro power is the estimate of 8.2.

=========== ============ ============ ============ ================ ========
Rail        Tile         Top          Sum          Sum at 1.25 x    Limit
=========== ============ ============ ============ ================ ========
VDD         none         1.584%       1.584%       1.980%           3%
VDD_TRK     0.397%       1.818%       2.215%       2.769%           3%
VSS         0.434%       1.686%       2.120%       2.650%           3%
=========== ============ ============ ============ ================ ========

At the top the worst VDD point is position table 1's supply pin, and the
worst VDD_TRK and VSS points are tiles 7 and 3, whose centre lines stand
17.7 um from the nearest bump column. Each level also meets its own share,
the tile 0.5% and the top 1.9%. At the workload window the whole sign-off
runs of the same closing run read 0.430% in the tile and VDD 1.518%,
VDD_TRK 1.370% and VSS 1.575% at the top.

The clamp simulation runs on the final top netlist, after its ECO, with every
tile output unknown while VDD_TRK is off, from four start states of the top's
flip-flops. No top flip-flop or block output becomes unknown, and the ring
reads back through the bypassed tile segments (``make clamp-ste_trk``, passed
in the same closing run).

9. Scan
=======

Every flip-flop is a scan flop except the synchronizer and reset-synchronizer
stages. Chains stay in one clock domain and hold at most 800 flops. A tile has
12 chains and the top 8, on ports ``scan_in`` and ``scan_out`` as the interface
document assigns them. Tile chains 0 to 10 hold the ``clk_core`` flops and
chain 11 the ``clk_ring`` ring registers. Each chain output passes the clamp of
its own clock, the ``clk_core`` clamp for chains 0 to 10 and the tile's
``clk_ring`` clamp for chain 11, so every clamp changes on an edge of the
clock that drives its chain. The clamps are forced open in scan mode. In scan
mode the reset synchronizers are bypassed, the clock gates are enabled by
``scan_en`` during shift and ``pwr_req`` is forced to 1 so that VDD_TRK stays
on. Shift runs at 100 MHz on every clock.
The RTL declares the scan ports and ties the chain outputs to 0. The flow
replaces the flops and stitches the chains by location.

10. Budgets
===========

10.1 Timing
-----------

The timing budgets of the block are derived in the next table from the
1,000 ps ``clk_core`` period and the 30 ps setup uncertainty.

============================ ==================================================
Interface                    Budget
============================ ==================================================
Tile ports                   600 ps outside every tile port in the tile's
                             constraints. The tile has 400 ps from the port to
                             its register. The top has 570 ps for its register,
                             wires and the clamp gate.
Beam bus                     400 ps outside at each end. The end segments have
                             about 570 ps of wire and buffers, the middle
                             segment between the two registers about 970 ps.
AXI                          450 ps outside, 520 ps from the pin to the first
                             register in the spine.
Ring and power pins          9 ns outside on the 20 ns clk_ring period.
Crossings                    At most 1 ns (set_max_delay), the clk_core period.
Scan shift                   100 MHz on every clock, 30% of the period outside
                             each port.
============================ ==================================================

Each tile port has a register at both ends, so a tile-to-top path never
carries more than the port's wires, its buffers and the clamp gate.

10.2 Threshold voltage mix
--------------------------

SLVT cells may be at most 25% of the cells at each level, and LVT cells are
free. Synthesis and repair use LVT cells by default and SLVT only on paths that
miss, and the project's own script counts the SLVT share of each level.

10.3 Cells
----------

The cell budget at synthesis is listed in the next table.

=========== ========= =========== =======================================
Level       Cells     Macros      Note
=========== ========= =========== =======================================
Tile        26,000    10          LANES = 64
Top         14,000    4           Own logic, without the tiles
Total       222,000   84          8 x 26,000 + 14,000
=========== ========= =========== =======================================

Hold buffers on the macro inputs (about five for each of about 1,100 inputs in
a tile) and the port buffers come on top after layout, which puts the routed
top nearer 19,000 cells. The run records compare the synthesis count with these
estimates and report the routed count beside it.

11. Verification
================

A Python reference model computes the tracking of every node bit for bit from
a volume pair and writes the vectors that the testbenches read. The top
testbench is written from this specification apart from the RTL. Its workload
run starts a volume cold, keeps all eight tiles busy with at least 16 nodes at
150 cycles of read latency, and prints ``FIGURE node_cycles N``, the largest
number of cycles from a node's first read request to its result. The run also
checks that the volume ends within the bound of 5.2. The specification's
target is node_cycles at most 6,500. The tile has a testbench of its own for
its sign-off.

11.1 Test plan
--------------

Each case of the next table is covered by one run of a testbench, named as
bench and run: ``ste_trk`` is the block's testbench and ``ste_tile`` the
tile's own. ``ste_trk_kept_on`` is a block testbench of its own whose
regulator keeps VDD_TRK on while pwr_req is 0, as section 3 of the
integration notes allows. Besides the outcome named in the table, every run
checks its results against the model and the protocol and reset values of every port
that its bench drives or watches. A reset "ends" at the edge that the interface document defines
in its section 1.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Case
     - Run
     - Outcome checked
   * - Cold volume, 16 nodes, 150 cycles of read latency
     - ``ste_trk`` workload
     - Results, table words, node_cycles at most 6,500, the volume bound, the
       power window figures
   * - Jittered latency, interleaved read data, queued loads
     - ``ste_trk`` jitter
     - Results, load order, tiles queued out of tile number order
   * - Seed load, two volumes, table 0 read back
     - ``ste_trk`` seeds
     - Start refused before the seeds, both tables, read-back through lost
       entries
   * - Every tile on every seed
     - ``ste_trk`` table_words
     - 264 nodes, 33 a tile, every tile tracks every dispatched seed,
       nodes_done of each tile past 32
   * - Read and write errors
     - ``ste_trk`` errors
     - Error flags, seeds_valid, start refused after a failed seed load
   * - Abort
     - ``ste_trk`` abort
     - Abort over the last node and in a load, transactions drained, volume
       run again
   * - rst_core_n alone in mid-traffic
     - ``ste_trk`` reset_core
     - Handshake outputs low from the assertion, ring kept, core status
       cleared, start refused
   * - rst_core_n alone, no traffic
     - ``ste_trk`` reset_core
     - Reset values, seeds reloaded, volume run
   * - Access at the first edge after rst_core_n ends
     - ``ste_trk`` reset_core
     - RREADY and BREADY high at that edge, a seed load given at the first
       ``clk_ring`` edge after it taken
   * - rst_ring_n alone in mid-traffic
     - ``ste_trk`` reset_ring
     - pwr_req cleared at the first ring edge, volume aborted and drained,
       ring fields at reset values
   * - Access at the first edge after rst_ring_n ends
     - ``ste_trk`` reset_ring
     - Shift and update before the end do nothing. A power request at the
       first edge, given while pwr_good is still high, may be accepted or
       refused, and the power-up of the integration notes must complete
       either way
   * - Power-down in mid-traffic
     - ``ste_trk`` power
     - Clamps, tile_ready, abort drained, ring bypassed with VDD_TRK off
   * - Power-up, access right after the clamps release
     - ``ste_trk`` power
     - Start given from the update that clears iso_req and again every 4
       ``clk_ring`` cycles, first read request within 120 cycles and 5
       ``clk_ring`` cycles of that update, start while busy refused, volume
       correct, tile segments back in the ring
   * - pwr_good dip
     - ``ste_trk`` glitch
     - iso_req and power_fault kept, restart through the power-up sequence
   * - Power-up, power-down and two more power-ups with VDD_TRK kept on
     - ``ste_trk_kept_on`` kept_on
     - Every power request accepted, pwr_req at the port as captured,
       pwr_armed kept by the first request and cleared by the second,
       pwr_good held at 1, clamps engaged at a capture within the 16-cycle
       tile reset, tile counts cleared at every entry into run, a checked
       volume after each power-up
   * - rst_ring_n alone in mid-traffic with VDD_TRK kept on
     - ``ste_trk_kept_on`` reset_ring_kept_on
     - pwr_req cleared at the first ring edge, volume aborted and drained,
       pwr_armed 0 with pwr_good high, a power request at the first edge
       after the reset ends accepted, tile counts cleared, a volume from the
       kept seeds checked
   * - Scan mode
     - ``ste_trk`` scan_power
     - pwr_req held at 1 in scan mode
   * - Tile rst_core_n alone in the load, in the search and with the result
       offered
     - ``ste_tile`` reset
     - Outputs at reset values, counters cleared, the node offered again is
       tracked
   * - Access at the first edge after the tile's rst_core_n ends
     - ``ste_tile`` reset
     - A node offered from the first cycle is taken at the second edge, as
       the clamps open
   * - Tile rst_ring_n alone in mid-shift while the core searches
     - ``ste_tile`` reset
     - Shift stage cleared, controls in reset do nothing, the search goes on
   * - Access at the first edge after the tile's rst_ring_n ends
     - ``ste_tile`` reset
     - A capture at that edge reads the running node's state

Both kept-on runs also run on the metal tree with its power request patch
reversed, where each must fail on the refused request (``make
power-kept-on``).

The clamps of a tile open in the cycle after its core reset is released, so
the tile run that offers a node from the first cycle after the reset covers
the access at the first cycle after the clamps release. At the block, a start
can be taken no earlier than that cycle, because it needs the tiles to run,
and a command reaches the core through its synchronizer, so the power run
gives the start again about every 4 ``clk_ring`` cycles. Of the bound, the
120 cycles hold the 16 reset cycles, the synchronizers and the fixed path from
an accepted start to the first read request, and the 5 ``clk_ring`` cycles
hold one command interval.

12. RTL freeze
==============

The RTL of both levels (``rtl/`` and ``upf/``) is frozen at commit fa690c7,
the last commit that changed it. The first full pass of both levels to GDS and
their whole sign-off runs called for no RTL change. A later change to the RTL
needs a reason from a report, a review case or a failing test, named in its
commit.

13. Change 1 as an ECO
======================

Release 1.1 is release 1.0 with change 1, which writes the result of an edge
node as lost (3.5, 4.2) and spaces the offers in the whole volume (4.2, 5.5).
The change is made as an ECO of the routed top. The RTL of release 1.0 (12),
its constraints and its layout scripts stay as they are, so make still
rebuilds the 1.0 database. Where this specification names release 1.0, it
describes that RTL and that database.

13.1 Patches
------------

The RTL, model, vector and testbench changes are patches in ``eco/``, which
make applies in name order to a copy of the tree in the build folder. The RTL
patch changes the dispatcher alone. The lost bit of its writer entry takes the
OR of the three edge bits on the tile-result branch, and the start-stagger
counter takes the next state of 4.2. Synthesis of the patched tree gives the
reference netlist of the ECO level and the gates that the ECO adds.

13.2 ECO level
--------------

The ECO is a level of its own, ``ste_trk_eco``, with its own sign-off
configuration. Its limits are those of ``ste_trk``, and it is signed off in
the same modes. Its settings are given in the next table.

=================== ============================================================
Item                Value
=================== ============================================================
Level               ``ste_trk_eco``
Start               Routed and repaired top database of the 1.0 flow
Kept                Pins, pin order, outline, placement of every start cell
                    but the removed ones, and the clock tree unless a
                    register is added
Changed             Logic of the writer entry's lost bit, the next state of
                    the start-stagger counter and the offer condition, the
                    gates added for them, the nets that they touch
Removed             Cells that the patch leaves without function, such as
                    the per-tile stagger register and its decode
Not touched         The tiles, their layout and their views
Equivalence         Final netlist against the resynthesized patched RTL
Modes               func, trk_off, shift, as ``ste_trk``
Own targets         cells_added, cells_removed, cells_moved (0), nets_rerouted,
                    set from the patch before the run
=================== ============================================================

The kept items are the ``[frozen]`` kinds of the level's sign-off
configuration (pins, pin_order, outline, placement and clock_tree), each with
its reason. Its start is the routed top of the 1.0 flow, so the sign-off
compares the ECO's layout with that database. The removed cells are listed
under its except list with their reason and counted in cells_removed, because
placement allows no start cell to be removed and a removed flop is also a
sink of the clock tree. Keeping them would leave cells without function and
registers that the equivalence proof cannot match (design review, case E7).

13.3 ECO stage
--------------

The ECO stage is a script on the routed top. No tool computes a functional
patch, so the project's patch script finds it. It simulates the routed
netlist and the synthesized netlist of the patched RTL on the same random
values of their registers, ports and macro outputs, with each bus drawn
uniform, nearly all zeros or nearly all ones so that counts at zero and full
masks occur. A register or macro input whose next value differs is a changed
point, and so is one that still reads a register that the patched RTL drops.
Each changed point is connected to a copy of its patched cone. The copy stops
at the routed netlist's registers, ports and macro pins, and at a routed net
that has the same support of at most 16 leaves as the patched net and agrees
with it on every value of that support. A match on random values alone is
never taken, because such a match once took a net for the start-stagger count
that differs in rare states. What then has no load is removed, and a removed
flop's scan input joins its scan output's loads, so the chain is closed over
it. A second simulation on new values must find every point equal. The
sign-off's equivalence check is the proof.

The new gates are placed in the spine at the mean position of the cells that
they connect to, and legal placement moves only them, with every start cell
locked. Timing repair may size and buffer only the new cells and the nets
that the patch touched. The touched nets are routed again. The stage also
puts a delay cell in front of the enable of the third position table, where
sign-off read -0.3 ps of hold at FF on a working build of the frozen top
while the flow's own timing read +6.7 ps, as margin at a thin macro enable. Fill, the final checks and extraction follow in the
1.0 flow's own final stage, and the GDS merge as at ``ste_trk``. The patch
adds no register. A later change that adds one makes it a scan flop in the
``clk_core`` chain (0 to 6) whose strip holds it, never in chain 7, which
holds the ``clk_ring`` flops (design review, case E6). Every chain still
shifts.

13.4 Verification of the change
-------------------------------

The ECO's bench is the patched testbench on the patched RTL, with mutants and
coverage as at ``ste_trk``. In the normal two-volume run it checks that every
node whose tile result carries an edge flag is written with lost set, in
memory and in the table word, keeps the tile's positions, flags and best sum,
and is not dispatched in the next volume. The cases include an edge flag on
one axis and on all three, an edge flag with a read error, a seed that is
already lost, an edge node in the last dispatch of a volume whose N is not a
multiple of 8, and an abort and a core reset while such a result waits to be
written. The vectors keep at least eight dispatchable nodes in the second
volume, nodes 0 to 3 among them, so that the runs that rely on second-volume
loads keep their purpose.

A workload case (run lost_runs) with 40 lost seeds at the volume start and 40
in mid-volume checks that node_cycles stays within 6,500 and that each load
starts at least 576 cycles after the previous one, so that no load waits
behind another. Its write responses take 300 cycles, slower than the 150
cycles of 5.2, so that a lost write-back costs at least 19 cycles and the
mid-volume run lasts long enough for two tiles to finish meanwhile, which
the run checks. The case is also run on the 1.0 RTL, where both lost runs
fail the spacing (design review, case E4). node_cycles never counts the wait
before a take, so the workload and lost_runs runs also check that each of
the first eight loads, which find a tile free, starts at most 576 + 4 cycles
after the previous one. A volume in which all 16 nodes are dispatched, which
the design review asks for against the bound of 5.2 (case E5), was not added,
because the locked testbench reads its vectors from one fixed folder and the
vector generator writes one fixed set. An extra bench of the ECO level binds a
check into the dispatcher that holds every offer (``node_valid`` raised) to at
least 576 cycles after the previous take, restarting at each volume start,
abort and core reset, so a spacing one or two cycles short fails too.
The mutant check runs on the patched bench before any layout
work.

14. Change 2, the low-power tile
================================

Release 1.2 is release 1.1 with change 2, which lowers the tile's logic and
clock power and brings the new tile into the routed block of release 1.1 as a
pin-compatible refresh of the hard macro. The tile's RTL of release 1.0, its
constraints and its layout scripts stay as they are, so make still rebuilds
release 1.0's tile and release 1.1's block.

14.1 Patches
------------

The tile's RTL change is a patch in ``eco/lp/``, which make applies to a copy
of release 1.1's patched tree. The patch changes the two SRAM wrappers and
the two places that instantiate them. Nothing else in the tile, and nothing
in the top, changes.

14.2 Gated groups
-----------------

Each SRAM of the tile gets its own clock gate, the project's clock-gate
wrapper around the kit's ICG cell, whose enable is the SRAM's own chip enable
and whose test enable is ``scan_en``. The groups are given in the next table.

====================== ======== ================================================
Group                  Count    Enable
====================== ======== ================================================
Region banks           8        ``load_write[bank] | read_enable_q[bank]``
Kernel SRAMs           2        ``load_write[macro] | read_enable_q[macro]``
====================== ======== ================================================

In a cycle with its chip enable low an SRAM neither writes nor changes its
read data, so a clock edge that the gate stops would have changed nothing.
The read data of the last access stays at the SRAM's outputs as before, and
the line buffer and the kernel hold register, which are loaded only in the
cycle after a read, see the same values. The SRAMs have no reset. The enable
terms come from registers that clear on the tile's synchronous reset, so
during a core reset, a ring reset, the tile reset of the power sequencer and
an abort the enables stay low exactly as the chip enables do, and no access
is lost or added. In scan shift the test enable runs every SRAM clock, and in
capture the gate follows the chip enable as in functional operation.

14.3 Clock structure
--------------------

Every SRAM's clock pin is driven by its own gate, and the gate's clock input
is a leaf of the tile's ``clk_core`` tree. The tree builder balances the
gated SRAM clocks with the registers, and the clock-tree stage holds every
SRAM clock pin to the registers' mean arrival at each corner, as in release
1.0. The ten gates join the eight that release 1.0 already has. The SRAMs'
input hold buffers, the line buffer's and operand register's gates and the
rest of the tree are built by the same flow.

14.4 Ports and views
--------------------

A user of the tile sees no change. Every port has the cycle behaviour of
release 1.0's tile, which a lockstep run of both tiles' RTL on the tile
testbench's runs checks in every cycle. The new tile has release 1.0's
abstract, pins and outline, and its views are held to release 1.0's before
the block reads them: at FF no input-port register sees the clock later and
no output-port register earlier, at SS every port register is within 10 ps,
and the ``clk_core`` and ``clk_ring`` pin capacitance is within 1 fF.

14.5 Power
----------

The kit's SRAM Liberty models draw their clock pin's internal energy on every
clock edge, whether or not the chip enable is set. In release 1.1's tile
window these SRAMs' own power is 28.6 mW of the 41.0 mW that the power run
reads for the tile's instances, and the banks' chip enables are high in
31.72% of the window's cycles (8.3). The gates stop the SRAM clocks in the
other cycles. The specification's macro estimates of 8.2 (33.0 mW a tile) are
added by the power analysis whatever the SRAMs do, and do not change. The
saving therefore rests on the kit's SRAM model and is an estimate; an SRAM
compiler's macro may already draw little power in a cycle without its chip
enable.

14.6 Levels
-----------

Change 2 adds two levels with their own sign-off configurations, given in the
next table.

=================== ============================================================
Item                Value
=================== ============================================================
Tile level          ``ste_tile_lp``, top module ``ste_tile``, limits of
                    ``ste_tile`` with the logic power goal and the search
                    window
Tile layout         The tile's own flow on the patched tree, with the same
                    floorplan, pins, pin order, outline and M6 supply pins;
                    the variant settings widen the kernel SRAMs' pin strip
                    by one row and lower the vertical layers' global route
                    adjustment to 0.05
Tile kept           Pins, pin order and outline of release 1.0's routed tile
Block level         ``ste_trk_lp``, limits of ``ste_trk`` with the power goal
                    and the peak window
Block layout        Release 1.1's final block database, timed in every mode
                    at both corners with the new tile's views; the new tile's
                    abstract must equal release 1.0's, and the GDS is merged
                    with the new tile's GDS
Block kept          Pins, pin order, outline, placement and clock tree of
                    release 1.1
Modes               func and shift at the tile, func, trk_off and shift at
                    the block
=================== ============================================================

15. Change 3, spare cells and a metal-only change
=================================================

Release 1.3 is release 1.2 with change 3. The routed tile and the routed
block receive spare cells in their free sites, and these base layers are the
ones a chip tapes out. One function change is then made on them with metal
and via layers alone, as a fix after tape-out would be made: read_error and
write_error (top segment bits 168 and 169) are cleared by an accepted seed
load and by a core reset, and no longer by an accepted start, so that they
hold every error since the seeds were loaded (interface 6.4, 8.4, 8.5). No
port, pin, view, clamp, power sequence, AXI transaction, result entry or
cycle count changes. The RTL, scripts and layouts of releases 1.0 to 1.2 stay
as they are, and make still rebuilds them.

15.1 Spare cells
----------------

A level receives spare logic cells numbering 1% of its standard cells, with
taps, fill and tie cells left out of that count, in clusters of ten. Each
cluster holds the cells in the next table and its own TIEHIx1 and TIELOx1.
The kinds follow change 1's patch of the top, which was mostly AND-OR gates
(90 AO and AND cells of its 167) and about half as many OR-AND gates, with
inverters. NAND2, AOI21 and AOI22 rebuild the first group and NOR2 and OAI21
the second, in about that ratio, with the inverters. The repair stages' own
cells were BUFx2, INVx1 or INVx2 nine times in ten. Every spare is RVT and of
the smallest drive that the patch used, as 92% of the tile's cells and 65% of
the top's are, so a spare has the delay that the repairs were judged with.

============ ==================== ===== ==========
Kind         Cell                 Count Inputs to
============ ==================== ===== ==========
inv          INVx1_ASAP7_75t_R    1     TIELO
inv          INVx2_ASAP7_75t_R    1     TIELO
buf          BUFx2_ASAP7_75t_R    1     TIEHI
nand2        NAND2x1_ASAP7_75t_R  2     TIELO
nor2         NOR2x1_ASAP7_75t_R   1     TIEHI
aoi21        AOI21x1_ASAP7_75t_R  1     TIELO
aoi22        AOI22x1_ASAP7_75t_R  1     TIELO
oai21        OAI21x1_ASAP7_75t_R  1     TIEHI
xor2         XOR2x2_ASAP7_75t_R   1     TIELO
============ ==================== ===== ==========

Every input of a spare is tied, so its output is a constant, and every
output is left open. NAND, AOI, INV and XOR inputs are tied low and NOR, OAI
and BUF inputs high, so that each series stack is held off and both tie
cells of a cluster serve. There is no spare flip-flop: a flop with its clock
tied off would be an unclocked endpoint, and one on the clock tree would add
clock load and a sink outside the scan chains. A fix that needs a register
must be made with new base layers. Cluster k's cells are named
``spare_cKK_KIND_I``, its tie cells ``spare_cKK_tiehi`` and
``spare_cKK_tielo`` and its tie nets ``spare_cKK_hi`` and ``spare_cKK_lo``.
The prefix ``spare_`` is the only exception of the spare levels' frozen
netlist check. The level reports count the spares apart from the design's
cells, and no figure compared with the cell estimates of section 10.3
includes them.

The counts of the two levels are given in the next table.

=============== ================ ======== ============ ==========
Level           Standard cells   Clusters Spare cells  Tie cells
=============== ================ ======== ============ ==========
ste_tile_spare  28,031           28       280          56
ste_trk_spare   30,518           31       310          62
=============== ================ ======== ============ ==========

15.2 Placement
--------------

A scripted stage on the routed database finds the registers and the free
sites by query and places the clusters into sites that fill held. No placed
cell moves or changes its master, and the stage stops if one does. The fill
is removed before the clusters are placed, the tie nets are routed by an
incremental global and detailed route, and the level's own final stage fills,
checks and writes the layout. The GDS is merged as for the level.

In the tile, the clusters are allotted to its units in proportion to their
registers (gather, kernel store and SAD array 20, compare and fit 3, loader
2, search, ring segment and ports 1 each), spread by a weighted k-means
over each unit's registers, and drawn out until every register is within
the aim of 15.3. The sites along the SRAM pin strips, which hold the SRAM
inputs' hold buffers, are not used. The spares are on the tile's supply,
VDD_TRK at the block.

At the top the clusters stand in the always-on spine alone, on VDD, and none
stands over a tile. The channels have no rows but the clock-root rows, which
are kept for the root buffers, and the position tables and their keep-outs
are left out. About 3,000 of the 5,118 registers crowd the spine between
x = 300 and 390 um and the rest thin out along 670 um, so a spread by
register density alone left registers 48 to 56 um from a cluster. 26 clusters
are therefore placed to cover every register and 5 follow the density. The
beam pipeline's strips at the west and east edges hold a fifth of the top's
registers: a cluster cell that stands in one of the exclusive fences (the
beam strips and the clamp bands) joins that fence's group, 36 cells in each
beam strip and 18 in four clamp bands.

15.3 Reach
----------

The reach of a register is the Manhattan distance from its centre to the
centre of the nearest free spare cell. Each level's bound is the sum of two
figures of its routed layout: D, the farthest distance from any register to
a free site wide enough for the widest spare that a cluster may take, and P,
the cluster pitch, the square root of the row area outside keep-outs divided
by the number of clusters. A spread of clusters at pitch P leaves no point
farther than P from a cluster. The figures are given in the next table.

=============== ========= ======================== ====== ================
Level           D (um)    P (um)                   Bound  Farthest
=============== ========= ======================== ====== ================
ste_tile_spare  7.88      20.93 (12,265 um2 / 28)  29 um  16.5 um
ste_trk_spare   5.18      40.37 (50,534 um2 / 31)  46 um  33.6 um
=============== ========= ======================== ====== ================

At the top, D counts the sites inside the beam strips and clamp bands, since
a cluster may join those groups. Counted outside every fence, D would be
23.65 um (the beam pipeline's west stage) and the bound 65 um. A project
check (``make reach-LEVEL``) reads the final DEF and the list of spares and
fails on a register farther than the bound, on a spare input that is not on
its cluster's tie net, on an unused spare whose output drives a net, and on a
spare flip-flop. At ``ste_trk_metal`` the spares that the patch uses are
exempt, and the gates that the change leaves without function, with their
inputs tied, count as spares of their tie net's cluster.

15.4 Metal-only change
----------------------

The function change is a set of patches in ``eco/metal/`` (the dispatcher's
status flags, the reference model and the block bench), which make applies
in name order to a copy of release 1.2's patched tree. The generated vectors
do not change. The synthesized patched RTL is the reference of the level's
equivalence proof.

The change is made on ``ste_trk_spare``'s final database. Change 1's patch
finder compares the resynthesized patched RTL with the routed netlist and
gives the changed points and the gates of the patched cone. A mapping step
then rebuilds each gate from the spare kinds with the fewest cells, assigns
each cell to the nearest free spare, takes constants from the clusters' tie
nets, and keeps a gate that the change leaves without function in its place
with its inputs tied to a cluster's tie net. The patch holds connections
alone. The stage stops before routing if any instance would differ from the
start in master, place, orientation or status, or if the patch needs a cell
that no spare offers, such as a register. The touched nets are routed again
on M2 to M7, the fill is kept as it stands, and timing must close with the
spares' own sizes.

15.5 A later metal-only fix
---------------------------

A later fix is made in the same way on the level's final database: the
patched RTL as patches, its synthesis, the finder, the mapping onto the free
spares, and a stage that rewires and reroutes alone. The spares that a fix
uses keep their names, so the frozen check reads connections only. Each
cluster offers two inverters, a buffer, two NAND2, a NOR2, an AOI21, an
AOI22, an OAI21 and an XOR2 within the bound of 15.3 of every register. A
fix that needs a register, more gates than the nearest clusters hold, or a
cell beyond the spare kinds needs new base layers.

15.6 Levels
-----------

Change 3 adds three levels with their own sign-off configurations, given in
the next table.

=================== ============================================================
Item                Value
=================== ============================================================
Spare tile          ``ste_tile_spare``, top module ``ste_tile``, limits of
                    ``ste_tile_lp``, and no start cell moved or resized
Spare tile start    ``ste_tile_lp``'s final layout; kept: pins, pin order,
                    outline, placement, clock tree and netlist, with the
                    ``spare_*`` instances excepted; its abstract must equal
                    ``ste_tile_lp``'s
Spare block         ``ste_trk_spare``, limits of ``ste_trk_lp``, and no start
                    cell moved or resized; binds the spare tile's views, GDS
                    and sign-off report
Spare block start   ``ste_trk_lp``'s final layout, with the same kept kinds
Metal-only level    ``ste_trk_metal``, limits of ``ste_trk_lp``, and no cell
                    added, removed, resized or moved; binds the spare tile
Metal-only start    ``ste_trk_spare``'s final layout; kept: base layers (every
                    cell, spare and fill in its place), pins, pin order,
                    outline, clock tree and the layers M8 and M9. M1 is not
                    kept, because every pin connection adds or removes a V1
                    via on an M1 pin, and M2 carries the followpin rails
Modes               func and shift at the tile, func, trk_off and shift at
                    the blocks
=================== ============================================================

16. Change 4, the 1.1 GHz grade
===============================

Change 4 adds a second speed grade of the tracking domain, for a chip that
runs ``clk_core`` at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. The grade has the
function of release 1.3 exactly, with changes 1, 2 and 3, and is a new layout
of both levels from that RTL rather than an ECO. The worst register path of
release 1.3, inside the tile and in flat timing across the block, does not
meet 909 ps ("Flat timing against the block's sign-off", section 6), so
neither routed level can be kept. The 1.0 GHz grade of release 1.3 stays as
it is, and make still rebuilds it byte for byte.

Nothing else of this specification is eased for the grade. The setup and
hold uncertainties, the 5% OCV, ``clk_ring`` at 50 MHz, scan shift at
100 MHz, the Vt mix, the IR limit and its shares, the layers, the clamp and
four-state results and the budget of 6,500 cycles per node hold as for
release 1.3.

16.1 What a chip sees
---------------------

A chip can take either grade in the same place. What it sees of the 1.1 GHz
grade, against release 1.3, is listed in the next table.

=================================== ===========================================
Item                                1.1 GHz grade
=================================== ===========================================
Ports, pin shapes, pin order        The same at both levels
Outline of tile and block           The same
Bumps, power domains, UPF           The same
Tile positions, macros              The same
Registers and protocols             As the interface document gives them
Function and cycle counts           Those of release 1.3
Layout, netlist, parasitics, GDS    New
Timing views                        New, for a ``clk_core`` period of 909 ps
=================================== ===========================================

The cycle counts do not change, so the times of the domain shorten by the
ratio of the periods. The figures of section 5 are given at both periods in
the next table.

=========================================== ============ ============
Figure                                      1.0 GHz      1.1 GHz
=========================================== ============ ============
Node budget, 6,500 cycles                   6.50 us      5.91 us
Volume bound, 1,024 nodes, 836,232 cycles   0.84 ms      0.76 ms
AXI read traffic, 73% of the channel (5.3)  23.3 GB/s    25.6 GB/s
AXI read channel, 32 bytes a cycle          32 GB/s      35.2 GB/s
=========================================== ============ ============

16.2 Source and levels
----------------------

The RTL of the grade is release 1.3's patched tree, the frozen RTL with the
patches of changes 1, 2 and 3 applied to a copy in the build folder,
synthesized for 909 ps. No RTL change is planned. A path that the layout
cannot close may change the RTL only with the report that shows it, as a
patch of its own for the grade that keeps every cycle count, port behaviour
and result. The benches of release 1.3 are locked for the grade, so they
judge such a patch unchanged.

The grade adds two levels with their own sign-off configurations, given in
the next table.

=============== ============================== ============ ===========================
Level           Built from                     Modes        Notes
=============== ============================== ============ ===========================
ste_tile_1100   Patched tree, tile             func, shift  Spare cells as in 15.1 to
                                                            15.3. Pins, pin order and
                                                            outline of
                                                            ``ste_tile_spare``
ste_trk_1100    Patched tree, top, with the    func,        Spare cells as in 15.1 to
                views of ``ste_tile_1100``     trk_off,     15.3. Pins, pin order and
                                               shift        outline of
                                                            ``ste_trk_metal``
=============== ============================== ============ ===========================

Both levels keep the top modules ``ste_tile`` and ``ste_trk``, and the clock
names, port prefixes and supply nets of the 1.0 GHz grade. The ``[frozen]``
table of each level starts from the final layout of the release 1.3 level in
the table and keeps pins, pin_order and outline, which checks that a chip can
take either grade in the same place. The block's configuration binds the LEF,
Liberty, GDS and sign-off report of ``ste_tile_1100`` itself, as for change 2
(design review, case C3).

16.3 Timing budgets
-------------------

The timing budgets of the grade are derived in the next table from the
909 ps ``clk_core`` period and the 30 ps setup uncertainty, beside those of
10.1.

=============================================== ========== ==========
Budget                                          1.0 GHz    1.1 GHz
=============================================== ========== ==========
``clk_core`` period                             1,000 ps   909 ps
Tile-to-top path, period less uncertainty       970 ps     879 ps
Outside each tile ``clk_core`` port (tile SDC)  600 ps     509 ps
Tile, port to register                          400 ps     400 ps
Top, register, wires and clamp gate             570 ps     479 ps
Outside each tile ``clk_ring`` port             600 ps     600 ps
AXI, outside                                    450 ps     450 ps
AXI, pin to first register                      520 ps     429 ps
Beam bus, outside each end                      400 ps     400 ps
Beam bus, end segment                           570 ps     479 ps
Beam bus, middle segment                        970 ps     879 ps
Ring and power pins, outside on ``clk_ring``    9 ns       9 ns
Crossings, set_max_delay                        1,000 ps   909 ps
Scan shift clock                                100 MHz    100 MHz
=============================================== ========== ==========

A path between a tile register and a top register has the period less the
setup uncertainty, 879 ps, and passes the clamp gate on the top's side. The
tile keeps the 400 ps from each port to its register that it has at 1.0 GHz,
so its constraints put 909 - 400 = 509 ps outside every ``clk_core`` port,
and the top has 879 - 400 = 479 ps for its register, its wires and the clamp
gate. The tile then checks each port path against 909 - 509 - 30 = 370 ps,
as at 1.0 GHz (1,000 - 600 - 30), and the whole 91 ps that the period loses
falls on the top's side of the path. The ``clk_ring`` ports of the tile keep
600 ps outside on the 20 ns period.

The delays outside the block's AXI and beam ports are the chip's and do not
change. The AXI ports leave 909 - 450 - 30 = 429 ps from the pin to the first
register in the spine. The beam bus keeps 400 ps outside each end, so each
end segment has 909 - 400 - 30 = 479 ps of wire and buffers and the middle
segment between the two registers 909 - 30 = 879 ps. The crossings between
``clk_core`` and ``clk_ring``, and the asynchronous inputs ``rst_core_n``,
``rst_ring_n`` and ``pwr_good`` of the block, are bounded by set_max_delay at
909 ps, one ``clk_core`` period. The ring and power pins and the scan shift
do not depend on the ``clk_core`` period.

16.4 Threshold voltage mix
--------------------------

The grade keeps the rule of 10.2. Synthesis and repair use LVT cells first
and SLVT cells only on paths that still miss. SLVT cells may be at most 25%
of the cells at each level, and the project's own script counts the share in
each level's final layout.

16.5 IR drop
------------

The limit and its split are those of 8.2, 2.4% (16.8 mV) at the peak
workload itself, shared as 0.5% (3.5 mV) inside the tile and 1.9% (13.3 mV)
at the top. The peak workload is that of 8.2 with ``clk_core`` at 1.1 GHz.
The macro estimates of 8.2 are powers for an access in every cycle at
1.0 GHz, which is 3.0 pJ and 4.5 pJ an access, so they scale with the
frequency to 3.3 mW per 256x64 macro and 4.95 mW per 64x256 or 256x128 macro
accessed every cycle. The macro power at the peak workload is given in the
next table.

========================== ===== =============== ============= =============
Macros                     Count Access rate     1.0 GHz (mW)  1.1 GHz (mW)
========================== ===== =============== ============= =============
Region banks               64    every cycle     192           211.2
Kernel macros              16    2 of 14 cycles  10.3          11.3
Position tables            4     rare            below 1       below 1.1
========================== ===== =============== ============= =============

The power and IR analyses of both levels count every bank and kernel macro
at its scaled estimate for an access in every cycle, 36.3 mW a tile
(8 x 3.3 + 2 x 4.95) and 290.4 mW for the eight tiles, so the macro power
stays at or above the peak, as in 8.3. Every drop figure of the grade is
therefore an estimate.

At the peak workload of 8.3 the grade's tile reads 0.236% on VDD and 0.226%
on VSS, and the block 1.738% on VDD, 2.006% on VDD_TRK and 1.861% on VSS,
from the same runs as 8.4. VDD_TRK misses the block's 1.9% share at tile 7,
whose centre line stands 17.7 um from the nearest bump column, while the
rail's sum, 2.242%, stays within the 2.4% that the limit allows at the peak
itself. The miss stands in the pending list.

16.6 Power
----------

The grade spends the saving of change 2 and stays within release 1.2's
supply budget. Its power budgets over the workload window at 909 ps are
derived in the next table.

=========== ============ =====================================================
Level       Budget       Derivation
=========== ============ =====================================================
Block       602 mW       The block budget of change 2
Tile        68.6 mW      602 x 54.99 / 482.4, the tiles' share of the block
                         as release 1.2 divides it
=========== ============ =====================================================

Release 1.2's block reads 482.4 mW over its window, in which each tile counts
at 54.99 mW ("Change 2: the low-power tile", sections 2 and 3). Both budgets
include the scaled macro estimates of 16.5.

16.7 Workload windows
---------------------

The power runs count over the windows of 8.3 with the cycles that change 2
holds (5,608 in the tile and 2,296 in the block). At 909 ps these cycles last
as the next table shows.

=============== ======= ============= ============= ============
Window          Cycles  1.0 GHz (ns)  909 ps (ns)   Bound (ns)
=============== ======= ============= ============= ============
Tile search     5,608   5,608         5,097.7       5,098
Block peak      2,296   2,296         2,087.1       2,088
=============== ======= ============= ============= ============

The benches print each end of a window in whole ns, so a window of length L
can read any whole number below L + 1, and each bound is the length rounded
up to the next whole ns. The benches make the clock with a delay of half the
period, 454.5 ps at 909 ps. The grade's design and sign-off configurations
therefore set the bench time precision to 100 fs (1ns/100fs), at which the
half period is exact, and the locked benches stay unchanged. At a precision
of 1 ps the simulator rounds the half period to 455 ps, and the windows would
read 5,103.3 and 2,089.4 ns (design review, case G1). The power runs pass
``+period_ns=0.909``.

16.8 Implementation
-------------------

The tile keeps release 1.3's floorplan, pin placement and bank placement
unless a report calls for a move that keeps the pins. Both levels run release
1.3's stage scripts with the period and the budgets taken from the grade's
constraints and, in the tile, its variant settings, so that the 1.0 GHz
levels still rebuild byte for byte. The spare stage of change 3 runs on each
routed layout of the grade with the rules of 15.1 to 15.3: 1% of the standard
cells in clusters of ten, and a reach bound derived from the level's own free
sites and cluster pitch.

The tile's grid is the first risk of the grade. Its drop rises with the
current at 1.1 GHz, before any SLVT leakage is added, so the tile gets an IR
run from its first placement. The figures of both levels are given in the run
record of the grade.

16.9 Verification
-----------------

The locked benches of release 1.3 run unchanged on the grade's RTL and final
netlists, at the period and time precision of 16.7. Equivalence proves each
level's final netlist against the synthesis of the patched tree. The
project's own checks of release 1.3 run on both levels: the scan shift
through every chain, the four-state reset checks, the clamp simulation, the
power intent check, flat timing at 909 ps on sign-off's extraction, the views
against flat timing, the level report, the SLVT share, the spare reach and
the SRAM pin gaps.

16.10 Sign-off
--------------

``make signoff`` builds every level of every release to GDS and views, since
each later level starts from an earlier one. It runs the whole sign-off and
the own checks of the four levels that a chip can take, and compares the six
earlier levels with the layouts of this release, as the next table shows.

=============================== ========== ==================================
Level                           Release    In ``make signoff``
=============================== ========== ==================================
ste_tile_spare, ste_trk_metal   1.3        Whole sign-off and own checks
ste_tile_1100, ste_trk_1100     1.1 GHz    Whole sign-off and own checks
                                grade
ste_tile, ste_trk               1.0        Built to GDS and views, final DEF
                                           and netlist against the checksum
                                           list
ste_trk_eco                     1.1        The same
ste_tile_lp, ste_trk_lp         1.2        The same
ste_trk_spare                   1.3        The same
=============================== ========== ==================================

``ste_trk_spare`` is the base layers of ``ste_trk_metal``, whose sign-off
covers the whole final layout. The whole sign-off of the six earlier levels
has a make target of its own and the seeded repeats of DRC another, and the
release tags still give each release's own run. Layouts depend on the thread
count, so every level's layout steps run at 6 threads, fixed in make whatever
else runs beside them. A committed generator writes the checksum list of each
earlier level's final DEF and netlist from the closing run of this release,
and ``make signoff`` fails when a rebuilt file differs from it. The grade is
signed off when one such run gives SIGNOFF PASS at ``ste_tile_1100`` and
``ste_trk_1100`` and their own checks pass. Its results are given in the run
record of the grade.

17. Change 5 after release 1.4: a derivative on the 64x256 SRAM
================================================================

Change 5 adds a derivative of the tracking domain in which every macro is a
fakeram7_64x256. Every level of releases 1.0 to 1.4 stays open on one item
alone, rule M4.S.2 at the signal pins of the kit's fakeram_256x64 and
fakeram_256x128, whose abstracts draw some signal pins 24 nm from a supply
bar of the same macro against the rule's 40 nm ("DRC at the kit SRAM pins",
section 3). The kit's fakeram7_64x256 keeps 60 nm there, and the tiles'
kernel macros, which are of that kind, have never drawn a marker. The
derivative is the first candidate for SIGNOFF PASS at both levels.

The derivative departs from the statement of work in its memories. It places
88 macros, all fakeram7_64x256, in place of the statement's 84 (eight 256x64
banks and two 64x256 kernel macros a tile, and four 256x128 tables at the
top), and a tile has more cells for the banks' holding registers and lane
multiplexers: about 2,100 were planned, and synthesis gives 26,467 against
release 1.3's 22,232, 4,235 more (run record of the derivative). Everything
else of this
specification holds. The levels with the statement's memories, those of
releases 1.3 and 1.4, stay the design of record with their ``tool:`` rows,
and releases 1.0 to 1.4 stay as they are, so make still rebuilds them. The
derivative is offered beside them, and a chip takes it in a slot of its own,
because its tiles grow with their macros.

17.1 Function and levels
------------------------

The derivative has the function of release 1.3 (changes 1, 2 and 3) with the
same ports, port names, modes, clocks, supplies and UPF. Every tile port has
exactly the cycle behaviour of release 1.3's tile. ``clk_core`` runs at
1.0 GHz, and every target of this specification holds: timing at SS and FF
in every mode with the same uncertainties and 5% OCV, the IR shares, the Vt
mix, the layers, the clamp and four-state results, scan, at most 6,500
cycles per node, tiles near square at 53% utilization, channels of at most
12 um and an outline of 1.6 to 1.9 : 1.

The derivative adds two levels with their own sign-off configurations, given
in the next table.

=============== ================================== ============ ===================
Level           Built from                         Modes        Notes
=============== ================================== ============ ===================
ste_tile_w256   Release 1.3's patched tree with    func, shift  Spare cells as in
                the derivative's RTL patch, tile                15.1 to 15.3
ste_trk_w256    The same tree, top, with the views func,        Spare cells as in
                and report of ``ste_tile_w256``    trk_off,     15.1 to 15.3
                                                   shift
=============== ================================== ============ ===================

Both levels keep the top modules ``ste_tile`` and ``ste_trk``. The RTL
change is a patch of its own in ``eco/w256/``, which make applies after the
patches of changes 1 to 3 to a copy of the frozen tree, so the frozen tree
and every earlier level rebuild byte for byte. The limits are those of
``ste_tile_spare`` and ``ste_trk_metal`` without their frozen-layout goals,
with the budgets of 17.7.

17.2 Region banks
-----------------

Each region bank is one fakeram7_64x256 behind a wrapper that keeps release
1.3's 256x64 interface. Logical word w of a bank is held in row w div 4, lane
w mod 4, which is bits 64 (w mod 4) to 64 (w mod 4) + 63 of the row. With the
bank mapping of 2.3 a row holds the 32 range voxels of one azimuth and
elevation line, and lane k holds range brick k of that line.

A read is made as in release 1.3. The wrapper reads the row, and a 4:1
multiplexer after the macro takes the lane within the macro-read cycle. The
path from bank address to lane operand therefore stays exactly 4 cycles
(address register, macro read, line buffer, operand register), and the
gather, line buffer, funnel and search are those of release 1.3. The lane
select is loaded only by a read, so the wrapper's read data holds the lane
of the last read until the next read, as the 256x64 macro's read data does.
The lane select register runs on the ungated clock, not on the macro's,
because the macro's clock leads the registers' clock (17.5).

The macro has no write mask, so every write is a whole row. The four lanes
of a row arrive on the four beats of one region burst, range brick 0 to 3 in
order, whatever kernel beats come between. The wrapper holds lanes 0 to 2 in
registers beside the macro and writes the whole row with lane 3, in the cycle
in which release 1.3 wrote lane 3. Each lane's holding register is
clock-gated and loaded only on a write of its lane, so the 1,536 holding
flops of a tile are idle through the search window. The loader's 64-bit
data wires to each bank are unchanged, and the search starts in the same
cycle as in release 1.3.

The cycle behaviour of the bank wrapper is given in the next table, for a
request at its inputs in cycle t.

=============================== ================================ ==========================
Request in cycle t              At the edge that ends cycle t    Read data from cycle t + 1
=============================== ================================ ==========================
Read of word w                  Macro reads row w div 4, lane    Lane w mod 4 of that row
                                select loads w mod 4
Write of word w, lane 0, 1, 2   Holding register of lane w mod 4 Unchanged
                                loads the data, macro not
                                enabled
Write of word w, lane 3         Macro writes row w div 4 with    Unchanged
                                the data as lane 3 and the held
                                lanes 0 to 2
No request                      Nothing changes                  Unchanged
=============================== ================================ ==========================

An abort or a core reset that cuts a load short can leave lanes of a row held
without their lane 3 write. Those lanes are stale, and the row in the macro
keeps its earlier contents. The next load writes lanes 0 to 2 of every row
before its lane 3, so it overwrites every held lane before any row is
written, and no stale lane reaches a macro. A beat with a read error is
written like any other, as in release 1.3.

The kernel store is release 1.3's, two fakeram7_64x256 with the mapping of
2.4.

17.3 Position tables
--------------------

The position tables are eight fakeram7_64x256 behind one wrapper that keeps
release 1.3's interface to the dispatcher and the seed load. Node n's 128-bit
word, {table 1 entry, table 0 entry} as the interface document gives it, is
held in macro (n div 2) mod 8, row n div 16, half n mod 2 (bits 128 (n mod 2)
to 128 (n mod 2) + 127). The mapping holds 1,024 nodes, each once. The four
nodes of one seed beat fill two whole rows, one in each of two macros, so a
seed beat is written as two whole rows with no read, in the cycle in which
release 1.3 wrote it.

A dispatch read reads the row and takes the node's half and then the entry of
table v. The entry is chosen beside each macro, in a module of its own
(``table_entry_select``) that synthesis keeps whole, so that 64 wires of
each macro run to the read data register. Each macro's row multiplexer has
its own copies of the seed and half select registers. Its latency from
grant to entry is that of release 1.3.

A result write or a write-back of a lost seed replaces one half of a row. The
wrapper therefore reads the row, merges the new half with the other half of
the row as read, and writes the whole row back. This read-modify-write is
atomic on its macro: nothing else is granted to that macro between its read
and its write, and a dispatch read that meets it waits. The wrapper grants a
result write in the cycle in which release 1.3 granted it, so the
dispatcher's AXI result write is not delayed. A second write that meets a
read-modify-write on its macro waits in a queue register of one write until
the first row is written. The dispatcher's writer sends its AXI write between
two table writes and leaves at least three cycles between its grants, so the
queue never fills, and an assertion in the wrapper checks this.

The cycle behaviour of the table wrapper is given in the next table, for a
request granted in cycle t. The rows say which macro accesses each request
makes and when.

================================ ============================================= ==================================
Request granted in cycle t       Macro accesses                                Result
================================ ============================================= ==================================
Dispatch read of node n          Read of row n div 16 of macro (n div 2) mod 8 Entry of table v of node n with
                                 at the end of cycle t + 1                     read_valid in cycle t + 3, as in
                                                                               release 1.3
Result write or write-back of    Read of the row at the end of cycle t + 1,    Half n mod 2 holds the new word,
node n                           write of the merged row at the end of cycle   the other half as it was
                                 t + 2, no other access to that macro between
Seed beat of nodes 4j to 4j + 3  Write of row j div 4 in macros 2j mod 8 and   Each of the four halves holds its
                                 (2j + 1) mod 8 at the end of cycle t + 1,     node's seed entry in both tables
                                 no read
================================ ============================================= ==================================

The priorities of release 1.3 hold: a seed write first, then a result write,
then a dispatch read. A dispatch read of the macro that a read-modify-write
holds waits, and its macro read follows the write. A dispatch read of another
macro is granted meanwhile.

A reset of one domain acts on the table wrapper as follows. A core reset
abandons a read-modify-write in flight, and nothing is written after the
reset, so the row keeps its earlier contents. Starts are refused after a core
reset until a seed load completes (interface 10.1), which rewrites the words
of its N nodes. A ring reset alone does not reach the wrapper, which is in the
core domain. The abort that it causes (interface 10.2) acts as any abort does.
An abort lets the read-modify-write in flight complete, so the other node's half
and table v of the row are kept. Table 1 - v is undefined after an abort, as
in release 1.3.

17.4 Floorplan
--------------

The outline of both levels is fixed before layout. The fakeram7_64x256 is
33.25 x 46.8 um, with its pins on one 46.8 um edge on M4, so every macro
stands with that edge vertical (R0 or MY) and facing the logic that it
serves.

The tile's area is derived in the next table.

=================================================== ==============
Item                                                Area (um2)
=================================================== ==============
Ten macros of 33.25 x 46.8 um                       15,560
Cells and taps of release 1.3's tile                about 4,700
1,536 holding flops and the hold buffers of about   about 900
1,500 more macro inputs
Core at 53% utilization                             about 39,900
=================================================== ==============

A square core of about 199.8 um, with a margin of 1.08 um on each side, is
rounded to the die step of 2.16 um. The die is 94 steps, 203.04 um square,
and the core 200.88 um square. The die takes 41,225 um2 against the ceiling
of 42,000 um2 (17.7).

The banks stand in two columns of four on the west and east edges, each
column 4 x 46.8 + 3 x 4.32 = 200.16 um tall within the core's 200.88 um,
with two macro halos of 2.16 um between neighbouring banks. The west column
is mirrored (MY) and the east column stands in R0, so every bank's pins face
the centre. The two kernel macros stand north of the middle between the
columns, with their pins facing each other across a channel of 28.08 um. The
SAD array and the gather stand between the columns, and the loader and the
port registers along the south edge, which faces the spine and holds every
signal pin, as in release 1.3. Routing uses M1 to M6 with the power pins on
M6.

The block keeps the form of 6.1, (4W + 46) x (2H + S + 10) um, with
W = H = 203.04 um and the spine height S = 92 um of release 1.3. On the
top's placement grids (0.432 um across, 0.27 um up) the tile columns stand
214.704 um apart, with channels of 11.664 um, and the die is
857.52 x 508.41 um, 435,973 um2 against the ceiling of 443,400 um2, an
aspect of 1.69 : 1. The eight position-table macros stand in the spine in
four back-to-back pairs, two side by side on each of release 1.3's table
channels (between tile columns 0 and 1, and 2 and 3), 40 um apart, each
table's pins facing out of its pair. The dispatcher reads and writes every
one of them, and the middle of the spine stays free for it and for the AXI
manager, as in release 1.3. Each pin edge carries 520 pins on 46.8 um and
keeps a free strip of 8.64 um that reaches 4.32 um below the table. A pair
takes 46.8 um of the spine's 92 um and stands 2.16 um above its middle,
which leaves rows above and below it for the clamp bands. The run record of
the derivative gives the arrangements that were tried first. The beam
pipeline, the AXI manager, the clamps and the fences stand as in release 1.3.

The north tiles are 43.2 um taller than release 1.3's, so every AXI wire
crosses about 217 um of a north tile on M7, where no buffer may stand. The
1.1 GHz grade read 337 ps of slew against 320 ps on a port wire that crossed
175 um of a tile (design review, case G7). The plan gave every port wire
on the north and south edges twice the M7 width and spacing from the first
route. On the derivative's block the detailed router then rested after its
first pass with over 200,000 violations, so, as at the 1.1 GHz grade, the
routed block's input port wires whose slew reads over 200 ps are routed
again under that rule, and the port slew is judged by sign-off. The AXI
budget of 520 ps from the pin to the first register (10.1) is checked at
placement (``make axi-budget-ste_trk_w256``).

17.5 Macro input hold
---------------------

Every input of a kit SRAM has a hold requirement of 50 ps at every corner,
from the kit's typical-only model. A derivative tile has about 2,640 macro
inputs (256 data, 6 address and 2 enables on each of ten macros) against
about 1,120 in release 1.3, whose tile needed about 2,860 hold cells. The
tile's clock tree is planned for this. The registers that drive the macro
inputs (the holding, address and enable registers) stand beside each macro.
Each macro's clock pin comes off the tree earlier than those registers by a
skew, so that they launch about the hold requirement after the macro's edge.
After the tree is built, each macro's clock gate is moved from its leaf to
the net of the ungated tree whose sink nearest to the gate (within 30 um)
arrives about 45 ps before the gate at FF. At SS the lead grows with the
tree's delays.

The skew is taken from the paths into the macros. Such a path has the period
less the setup uncertainty, the macro's setup of 50 ps and the skew, that is
920 ps less the skew. The longest are the loader's lane 3 data and the kernel
data, which run about 250 um from the loader and leave about 750 ps at SS (an
estimate on the typical-only model), so they can give up the skew. The read
path out of the macro gains the skew, since the macro's data leaves earlier.
Hold buffers cover what the skew does not. At the top, the eight table
macros stay on the register tree's leaves, as release 1.3's tables did, and
hold repair covers their inputs; the run record gives the count.

The planned and measured figures are given in the next table. The measured
ones come from the layouts of the derivative's run record (the tile's hold
cells at its clock tree and routed repair, the top's at its clock tree and
global routing stages) and rest on the kit's typical-only SRAM model, so
they are estimates.

=========================================== =================== =============================
Figure                                      Plan (estimate)     Measured
=========================================== =================== =============================
Macro clock pin ahead of the registers      about 45 ps         38 to 49 ps on 9 of 10
that drive its inputs, FF                                       SRAMs, 2 ps on bank 4
The same, SS                                                    35 to 110 ps
Hold cells in the tile                      fewer than 6,740    about 2,420 (5,822 with the
                                                                SRAMs on the registers' leaves)
Hold cells at the top                       no estimate         about 1,330
=========================================== =================== =============================

Release 1.3's tile used about 2.55 hold cells for each macro input (2,860 for
1,120), so the derivative's 2,640 inputs would take about 6,740 at that rate.

17.6 IR drop
------------

The limit and its shares are those of 8.2: 2.4% at the peak workload itself,
0.5% inside the tile and 1.9% at the top. The peak workload is that of 8.2,
and its macro power with the derivative's macros is given in the next table.

========================== ===== =============== ==============
Macros                     Count Access rate     Power (mW)
========================== ===== =============== ==============
Region banks               64    every cycle     288
Kernel macros              16    2 of 14 cycles  10.3
Position tables            8     by activity     below 1
========================== ===== =============== ==============

The banks draw 288 mW at 4.5 mW each, against 192 mW in release 1.3. The
tiles' area grows more than their power, so the power density over the tiles
falls from about 1.9 to about 1.5 W/mm2 and the drop at each tile bump falls
with it. The bumps stand on the derivative's own lattice, placed by the
rules of 8.2: a column stands 2.9 um from the centre lines of tiles 0, 3, 4
and 7 and 17.6 um from those of the others, and the spine has 14 VDD and 18
VSS bumps. At the peak workload of 8.3 the tile reads 0.252% on VDD and
0.268% on VSS, and the block 1.521% on VDD, 1.479% on VDD_TRK and 1.682% on
VSS, from the same runs as 8.4. Every drop figure rests on the macro
estimates and is an estimate.

17.7 Budgets
------------

The power, window, area and scan budgets of the derivative are given in the
next table.

============================ =================== ==========================================
Budget                       Value               Derivation
============================ =================== ==========================================
Block power                  602 mW              The block budget of change 2
Tile power                   69.9 mW             (602 - 42.5) / 8, with release 1.3's top
                                                 at 42.5 mW (482.4 - 8 x 54.99 mW)
Tile window                  5,608 ns            The tile's search window of 8.3, held
                                                 since change 2
Block window                 2,296 ns            Release 1.1's block peak window, held
                                                 since change 2
Tile die area                42,000 um2          53% utilization, a square of 204.9 um
Block die area               443,400 um2         (4 x 205 + 46) x (2 x 205 + 92 + 10) um
Tile scan chains             11 ``clk_core``,    About 1,552 new flops, about 717 a
                             1 ``clk_ring``      ``clk_core`` chain against 800
============================ =================== ==========================================

The tile's power includes the macro estimates of 45.0 mW (ten macros at
4.5 mW), which leaves 24.9 mW of logic and clock power, 2.9 mW more than
release 1.3's tile (21.99 mW). The position tables count by their activity,
as in 8.3. The holding registers load only during a region load, so the
larger clock tree is the main new cost, and the tile's power is broken down
by unit from its first power run. The windows must not lengthen, so a slower
tile cannot read as a lower average. The scan chains keep their number and
ports, since about 1,552 new flops raise the ``clk_core`` chains from 572 or
573 flops to about 717.

17.8 Verification and sign-off
------------------------------

The benches of release 1.3 stay locked and run unchanged on the derivative's
RTL and final netlists. The derivative tile's RTL runs in lockstep with
release 1.3's tile RTL on every run of the tile bench, with every output
compared in every cycle.

New runs in new bench files check the tables' read-modify-write. Each of the
first three is seen to fail once on the faulty wrapper that it targets, a
copy that is not committed. The runs are listed in the next table.

====== ================================================ ===============================================
Run    Case                                             Faulty wrapper it must fail on
====== ================================================ ===============================================
a      Dispatch read of node n + 16 (same macro, next   Grants the other row between the read and the
       row) in the cycle after the read of node n's     write, and takes the kept half from the macro
       result write                                     output
b      Results or write-backs of the two nodes of one   Reads the second row before it writes the first
       row back to back
c      Core reset between the read and the write of a   Still writes after the reset, with cleared data
       result
d      Seed load followed at once by dispatch           None claimed
====== ================================================ ===============================================

A volume in which every node is dispatched is timed against the bound of 5.2
(design review, case E5) in a new bench file. The tile's mutant check runs
on the derivative's tile. The three tile mutants that survive the block
bench (the node cycle counter's state bit, the kernel store's fill valid at
reset and the compare unit's best azimuth on a stuck final_valid) cannot be
told apart from the design at any tile port. Each has a written proof in
the run record of the derivative's new benches and stays listed. Equivalence proves each final netlist against the
synthesis of the derivative's tree. The project's own checks of release 1.4
run on both levels: the scan shift through every chain, the four-state reset
checks, the clamp simulation, the power intent check, flat timing on
sign-off's extraction, the views against flat timing, the level report, the
SLVT share, the spare reach and the SRAM pin gaps.

The derivative's layouts are about 1.6 (tile) and 1.5 (block) times release
1.3's, so a block's whole sign-off may take near two hours. ``make signoff``
therefore runs the whole sign-off and the own checks of ``ste_tile_spare``
and ``ste_trk_metal`` (1.0 GHz, the statement's memories) and of
``ste_tile_w256`` and ``ste_trk_w256``. The 1.1 GHz grade's whole sign-off
joins the earlier levels' target, its last whole run being release 1.4's,
and its layouts are compared with the checksum list. The closing run's
duration is planned from each step's measured time. The results of the
derivative are given in its run record.
