=========================
Limay-PCE specification
=========================

Limay-PCE is one tile of an automotive lidar perception accelerator. It computes a submanifold
3x3x3 sparse convolution over one spatial tile of a voxelized point cloud, with up to 512 input
points (the tile and its halo) and up to 256 output points. The chip carries 16 identical tiles.
The block ``limay_pce`` is hardened as one flat ASAP7 block and closed at 1.1 GHz.

The mapping method and the dataflow follow "PointAcc: Efficient Point Cloud Accelerator", sections
Mapping Unit (kernel mapping by merge sort and equality detection) and Streaming Sparse MatMul
Operations (on-demand feature fetch, weight-stationary array, output-stationary partial sums).
The ports, stream formats and registers are specified in the Limay-PCE interface document, and the
reference model (``model/limay_model.py``) computes the results that the ports show.


What a tile computes
====================

A tile is described by two lists of voxel keys. The output list holds the N_out output points
(1 to 256) and the input list the N_in input points (1 to 512). A key packs three unsigned 10-bit
voxel indices, x in bits 29:20, y in bits 19:10 and z in bits 9:0, and both lists are strictly
ascending. Output point n has key q_n and input point i has key p_i.

The kernel has 27 offsets. Offset o stands for the displacement (dx, dy, dz) with
o = 9(dx+1) + 3(dy+1) + (dz+1) and each component in {-1, 0, 1}, so offset 13 is the centre.
Input point i contributes to output point n through offset o when p_i = q_n + (dx, dy, dz) field by
field, with no field outside 0..1023. Such a triple is a map entry.

A layer has 8 or 16 input channels, held as one or two groups g of eight signed INT8 channels, and
C = 4 output channels, the array columns. The features of group g of input point i are f_g,i[r]
for r = 0..7, and the weights of offset o and group g are W_g,o[r][c], signed INT8. The column sum
of an entry is

    s[c] = sum over r of f_g,i[r] * W_g,o[r][c]

which is exact and at most 131,072 in magnitude (8 x 128 x 128). Output row n starts at the
layer's bias b[c] (four signed 32-bit values) and every entry that reaches it adds its column sums,
saturating to the range -2^31 .. 2^31-1 on every addition:

    row[n][c] = sat32(row[n][c] + s[c])

Saturation is applied after each addition, so the result depends on the order of the entries.
That order is fixed. The group 0 pass comes first and, for a two-group layer, the group 1 pass
after it. Within a pass the offsets run 0 to 26, and within an offset the entries follow
ascending output key. The result is rows 0 to N_out - 1 in order, and a row that no entry
reached leaves as the bias.

A row is reached by at most 27 entries per group, 54 in all, so without a bias no legal input gets
beyond 54 x 131,072 = 7,077,888. The bias is what makes the saturation reachable, and testable.


Operation
=========

A tile passes through four phases, and the phases of consecutive tiles overlap.

Load
  The coordinate stream delivers the tile's output list into the free half of the output
  coordinate bank and then its input list into the input coordinate bank.

Mapping
  The mapper runs one pass per group. A pass runs the 27 offsets, merges the shifted input list
  with the output list and pushes the matches into the map queue. The tile ends with an
  end-of-tile marker in the queue.

Compute
  Each entry reads the eight channels of its input point through the feature cache and goes
  through the 8 x 4 array, which holds the weights of the entry's offset and group. The scatter
  unit adds the four column sums into the partial-sum row of the entry's output point.

Drain
  When the marker has passed the scatter unit, rows 0 to N_out - 1 leave on the result stream.

Tiles are held in two slots, one per tile parity. The parity alternates from tile to tile and
names the half of the output coordinate bank that holds the tile's output list. A slot is taken
when the first beat of an output list is accepted and freed when that tile's drain has read its
last row, or when the tile is abandoned. At most two tiles are therefore in flight, and a tile's
configuration is fetched only after the tile two before it has drained completely.

The two slots overlap as follows. While tile N maps and computes, the output list of tile N+1
loads into the other bank half. The input list of tile N+1 waits until tile N's mapping has ended,
because the input bank is single-buffered, and it loads while tile N's queued entries are still
being computed. Tile N+1 then maps, and its entries collect in the map queue. The first entry of
tile N+1 is held at the head of the queue until tile N's drain has read its last row, and its
feature line may be fetched while it waits. From that point the entries of tile N+1 flow into the
array.

Each tile runs with its own settings, fetched from the register ring when its output list starts:
the feature base address, the layer and its group count, the weight base address and the four
biases. The output count, the feature base and the biases are held per parity, so the settings
of a tile that is still computing or draining cannot be overwritten by the tile after it.


Units
=====

The units are described in the order of the data flow. Their module names are those of the RTL.

Coordinate loader (``limay_crd_loader``)
----------------------------------------

The loader takes the coordinate stream, checks each list and writes it to the coordinate banks.
A beat carries eight keys, and a bank word holds the same eight keys, key k in bits [32k +: 32],
so key index 8w + k sits in word w. The output list of parity h fills words 32h to 32h + 31 of
the output bank, and the input list fills words 0 to 63 of the input bank. In the last word of a
list, the key slots beyond the list are written as 32'hFFFF_FFFF.

Each tile sends its output list first and its input list second. An output list may start while
a slot is free, and an input list may start once the input bank is free (the previous tile's
mapping has ended) and an output list is waiting for it. Until then the list waits with
crd_tready low. Since crd_tuser is known only once a beat is taken, crd_tready for a
first beat follows the list expected next. A list that breaks the order waits as that list would
and is then consumed at once, so a wrong order cannot hang the stream.

A list is rejected when it breaks the order, holds more than 32 beats (output) or 64 beats
(input), changes crd_tuser before crd_tlast, has keys that are not strictly ascending within and
across beats, has a key with bits 31:30 set, or has a crd_tkeep other than all ones before the
last beat. On the last beat crd_tkeep must mark whole keys from key 0, that is 4k ones from bit 0
with k from 1 to 8. A rejected list is consumed up to crd_tlast with no further bank writes and
sets the sticky status bit LIST_ERROR.

