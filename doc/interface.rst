.. ============================================================================
.. interface.rst : ports, registers and protocols of the tracking domain
.. ============================================================================

=============================
Tracking domain: interface
=============================

The tracking domain ``ste_trk`` follows up to 1,024 mesh nodes from one
ultrasound volume to the next. Eight tracking tiles (``ste_tile``, instances
``u_tile0`` to ``u_tile7``) each compute one node at a time. The top holds the
dispatcher, the position tables, a 256-bit AXI4 manager, the register ring,
the power sequencer, the clamps and the beam-bus pipeline. The tiles sit on the
switched rail VDD_TRK and the top on VDD.

This document gives what is seen at the ports and in the registers of both
levels. The internal units and the derived budgets are in the specification.

1. Conventions
==============

Two clocks enter the block, ``clk_core`` at 1.0 GHz and ``clk_ring`` at
50 MHz, and they are asynchronous to each other. Every port named below
belongs to one of them, as the port tables show. ``pwr_good`` and the scan
pins are the exceptions.

Both resets are active low. At the block, ``rst_core_n`` and ``rst_ring_n``
assert asynchronously and are released through a two-stage synchronizer in
their own clock, so the logic behind them leaves reset at the second rising
edge of that clock after the pin rises. "Reset ends" below means that edge.
At the tile, both resets are synchronous and come from top registers, and
reset ends at the first ``clk_core`` (or ``clk_ring``) edge at which the tile
samples its reset high. The tile's outputs are still 0 at that edge. A
tile's ``rst_core_n`` is held low for at least two ``clk_core`` edges.

A valid and ready pair follows the usual rule. A transfer takes place at every
rising clock edge at which both are high. A sender that has raised valid keeps
it high, with its payload unchanged, until the transfer. The two exceptions
are the masks and resets of sections 9 and 10, after which the receiving side
is reset too. Both ends of every tile port are registers, so a sender's hold
and a receiver's capture take the other side's signal straight into the
register input.

Bit 0 is the least significant bit of every field. Positions are 16-bit
unsigned fixed point with 5 fraction bits (11.5), so the stored value P is 32
times the position in voxels. Axes are named r (range), a (azimuth) and e
(elevation), and packed triples are {e, a, r} with r in the low bits.

2. Block ports
==============

Clocks and resets enter on the south edge.

=============== ===== ===== ========= ===== ==========================================
Port            Dir   Width Clock     Reset Meaning
=============== ===== ===== ========= ===== ==========================================
``clk_core``    in    1     (clock)         Core clock, 1.0 GHz
``clk_ring``    in    1     (clock)         Ring clock, 50 MHz, asynchronous to clk_core
``rst_core_n``  in    1     clk_core        Core reset and AXI ARESETn, active low
``rst_ring_n``  in    1     clk_ring        Ring reset, active low
=============== ===== ===== ========= ===== ==========================================

The AXI4 manager ports are on the north edge. All are in the ``clk_core``
domain with 450 ps of input and output delay outside the block. The optional
AXI4 signals (lock, cache, protection, quality of service, region, user) are
not ports and are tied by the interconnect.

================ ===== ===== ===== ==============================================
Port             Dir   Width Reset Meaning
================ ===== ===== ===== ==============================================
``axi_awid``     out   4     0     Always 0
``axi_awaddr``   out   32    0     Result byte address, section 6.3
``axi_awlen``    out   8     0     Always 0 (one beat)
``axi_awsize``   out   3     3     Always 3 (8 bytes)
``axi_awburst``  out   2     1     Always INCR
``axi_awvalid``  out   1     0     Write address valid
``axi_awready``  in    1           Write address ready
``axi_wdata``    out   256   0     Result entry in lane n mod 4, zero elsewhere
``axi_wstrb``    out   32    0     0xFF shifted left by 8 (n mod 4)
``axi_wlast``    out   1     0     Equal to axi_wvalid, 1 with every beat
``axi_wvalid``   out   1     0     Write data valid
``axi_wready``   in    1           Write data ready
``axi_bid``      in    4           Write response ID (always 0)
``axi_bresp``    in    2           Write response, nonzero flags write_error
``axi_bvalid``   in    1           Write response valid
``axi_bready``   out   1     0     1 whenever the core is out of reset
``axi_arid``     out   4     0     {kernel flag, tile} for tile reads, 0 for seeds
``axi_araddr``   out   32    0     Byte address, 32-byte aligned
``axi_arlen``    out   8     0     Beats minus 1, at most 15
``axi_arsize``   out   3     5     Always 5 (32 bytes)
``axi_arburst``  out   2     1     Always INCR
``axi_arvalid``  out   1     0     Read address valid
``axi_arready``  in    1           Read address ready
``axi_rid``      in    4           Read data ID
``axi_rdata``    in    256         Read data beat
``axi_rresp``    in    2           Read response, nonzero flags a read error
``axi_rlast``    in    1           Last beat of a burst
``axi_rvalid``   in    1           Read data valid
``axi_rready``   out   1     0     1 whenever the core is out of reset
================ ===== ===== ===== ==============================================

The beam bus from the beamformer to the scan converter crosses the block from
the west edge to the east edge. It is passed through exactly two ``clk_core``
registers with no reset and no enable, so ``beam_out`` equals ``beam_in``
delayed by two cycles at all times, a core reset included. Input and output
delays are 400 ps.

================== ===== ===== ===== =========================================
Port               Dir   Width Reset Meaning
================== ===== ===== ===== =========================================
``beam_in_data``   in    512         Beam data, west edge
``beam_in_valid``  in    1           Beam valid, west edge
``beam_in_side``   in    15          Beam sideband, west edge
``beam_out_data``  out   512   none  beam_in_data two cycles earlier, east edge
``beam_out_valid`` out   1     none  beam_in_valid two cycles earlier
``beam_out_side``  out   15    none  beam_in_side two cycles earlier
================== ===== ===== ===== =========================================

The register ring and the power controls are on the south edge with 9 ns of
input and output delay outside the block.

