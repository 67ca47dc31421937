=====================
Limay-PCE interface
=====================

``limay_pce`` takes the coordinate lists of one tile after another on an AXI4-Stream sink, fetches
input features and weights through an AXI4 read manager, and returns the convolved rows of each
tile on an AXI4-Stream source. Its settings, status and counters are reached through a register
ring that runs on its own clock. This document specifies what is seen at the ports, fully enough
to verify the block from them. The computation itself is defined in the Limay-PCE specification,
section What a tile computes, and the reference model computes every value named here.


Ports
=====

Every data port is registered at the boundary. A budget is the external delay relative to the
port's clock and applies to the interface's ports in both directions, with a minimum of 0 ns. Every
port is driven by a BUFx2_ASAP7_75t_L and loaded with 5 fF. The ready and valid outputs
crd_tready, mem_arvalid, mem_rready, res_tvalid and ring_out_valid are each a register gated by
the reset port of its domain, so they fall as soon as that reset is asserted.

Clock and reset ports
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 9 40

   * - name
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - clk
     - in
     - 1
     -
     -
     - south
     - core clock, 1.1 GHz (0.909 ns)
   * - rst_n
     - in
     - 1
     - async
     -
     - south
     - core reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ring_clk
     - in
     - 1
     -
     -
     - south
     - ring clock, 200 MHz (5.0 ns), asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     -
     - south
     - ring reset, active low, asserted asynchronously, released through a two-stage
       synchronizer

Coordinate stream ports
-----------------------

AXI4-Stream sink on clk, west edge (north part), 360 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 9 40

   * - name
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - crd_tvalid
     - in
     - 1
     - clk
     - 360 ps
     - west
     - beat valid
   * - crd_tready
     - out
     - 1
     - clk
     - 360 ps
     - west
     - beat accepted when high with crd_tvalid
   * - crd_tdata
     - in
     - 256
     - clk
     - 360 ps
     - west
     - eight keys, key k in bits [32k +: 32]
   * - crd_tkeep
     - in
     - 32
     - clk
     - 360 ps
     - west
     - byte enables, see List rules
   * - crd_tlast
     - in
     - 1
     - clk
     - 360 ps
     - west
     - last beat of a list
   * - crd_tuser
     - in
     - 1
     - clk
     - 360 ps
     - west
     - 1 for an output list, 0 for an input list, constant over a list

Read manager ports
------------------

AXI4 read-only manager with one ID on clk, west edge (south part), 500 ps. The write channels and
the ID signals are absent.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 9 40

   * - name
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - mem_arvalid
     - out
     - 1
     - clk
     - 500 ps
     - west
     - read address valid
   * - mem_arready
     - in
     - 1
     - clk
     - 500 ps
     - west
     - read address accepted
   * - mem_araddr
     - out
     - 32
     - clk
     - 500 ps
     - west
     - byte address of the burst
   * - mem_arlen
     - out
     - 8
     - clk
     - 500 ps
     - west
     - 7 for a line fill, 15 for a weight burst
   * - mem_arsize
     - out
     - 3
     - clk
     - 500 ps
     - west
     - always 4 (16 bytes)
   * - mem_arburst
     - out
     - 2
     - clk
     - 500 ps
     - west
     - always 1 (INCR)
   * - mem_rvalid
     - in
     - 1
     - clk
     - 500 ps
     - west
     - read beat valid
   * - mem_rready
     - out
     - 1
     - clk
     - 500 ps
     - west
     - high while a burst is outstanding
   * - mem_rdata
     - in
     - 128
     - clk
     - 500 ps
     - west
     - read data, the byte at the lowest address in bits 7:0
   * - mem_rresp
     - in
     - 2
     - clk
     - 500 ps
     - west
     - 0 (OKAY) or an error
   * - mem_rlast
     - in
     - 1
     - clk
     - 500 ps
     - west
     - last beat of the burst

Result stream ports
-------------------

AXI4-Stream source on clk, east edge, 410 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 9 40

   * - name
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - res_tvalid
     - out
     - 1
     - clk
     - 410 ps
     - east
     - beat valid
   * - res_tready
     - in
     - 1
     - clk
     - 410 ps
     - east
     - beat accepted when high with res_tvalid
   * - res_tdata
     - out
     - 128
     - clk
     - 410 ps
     - east
     - one output row, column c in bits [32c +: 32]
   * - res_tlast
     - out
     - 1
     - clk
     - 410 ps
     - east
     - last row of a tile