A rejected list abandons the whole tile it belongs to. When the output list is rejected, or its
input list is rejected, or another output list arrives where the input list was expected, the
stored output list is dropped, the slot is freed and no result is ever sent for the tile. The next
output list starts a new tile with the same parity. An input list that arrives while no output
list is waiting is an order error and belongs to no tile. As a consequence a tile's outputs are
never paired with another tile's inputs. The reference model's ``stream_tiles`` gives the tiles
that a sequence of lists produces.

The mapper and the loader share the bank ports. A mapper read always takes the port in its cycle
and a loader write waits. Read data reaches the mapper in the next cycle.

Tile control (``limay_tile_control``)
-------------------------------------

Tile control sequences the tiles. For each tile it

1. offers the next slot to the loader, and fetches the configuration when the output list starts,
2. starts a weight load when the fetched layer id differs from the loaded one, or when no layer
   has been loaded since the core reset, once the previous tile's mapping has ended,
3. starts the mapper when both lists are loaded, the configuration is fetched and the weight load,
   if any, is done,
4. frees the slot when the drain has read the tile's last row.

The layer id is LAYER bits 7:0. A change of WEIGHT_BASE or of TWO_GROUPS alone does not reload
the weight bank, so the host must give each distinct weight set a layer id of its own.

The settings of each parity (feature base, biases, layer, group count and weight base, 177 bits)
are written once per tile, when the fetched image is taken. They sit behind one clock gate per
parity, enabled in that cycle, in place of enable multiplexers.

The configuration is fetched with a four-phase exchange. The core raises its request, the ring
copies its register file into a held image and raises an acknowledge, the core takes the image
once the synchronized acknowledge is high and drops its request, and the ring then drops the
acknowledge. The image changes only on a request, so the core always takes a consistent set.
The status travels the other way with the same exchange, requested by the ring (see Status and
counters).

Mapper (``limay_mapper``)
-------------------------

The mapper runs the passes of a tile. For each offset it merges the input list, shifted by the
offset, with the output list, eight keys of each list per cycle, and detects equal keys.

Compare form
  Each key becomes a 33-bit compare value with three 11-bit fields. For offset (dx, dy, dz) an
  input field f becomes f + 1 - d, and an output field becomes f + 1. Input fields therefore run
  0 to 1025 and output fields 1 to 1024, and a shifted field of 0 or 1025 (a neighbour outside
  0..1023) cannot equal an output field. The 11-bit fields also keep the shift from carrying
  into the next field, so the shifted list stays sorted. A key slot holding 32'hFFFF_FFFF becomes
  a padding value, 33'h1_FFFF_FFFF in the input list and 33'h1_FFFF_FFFE in the output list. Both
  lie above all real values and differ from each other, so padding does not match.

Merge path
  Each list has a window of eight values, one bank word. A decision takes the current pair of
  windows into the merge network and then advances the window whose last value is lower, or both
  windows when the two last values are equal. The offset ends when either list has no window
  left. The decision is made from registers in one
  cycle (a 33-bit magnitude compare is about 8 gate levels of the 20 to 22 that a cycle holds).
  Each list keeps enough prefetched words, one for the bank's read latency and the rest in a
  short queue, to advance on consecutive cycles without a bubble. Because every decision moves
  at least one window, an offset takes at most 64 + 32 - 1 = 95 decisions, and a pass at most
  27 x 95 = 2,565.

Merge network and match
  The 16 values of a window pair pass through a 16-input bitonic merge network, one
  compare-exchange stage per cycle (4 stages). A lane carries the compare value, the 9-bit index
  and a list flag, 43 bits. Fifteen comparators check adjacent lanes, and a pair of equal values
  with different list flags is a match. Padding values of one list may be equal to each other and
  do not form a match. A window pair gives at most 8 matches, since each output key matches at
  most once per offset, and the matches come out in ascending key order.

Compactor
  The compactor pushes the matches as map entries, lane 0 first, up to the number of free queue
  slots (a registered count that may be conservative). The matches that do not fit are held and
  the mapper waits, so mapping stops only while the queue has no room.

Each entry carries the group and the tile parity. The first entry of each new (group, offset) and
the first entry of every tile, whatever the previous group and offset were, carry the new-weight
flag. When such an entry is pushed, the mapper requests its weight word from the weight store,
at most one request per cycle, and pushes the entry only when the store can take the request.
After the last entry of the tile's last pass the mapper pushes the end-of-tile marker, also for a
tile that has no entry at all.

The pass time is bounded by 2,565 decision cycles plus 135 cycles for the pass start and the
offset changes, which gives the 2,700-cycle target. An offset change costs at most 3 cycles, so
the 26 changes of a pass take at most 78 cycles and 57 remain for the start of the pass, in which
the first words of both lists are fetched. For any tile, a pass takes at most the model's
``pass_cycle_bound`` (the decisions from ``merge_decisions`` plus 135), counted without the cycles
in which the mapper waits for room in the map queue or the pending weight queue.

Map queue (``limay_map_queue``)
-------------------------------

The map queue holds 32 entries in flops and takes up to eight per cycle. An entry has 26 bits.

The entries sit in eight banks of four rows, and queue slot s is row s[4:3] of bank s[2:0]. The
eight lanes pushed in one cycle land in consecutive slots, so each bank takes at most one entry a
cycle and has a single write port, fed by the lane that the write pointer's low bits rotate onto
it. Each row has a clock gate of its own, enabled in the cycle in which that row is written, in
place of an enable multiplexer in front of its 26 flops. The head is read from bank
read_pointer[2:0] at row read_pointer[4:3]. Order and depth are those of a single 32-entry
FIFO, so a full queue still holds the mapper until the head pops.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - meaning
   * - marker
     - 1
     - end of tile, the other fields zero except parity
   * - new_weight
     - 1
     - the entry switches the array to its (group, offset) weight word
   * - parity
     - 1
     - tile parity, selects the tile's feature base and bias
   * - group
     - 1
     - input-channel group
   * - offset
     - 5
     - 0 to 26
   * - in_index
     - 9
     - input point
   * - out_index
     - 8
     - output point