================== ===== ===== ========= ===== ===================================
Port               Dir   Width Clock     Reset Meaning
================== ===== ===== ========= ===== ===================================
``ring_in``        in    1     clk_ring        Serial data into top segment bit 0
``ring_shift``     in    1     clk_ring        Shift the ring one bit
``ring_capture``   in    1     clk_ring        Load the shift stages from capture values
``ring_update``    in    1     clk_ring        Load the update stages from the shift stages
``ring_out``       out   1     clk_ring  0     Last bit of the ring
``pwr_good``       in    1     (async)         VDD_TRK in range, from the regulator
``pwr_req``        out   1     clk_ring  0     1 asks the regulator for VDD_TRK
================== ===== ===== ========= ===== ===================================

``pwr_req`` is the power request bit of the top segment ORed with
``scan_mode``, so VDD_TRK stays on through scan test.

The scan pins are on the south edge. Shift runs at 100 MHz on every clock pin.

=============== ===== ===== ============================================================
Port            Dir   Width Meaning
=============== ===== ===== ============================================================
``scan_en``     in    1     Shift enable, also the test enable of every clock gate
``scan_mode``   in    1     Test mode: reset synchronizers bypassed, clamps open, pwr_req 1
``scan_in``     in    104   Bits 7..0 top chains, bits 8+12k+11..8+12k tile k chains
``scan_out``    out   104   Same assignment, tile chains through their clamps
=============== ===== ===== ============================================================

3. Tile ports
=============

Every signal pin of ``ste_tile`` is on the edge that faces the spine, and
every port is registered inside the tile. The tile outputs reach the top
through the clamps of section 9, which force each of them to 0. The reset
column gives the value while the tile's own reset is asserted.

The clocks, resets and the node dispatch port come first.

================= ===== ===== ========= ===== ==============================================
Port              Dir   Width Clock     Reset Meaning
================= ===== ===== ========= ===== ==============================================
``clk_core``      in    1     (clock)         Core clock from the top's tile clock gate
``clk_ring``      in    1     (clock)         Ring clock, not gated
``rst_core_n``    in    1     clk_core        Synchronous core reset from the sequencer
``rst_ring_n``    in    1     clk_ring        Synchronous ring reset from the top
``node_valid``    in    1     clk_core        A node is offered
``node_ready``    out   1     clk_core  0     The tile is idle and takes a node
``node_seed``     in    48    clk_core        Seed position {e, a, r}, each 11.5
================= ===== ===== ========= ===== ==============================================

The read request and read data ports carry the node's load.

================= ===== ===== ========= ===== ==============================================
Port              Dir   Width Clock     Reset Meaning
================= ===== ===== ========= ===== ==============================================
``rdreq_valid``   out   1     clk_core  0     A read burst is requested
``rdreq_ready``   in    1     clk_core        The top takes the request
``rdreq_addr``    out   27    clk_core  0     Beat address, byte address bits 31..5
``rdreq_len``     out   2     clk_core  0     Beats minus 1
``rdreq_kernel``  out   1     clk_core  0     1 for a kernel burst, 0 for a region burst
``rdreq_last``    out   1     clk_core  0     Last burst of the node's load
``rd_valid``      in    1     clk_core        One beat, to be taken in this cycle
``rd_data``       in    256   clk_core        Beat data
``rd_kernel``     in    1     clk_core        The beat belongs to a kernel burst (ARID bit 3)
``rd_err``        in    1     clk_core        The beat came with a nonzero RRESP
================= ===== ===== ========= ===== ==============================================

The result port and the configuration inputs follow. The ``cfg_*`` inputs
may change only while the tile is idle (``node_ready`` high) or in core reset,
and must then hold their new values for at least 5 ``clk_core`` edges before
the edge that transfers the next node. The top changes them only when it
accepts a start or a seed load, or in core reset.

================= ===== ===== ========= ===== ==============================================
Port              Dir   Width Clock     Reset Meaning
================= ===== ===== ========= ===== ==============================================
``res_valid``     out   1     clk_core  0     A result is offered
``res_ready``     in    1     clk_core        The top takes the result
``res_entry``     out   64    clk_core  0     Result entry, section 5.2
``cfg_cur_base``  in    27    clk_core        Beat address of the current volume
``cfg_prev_base`` in    27    clk_core        Beat address of the previous volume
``cfg_size_r``    in    11    clk_core        Range size in voxels
``cfg_size_a``    in    11    clk_core        Azimuth size in voxels
``cfg_size_e``    in    11    clk_core        Elevation size in voxels
================= ===== ===== ========= ===== ==============================================

The ring segment and the scan pins close the list. The ring controls are the
block's own ring pins, buffered, so every segment acts on the same
``clk_ring`` edge.

================= ===== ===== ========= ===== ==============================================
Port              Dir   Width Clock     Reset Meaning
================= ===== ===== ========= ===== ==============================================
``ring_in``       in    1     clk_ring        Serial data into segment bit 0
``ring_shift``    in    1     clk_ring        Shift
``ring_capture``  in    1     clk_ring        Capture
``ring_update``   in    1     clk_ring        Update (the tile segment has no update stage)
``ring_out``      out   1     clk_ring  0     Segment bit 31
``scan_en``       in    1     (scan)          Shift enable
``scan_mode``     in    1     (scan)          Test mode
``scan_in``       in    12    (scan)          Chain inputs
``scan_out``      out   12    (scan)          Chain outputs, meaningful in shift only
================= ===== ===== ========= ===== ==============================================

The volume sizes must be multiples of 8 (r), 2 (a) and 2 (e), at least 32,
32 and 16, and at most 2040, 2046 and 2046. The top refuses a start with other
sizes, so a tile never sees them.

4. Data in memory
=================

4.1 Volumes
-----------

A volume is stored as bricks of 8 r by 2 a by 2 e voxels, one 256-bit beat
per brick, with the range brick fastest. Brick (rb, ab, eb) of a volume of
size (size_r, size_a, size_e) at beat address B is at beat address::

    B + (eb x size_a / 2 + ab) x size_r / 8 + rb