Register ring ports
-------------------

On ring_clk, south edge, 2.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 9 40

   * - name
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - 2.0 ns
     - south
     - packet valid from the previous tile
   * - ring_in_data
     - in
     - 48
     - ring_clk
     - 2.0 ns
     - south
     - packet from the previous tile
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - 2.0 ns
     - south
     - packet valid to the next tile
   * - ring_out_data
     - out
     - 48
     - ring_clk
     - 2.0 ns
     - south
     - packet to the next tile, no meaning while ring_out_valid is low

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 9 40

   * - name
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - scan_en
     - in
     - 1
     - both
     - shift mode
     - south
     - shift enable and clock-gate test enable, 0 in func
   * - test_mode
     - in
     - 1
     - both
     - shift mode
     - south
     - bypasses the reset synchronizers, 0 in func
   * - scan_in
     - in
     - 9
     - both
     - shift mode
     - south
     - chain inputs, bits 7:0 on clk and bit 8 on ring_clk
   * - scan_out
     - out
     - 9
     - both
     - shift mode
     - south
     - chain outputs, same order as scan_in

The west edge carries 472 pins, the east edge 131 and the south edge 122. Pins are on M4 and M6
on the west and east edges and on M5 on the south edge.


Coordinate stream
=================

Keys and beats
--------------

A key is 32 bits with x in bits 29:20, y in bits 19:10 and z in bits 9:0, each an unsigned voxel
index, and bits 31:30 zero. A beat carries up to eight keys, key k in crd_tdata[32k +: 32], and
key k of beat b is key 8b + k of the list. The last beat may be partial. Its crd_tkeep marks whole
keys from key 0, and the bytes of the other keys are ignored. crd_tuser on the first beat sets
the kind of the list.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - list
     - contents
   * - output list (crd_tuser = 1)
     - 1 to 256 keys in 1 to 32 beats, the tile's output points
   * - input list (crd_tuser = 0)
     - 1 to 512 keys in 1 to 64 beats, the tile's input points including the halo

List rules
----------

Each tile is sent as its output list followed by its input list. Keys of a list are unique and
strictly ascending as unsigned 32-bit values, within and across beats.

A list is rejected when any of the following holds:

* it breaks the order, which is an output list while an output list waits for its input list, or
  an input list while no output list waits,
* it holds more than 32 beats (output list) or 64 beats (input list),
* crd_tuser changes before crd_tlast,
* a key is not above the key before it, within a beat or across beats,
* a key has bit 31 or 30 set,
* crd_tkeep is not all ones on a beat other than the last,
* crd_tkeep on the last beat is not 4k ones from bit 0 with k from 1 to 8.

A rejected list is still consumed, beat by beat, up to its crd_tlast, and writes nothing from the
beat at which the fault is found. It sets LIST_ERROR. It abandons the tile it belongs to, so the
stored output list is dropped and no result is sent for the tile. A rejected input list abandons
the tile of the waiting output list. An output list that arrives while an output list waits is
rejected and abandons the waiting tile as well. An input list with no output list waiting belongs
to no tile. After any rejection the next output list starts a new tile. No result ever combines
the output list of one tile with the input list of another.

Acceptance
----------

An output list waits with crd_tready low until a tile slot is free, which is the case when the
block holds fewer than two tiles in flight. A tile is in flight from the first beat of its output
list until its drain has read its last row, or until it is abandoned. An input list waits with
crd_tready low until the previous tile's mapping has ended. Because crd_tuser is known only once
a beat is taken, crd_tready for a first beat follows the list expected next, which is the input
list after a good output list and an output list otherwise. A list that breaks the order therefore
waits as the expected list would and is then consumed at once. Within a list crd_tready may drop at
any beat, for instance while the mapper reads the bank that the list is written to. A rejected list
is taken like a good one until its fault is found, and from then on at one beat per cycle while
crd_tvalid is high.


Read manager
============