Feature cache (``limay_feature_cache``)
---------------------------------------

The features of group g of input point i are the eight bytes at FEAT_BASE + 4096g + 8i, channel k
in byte k, where FEAT_BASE is the tile's 4 KiB aligned feature base. The cache is direct-mapped
with 32 lines of 128 bytes (16 points). The line index is address bits 11:7, which is
in_index[8:4]. One line set covers the 512 points of one group, so a pass of a full tile fills
each line at most once. Every valid line belongs to the tile at the head of the queue, because the
marker that ends a tile clears all valid bits before the next tile's first lookup. Within a tile
the address bits above bit 11 are FEAT_BASE[31:12] + g with one FEAT_BASE, so the group bit g
alone tells two lines of one index apart, and each line stores that bit as its tag. The group
bits and valid bits are flops. The data sits in two 256 x 64 macros, even points in
``u_feat_even`` and odd points in ``u_feat_odd``, at word {line index, in_index[3:1]}. A fill beat
carries two points, one for each macro.

The cache serves the entry at the head of the map queue. On a hit it pops the entry, and the
entry's features reach the array's first row 4 cycles later (the target is at most 5).

Cycle 1
  The group bit and valid bit are read and compared, and the data read is launched beside the compare.
Cycle 2
  The macro output and the hit result are registered. The macros have 240 ps of clock-to-output
  delay with the derate, which leaves too little of the cycle for the select and the wire.
Cycles 3 and 4
  Two register stages carry the 64-bit features across the floorplan to row 0.

On a miss the head waits and the cache fetches the line, 8 beats from the line's address. Only
one fill is outstanding, and the entry is served as a hit once the line is written. The cache
pops a marker at once without a lookup, passes it on to the array and clears all 32 valid bits.
After a marker the cache holds the next head, whether an entry or a marker, until the drain of
the marker's tile has read its last row. Meanwhile it may look up the held entry and fill its
line. Every tile, an empty one too, ends with a marker, so no line survives into the next tile and
a reused feature buffer is not read stale. The hold keeps the next tile's entries out of the
array and the partial-sum banks until the drain is done, without stopping the array while a
resident entry waits.

A feature macro's chip enable is asserted only in a cycle in which a fill beat writes the macro or
an entry reads its point from it, and is low in every other cycle. A fill beat writes both macros.
An entry reads the macro that holds its point in the cycle it is popped and, after a miss, once
more when it is served after the line fill. A marker and a held entry read neither macro.

Two signals feed the counters. ``entry_taken`` pulses for each entry popped (markers excluded).
``issue_cycle`` pulses in each cycle in which the head is an entry whose line is resident and
whose tile has already had an entry taken or has its first entry taken in that cycle. A resident
head is always popped, apart from the first entry of a tile held behind the drain, so the two
counts are equal.

The reference model's ``fill_sequence`` gives the line addresses that the cache fetches over a
run of tiles.

Read manager (``limay_read_manager``)
-------------------------------------

The read manager is the block's AXI4 read port. It has two requesters, the cache's line fills
(8 beats) and the weight store's loads (16 beats). Only one burst is outstanding at a time. The
requester that asks first goes first, and on a tie the fill goes first. Beats are delivered to
the requester that owns the burst. An R beat with an error response sets the sticky status bit
READ_ERROR, and its data is used as returned. The outputs of the port are registered and its
inputs are registered before use, with one exception. mem_arready acts directly on the register
that drives mem_arvalid, because a registered copy would arrive one cycle late and the partner
would take the address a second time. The result port has the same exception for res_tready at
its output register. The bursts are specified in the interface document.

Weight store (``limay_weight_store``)
-------------------------------------

The weight bank is a 64 x 256 macro. Word o + 27g holds the weights of offset o and group g, 54 of
the 64 words. Within a word, the weight of input channel r (array row) and output channel c
(column) is the signed byte at bits [8(4r + c) +: 8].

A weight load writes words 0 to 55 from WEIGHT_BASE + 32w in 7 bursts of 16 beats, beat 2w into
bits 127:0 and beat 2w + 1 into bits 255:128 of word w. Words 54 and 55 are loaded and not
used. A load runs only between the end of the previous tile's mapping and the start of this
tile's mapping, never while the mapper runs.

For each weight request from the mapper the word is read from the bank and appended to the
pending queue at the array edge. The array pops the oldest pending word when an entry with the
new-weight flag enters it. A word requested for the previous tile has been read before its
mapping ended, so a later weight load does not affect it. A word takes its place in the queue
when its entry is pushed and leaves when the entry enters row 0. With an empty map queue that is
the push cycle and the four cycles of the hit path, and the bank read falls within them, so with a
new offset on every entry five words are outstanding. The pending queue holds at least five
words, so offsets of one entry each, back to back, never hold the mapper while the map queue is
short. The store stops
taking requests when the pending queue could overflow, and the mapper's hold counts as a wait for
room.

The five pending words are flops, and each word has a clock gate of its own that is enabled only
in the cycle in which the bank's read data is written into it. The low half of a load beat pair
(128 bits) is held behind a gate enabled on even beats. Neither has an enable multiplexer.

Array (``limay_array``)
-----------------------

The array has 8 rows (input channels) and C = 4 columns (output channels) of signed 8 x 8
multipliers, weight-stationary. An entry's features enter row 0 and move one row per cycle, and
each column's partial sum moves down with them, so the four column sums leave row 7 a fixed
number of cycles later. The pending word of an entry with the new-weight flag is split into
32-bit row slices that are skewed in the same way, so row r switches to the new weights exactly in
the cycle in which that entry's features reach it. Every entry from then on uses the new weights.
The array takes at most one entry or marker per cycle and has no back-pressure. Markers pass
through in order without popping a word. The column sums are exact and are sign-extended to
32 bits.

C is the sizing parameter: 4 is planned, and 2 to 4 is accepted after the trial synthesis. The
array performs 8C MACs per cycle, the weight word is 64C bits and a partial-sum row 32C bits.
C is set to 4. The trial synthesis put the array group near its estimate and the excess in the
mapping and control logic (see Floorplan), and only C = 4 keeps one entry of 32 MACs per cycle, a
result row of four INT32 and the nine macros of the memory table.