Voxel (r, a, e) is byte r mod 8 + 8 (a mod 2) + 16 (e mod 2) of brick
(r div 8, a div 2, e div 2). Byte 0 is in bits 7..0 of the beat. Voxels are
unsigned 8-bit envelope samples.

4.2 Seeds and results
---------------------

Seed entries are stored four to a beat. Entry n is in bits 64j + 63..64j of
the beat at beat address seed_base + n div 4, with j = n mod 4. Result entry n
is written to byte address 32 x result_base + 8n, so results use the same
packing as seeds and a result area can serve as the seed area of a later seed
load.

5. Entries
==========

5.1 Result and seed entry
-------------------------

A result, a seed and a position table entry share one 64-bit format, given in
the next table.

======== ============ ============================================================
Bits     Field        Meaning
======== ============ ============================================================
15..0    pos_r        Range position, unsigned 11.5
31..16   pos_a        Azimuth position, unsigned 11.5
47..32   pos_e        Elevation position, unsigned 11.5
48       lost         The node is not tracked. From release 1.1 also set on
                      the result in which a position saturated to the volume
                      (below)
49       read_error   A beat of this node's load came with a nonzero RRESP
50       flat_r       Range fit had a zero or negative denominator
51       flat_a       Azimuth fit had a zero or negative denominator
52       flat_e       Elevation fit had a zero or negative denominator
53       edge_r       Range position saturated to the volume
54       edge_a       Azimuth position saturated to the volume
55       edge_e       Elevation position saturated to the volume
63..56   best_sum     Bits 18..11 of the best sum after refinement
======== ============ ============================================================

A seed is dispatched to a tile only if lost is 0 and each position is below
32 times the size of its axis. Any other seed is not dispatched. Its result is
the seed entry itself with lost set, written by the top without a tile. Only
the three positions of a dispatched seed reach the tile (``node_seed``), so
the tile's result carries its own flags and best sum.

From release 1.1 (change 1) the top also sets lost in the result of every
dispatched node whose tile result has any of edge_r, edge_a or edge_e set.
The positions, the flat and edge flags, read_error and best_sum stay as the
tile gave them. That entry is the result write of the node and its new entry
in table 1 - v (5.3). In the next volume the node is therefore not
dispatched, and its result is its seed entry with lost set, so every later
result of the node repeats its saturated position, until seeds are loaded
again. In release 1.0 such a result has lost clear, and the next volume
searches around the saturated position again. From release 1.1 a node whose
position saturates therefore has lost set, with the edge flags of the tile's
result, in the result of that volume and in every later one.

5.2 Tile result
---------------

``res_entry`` has the format of 5.1. The tile always clears lost. It sets
read_error when any beat of the node's load (kernel or region) arrived with
``rd_err``, and it still completes the node with the data as received. The
positions, flat and edge flags and best sum follow the numerics of the
specification.

The tile and its result are the same in releases 1.0 and 1.1. From release
1.1 the result written to memory and to the table differs from ``res_entry``
in lost alone, for a node with an edge flag set (5.1). In release 1.0 they
are equal for every dispatched node.

5.3 Position table word
-----------------------

Node n is held in table macro n mod 4, word n div 4. The four entries of one
seed beat therefore go to the same word of the four macros, so a seed load
writes each beat in the cycle after it arrives, without a buffer. Each 128-bit
word holds both tables, as the next table shows.

======== ============ ============================================================
Bits     Field        Meaning
======== ============ ============================================================
63..0    table 0      Entry of node n in table 0
127..64  table 1      Entry of node n in table 1
======== ============ ============================================================

A volume with parity v reads the seed of node n from table v and writes the
whole word when the node is done, with the new entry in table 1 - v and the
seed entry of the dispatch record in table v. A seed load writes each entry
into both halves.

6. AXI behaviour
================

6.1 Tile reads
--------------

Each read request accepted from tile k becomes one AXI read burst with
``axi_arid`` = {rdreq_kernel, k}, ``axi_araddr`` = 32 x rdreq_addr,
``axi_arlen`` = rdreq_len, ``axi_arsize`` = 5 and ``axi_arburst`` = INCR. A
burst that would cross a 4 KB boundary is issued as two bursts with the same
ID, the first ending at the boundary. Each of the two counts as one
outstanding burst.

Loads are served one tile at a time. The manager takes every request of one
tile, from its first request up to and including the one with
``rdreq_last``, before it takes any request of another tile. Tiles that wait
are served in the order of their first request, and the lowest tile number
first when two first requests arrive in one cycle. Within a load the requests
are issued in the order the tile made them. The next tile's requests may be
issued while read data of the previous load is still outstanding.

The manager keeps at most 64 read bursts outstanding. It counts a burst from
the cycle in which the burst enters its address register, or the skid register
behind it, before the address handshake, and stops counting it in the cycle
after its last beat reaches its input register. It loads a burst into those
registers in every cycle in which a request waits, the skid register is empty
and fewer than 64 bursts are counted. It can therefore hold a waiting request
while 61 to 64 bursts are issued and unfinished at the port. The memory system
must accept 64 outstanding reads for the load to reach its budget.

``axi_rready`` is 1 whenever the core is out of reset. A beat with
``axi_rid`` = {x, k} is sent to tile k with ``rd_kernel`` = x and
``rd_err`` = (``axi_rresp`` != 0), after a fixed pipeline delay, so the beats
of one ID reach the tile in the order they arrived. The interconnect may
interleave beats of different IDs, including the kernel and region IDs of one
tile, at beat granularity.

6.2 Seed load
-------------

A seed load reads ceil(N / 4) beats from beat address seed_base on, where N is
the node count. The beats are requested in bursts of 16, the last one
shorter, each split at a 4 KB boundary as in 6.1, with ``axi_arid`` = 0. Entry
j of beat i is written to node 4i + j for every 4i + j below N, and the rest of
the last beat is ignored. A seed load runs only while no volume runs, so ID 0
never carries both seeds and tile 0 region data.

6.3 Result writes
-----------------