The read manager issues two kinds of INCR bursts of 16-byte beats (mem_arsize 4, mem_arburst 1).

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - burst
     - mem_arlen
     - mem_araddr
     - data
   * - line fill
     - 7
     - FEAT_BASE + 4096g + 128l, with line l = in_index[8:4]
     - beat j holds point 16l + 2j in bits 63:0 and point 16l + 2j + 1 in bits 127:64, channel k
       of a point in byte k
   * - weight burst b (0 to 6)
     - 15
     - WEIGHT_BASE + 256b
     - beat j holds bits 127:0 (j even) or 255:128 (j odd) of weight word 8b + floor(j / 2)

FEAT_BASE and WEIGHT_BASE are the values of the tile's configuration. A point's group g features
are the eight signed bytes at FEAT_BASE + 4096g + 8i, and the weight of row r and column c of word
w is the signed byte at WEIGHT_BASE + 32w + 4r + c. Word w = o + 27g belongs to offset o and group
g. No burst crosses a 4 KiB boundary.

A weight load is seven weight bursts in order, for the first tile after a core reset and for every
tile whose layer id (LAYER bits 7:0) differs from the loaded one. It starts after the previous
tile's mapping has ended. A load that has started runs to its end even if its tile is abandoned,
and its layer then counts as the loaded one. A weight load asks for each burst as soon as the one
before has ended, so at most one line fill falls between two bursts of a load. Fills follow the
entries of the tiles in order, and the reference model's ``fill_sequence`` gives their addresses.
A tile's line set is fetched afresh, because every tile clears the cache when it ends.

At most one burst is outstanding. The next AR is issued only after the beat with mem_rlast of the
previous burst has been taken. mem_rready is high from the AR handshake until the last beat has
been taken, may stay high for one cycle after it, and is low at every other time. The partner
must return exactly mem_arlen + 1 beats with mem_rlast on the last and must send no beat without
an outstanding burst.
mem_arvalid, mem_araddr, mem_arlen, mem_arsize and mem_arburst hold their values from the cycle in
which mem_arvalid rises until the handshake.

Every R beat is used as returned. A beat with mem_rresp other than 0 (OKAY) sets READ_ERROR, and
the line or weight word that contains it is still written and used.


Result stream
=============

Each tile that is not abandoned sends one packet of N_out beats, rows 0 to N_out - 1 in order, with
res_tlast on the last. A row is four signed 32-bit values, column c in res_tdata[32c +: 32]. The
values are those of the reference model's ``tile_result``, the bias plus the tile's entries in map
order, saturated on every addition, and the bias alone for a row that no entry reached. A tile
with no entry sends N_out rows of bias. Packets leave in the order in which the tiles' output lists
were accepted, and do not interleave. The block waits for res_tready as long as needed and loses no
beat.


Register ring
=============

Packets
-------

The ring is a daisy chain of tiles. A packet is 48 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - 47:46
     - op
     - 0 write, 1 read, 2 response, 3 reserved
   * - 45:42
     - hop
     - tiles still to pass before the addressed one
   * - 41:40
     -
     - zero
   * - 39:32
     - address
     - register word address
   * - 31:0
     - data
     - write data, or the response data

Every packet leaves one ring_clk after it arrives, and ring_out_valid is ring_in_valid delayed by
one ring_clk. There is no back-pressure.

* A read or write with hop 0 is taken by this tile. It leaves as a response (op 2) with the hop,
  bits 41:40 and the address unchanged. A read's response carries the register's value before the
  edge at which the packet is taken. A write is applied to the register and its response carries
  the data as written in the packet.
* A read or write with a hop above 0 leaves with the hop decremented and every other bit unchanged.
* A response or a reserved packet leaves unchanged.

Register map
------------