Scatter-accumulate (``limay_scatter``)
--------------------------------------

The partial-sum rows sit in four 128 x 64 register files with one read and one write port. Output
index n lives in bank n[7] (``u_psum_bank0_*`` for rows 0 to 127, ``u_psum_bank1_*`` for 128 to
255) at word n[6:0], the ``_lo`` macro holding columns 0 and 1 and the ``_hi`` macro columns 2
and 3.

Each entry takes three stages. The read address is sampled on the edge that starts stage 1, the
four sums are added with saturation in stage 2, and the row is written on the edge that ends
stage 3. Three entries ahead of an entry can therefore still change its row after its read, the
ones in stages 2 and 3 and the one written on its own read edge. The entry compares its output
index with all three and takes the nearest match's new row in place of the macro data. A read
and a write of one row on the same edge do not rely on the macro's behaviour.

The first entry of a tile to reach a row adds to the tile's bias in place of the stored row. A
flag per row (256 flops) records that the row has been written. The flags are cleared at the end
of every drain, so a tile with no entry for a row, or no entry at all, drains that row as its bias
and not as an old sum. The bias comes from the tile's parity. Since the next tile's entries are
held until the drain is done, only one tile's entries are in the scatter at any time, and
forwarding does not cross tiles.

When a marker has passed the last stage, all entries of its tile are written and the scatter
reports the tile's sums as done.

Result drain (``limay_drain``)
------------------------------

After the sums are done, the drain reads rows 0 to N_out - 1 of the tile through the scatter's
read port. The data comes back 2 cycles after the read, as the bias when the row's flag is clear
and as the stored row otherwise. The rows leave on the result stream in order, one beat each, with
res_tlast on the last. The port's outputs are registered and res_tready is registered before use
beyond the output register, so the drain keeps a small FIFO and issues reads only against free
FIFO entries. The drain reports
done once it has read the last row, and then the flags clear, the slot frees and the next tile's
entries are released.

The FIFO holds four rows of 128 bits. Each row, and the output data register, is clocked through
a clock gate enabled only when it is written, so none of these 640 flops has an enable
multiplexer.

Register ring (``limay_ring``)
------------------------------

The register ring runs on ring_clk. Its stage passes packets along the chain of tiles with one
ring_clk of latency, answers packets addressed to this tile from the register file, and holds the
configuration image and the status snapshot. The packet format and the register map are in the
interface document.

Status and counters
-------------------

Tile control keeps two sticky bits and four 32-bit saturating counters, all cleared by a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - name
     - counts
   * - LIST_ERROR
     - set by a rejected list
   * - READ_ERROR
     - set by an R beat with an error response
   * - TILES_DONE
     - drains completed, empty tiles included, abandoned tiles excluded
   * - MAP_ENTRIES
     - entries taken by the cache (``entry_taken``)
   * - ISSUE_CYCLES
     - cycles with ``issue_cycle``
   * - MAP_CYCLES
     - the largest, over the passes of tiles with exactly 512 input and 256 output keys, of the
       cycles in which a pass is active and the mapper does not wait for room in the map queue or
       the pending weight queue. A pass is active from its first cycle to the cycle of the last
       decision of its offset 26. It stays 0 until such a pass ends.

On the ring's request the core copies these values into a held image and raises its acknowledge,
and drops the acknowledge when the request falls. When the request asks for a clear, the sticky
bits and counters restart from zero on the same edge as the copy, so an event is counted in
exactly one snapshot.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 8 8 14 12

   * - role
     - kit macro
     - words x bits
     - ports
     - count
     - instances
     - power
   * - input coordinate bank
     - fakeram7_64x256
     - 64 x 256
     - 1RW
     - 1
     - u_in_bank
     - 2.5 mW
   * - output coordinate bank, two halves of 32 words
     - fakeram7_64x256
     - 64 x 256
     - 1RW
     - 1
     - u_out_bank
     - 2.5 mW
   * - weights, word o + 27g
     - fakeram7_64x256
     - 64 x 256
     - 1RW
     - 1
     - u_weights.u_weight_bank
     - 2.5 mW
   * - feature data, even and odd points
     - fakeram_256x64
     - 256 x 64
     - 1RW
     - 2
     - u_cache.u_feat_even, u_cache.u_feat_odd
     - 1.5 mW each
   * - partial sums, bank n[7], columns 0-1 and 2-3
     - fakeregfile_128x64
     - 128 x 64
     - 1R1W
     - 4
     - u_scatter.u_psum_bank{0,1}_{lo,hi}
     - 1.2 mW each

The nine macros take 15.3 mW together. Each sits behind a wrapper (``limay_sram_64x256``,
``limay_sram_256x64``, ``limay_regfile_128x64``), which is the only place that names the kit cell.
Read data is valid in the cycle after the read and holds until the next access. The kit ships no
usable simulation model for fakeram7_64x256 and fakeregfile_128x64, so the project supplies its
own, and the register-file model returns unknown data for a read and a write of one word on the
same edge. All macro views are typical only, so macro timing carries a 10% derate and each
figure that depends on it is an estimate.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - clock
     - port
     - period
     - contents
   * - clk
     - clk
     - 0.909 ns (1.1 GHz)
     - all data units, the coordinate stream, the read manager and the result stream
   * - ring_clk
     - ring_clk
     - 5.0 ns (200 MHz)
     - ring stage, register file, configuration image and status snapshot

The clocks are asynchronous to each other. Setup uncertainty is 30 ps and hold uncertainty 8 ps.
Setup closes at the slow corner (SS, 0.63 V, 100 C) with maximum RC, and hold at the fast corner
with minimum RC, both with 5% on-chip variation. At the slow corner a cycle holds about 20 to 22
gate levels between flops. An 8 x 8 multiply is about 14 levels and a 32-bit add 8 to 10, so
each multiply and each accumulation gets a stage.

Only the two four-phase exchanges cross between the clocks. Each request and acknowledge passes a
two-flop synchronizer (``limay_sync``), and the image it qualifies is written on the edge that
raises the signal and then held until after it falls, so the image needs no synchronizer.