Every done node, dispatched or not, gives one single-beat write with
``axi_awid`` = 0, ``axi_awlen`` = 0, ``axi_awsize`` = 3, ``axi_awburst`` =
INCR and ``axi_awaddr`` = 32 x result_base + 8n. The entry is in bits
64j + 63..64j of ``axi_wdata`` with j = n mod 4, the other bits are 0,
``axi_wstrb`` = 0xFF << 8j and ``axi_wlast`` = 1. The write data is never
offered before its address. At most 8 writes are outstanding (address issued
and no response yet). ``axi_bready`` is 1 whenever the core is out of reset.
Results are written in the order the nodes finish, which is not node order.

6.4 Error responses
-------------------

Any nonzero RRESP or BRESP counts as an error. The flags that an error sets
are listed in the next table. No error stops a volume or a seed load.

======================== ======================================================
Error                    Outcome
======================== ======================================================
RRESP on a tile beat     Beat delivered with rd_err, read_error in the node's
                         result, read_error status bit set
RRESP on a seed beat     Entries written as received, read_error status bit
                         set, seeds_valid stays 0 at the end of the seed load
BRESP on a result write  write_error status bit set, the node still counts
                         as done
RRESP after an abort     Beat discarded, read_error status bit set
======================== ======================================================

From release 1.3 (change 3) read_error and write_error hold every error since
the last accepted seed load. An accepted seed load and a core reset clear
them, and an accepted start keeps them, so software can read them once for
each seed load. In release 1.2 an accepted start clears them as well.

An error response cannot arrive in the cycle in which a start or a seed load
is accepted. A command is accepted only while busy is 0, and busy clears only
after the last response of the volume, seed load or abort (8.4, 9.4). A volume
is done at its last write response, which comes after every read of its
nodes, because a tile gives its result only after its whole load. If a
response arrived in that cycle all the same, a start would keep its error and
a seed load would clear it.

6.5 AXI and reset
-----------------

``rst_core_n`` is also the ARESETn of the interconnect, so no transaction
survives it. ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_arvalid``,
``axi_rready`` and ``axi_bready`` go low from the asynchronous assertion of
``rst_core_n`` and stay low until reset ends. The other outputs take the reset
values of the port table at the first ``clk_core`` edge in reset, so
``axi_wdata`` is 0. It is loaded only together with a write address.

7. Tile handshakes
==================

7.1 Node dispatch
-----------------

``node_ready`` is high while the tile is idle and out of reset. A node is
transferred at a rising edge at which ``node_valid`` and ``node_ready`` are
high, and the tile lowers ``node_ready`` until its result has been
transferred. The top offers a tile at most one node at a time and sends the
next only after the previous result.

From release 1.1 (change 1) the top raises ``node_valid`` at any tile no
earlier than 576 cycles after the edge that transferred the previous node to
any tile, in every part of the volume. The first node of a volume is offered
at once. When node 0 is dispatched, ``node_valid`` rises at the fifth
``clk_core`` edge after the edge at which the start is accepted. Release 1.0
spaces only the first node of each tile, tile k's no earlier than 576k cycles
after the start, so after a run of lost seeds two tiles can take nodes a few
cycles apart. The specification gives the reason
in its section on performance.

From the seed and the configured sizes the tile derives a block centre per
axis, and from it the search region in the current volume and the kernel in
the previous volume, as the specification gives in its section 3.1. Both are
whole bricks.

7.2 Load order
--------------

A node is loaded with 160 read requests, 32 kernel bursts of 2 beats and then
128 region bursts of 4 beats, always in the order below. Brick indices are
relative to the start of the kernel or of the region.

#. Kernel, from ``cfg_prev_base``: for ab in 0..7, for eb in 0..3 (eb
   fastest), one burst of bricks rb 0..1 with ``rdreq_kernel`` = 1 and
   ``rdreq_len`` = 1.
#. Region, from ``cfg_cur_base``: for eb in 0..7, for ab in 0..15 (ab
   fastest), one burst of bricks rb 0..3 with ``rdreq_kernel`` = 0 and
   ``rdreq_len`` = 3.

``rdreq_last`` is set on the last region burst only. The request address is
the brick's beat address from 4.1. The tile makes its requests as fast as
they are taken.

7.3 Read data
-------------

``rd_valid`` has no ready. The tile takes one beat in every cycle in which it
is high, from its first accepted request until it has received 64 kernel and
512 region beats. The kernel beats arrive in the order of the kernel bursts
and the region beats in the order of the region bursts, and the two streams
may interleave in any way. The tile places each beat by ``rd_kernel`` and its
own count of that stream. The top delivers only beats that the tile
requested. There is no minimum latency, so the first beat of a burst may come
at the edge after the one that transferred its request.

7.4 Result
----------

The tile raises ``res_valid`` with ``res_entry`` when the node is done, and
the result is transferred at a rising edge at which ``res_valid`` and
``res_ready`` are high. ``node_ready`` is high at the edge after the result
transfer, because the tile is idle then. The top keeps ``res_ready`` low while
the tile's result cannot be taken.

8. Register ring
================

8.1 Protocol
------------

The ring is a serial data register in the manner of IEEE 1149.1. It runs from
``ring_in`` through the top segment and the segments of tiles 0 to 7 to
``ring_out``. Each tile segment has a bypass multiplexer in the top, and all
eight share one bypass select. While the select is set, the ring runs from the
top segment straight to ``ring_out``. Bypassing unselected segments in this
way follows "An extension to JTAG for at-speed debug on a system", section
"Re-configurable boundary scan".

Every segment has a shift stage. The top segment also has an update stage for
its writable fields. The three controls act at a rising edge of ``clk_ring``
as follows:

* ``ring_capture`` loads every shift stage from its capture values.
* ``ring_shift`` moves every ring bit one place toward ``ring_out``. Top
  segment bit 0 takes ``ring_in``.
* ``ring_update`` loads the update stage from the value that the shift stage
  held before the edge.

Capture takes precedence over shift when both are high. Update acts
independently of the other two. ``ring_out`` always shows the last bit of the
ring and changes only after a rising edge.