Word addresses, 32-bit registers. Unlisted addresses read 0 and ignore writes, and writes to
read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - FEAT_BASE
     - rw
     - 0x0000_0000
     - 31:12 feature base address (4 KiB aligned), 11:0 read 0
   * - 0x01
     - WEIGHT_BASE
     - rw
     - 0x0000_0000
     - 31:12 weight base address (4 KiB aligned), 11:0 read 0
   * - 0x02
     - LAYER
     - rw
     - 0x0000_0000
     - 7:0 layer id, 8 TWO_GROUPS (16 input channels in two groups), 31:9 read 0
   * - 0x04 to 0x07
     - BIAS0 to BIAS3
     - rw
     - 0x0000_0000
     - 31:0 signed bias of column 0 to 3
   * - 0x10
     - COMMAND
     - wo
     - 0x0000_0000
     - 0 SNAPSHOT, 1 CLEAR, 31:2 ignored, reads 0
   * - 0x11
     - RING_STATUS
     - ro
     - 0x0000_0000
     - 0 SNAPSHOT_BUSY
   * - 0x12
     - STATUS
     - ro
     - 0x0000_0000
     - 0 LIST_ERROR, 1 READ_ERROR, from the last snapshot
   * - 0x13
     - TILES_DONE
     - ro
     - 0x0000_0000
     - tiles drained, from the last snapshot
   * - 0x14
     - MAP_CYCLES
     - ro
     - 0x0000_0000
     - largest full-tile pass time, from the last snapshot
   * - 0x15
     - MAP_ENTRIES
     - ro
     - 0x0000_0000
     - map entries taken, from the last snapshot
   * - 0x16
     - ISSUE_CYCLES
     - ro
     - 0x0000_0000
     - cycles with a resident head entry, from the last snapshot
   * - 0x1F
     - ID
     - ro
     - 0x4C50_0001
     - block identifier

LIST_ERROR and READ_ERROR are sticky. The four counters are 32 bits and saturate. Their exact
definitions are in the Limay-PCE specification, section Status and counters.

Configuration fetch
-------------------

The core fetches its settings when a tile's output list starts. It raises a request, the ring
copies FEAT_BASE, WEIGHT_BASE, LAYER and the four biases into a held image and raises an
acknowledge, the core takes the image and drops the request, and the ring drops the acknowledge.
The image is loaded only on a request and is not reset. The copy is made on the ring_clk edge
that raises the acknowledge, the third or fourth edge after the request rises, and the core takes
the image within four clk cycles of that edge. Fetches are made one at a time, the older tile's
first, and the exchange of an abandoned tile still finishes. A register write is in a tile's
image when the ring takes it on an edge before the copy, which is made at most 19 ring_clk cycles
after the first beat of the tile's output list is accepted. A ring reset holds the acknowledge
back until the third ring_clk edge after the reset has ended at the earliest.

Status snapshot
---------------

A write to COMMAND with SNAPSHOT set starts a snapshot, with CLEAR taken from the same write, and
sets SNAPSHOT_BUSY. The ring raises its request, the core copies the sticky bits and counters into
a held image and acknowledges, the ring loads STATUS and the counter registers from that image and
drops its request, and the core drops its acknowledge. When CLEAR was set, the sticky bits and
counters restart from zero on the same clk edge as the copy, so every event appears in exactly one
snapshot. SNAPSHOT_BUSY is high from the COMMAND write until the ring has seen the acknowledge
fall, and from then on the snapshot registers hold the new values. A COMMAND write while
SNAPSHOT_BUSY is 1 is ignored, and a COMMAND write without SNAPSHOT does nothing.


Resets
======