Resets
------

Each domain has its own reset, rst_n for clk and ring_rst_n for ring_clk. The port clears both
flops of a two-stage synchronizer (``limay_reset_sync``) asynchronously, so the domain reset is
asserted as soon as the port falls, even for a pulse between two clock edges, and it is released
on the second rising edge of the clock after the port rises. The rest of the logic sees a
synchronous, active-high reset, because the ASAP7 scan flops have no asynchronous clear. The domain
reset also forces the valid and ready outputs of its domain low from the fall of the port until
the reset has ended, so no transfer completes during a reset. rst_n is also the reset of the three
AXI interfaces' partners, which the accelerator top resets with it.

A core reset alone abandons the tiles in flight, empties the map queue, the pending weight queue
and the list state of both banks, clears the cache's valid bits, the row flags, the sticky bits
and the counters, and forgets the loaded layer, so the next tile loads its weights. The ring's
registers, the configuration image and the status snapshot keep their values.

A ring reset alone returns the registers and the snapshot to their reset values and holds
ring_out_valid low. The core finishes its tiles with the settings they fetched. A tile whose
configuration fetch meets the ring reset runs either with the settings from before the reset or
with the reset values, depending on whether the ring had acknowledged the fetch before the reset,
and never with a mixture.

A reset of one side never restarts an exchange, because each side only follows the other's level.
An acknowledge stays high through a reset of its own side until the request falls. A new status
acknowledge waits for the end of the core reset, and a new configuration acknowledge waits until
the ring has sampled the request after its own reset has ended, which is the third ring_clk edge
after that reset at the earliest. A ring reset drops a status request, and a core reset alone
leaves a configuration request up until it is answered and drops that image.

Both resets together, as at power-up, also drop the configuration request. Tile control samples
the ring reset through a two-flop synchronizer and clears cfg_req while its own reset and the ring
reset are both asserted. The clear can come up to three clk cycles after the ring reset has ended,
which is before the next ring_clk edge, so the ring never answers a request dropped this way. With
rst_n and ring_rst_n low together for at least four clk cycles, the request, the acknowledge, the
four synchronizer flops and the two reset tail flops of the exchange are known, and so is the
status exchange, whose request the ring reset clears. A shorter overlap either drops the request
or leaves it up until it is answered, as a core reset alone does, and the next tile fetches afresh
in both cases. The interface document lists the outcome of each reset against the traffic at each port.

Modes
-----

There are two modes, func and shift. In shift, scan_en and test_mode are 1 and both clocks run at
10 ns (100 MHz). Every flop but the four of the two reset synchronizers is on a scan chain, eight
chains on clk and one on ring_clk, stitched by placement, and no chain ends on the first stage of a
synchronizer. The four reset synchronizer flops are DFFASRHQNx1_ASAP7_75t_L, for which the kit has
no scan twin, and they steer nothing in test_mode. Clock gates are the kit's ICGx1_ASAP7_75t_L
behind ``limay_clock_gate``, with the test enable driven by scan_en. In test_mode the reset
synchronizers are bypassed, so the reset ports control each domain directly.


Floorplan
=========

The block is a rectangle with a width of 1.2 times its height, at 46% starting utilization
(synthesized cell area plus macro area over core area). The outline is derived from the area
estimate below and frozen at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - item
     - area (um2)
     - source
   * - 3 x fakeram7_64x256, 33.25 x 46.80 um
     - 4,668
     - kit LEF
   * - 2 x fakeram_256x64, 16.72 x 42.00 um
     - 1,404
     - kit LEF
   * - 4 x fakeregfile_128x64, 8.36 x 33.60 um
     - 1,124
     - kit LEF
   * - standard cells, about 50,000 (11,000 flops)
     - 7,100
     - estimate (array 21,000 cells, mapping 18,000, the rest 11,000)
   * - standard cells from the trial synthesis, 72,312 (13,623 flops, 68 clock gates)
     - 9,706
     - flow synthesis at the slow corner, LVT, before scan
   * - core at 46%
     - 36,744
     - (9,706 + 7,196) / 0.46
   * - core outline
     - 209.952 x 174.960 um
     - height sqrt(36,744 / 1.2), on the row and site grid
   * - die outline
     - 212.544 x 177.120 um
     - the flow's core margin on every side

The estimate gave a core of 193 x 161 um. The trial synthesis came out 37% larger in cell area, and
its figure sets the outline above. The outline is frozen at RTL freeze.

Planned size
------------

The requirements estimate about 50,000 cells. The plan is corrected by group to the trial
synthesis of run s1 (a hierarchical synthesis with the LVT slow-corner library, 68,319 cells in
all; the flat flow synthesis gives 72,312). Release 1.2's RTL (commit 073143d) counts 59,993
cells by the same method, and its flat flow synthesis gives 64,884 (run w1).

.. list-table::
   :header-rows: 1

   * - group
     - units
     - first estimate
     - corrected plan (run s1)
     - release 1.2 (073143d)
   * - array
     - array, weight store with its pending words
     - 21,000
     - 22,866
     - 19,700
   * - mapping
     - mapper, map queue
     - 18,000
     - 25,546
     - 23,966
   * - rest
     - loader, cache, read manager, scatter, drain, tile control, ring
     - 11,000
     - 19,907
     - 16,327

The array group is on its estimate, and the excess lies in mapping (+42%) and control (+81%),
which the column count does not change. C stays at 4. The kit offers no 64x128 weight macro and
no 128x32 register file, so C = 2 would turn the nine macros into seven and leave half of a weight
macro unused, and it would halve the MACs per entry. Scan, the clock tree and timing repair add
about 7% to the synthesized count (77,638 routed cells in run r5).

Area recovery
~~~~~~~~~~~~~