Bit 0 of each segment is nearest ``ring_in``. With the tiles in the ring, top
segment bit i is ring position i (0 to 180) and bit j of tile k is position
181 + 32k + j, so the ring holds 437 bits. With the tiles bypassed it holds the
181 top bits. After a capture, ``ring_out`` shows the last position. A
controller reads the ring by sampling ``ring_out`` before each shift edge,
last position first, and writes it by driving, at each shift edge, the value
for the last position first.

The bypass select is loaded at every ring update, and only there, with the
isolation request after that update ORed with NOT tile_ready. The length of
the ring therefore never changes during a shift, and an unpowered segment is
bypassed from the next update on. While the select is set, the tile's
``rst_ring_n`` is held low.

Each tile's ``ring_out`` is clamped to 0 by a ``clk_ring`` register, the
tile's ring clamp, that is set while the bypass select is set or the
tile_ready seen through a ``clk_ring`` synchronizer is 0. Beside each tile
segment the top holds a 32-bit shadow register on ``clk_ring``. It shifts the
same data as the segment, at the same ``ring_shift`` and from the same input,
loads 0 at a capture and is cleared by the ring reset. While the tile's ring
clamp is set, the shadow register's bit 31 stands in for the segment's output.
A segment that loses power or is in core reset during a shift therefore never
feeds unknown values, the ring keeps its length and the top segment reads
back intact. Only that tile's status reads 0.

8.2 Tile segment
----------------

The tile segment holds 32 capture-only bits, given in the next table. Update
has no effect on it.

======== ============== ======================================================
Bits     Field          Meaning
======== ============== ======================================================
15..0    nodes_done     Results transferred since the tile's core reset,
                        wrapping
28..16   node_cycles    Cycles from the node transfer to the result transfer
                        of the last node, saturating at 8191
31..29   state          0 idle, 1 load, 2 coarse search, 3 refinement, 4 fit,
                        5 result offered, 6 and 7 unused
======== ============== ======================================================

The counters cross from ``clk_core`` to ``clk_ring`` inside the tile. A
capture taken while a counter steps returns its old or its new value, and a
capture shows each count as it stood at most 5 ``clk_ring`` cycles earlier.

8.3 Top segment
---------------

The top segment holds 181 bits. Its fields are listed in the next table, with
the access types RW (update stage, read back by capture), C (command, acting
at update, captured as 0) and R (status, captured, ignored by update except
for power_fault as given below). Reset values are those after a reset of the
field's own domain, which is ``clk_ring`` for RW and C fields and the domain
named in 8.5 for R fields.

========= ================ ===== ======= ===================================================
Bits      Field            Acc   Reset   Meaning
========= ================ ===== ======= ===================================================
0         iso_req          RW    1       Isolation request, tiles stopped and clamped
1         pwr_req          RW    0       Power request, drives pwr_req
2         cmd_start        C     0       Start a volume
3         cmd_seed         C     0       Load the seeds
4         cmd_abort        C     0       Abort the volume or seed load
15..5     node_count       RW    0       Number of nodes N, 1 to 1024
26..16    size_r           RW    0       Range size in voxels
37..27    size_a           RW    0       Azimuth size in voxels
48..38    size_e           RW    0       Elevation size in voxels
75..49    cur_base         RW    0       Beat address of the current volume
102..76   prev_base        RW    0       Beat address of the previous volume
129..103  result_base      RW    0       Beat address of the results
156..130  seed_base        RW    0       Beat address of the seeds
157       pwr_good         R     0       pwr_good, synchronized into clk_ring
158       pwr_armed        R     0       pwr_good seen low since the last accepted
                                         power request
159       power_fault      R     0       A fall of pwr_good has set iso_req. An
                                         update reads it back while it is 1
160       tile_ready       R     0       Tiles out of reset with clocks running
161       clamped          R     1       clk_core clamps engaged
162       bypass           R     1       Bypass select of the tile segments
163       busy             R     0       A volume or a seed load is running or draining
164       seeds_valid      R     0       The tables hold loaded seeds
165       parity           R     0       Table that the next volume reads
166       aborted          R     0       The last volume or seed load was aborted
167       refused          R     0       The last start or seed load was refused
168       read_error       R     0       A read came with a nonzero RRESP since the last
                                         seed load (from release 1.3)
169       write_error      R     0       A result write came with a nonzero BRESP since
                                         the last seed load (from release 1.3)
180..170  nodes_done       R     0       Nodes done in the current volume
========= ================ ===== ======= ===================================================

The RW fields other than iso_req and pwr_req are the configuration. The core
copies it into its own registers when it accepts a start or a seed load, and
the copy drives the ``cfg_*`` ports of the tiles, the dispatcher and the AXI
manager until the next accepted command. An update while a volume runs
therefore changes the ring copy only, which takes effect at the next start.

iso_req can also be set by the power sequencer (section 9). A set from the
sequencer at the same edge as an update that writes 0 wins. While power_fault
is 1, an update clears iso_req and power_fault only if it writes iso_req as 0
and power_fault as 1. Otherwise both stay set. The shift stage holds
power_fault = 1 only after a capture taken since the fault, so a write
prepared from an older capture cannot clear the fault.

An update that writes pwr_req is always accepted, whatever pwr_good reads,
because the regulator may keep VDD_TRK on while pwr_req is 0. The tiles enter
run only after the synchronized pwr_good and the 16-cycle tile reset (9.2).
pwr_armed shows whether pwr_good has been seen low since the last accepted
request, and gates nothing. It is set while the synchronized pwr_good is 0 and
cleared by an update that writes pwr_req from 0 to 1 and by a ring reset. When
both meet at one edge the set wins, so pwr_armed stays 1. The levels before
release 1.5 (``ste_trk`` to ``ste_trk_spare``) accept a request that sets
pwr_req only while pwr_armed is 1, and otherwise leave pwr_req at 0.

8.4 Commands
------------