A reset is asserted when its port falls and ends on the second rising edge of its clock after the
port rises, when the synchronizer releases it. The domain is still reset on that edge, so a ring
packet sampled on it is dropped, and one sampled on the next edge is handled. In test_mode the
synchronizer is bypassed and the port acts directly. No port accepts a transfer while the logic
behind it is in reset. Every valid and ready output of the domain drops as soon as the reset port
falls and stays low until the reset has ended. A transfer offered in the first cycle after the
reset ends is either accepted or waits with ready low, and is never lost or taken twice.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - rst_n alone
     - ring_rst_n alone
   * - tiles in flight
     - abandoned, no further result beats, the next output list starts a tile of parity 0
     - continue with the settings they fetched
   * - coordinate banks
     - list state cleared, contents not read again
     - unaffected
   * - map queue and pending weight words
     - emptied
     - unaffected
   * - weight bank
     - contents kept, the next tile loads its weights
     - unaffected
   * - feature cache
     - valid bits cleared
     - unaffected
   * - row flags
     - cleared, so the old partial sums are not read again
     - unaffected
   * - sticky bits and counters
     - cleared
     - unaffected
   * - ring registers
     - kept
     - reset values
   * - configuration image
     - kept
     - kept
   * - snapshot registers and SNAPSHOT_BUSY
     - kept
     - reset to 0, except that SNAPSHOT_BUSY stays 1 until the ring sees the core's acknowledge
       low
   * - configuration fetch
     - a request already raised stays up until the ring answers it, the image is dropped, and the
       next tile fetches afresh
     - a fetch already acknowledged completes with the image from before the reset, and one not
       yet acknowledged is answered after the reset with the reset values and any write taken
       since
   * - status snapshot
     - a request that meets the reset completes with either the values copied before the reset
       or the cleared status, never a mixture of the two
     - the request drops and the core drops its acknowledge. The core can still make its copy
       until it sees the request drop, and with CLEAR set the values cleared then are lost. The
       snapshot registers stay at 0.
   * - ring packets
     - unaffected
     - the packet in the stage when the reset is asserted and every packet that arrives during
       the reset are dropped, and ring_out_valid stays low
   * - port partners
     - the accelerator top resets the stream source, the NoC read port and the result sink with
       rst_n, so a cut list, burst or packet is not resumed
     - the neighbouring ring stages are not reset

Both resets together, as at power-up, act as each reset alone, except that a configuration request
is dropped and not answered, and the next tile fetches afresh. For this, rst_n and ring_rst_n must
be low together for at least four clk cycles, and every handshake flop of both exchanges is then
known. A shorter overlap either drops the request or leaves it up until the ring answers it, as
rst_n alone does, and in both cases the next tile fetches afresh. The exchange's flops can then
stay unknown in a four-state simulation.

During a core reset crd_tready, mem_arvalid, mem_rready and res_tvalid are low. A list cut by the
reset is lost, a burst cut by the reset is not completed, and a result packet cut by the reset is
not resumed. During a ring reset ring_out_valid is low and ring_in_valid is ignored.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - loader write and mapper read of a coordinate bank in one cycle
     - the mapper's read goes first and the write waits, so crd_tready may drop. The input bank
       never sees both, because an input list loads only after the previous mapping has ended and
       mapping starts only after the input list is loaded.
   * - the two output-bank halves
     - the loading tile writes only the half of its own parity and the mapping tile reads only the
       other half. A list longer than 32 beats writes nothing past its own 32 words.
   * - a line fill and reads of the feature macros
     - the cache blocks on a miss, so no hit reads a macro while a fill is outstanding and a macro
       is not read and written in one cycle
   * - the scatter and the drain on the partial-sum banks
     - the next tile's first entry is held in the map queue until the drain has read the last row,
       so they never use a bank in the same cycle. The held entry's line fill may proceed meanwhile.
   * - two entries for one row in the scatter pipeline
     - the later entry adds to the earlier one's result, at any distance
   * - a weight load and a running tile
     - the bank is loaded only between the previous tile's mapping end and this tile's mapping
       start. Pending words already read for the previous tile are unaffected.
   * - a fill and a weight burst on the read manager
     - the order is free, the requester that asks first goes first, and on a tie the fill goes
       first. Either waits for at most one burst of the other.
   * - a register write during a tile
     - see Configuration fetch
   * - a register read and a write to the same register
     - a read returns the value before the edge at which it is taken, and packets are taken in
       ring order
   * - a snapshot and counting
     - counting goes on, and the copy takes all values on one clk edge
   * - a COMMAND write while a snapshot is busy
     - ignored
   * - a third output list while two tiles are in flight
     - waits with crd_tready low until the older tile has drained
   * - a rejected list and the other slot's tile
     - the other tile maps, computes and drains unaffected
   * - a reset and traffic
     - see Resets


Scan
====

In the shift mode scan_en and test_mode are 1 and both clocks run at 10 ns (100 MHz). scan_in[7:0]
and scan_out[7:0] are the eight clk chains, and scan_in[8] and scan_out[8] the ring_clk chain.
The chains are stitched by the flow. In the RTL the scan outputs are tied low. In the func mode
scan_en and test_mode are held at 0.