Release 1.1 routed 80,607 cells (run v4). The hierarchical count shows where the excess lies.
Wide registers that load rarely were written with an enable, which ASAP7 maps to a multiplexer
of two or three cells in front of every flop, and the feature cache stored a 20-bit tag where one
bit decides. Release 1.2 removes these without changing any function, queue depth, order or
cycle count.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12

   * - unit
     - change
     - estimate (cells)
     - measured (cells)
   * - weight store
     - a clock gate on each of the five 256-bit pending words and on the 128-bit low half of a
       load beat pair
     - 2,600
     - 3,234
   * - result drain
     - a clock gate on each of the four 128-bit FIFO rows and on the output data register
     - 1,200
     - 1,412
   * - map queue
     - eight banks of four rows with one write port per bank and a clock gate per row
     - 1,600
     - 1,574
   * - feature cache
     - a group bit per line in place of a 20-bit tag, written as a plain flop with the valid bit
     - 1,200
     - 1,481
   * - tile control
     - a clock gate per parity on the 177 bits of settings
     - 600
     - 694

The measured figures are the hierarchical count of each unit before and after its change, from
68,319 cells in all to 59,993 with every change in.

Every new gate is a ``limay_clock_gate`` with its test enable on scan_en, so in shift every gated
register is clocked and stays on its chain. The changes add 45 clock gates and remove the cache's
32 tag gates, and the tree stage balances the gated branches like the others (Clock tree and Vt).
About 3,200 registers move from the ungated tree into gated branches, so the tree stage is tried
on the new netlist before the RTL is frozen (design review, row T1). Each change is measured with the hierarchical count before and after, by group and unit.

Data flows from west to east.

.. code-block:: text

    north
    +------------------------------------------------------------------+
    | in bank (MY)  | prefetch, shifter  |  weight bank   |            |
    |               | merge network      |  (R0, pins W)  |  partial   |
    |---------------| match, compactor   |----------------|  sum banks |
    | out bank (MY) | map queue          |  array 8 x C   |  4 in a    |
    |               |--------------------|                |  column,   |
    |---------------| tags, miss control |  scatter       |  pins W    |
    | feat0 feat1   | read manager       |                |  result    |
    | (MY)          | ring and control   |                |  registers |
    +------------------------------------------------------------------+
    west: crd_ (north part), mem_ (south part)   south: ring_, scan, clocks   east: res_

The west column holds the two coordinate banks and the two feature macros, 46.8 + 46.8 + 42.0 =
135.6 um of the 175 um core height. They are mirrored (MY) so that their pins, which the kit places on
one vertical edge on M4, face the logic. A channel of about 10 um between them and the west edge
holds the port registers of the coordinate stream and the read manager. The merge network has the
north half of the centre to itself, next to the coordinate banks. The feature path (64 bits) and
the fills run along the south half. The 256-bit weight word stays inside the east band between the
weight bank and the array, and the partial-sum read-add-write loop stays between the scatter logic
and the column of four register files (134.4 um tall) on the east side. Each of these is kept out
of the merge region, which gets a placement density cap so that its sixteen 43-bit lanes per stage
find room on M2 to M6, since M7 has only two thirds of its tracks.

There are 472 signal pins on the west edge (292 for the coordinate stream, 180 for the read
manager), 131 on the east edge and 122 on the south edge. Pins use M4 and M6 on the west and east
edges and M5 on the south edge. No pin is on M7, M8 or M9.

The pins are frozen at release 1.0's places, so that the LEF abstract, and with it the top's
floorplan and routing, stays release 1.0's in every later release. Releases 1.0 and 1.1 let the
pin placer choose each pin's place within its edge's region, and it followed the netlist; release
1.2's netlist moved the pins along their edges (trial t1c). From release 1.2 on the floorplan step
places every signal pin as a copy of release 1.0's rectangle (flow/pins_frozen.tcl, written by
scripts/freeze_pins.py from release 1.1's placed database), and the views fail unless the
abstract's MD5 is release 1.0's (dbf9c1da4886da05552e99f6bc46052a).


Power grid and reserved tracks
==============================

Signals route on M1 to M7. The rails are on M1 and M2 (followpins), M5 stripes tie them to the
power straps, the straps are on M8 (horizontal) and M9 (vertical), and the block's supply pins are
its M9 straps. M6 and M7 carry only the landing shapes of the stacked vias from M5 to M8.

The M8 and M9 straps are 2 um wide, the layers' largest width, with VDD and VSS alternating 1 um
apart, so each rail has a strap every 6 um and covers a third of the core on each layer. A stack
from M5 to M8 has one column and at most six rows of cuts, which keeps its M6 landing at 0.454 um,
under M6's largest width of 0.64 um.

The accelerator top runs its tile-to-tile buses over every tile on every third M7 track. Track k
of the platform's M7 grid lies at x = 0.016 + 0.064k um from the die's west edge, and every track
with k a multiple of 3 is reserved, a pitch of 0.192 um, which gives about 1,006 reserved tracks
across a 193 um wide block. Each reserved track gets an M7 routing blockage exactly 0.032 um wide
(one wire), centred on the track, for the full die height. A wider blockage would count as wide
metal, which the technology LEF holds to 0.072 um spacing (it sets USEMINSPACING OBS OFF), and
would close both free tracks beside it.

A reserved wire spans 0.032 um, and the two free tracks between two reserved ones are at 0.032 um
spacing from it. A via stack's M7 shape must therefore be exactly one track wide (0.032 um in x)
and centred on a free track, since the next legal M7 width is 0.160 um. The grid script places
the M5 stripes so that each stack lands on a free track. The hand-off LEF abstract leaves the
reserved tracks open and gives its M7 obstructions as separate shapes with DESIGNRULEWIDTH 0.032.
A project script checks the routed database and fails on any M7 shape (wire, via enclosure, pin,
patch or fill) or V6 or V7 cut within minimum spacing of a reserved track's wire.

Static IR drop is at most 3% of the supply per rail, 21 mV at the typical 0.7 V. This is the
block's share, and the top's own drop adds to it. The estimate is 40 mW of logic and 15.3 mW of
macros at the typical corner, 79 mA per rail. Feed points are the chip's bump landings on the M9
straps, one per rail every 50 um in x and y. The position of a tile under the bump array is not
fixed. The plan's 193 x 161 um block would see 3 or 4 bumps per axis. The outline set by the
trial synthesis, 212.5 x 177.1 um, sees 4 or 5 bumps in x and 3 or 4 in y, so 6.6 mA per bump with
4 by 3 against 4.0 mA with 5 by 4. The drop is therefore signed off with the bump array at the
alignment that gives the fewest feed points (4 by 3 per rail) and the widest unfed edge strips, and
the integration notes state this assumption.