A command bit that is 1 in the shift stage at an update gives one command to
the core. Its update stage is then 1 for exactly one ``clk_ring`` cycle. The
core passes this pulse through a two-stage synchronizer and takes the command
at its rising edge, within 4 ``clk_ring`` cycles of the update. There is no
acknowledge. A ring reset clears the pulse without a rising edge, so it gives
no command. If more than one command bit is set, only the first of abort,
seed load and start is taken. A command given within 4 ``clk_ring`` cycles of
the previous command may be lost, so commands are kept further apart (a full
shift of the top segment already takes 181 cycles).

A command reaching the core while it is in reset is dropped. One given in the
last ``clk_ring`` cycle before the core reset ends, whose pulse is still high
when the reset ends, may be taken or dropped.

The outcome of a command reaches the status within 7 ``clk_ring`` cycles of
its update (4 to take it and 3 to cross back, 8.5). A capture taken 7 or more
``clk_ring`` cycles after the update shows busy and refused as the command left
them. An earlier capture may still show the values from before the command.

Start is accepted when all of the following hold, and refused otherwise:

* busy is 0,
* seeds_valid is 1,
* the tiles run (tile_ready 1, iso_req 0),
* node_count is 1 to 1024,
* each size is a multiple of its step and within the limits of section 3.

node_count must not exceed that of the last seed load. The top does not check
this, and a start with a larger count dispatches words that no seed load wrote.

Seed load is accepted when busy is 0 and node_count is 1 to 1024. An accepted
start or seed load clears aborted, refused and nodes_done and sets busy. An
accepted seed load also clears read_error and write_error. From release 1.3
(change 3) an accepted start keeps them (6.4), where release 1.2 clears them.
A refused command sets refused and changes nothing else. Abort acts only while
busy is 1 and is otherwise ignored.

A volume ends when all N nodes are done. A node is done when its table word has
been written and its write response received. busy then clears and parity
flips. An abort taken while busy is 1 prevails over the completion, even when
the last node becomes done in the same cycle or while the abort drains. aborted
is then set and parity does not flip. A seed load ends when all its beats have
arrived. busy then clears, parity becomes 0 and seeds_valid is set unless a
beat had an error. An accepted seed load clears seeds_valid at its start.

8.5 Status
----------

pwr_good, pwr_armed, power_fault and bypass are ``clk_ring`` registers. The
other status bits are ``clk_core`` state, reset by ``rst_core_n``, and reach
the capture through synchronizers. A change is seen by a capture at most 3
``clk_ring`` cycles later. The next table gives, for each ``clk_core`` status
bit, the events that change it and the largest number of ``clk_core`` cycles
from the event to the bit's status register. An event at an AXI port is the
edge of its transfer.

=========== ================================================================ ======
Bit         Events                                                           Cycles
=========== ================================================================ ======
tile_ready  Release of the tile core resets after 16 cycles, step 4 of            0
            leaving run (9.1)
clamped     tile_ready set, step 1 of leaving run                                 1
busy        Accepted command, last seed beat, last write response of a            2
            volume, last response of an abort (no earlier than 21 cycles
            after the abort is taken)
seeds_valid Accepted seed load, last seed beat                                    1
parity      Last seed beat, last write response of a volume                       2
aborted     Abort command taken, step 1 of leaving run while a volume runs        1
refused     Refused command                                                       0
read_error  Read beat with a nonzero RRESP, accepted seed load                    1
write_error Write response with a nonzero BRESP, accepted seed load               1
nodes_done  Write response, accepted command                                      2
=========== ================================================================ ======

nodes_done crosses as a Gray code, so a capture taken while it steps by one
returns its old or its new value. Its clear at an accepted start or seed load
is settled 3 ``clk_ring`` cycles later.

From release 1.3 (change 3) read_error and write_error are cleared only by an
accepted seed load or a core reset (6.4), so a capture shows whether any error
came since the seeds were loaded.

9. Power sequencing and clamps
==============================

9.1 Run condition
-----------------

The tiles run exactly while the synchronized pwr_good is 1, the synchronized
iso_req is 0 and no power fault is on its way to iso_req (9.3). A
``clk_core`` sequencer enters and leaves that state. Each domain has its own
clamp register. The ``clk_core`` clamp forces every ``clk_core`` output of
every tile to 0 at the top. The ``clk_ring`` clamp of 8.1 forces each tile's
``ring_out`` to 0. Tile scan chains 0 to 10 hold ``clk_core`` flops and their
scan outputs pass the ``clk_core`` clamp. Chain 11 holds the tile's
``clk_ring`` ring registers, and its scan output passes the ``clk_ring`` clamp
of the same tile. Every clamp is open while ``scan_mode`` is 1.

On entering run, the sequencer starts the tile clocks with the tile core
resets held for 16 ``clk_core`` cycles, then releases the resets and sets
tile_ready. The ``clk_core`` clamps open in the next cycle, because they are
open only while iso_req is clear and tile_ready is set.

On leaving run, the sequencer acts on consecutive ``clk_core`` edges, starting
at the first edge at which its synchronizers show the change:

#. The top masks every valid and ready of the tile ports (``node_valid``,
   ``res_ready``, ``rdreq_ready``, ``rd_valid``) and ignores the tiles'
   valids.
#. The ``clk_core`` clamps engage.
#. The tile clocks stop.
#. The tile core resets assert and tile_ready clears.

The clamps are engaged within 3 ``clk_core`` cycles of the synchronized
change. Leaving run while a volume runs aborts the volume (9.4).

9.2 Power-up and power-down
---------------------------

Power-up begins with an accepted power request while iso_req is set. The
regulator raises pwr_good, and the tiles enter run once software clears
iso_req. The clamps open when tile_ready is set, and the tile segments join
the ring at the next update. Power-down is the reverse. Setting iso_req takes
the tiles out of run and out of the ring at that update, and clearing the
power request afterwards lets the regulator switch VDD_TRK off. The software
sequences, with the status bits to poll between the steps, are given in the
integration notes.

9.3 Power-good fall
-------------------

A fall of pwr_good while the tiles run takes them out of run as in 9.1 and
sets iso_req and power_fault, even when pwr_good rises again before the
``clk_ring`` synchronizer has seen it fall. The sequencer holds the fault
until its own synchronizer shows iso_req set, and the tiles do not enter run
again meanwhile. iso_req stays set until software clears it. The tiles
therefore restart only through the power-up sequence, with their resets.

The ``clk_core`` clamps engage about 6 ns after pwr_good falls. The
``clk_ring`` clamps follow through the ``clk_ring`` synchronizer of
tile_ready, at most about 66 ns after the fall (6 ns and three ``clk_ring``
cycles). The time for which the regulator keeps VDD_TRK in range after
pwr_good falls, given in the integration notes, covers both.

9.4 Abort
---------

A volume is aborted by the abort command or by leaving run. The dispatcher
stops dispatching and clears its tile records, the valids of the tile ports
are masked and the tile core resets are held for 16 cycles with the clocks
running (when the tiles still run). The AXI manager drops the load that it
serves and the loads waiting behind it, because a reset tile never makes the
rest of its requests. Every read burst already issued completes and its data
is discarded.
Every write whose address was issued completes with its data, and its
response is taken. nodes_done stops counting when the abort is taken. No new
AXI transaction starts. aborted is set when the abort is taken and busy clears
when nothing is outstanding. parity does not flip, and table 1 - v is
undefined. Table v is unchanged, so the same volume can be started again.

An abort command during a seed load stops it in the same way and leaves
seeds_valid at 0. Leaving run does not affect a seed load, which uses no
tile.

10. Resets of one domain
========================

10.1 Core reset alone
---------------------

``rst_core_n`` alone clears the dispatcher, the AXI manager, the sequencer
and, through the sequencer, the tiles' core logic. The clamps engage, the tile
clocks stop and tile_ready clears. busy, seeds_valid, parity and the status
flags of the top segment clear. A running volume or seed load ends without
completion, and no AXI transaction survives. After reset ends the sequencer
enters run again if the run condition holds, with the 16-cycle tile reset.
Starts are refused until a seed load has completed, because seeds_valid is 0.
The ring registers, the power request, the bypass select, the tile ring
segments and the position table contents keep their values. The tile segments
read as 0 until tile_ready is set again (8.1). In scan mode every clamp
stays open (9.1), so the tile segments are not forced to 0 there.
The beam pipeline is not affected.

10.2 Ring reset alone
---------------------

``rst_ring_n`` alone returns every ring register to its reset value, so
iso_req is set, pwr_req is clear, the configuration is 0, pwr_armed and
power_fault are 0 and the bypass select is set, which holds the tile ring
resets. The set iso_req takes the tiles out of run and so aborts a running
volume (9.4). A running seed load continues with the configuration copied at
its start. The ``clk_core`` status changes only through that abort.

10.3 Tile resets
----------------

A tile's ``rst_core_n`` alone clears its node, load, search and result state
and its nodes_done and node_cycles counters. Its ring segment keeps working.
A tile's ``rst_ring_n`` alone clears its ring shift stage only.

10.4 Transfers and reset
------------------------

No port accepts a transfer while the logic behind it is in reset. In reset
``node_ready``, ``rdreq_valid`` and ``res_valid`` of a tile are 0, the top
holds ``node_valid``, ``rd_valid``, ``rdreq_ready`` and ``res_ready`` of a
tile in core reset at 0, and the AXI handshake outputs are 0 (6.5). Ring
controls before reset ends have no effect. At the block, the first
``clk_core`` or ``clk_ring`` edge after reset ends accepts a transfer or a
ring operation.

At a tile, ``node_ready`` is still 0 at the edge at which reset ends, so a
node offered since the release is taken at the next edge. A ring capture acts
at the first edge that samples ``rst_ring_n`` high.

11. Meeting requests
====================