Clock tree and Vt
=================

The clk tree starts at a BUFx24 root buffer in the core row beside the south-edge port, so the
top's driver sees the buffer's input and a few micrometres of wire rather than the trunk to the
tree's centre (20 fF and 130 ps of slew at SS without it). Below it the tree builder's H-tree
clocks the ungated registers, and a tree of its own clocks the 81 clock gates, each of which
drives a small H-tree over its branch. After the builder, each register on a net that drives
clock buffers moves to the nearest leaf below that net, each leaf buffer outside its registers'
box moves to their median, and each gated branch is brought within 12 ps of the ungated
registers' mean arrival: an early branch gets BUFx2 delay buffers in front of its gate, a late
one has its gate moved to the net above its driver. The SRAM clock pins are connected after the
tree is built, each macro through a buffer of its own fed from the net above the nearest leaf,
so that the macros switch with the registers beside them and are not clocked early. ring_clk
has a small tree of its own.

Nets between clock buffers are routed on M5 to M7 with the clock_spacing rule, which keeps the
layers' default width and doubles their default spacing on M5, M6 and M7. A net that clocks a
register is a leaf, and the global router routes it like a signal on M2 to M4. The rule defines
nothing below M5, so leaf wires take the default width and spacing, and the leaf buffer beside
its registers keeps them short.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - bound, clk
     - value
     - reason
   * - mean insertion at SS
     - at most 300 ps
     - the plan's figure, against which the top balances the sixteen tiles
   * - skew at SS, every register
     - at most 60 ps
     - the port registers' window of 30 ps either side of the mean, applied to every register, so
       that no internal link sees more skew than a port path and hold repair does not string
       buffers on links between branches (run v1's tree, 102 ps, took 2,333 hold buffers)
   * - port registers on each edge
     - within 30 ps of the mean
     - the port budgets are set at the mean arrival
   * - register clock pin slew at TT
     - at most 60 ps from detailed routing on
     - the sign-off's limit, met before the ECO, whose clock edits then find nothing
   * - leaf buffer
     - inside its registers' box grown by 5 um
     - a leaf is routed on M2 to M4; run r6's leaf buffer 25 um from its registers gave 80.8 ps
   * - root buffer
     - within 10 um of the port
     - the top drives the buffer, not the trunk
   * - registers on nets that drive clock buffers
     - none
     - such a net is a leaf to the global router and leaves the clock layers (run r6: 108 um on
       M3, 63.4 ps at TT)
   * - hold, func and shift, FF, TT and SS
     - at least +6 ps, alone and with the reserved tracks switching
     - flat timing in the top reads hold 4 to 6 ps worse inside a block of 20,000 cells and more
       (the sign-off command's closing notes for asap7)

The insertion follows from the tree's depth. An ungated register sits behind the root buffer, a
trunk of two builder buffers in series, six H-tree levels and its leaf buffer, and at SS an LVT
stage costs 35 to 45 ps of buffer delay and M5 wire. A gated branch reaches its gate through the gates'
own tree and adds the gate and two or three levels, and the builder matches the two with delay
buffers. With LVT cells the mean arrival therefore comes to about 330 to 380 ps, above the plan's 300 ps,
which assumed fewer levels and a short port wire. The trials of run c1 took 49 ps out of the
ungated tree's trunk, but every variant then left gated branches 80 to 130 ps late, because the
gates' tree could not be shortened alike. SLVT cells shorten every stage alike, so the balance
holds, and bring the estimate of about 345 ps at sign-off to about 300 ps. The sign-off reads less
gain: run n3 (every tree cell SLVT) gave 312.4 ps at SS and run v2 (leaf drivers LVT) 317.5 ps,
339.6 ps in the own clock report, so the 300 ps bound is missed after three attempts (a root
buffer at the port with the tree's faults mended, the gated branches balanced against the
ungated tree, SLVT tree cells; runs c1, n1 to n3 and v2). The skew bound is met (54.8 ps in run
v2's sign-off). The README gives the sign-off's figures. The top balances against the arrival
that the Liberty views carry.

Release 1.2 puts about 3,200 more registers behind clock gates, and its routed runs miss the
skew bound: 67.9 ps in the own clock report of trial t1c (the tree stage's buffer raise and
balance) and 60.3 ps in run v7, which also trims the leaf drivers by threshold flavour at global
route. Read with the global route's parasitics, the spread is set by leaves, not by the gated
branches' balance: by a few leaves on one upper net of the register tree spread over about
92 x 67 um (run v7), or by ungated leaves at the read manager (trial t1c). The bound stays;
the attempts and figures are in runs/ (run w1, trial t7; run v7) and the README. At the end of
global route, first a gated branch that arrives more than 8 ps, and more than half the delay
buffer's stage, after the mean loses the delay buffer that the tree stage's balance put in front
of its gate: the balance reads placement estimates and keeps a buffer once placed, and in run v15
the branches it had delayed first were the latest registers of the block (365 to 373.5 ps). Then
a leaf whose registers arrive more than 8 ps before the mean gets an SLVT delay buffer in front of
its driver, which stays LVT, as the rule below asks.

LVT is the base threshold for flops and logic. The clk tree's buffers, inverters and clock gates
above its leaves are SLVT, which takes about 14% off the insertion (run c1, every tree cell
SLVT). The leaf drivers stay LVT: they are three quarters of the tree's cells and carry most of its
internal power, which SLVT raises by about a quarter, while their own stage is a small part of the
insertion. With every tree cell SLVT (run n3) the tree drew 16.3 mW at TT and the VDD drop
reached 3.026% against the 3% limit; with run n3's leaf drivers LVT the tree draws 13.9 mW and
the mean register clock arrival at TT rises by 3 ps. Otherwise SLVT is used only by timing
repair, and it stays at or below 25% of the cells. RVT is allowed for leakage recovery. A
project script counts the mix in the final netlist.


Sign-off names and figures
==========================

The level is ``limay_pce``, configured in ``signoff/limay_pce.toml``, which includes the locked
``signoff/limay_pce.limits.toml``. The modes are func and shift and the clocks are clk and
ring_clk.

Figures
-------

The testbench's run ``test=workload`` is the sustained workload. It reads the counters over the
ring with a snapshot at the end and prints three lines, whose figures the limits hold as goals.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - line
     - counter
     - target
   * - ``FIGURE map_cycles N``
     - MAP_CYCLES
     - at most 2,700 (bench_map_cycles)
   * - ``FIGURE map_entries N``
     - MAP_ENTRIES
     - equal to the model's entry count over the workload
   * - ``FIGURE issue_cycles N``
     - ISSUE_CYCLES
     - bench_map_entries / bench_issue_cycles at least 1.0

The map_cycles target is the 2,565 decisions of a worst-case pass plus 135 cycles, as derived in
the mapper section, and a pass of a lighter tile stays within the model's bound. The entry-rate
figure is 1.0 exactly when the cache takes an entry in every cycle in which the head's
line is resident within a tile's compute window. The workload holds full tiles with one and two
groups, cold misses and res_tready stalls, so that a tile's first entry is held behind the
previous drain.

Checks
------

The ``signoff`` command checks the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at both corners with extracted
parasitics, port budgets, electrical rules, the layout, the power grid and IR drop, DRC and LVS.
The project's own scripts measure the SLVT share, the reserved tracks, the utilization and the
floorplan targets, clock skew and insertion delay, a scan flush through all chains, a
four-state simulation in which no control output is unknown after reset, and the timing with
wires on the reserved tracks (below). ``make signoff``
rebuilds the level from the sources to GDS and runs the own scripts on the final layout and then
``signoff run signoff/limay_pce.toml``; ``make signoff-checks`` runs the same checks on the layout
as built. It runs outside CI. An own script that fails stands in ``signoff/pending`` under its
name, a key without a colon (``reserved-tracks``), with its figure, as the sign-off's own misses
do.

Timing with the top's buses on the reserved tracks
--------------------------------------------------

On the chip the reserved tracks carry switching wires beside every free M7 track at 0.032 um
spacing, while the block is extracted with those tracks empty. A path that signs off at zero slack
with a long M7 run would gain coupling capacitance and crosstalk on the chip. The block is
therefore also timed on a copy of the routed database in which each reserved track carries a
minimum-width M7 wire for the full die height, extracted with those wires counted as switching
aggressors. The copy must meet setup, and hold by at least +6 ps (Clock tree and Vt), in every
mode at both corners, as the block does, and the block is repaired until it does. The database and the views handed over keep the reserved
tracks empty. OpenSTA has no crosstalk delay, so the wires are counted as aggressors in the usual
conservative way: each coupling capacitance between a block net and a track wire counts twice in
late analysis (setup data, a hold check's capture clock) and not at all in early analysis (hold
data, a setup check's capture clock), at both corners. Each mode's constraints are read after
the parasitics, since their port budgets count from the register nearest the mean clock arrival,
chosen when they are read. The run is ``make reserved-coupling``
(``scripts/reserved_track_coupling.tcl``); ``make signoff`` runs it on the final database, and the
timing ECO repairs against the same parasitics.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - covers
   * - test=workload
     - four full tiles on a one-group and a two-group layer, alternating feature buffers with new
       contents, 20 to 50 cycles of read latency, res_tready mostly high; every row, fill and weight
       burst checked, MAP_ENTRIES against the model, MAP_CYCLES within the model's bounds, the three
       figures
   * - test=basic
     - two groups over isolated points, a 2 x 2 x 2 block and 3-point tiles whose offsets have 1 to 8
       entries at 50 cycles of first-fill latency, neighbours at 0 and 1023, a layer change whose
       first (group, offset) equals the previous tile's last, ISSUE_CYCLES = MAP_ENTRIES
   * - test=tiles
     - tiles A, B, C (A's buffer with new contents) and D (two groups), a tile with no matches after
       one that left sums in row 0, a short input list after a long one whose stale bank words would
       match, the fill order against the model
   * - test=drain_stall
     - two full tiles with res_tready low for 400 cycles from the first drain beat, tiles queued
       behind a 2,500-cycle stall each with its own FEAT_BASE and bias, short tiles whose last row
       lands in every result-buffer slot with stalls near the last beat
   * - test=reset_core
     - rst_n inside a weight burst, inside a line fill, in mid input list and in mid drain with the
       partner models reset too, a beat offered in the first cycle after each reset ends, then a full
       tile bit-exact, and the reset bypass in test_mode
   * - test=reset_ring
     - ring_rst_n after five and after four writes, while a full tile maps, and across a tile start,
       with a packet in the first ring_clk cycle after the reset ends
   * - test=list_errors
     - a 33-beat output list during mapping, O O O I, I I O I, keys unsorted within a beat and across
       a beat boundary, partial TKEEP in mid-list and on the last beat, a crd_tuser change, key bits
       31 and 30, a 65-beat input list, the abandon rule and LIST_ERROR per list
   * - test=saturation
     - biases at and near both limits, positive and negative saturation on the write
   * - test=forwarding
     - one output index repeated at distances 1 to 4 at every offset change, one and two groups
   * - test=backpressure
     - random gaps and stalls on every port, with single-entry offsets
   * - test=ring
     - reset values and masks of every register, read-only and unmapped addresses, hop counts 1 to
       15, responses and reserved packets passed on, back-to-back packets, READ_ERROR from a fill and
       a weight beat, snapshots with and without CLEAR
   * - routed run, reserved-track script
     - reserved tracks empty, M7 used
   * - signoff ir with the bump sources
     - IR drop at the 4 by 3 bump alignment
   * - reserved-track coupling run
     - timing with switching wires on all reserved tracks, func and shift, slow and fast corners
       (on the final database in ``make signoff``; its own cases run on a small routed design)