Where two requests can meet on one address or resource, the outcome, or that
the order is free, is given in the next table. The last column names the
testbench run that checks the case, as bench and run (``ste_trk``, the block's
testbench, and ``ste_tile``, the tile's own), or says that no run reaches it.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Checked by
   * - Loader writes and search reads on a region bank or a kernel macro
     - Cannot meet. The search starts only after the last beat of the load
       has been written, and the next load starts only after the result has
       been transferred.
     - ``ste_tile`` jitter and edges, with the kernel beats after the region
       beats
   * - Kernel and region beats on a tile's read data port
     - One beat per cycle. The two streams may interleave in any way, and each
       beat is placed by ``rd_kernel`` and its own stream's count (7.3).
     - ``ste_tile`` jitter (random interleave), ``ste_trk`` jitter
   * - Two tiles on the read channel
     - One load at a time, in the order of the first requests (6.1). Read data
       of different tiles may interleave.
     - ``ste_trk`` jitter, whose last volume queues the tiles out of tile
       number order
   * - First requests of two tiles in one cycle
     - The lower tile number is served first. No run reaches this case,
       because the dispatcher hands out at most one node every 3 cycles
       (every 576 cycles from release 1.1, 7.1) and a tile's first request
       follows its node transfer by a fixed number of cycles, so first
       requests are at least 3 cycles apart.
     - Every volume run checks that loads start in dispatch order
   * - Kernel and region beats of one tile
     - Different IDs. Their relative order is free, and each stream arrives in
       order (7.3).
     - ``ste_trk`` jitter (beats of all IDs interleaved)
   * - Seed beats and tile 0 region beats (both ID 0)
     - Cannot meet, as in 6.2.
     - ``ste_trk`` seeds
   * - A read and a result write of one address
     - The order is free. The manager keeps no order between its read and
       write channels, so the result area must not overlap the volumes or the
       seed area that the running volume reads. A seed load from the result
       area of an earlier volume reads every result, because busy clears only
       after the last write response.
     - No run overlaps the areas
   * - Result writes of several nodes
     - Any order. Each goes to its own address, at most 8 are outstanding,
       and every node is written exactly once.
     - Every volume run (the memory model and the traffic checker)
   * - Results of several tiles waiting for the result writer
     - The lowest tile number first. A tile result counts as waiting from its
       transfer, and it goes before the write-back of a seed that is not
       dispatched, except a write-back that the writer took before. The
       dispatcher takes a result only after its ``res_ready`` pulse, so up to
       two write-backs can go before a result that is already offered. Each
       result writes its table word before its AXI write, and the node is done
       at the write response.
     - ``ste_trk`` workload and table_words check every result and table
       word; the order among waiting tiles is not checked
   * - Dispatch read, result write and seed load write on the position tables
     - One access per cycle over the four macros. A seed load write goes
       first, then a result write, then a dispatch read, which waits. The
       order between a dispatch read and a result write is free, because
       within a volume a node's word is read once at its dispatch and written
       once when the node is done, after that read, and the write rewrites
       the table v half with the value read. A seed load runs only while no
       volume runs.
     - ``ste_trk`` workload (model table words), table_words (every word of
       both tables)
   * - Seed load and a dispatch read or result write
     - Cannot meet. A seed load is refused while busy is 1, and a start is
       refused during a seed load.
     - ``ste_trk`` seeds
   * - Ring update while a volume runs
     - iso_req, pwr_req and the commands act at once. The configuration changes
       only the ring copy and takes effect at the next accepted command.
     - ``ste_trk`` abort (commands during volumes); no run changes the
       configuration during a volume
   * - Configuration update within 4 ``clk_ring`` cycles after a command
     - The command may take the configuration of either update, because the
       core copies the configuration when it takes the command (8.4).
     - No run; the bench keeps commands further apart
   * - Start in the update that sets or clears iso_req
     - Refused. A set iso_req reaches the core no later than the command, and
       after a clear the tiles need 16 cycles of reset before they run.
     - ``ste_trk`` power (starts from the update that clears iso_req)
   * - Start while busy
     - Refused and refused set. The running volume or seed load continues.
     - ``ste_trk`` power
   * - Start before seeds, or after a core reset
     - Refused until a seed load completes without error.
     - ``ste_trk`` seeds, reset_core, errors
   * - Seed load while busy
     - Refused.
     - No run
   * - Abort while idle
     - Ignored.
     - No run
   * - Abort taken in the cycle in which the last node becomes done
     - The abort prevails. aborted is set and parity does not flip.
     - ``ste_trk`` abort
   * - Several commands in one update
     - The first of abort, seed load and start is taken.
     - No run
   * - Command reaching the core while it is in reset
     - Dropped. A command given at the first ``clk_ring`` edge after the core
       reset ends is taken (8.4).
     - ``ste_trk`` reset_core
   * - Update writing iso_req = 0 at the edge of a power fault
     - iso_req is set.
     - No run times an update to that edge
   * - Update writing iso_req = 0 while power_fault is 1
     - iso_req and power_fault clear only if the update writes power_fault
       back as 1. Otherwise both stay set.
     - ``ste_trk`` glitch
   * - Power request before pwr_good was seen low
     - Accepted, and pwr_req reads 1. The tiles enter run only after the
       synchronized pwr_good and the 16-cycle tile reset (9.2).
     - ``ste_trk_kept_on`` kept_on and reset_ring_kept_on, ``ste_trk``
       reset_ring
   * - Result transfer and the next node at one tile
     - ``node_ready`` rises at the edge after the result transfer, and the top
       offers the next node only after it has taken the result (7.4).
     - ``ste_tile`` workload, ``ste_trk`` every volume run

12. Derivative on the 64x256 SRAM
=================================

The derivative of change 5 (levels ``ste_tile_w256`` and ``ste_trk_w256``)
has every port, register, protocol and cycle count given above for release
1.3. Its macros differ inside the tile's banks and the top's position tables
alone, as the specification gives in its section 17, and the meeting cases
of the position tables change with them.

12.1 Position table word
------------------------

The position table word keeps the layout of 5.3. Node n's word is held in
table macro (n div 2) mod 8, row n div 16, half n mod 2, and a row holds the
words of nodes 2k and 2k + 1. The four entries of one seed beat fill two whole
rows, one in each of two macros. A result write or a write-back replaces one
half of a row by a read-modify-write, which is atomic on its macro.

12.2 Meeting requests on the position tables
--------------------------------------------

Where requests can meet on one table macro or one row of the derivative, the
outcome is given in the next table. The other cases of section 11 are
unchanged. The runs named a to d are the derivative's table runs in new bench
files, listed in the specification's section 17.8.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Checked by
   * - Dispatch read and result write on one macro, other rows
     - The write goes first when both are requested, as in section 11. Its
       read-modify-write holds the macro from its read to its write, and a
       dispatch read of that macro waits and reads after the write. A dispatch
       read of another macro is not held. The read returns the node's entry
       of table v, which no write of the volume changes, so the order stays
       free.
     - Run a, a read of node n + 16 in the cycle after the read of node
       n's result write
   * - Dispatch read and result write on one row (nodes 2k and 2k + 1)
     - As on one macro. The write keeps the other node's half as it read it,
       and the dispatch read returns that node's entry of table v.
     - ``ste_trk`` workload and table_words (every word of both tables)
   * - Results or write-backs of the two nodes of one row, back to back
     - The second's read follows the first's write, so the row holds both
       new halves. The result writer sends its AXI write between the two
       table writes, and the second reaches the tables no earlier than three
       cycles after the first's grant.
     - Run b
   * - Seed beat and a dispatch read
     - Cannot meet, as in section 11. A seed beat writes two whole rows with
       no read, and a dispatch at once after the seed load reads the seeds
       as loaded.
     - Run d, with no fault claimed
   * - Core reset during a read-modify-write
     - The read-modify-write is abandoned, and nothing is written after the
       reset, so the row keeps its earlier contents. A start is refused until
       a seed load completes (10.1), and the seed load writes the rows of its N
       nodes.
     - Run c
   * - Abort or ring reset during a read-modify-write
     - The read-modify-write completes, so the other node's half and table v
       are kept. A ring reset reaches the tables only through the abort that
       it causes (10.2). Table 1 - v is undefined after an abort, as in 9.4.
     - No run aims an abort at a read-modify-write
