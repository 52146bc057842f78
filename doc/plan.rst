=========================
GRUNDY-LSQ specification
=========================

1 Design
========

GRUNDY-LSQ is the load-store ordering queue of one GPU shader core. It accepts one
32-byte sector access per core cycle on a valid/ready request port, keeps every access in
order against older accesses to the same bytes, sends load misses and store drains to the L1,
and returns load data in acceptance order per thread group. It is built on ASAP7 for 1.2 GHz
as the top level ``lsq_top`` with eight instances (``u_slice_0`` to ``u_slice_7``) of one
hardened partition ``lsq_slice``.

In normal operation an access is registered at the request port, decoded and hashed to one of
eight address-interleaved slices. The top picks a free entry of that slice and dispatches the
access down the spine. The slice compares the new access with every entry it holds in one
cycle. A load whose bytes are all written by the youngest older overlapping store takes its data
from the store-data SRAM (forwarding). Any other load waits for the stores it overlaps and then
misses to the L1. A store drains to the L1 once the older accesses it overlaps are out of the
way. Load words wait in the slice's staging register or return-data SRAM until the top grants
them the return port in their group's order.

FENCE and BARRIER take one entry in every slice and retire by comparing group and age with the
older entries, without counters. Configuration is written and read in-band with CFG_WRITE and
CFG_READ on the request port. A March C- BIST engine in every slice tests both SRAMs.

A 544-bit texture bus from the L2 crosses the block from west to east on its own clock
``fab_clk``. It passes through two register stages inside the block, has no reset, and shares
no logic with the queue.

2 Levels, clocks and modes
==========================

The names in the following table are used alike by the RTL, the constraints, the flow and
the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Item
     - Name
     - Value
   * - Top level
     - ``lsq_top``
     - slices ``u_slice_0`` to ``u_slice_7``, top logic in the spine
   * - Partition
     - ``lsq_slice``
     - hardened once, placed eight times, west column mirrored (MY)
   * - Core clock
     - ``core_clk``
     - 833 ps (1.2 GHz) at SS 0.63 V 100 C, uncertainty 25 ps setup and 8 ps hold
   * - Fabric clock
     - ``fab_clk``
     - 1,000 ps, asynchronous to ``core_clk``, texture stages only, uncertainty 30 ps
       setup and 8 ps hold
   * - Core reset
     - ``core_rst_n``
     - active low, asynchronous at the pin, synchronized in the top
   * - Functional mode
     - ``func``
     - ``scan_en`` low
   * - Shift mode
     - ``shift``
     - ``scan_en`` high, both clocks at 100 MHz
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 112 chains at the top (16 of its own, 12 per slice)
   * - Layers
     - slice, top
     - M1 to M6 in a slice, M1 to M7 in the top, M8 and M9 for supply only
   * - Cell mix
     - SLVT, LVT
     - SLVT on at most 25% of the cells, LVT unrestricted

The slice has only ``core_clk``. The fabric domain has no reset (section 12).

Synthesis, placement, the clock tree and every repair use LVT cells only. The top's hold is
repaired at the clock tree stage to 10 ps on placement wires. Its routed ECO stage then puts one
delay cell (HB2xp67) before each endpoint under 2 ps of hold on the extracted wires, where setup
keeps 60 ps for it, and repairs the nets over a slew or capacitance limit. The chains of hold
buffers that a routed repair adds could not be routed in the port rows and the order unit's
rows, and one cell a path touches only the net into its endpoint. Once that stage has routed
again, each LVT cell on the worst path to every endpoint
that misses setup, or meets it by less than 10 ps, takes its SLVT twin, round after round until
the worst path reaches that margin or has no LVT cell left. A twin has its LVT cell's footprint,
pins and blockages and differs only in its threshold implant, so no cell or wire moves. A swap
that takes the hold slack through the cell below 6 ps at any corner, or below what it was if
that was lower, is taken back, since no hold repair follows. Clock network cells keep LVT, so
the tree's latency, and with it the mean arrival that the port budgets count from, stay as the
tree builder left them. The swap stops at a fifth of the top's cells, below the specification's
quarter, which ``make slvt-share`` checks at each level.

The slice's timing view gives the top the slice's worst register-to-register path, as the
flow's own timer reads it on the extracted wires, as the minimum period at the slice's clock
pin. The slice's routed database as make builds it misses there by 1.3 ps on one path into the
dependency matrix, where the sign-off's own timing of the slice meets setup. An ECO on a copy of
that database (``eco/slice_period.tcl``, ``make eco-slice``) gives each LVT cell on the worst
path to every register-to-register endpoint under 5 ps of setup its SLVT twin, with paths from
the slice's inputs and to its outputs left out, so that no cell, fill cell or wire moves and the
port arcs that the top was laid out against stay as they were. The top's routed database stays
as make builds it, and its GDS and views take the changed slice (``make eco-top``). Each
level's result has its own sign-off configuration, ``signoff/LEVEL_eco.toml``, with the same
limits; the slice's has a ``[frozen]`` table against the routed slice that make builds.

3 Interfaces
============

Every port of ``lsq_top`` and of ``lsq_slice``, the handshake rules, the opcodes, the
configuration registers and the outcome wherever two requests meet on one address or resource
are given in the interface specification. The following table summarizes the interfaces of
``lsq_top``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 14 30

   * - Interface
     - Prefix
     - Die edge
     - Clock
     - External delay
   * - Request
     - ``req_``
     - south
     - ``core_clk``
     - 375 ps in and out
   * - Return
     - ``ret_``
     - south
     - ``core_clk``
     - 375 ps in and out
   * - L1 link
     - ``l1_req_``, ``l1_rsp_``
     - north
     - ``core_clk``
     - 460 ps in and out
   * - Texture bus
     - ``tex_in``, ``tex_out``
     - west in, east out
     - ``fab_clk``
     - 500 ps in and out
   * - Scan
     - ``scan_``
     - south
     - 100 MHz in ``shift``
     - 2.5 ns in ``shift``

Every output is driven by a register and every input lands in a register, with two
exceptions. ``ret_ready`` and ``l1_req_ready`` drive the hold enable of their output registers
directly, so that a beat is neither lost nor sent twice when the receiver stalls.

4 Ordering rules and memory semantics
=====================================

Two accesses overlap when they address the same sector and their byte masks intersect. Every
load returns, for each byte in its mask, the value of the youngest store accepted before it
that wrote the byte, or the L1 value if there is none. Stores are thus applied in acceptance
order and a load sees memory as it stood at its own acceptance, across all groups. The L1 sees
every store exactly once, and overlapping writes reach it in acceptance order. A load
that misses sends exactly one read, and a forwarded load sends none.

A sector maps to exactly one slice, so every hazard is resolved inside one slice by the
following rules.

1. A load whose bytes are all written by the youngest older overlapping store that has not
   drained takes that store's data, unless ``CTRL.FWD_DISABLE`` is set. The forward copy runs
   right after the select, even while a fence holds the load.
2. Any other load that overlaps older undrained stores waits until each of them has drained,
   and then misses to the L1.
3. A store drains only after every older overlapping load has sent its L1 read or received
   its forwarded data, and every older overlapping store has drained.
4. A store has drained when its drain request has left the slice for the top's miss path.
   That path is first in, first out for each slice, so the L1 accepts one slice's requests in
   the order the slice sent them. A drained store is no longer matched by newer loads. Its
   entry stays allocated until the L1 link accepts the drain and every forward read that
   selected the store has finished.
5. After a FENCE or BARRIER of group g, every younger access of group g sends no L1 request
   and no return until the fence has completed. Forward copies are not held.

A FENCE is acknowledged once every older access of its group has completed, and a BARRIER once
every older access of every group has completed. A LOAD completes when its word is handed to
the return path after its grant, a STORE when the L1 link has accepted its drain and no forward
read still needs it, and a FENCE or BARRIER when its acknowledgment is handed to the return
path. An entry is freed at completion.

5 Units and pipeline
====================

5.1 Top
-------

The top contains the request input register, decode and hash, the configuration registers, the
free vector of every slice, the per-group return chain, the dispatch registers in the spine,
the return arbiter, output FIFO and return registers, the per-slice miss holding registers and
the L1 arbiter, the fill path, the fence unit, the BIST sequencer, the core reset synchronizer
and the two texture stages.

The slice of an access is ``addr[7:5] ^ addr[10:8] ^ addr[13:11] ^ addr[16:14]``. The top
assigns the lowest free entry of the target slice and sends it with the dispatch. A FENCE or
BARRIER takes the lowest entry number that is free in all eight slices and is dispatched to all
of them at once. Slices report freed entries one per cycle, and the top marks them free again.
An access that has no entry waits at ingress. Because ``req_ready`` comes from a register, one
more access may be accepted behind it, after which ``req_ready`` stays low until the waiting
access leaves ingress.

5.2 Slice
---------

The slice contains its input register, the entry array in flops, the compare and select logic,
the age and dependency matrices, the miss and drain scheduler, the staging and return
registers, the two SRAM wrappers and its BIST engine.

Each entry holds valid, kind, sector address (35 bits), mask (32), group (6), tag (8), state,
forward source (6), forward read count (6), an age row of N bits and a dependency row of N
bits. At allocation of entry k, row k of the age matrix is set from the valid vector and column
k is cleared in every row. The allocation is registered at the end of the compare cycle, so the
access in the next cycle already finds it in the array and no bypass is needed. The input
register also holds the entry number decoded to one-hot, which drives the age matrix and the
entry array in the compare cycle.

The dependency row of a new entry holds the entries it must wait for. For a load these are the
overlapping undrained stores and the fences of its group. For a store they are the overlapping
loads that have neither sent their read nor received forwarded data, the overlapping undrained
stores and the fences of its group. A fence has none. The new row is registered at the end of
the compare cycle in two parts and written into the matrix as their AND in the select cycle, so
the compare result reaches one register bit per entry instead of all N rows. The first part
marks the overlapping entries and every fence, and only it waits for the address compare. The
second holds the conditions on state and group, which are known early in the cycle. Column j is
cleared when entry j sends its read, lands its forward copy or drains, and one cycle after a
fence in entry j is released. A clear of column j in the compare cycle or in the select cycle
also clears bit j of the new row, because the row is registered before it is written. A load or
store is never entered into a new row once it has sent
its request or landed its copy, so freeing an entry needs no clear of its own. The empty flag of
a row stays low for the two cycles after its allocation. A load that forwards ignores its row.

In the compare cycle every valid entry is checked for overlap with the new access and, for a
load, for covering its mask. Drained stores are left out. In the select cycle the youngest
overlapping store is chosen from the age matrix. If it covers the load and forwarding is
enabled, its forward read count is raised and the load forwards. Otherwise the load waits on
its row and then misses.

Pending fences are picked one per cycle in rotation, and each pick is checked over the next
two cycles. The first registers the fence's age row, masked with the valid bits, and its group.
The second compares that group with every entry. A fence is done when no older valid entry has
its group (any group for a BARRIER), and the slice then reports it once to the top.

The miss, drain and forward backlog schedulers each pick one waiting entry in rotation into a
candidate register, which is taken in a later cycle, so the request register and the store SRAM
address are fed from registers. A candidate stays eligible until it is taken, because a row never
gains a bit and a waiting forward leaves its state only when taken. The following table gives
the earliest register loads for an uncontended access, with edges counted as in section 5.3.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Access
     - Candidate register loaded
     - Request register loaded
   * - LOAD that misses
     - E7
     - E8
   * - STORE drain
     - E7
     - E9, after the store SRAM read at E8

A fence release frees its entry at once and clears its column one cycle later. A drain
acceptance from the top frees its store one cycle after it arrives.

5.3 Forwarding latency budget
-----------------------------

An uncontended forwarded load must be returned within 12 core cycles of acceptance. Edge E0 is
the request handshake and cycle k ends at edge Ek. Every stage registers its result at the end
of its cycle, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - request handshake, access captured in the input register at E0
   * - 1
     - decode, hash, entry pick, group chain append, ingress register
   * - 2
     - dispatch register in the spine
   * - 3
     - slice input register
   * - 4
     - compare against every entry and allocate, store data written to the store SRAM
   * - 5
     - youngest older store select and cover check
   * - 6
     - store SRAM forward read, address at E6
   * - 7
     - data in the slice staging register, landing notice in the top's offer register
   * - 8
     - offer seen by the return arbiter, grant register
   * - 9
     - staged word into the slice return register
   * - 10
     - spine return register
   * - 11
     - return output register, ``ret_valid`` high from E11

The earliest return transfer is at E12, which meets the requirement exactly. The compare in
cycle 4 is the slice's critical path. The SRAM read in cycle 6 is timed on the macro's typical
model only, so its slack is an estimate (section 8).

6 Return order
==============

The top keeps the return order of every group as a chain of outstanding returnable items in
acceptance order, with a head and a tail per group and a successor table over all items. Items
are slice entries, fence entries and items that the top creates itself for CFG_READ and ERROR
returns. Slices offer their words without regard to order.

An item may be granted the return path only when it is its group's head and its word is ready.
A load is ready when its slice offers the staged word in this cycle or has reported the word
written into its return SRAM. A fence is ready when all eight slices have reported it done. A
BARRIER is also held until every top item that was held at its allocation, and not granted in
that cycle, has been granted, because CFG_READ and ERROR items of other groups live only in the
top and no slice reports them. A CFG_READ or ERROR item is ready at once.

Every slice output is registered in the spine before the order logic reads it. A slice gives
notice of each forward read (``land_valid``) in the cycle before it offers the staged word, so
the top's offer register holds the offer in the offer cycle and the word is still granted in
that cycle. The head flag of the noticed entry is read in the notice cycle and registered with
it. Ready reports and ``writeback_pending`` are registered as they arrive, so a reported word
competes for a grant from the cycle after its report, and SRAM reads to a slice stop one cycle
later than it raises ``writeback_pending``.

After a grant, the path to the port has a fixed latency for each source (staged word, SRAM
word, top item), and the arbiter never lets a later grant land before an earlier one. A small
FIFO in front of the return output register absorbs the words in flight when ``ret_ready`` is
low. It is bypassed when empty and grants are issued only against free FIFO credits. The chain
fetches each group's next item one grant ahead, so one group alone can be granted one ready
item per cycle at 833 ps.

7 L1 link and fills
===================

Each slice has one request register toward the top. Its request enters a holding register per
slice in the spine, and a round-robin arbiter moves one request per cycle into the L1 output
register, which holds while ``l1_req_valid`` is high and ``l1_req_ready`` is low. The arbiter
picks the next winner one cycle ahead among the requests that stay held and keeps it in one
register per slice, because the select would otherwise run from the arbiter over the spine
before the data does. A request therefore moves into the output register at the earliest two
cycles after it enters its holding register, and one slice alone sends at most one request
every three cycles. One L1 request per cycle is sustained while ``l1_req_ready`` is high and
three or more slices have requests waiting. At every acceptance of a drain the top tells the
slice which entry was accepted.

A fill lands in an input register and passes one spine register on its way to the slice given by
``l1_rsp_id[8:6]``, which writes it into the return SRAM at entry ``l1_rsp_id[5:0]``.
``l1_rsp_ready`` is low only in reset. A grant read takes the return SRAM before a fill, so a
fill that meets one waits in the slice's fill hold, a register of one word and its entry, and is
written in the slice's next cycle without a grant read. A newer fill that arrives while the hold
is full takes its place as the held word is written. The return arbiter keeps the same hold
state for every slice. It grants no SRAM read to a slice in a cycle in which a fill reaches it
if the slice's hold was full or took a fill in the cycle before, which covers every cycle in
which the hold can be full, from registers alone. The slice of the next fill is decoded from
``l1_rsp_id`` into a register at the port, so the arbiter reads it from a flop. A held fill's
ready report follows its write, so no grant reads an entry before its word is written.

8 Memories and port priorities
==============================

Each slice has two single-port ``fakeram7_64x256`` macros behind the wrapper
``lsq_sram_64x256``, one word per entry. The store-data SRAM holds each store's data at its
entry number. The return-data SRAM holds fill data and forwarded words that were not granted in
their offer cycle. The port priorities in each cycle are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - SRAM
     - Priority
     - Access
   * - store data
     - 1
     - allocation write of a store, which always wins because the dispatch cannot stall
   * - store data
     - 2
     - forward read, issued only when the staging register will be free
   * - store data
     - 3
     - drain read, which beats a forward read after losing four times in a row
   * - return data
     - 1
     - read granted by the top
   * - return data
     - 2
     - fill write, the held fill first (section 7)
   * - return data
     - 3
     - write-back of a staged word that was not granted in its offer cycle

A drain read never takes the port from an allocation write. Drains cannot starve, because
allocation stops when the slice is full.

The kit has only a typical timing view (TT, 0.7 V, 25 C) for this macro. The testbench uses
the project's own model of it, which has a fault that the bench can switch on for the BIST.
Paths through the SRAM are timed with a 10% derate on the typical view, and every figure on
such a path is an estimate.

9 Configuration and BIST
========================

CFG_WRITE and CFG_READ wait at ingress until every slice is empty and every older return has
been transferred at the port, and the request port accepts nothing else until the access has
been performed. Three registers are mapped (ID, CTRL and BIST). ``CTRL.FWD_DISABLE`` turns
forwarding off for all later loads.

A write of 1 to ``BIST`` bit 0 pulses a start to every slice. Each slice runs March C- on both
of its SRAMs with all-zero and all-one backgrounds, so all sixteen SRAMs are tested at once in
640 SRAM cycles, and the next access is accepted 645 cycles after the BIST write leaves ingress.
The top then latches the DONE, FAIL and per-SRAM fail bits. The request port accepts nothing
while BIST runs, and the SRAM contents are lost, which is harmless because the slices are empty.
The register fields and the timing are given in the interface specification, section 7.

10 Sizes and margins
====================

10.1 Entries per slice
----------------------

The entries per slice, N, set both the capacity and the memory latency that the block can
cover. The plan started at 48, and the range from 24 to 64 was open until the first synthesis,
so that the slice comes nearest 33,000 placed instances (the top is estimated at 34,000). N is
set to 37. The placed slice at 48 entries held 1.196 instances per synthesized cell, and trial
synthesis gave the counts in the following table. The upper bound
is also a hard one, because the SRAMs have 64 words and the entry field has 6 bits. The sign-
off ceilings are 66,000 synthesized cells for the slice and 68,000 for the top. If the first
synthesis exceeds what one level can be signed off with on the sign-off machine (about 110,000
cells), N may go below 24. Nothing is added to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - N
     - Synthesized cells
     - Placed instances
     - From 33,000
   * - 32
     - 23,300
     - 27,900 (estimate)
     - -5,100
   * - 36
     - 26,923
     - 32,200 (estimate)
     - -800
   * - 37
     - 28,056
     - 33,555 (estimate)
     - +555
   * - 38
     - 28,958
     - 34,600 (estimate)
     - +1,600
   * - 40
     - 31,152
     - 37,300 (estimate)
     - +4,300
   * - 48
     - 38,359
     - 46,031
     - +13,031

Each entry holds 96 bits of fields plus its state and two rows of N bits, that is 170 bits
plus state at N = 37. The entry array alone therefore holds at least 6,290 flops, and the age
and dependency matrices grow with the square of N.

10.2 Widths
-----------

The widths in the following table are fixed in ``rtl/lsq_pkg.sv``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Quantity
     - Bits
     - Reason
   * - Byte address
     - 40
     - requirements
   * - Sector address
     - 35
     - ``addr[39:5]``, 32-byte sectors
   * - Byte mask
     - 32
     - one bit per byte of the sector
   * - Data
     - 256
     - one sector
   * - Group
     - 6
     - 64 thread groups
   * - Tag
     - 8
     - returned with the access
   * - Entry
     - 6
     - up to 64 entries
   * - L1 id
     - 9
     - slice (3) and entry (6)
   * - Texture bus
     - 544
     - texture unit's L2 return bus

10.3 Throughput
---------------

In the forwarding workload an entry is held only through the pipeline and, for a store, until
its drain is accepted, which is far shorter than the L1 latency. Loads that all miss hold their
entry for the L1 latency of 8N cycles plus about 15 pipeline cycles. The 8N entries of the
block can then carry at most 8N / (8N + 15) of one access per cycle, as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - N
     - L1 latency (cycles)
     - Entries
     - Bound on accepted loads
   * - 24
     - 192
     - 192
     - 192 / 207 = 92.8%
   * - 37
     - 296
     - 296
     - 296 / 311 = 95.2%
   * - 64
     - 512
     - 512
     - 512 / 527 = 97.2%

Random hashing lowers the figure further, because one slice fills while others still have free
entries and the ingress stalls on the first access that has none. The bench measures the
all-miss case (``miss_accept_pct``, section 17). It cannot reach one access per cycle at any N
in the range, and the shortfall against the requirement is listed in ``signoff/pending`` with
this cause.

A FENCE or BARRIER holds one entry in each of the eight slices until its acknowledgment has
been returned, so fence-heavy traffic lowers the capacity for other accesses accordingly.

One slice sustains about two accesses in three of stores and forwarded loads, because each
such pair takes three cycles of its single-port store-data SRAM (allocation write, forward read
and drain read). The forwarding workload reaches one access per cycle only when its sectors
spread over several slices.

10.4 Port budgets
-----------------

The budgets count from the mean clock arrival at the port registers. What remains inside the
block for the first and the last register stage is the period less the external delay and the
setup uncertainty, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Interface
     - Period (ps)
     - External (ps)
     - Uncertainty (ps)
     - Inside (ps)
     - Edge
   * - Request, return
     - 833
     - 375
     - 25
     - 433
     - south
   * - L1 link
     - 833
     - 460
     - 25
     - 348
     - north
   * - Texture bus
     - 1,000
     - 500
     - 30
     - 470
     - west, east
   * - Scan (``shift``)
     - 10,000
     - 2,500
     - 25
     - 7,475
     - south

For an input the inside budget holds the wire from the pin and the setup of the input
register. For an output it holds the clock-to-output delay and the wire to the pin. The two
ready inputs are the tightest paths. ``ret_ready`` must reach the hold enable of 273 output
flops within 433 ps, and ``l1_req_ready`` the hold enable of 334 flops within 348 ps. The
texture stages sit in the spine, so each texture path spans about half the die width in its
channel within 470 ps.

10.5 Slice boundary budget
--------------------------

Every signal between the top and a slice runs from a register on one side to a register on the
other. Most slice inputs come straight from a top register a short spine wire away, and the
slice uses grants, fills, releases and ``mreq_ready`` in the cycle they arrive, so inputs get
the smaller share outside. The dispatch bus runs the whole height of the spine and lands in the
slice's input register after one decode, so it gets a larger share outside. Outputs leave slice
registers and feed the top's arbiters and crossbars. The following table gives the split at the
slice pins.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Direction
     - Outside the slice (ps)
     - Inside the slice (ps)
     - Uncertainty (ps)
   * - Top to slice, dispatch
     - 375 (45%)
     - 433
     - 25
   * - Top to slice, other inputs
     - 292 (35%)
     - 516
     - 25
   * - Slice to top
     - 417 (50%)
     - 391
     - 25

The outside share holds the top register, the spine wire and its buffers. The slice is
constrained with these input and output delays from the mean clock arrival at its signal pins.
The fill buses (data and entry) are the exception to a short spine wire: one spine register
loads the pins of all eight slices along about 200 um of spine, which took about 500 ps at SS
on the routed top against the 292 ps outside share. The top is timed against the slices'
timing views, which hold each slice's own paths from its pins, and flat timing checks the same
paths with both levels' netlists.
Flat timing across the hierarchy checks the real paths once both levels are routed.

10.6 Pins and channels
----------------------

The pin counts follow from the port lists in the interface specification. ASAP7 tracks have a
48 nm pitch on M4 and M5 and a 64 nm pitch on M6 and M7, so a pin edge using two layers offers
36.5 tracks per micrometre. The following table gives the edge length that each pin group
needs.

.. list-table::
   :header-rows: 1
   :widths: 30 12 13 20 25

   * - Pin group
     - Pins
     - Layers
     - Length at every track (um)
     - Length at every second track (um)
   * - South edge of ``lsq_top``
     - 849
     - M5, M7
     - 23.3
     - 46.5
   * - North edge of ``lsq_top``
     - 602
     - M5, M7
     - 16.5
     - 33.0
   * - One texture channel
     - 272
     - M4, M6
     - 7.5
     - 14.9
   * - Spine edge of ``lsq_slice``
     - 1,307
     - M4, M6
     - 35.8
     - 71.7

A texture channel of 12 um offers 437 tracks, so its 272 pins and wires use 62% of them and
cannot be spaced at every second track. Even at its smallest height of 50.8 um (section 13),
a slice offers enough M4 and M6 tracks on its spine edge, and its pins use about 70% of them.

10.7 IR drop split
------------------

The limit is 3% per rail at 1.25 times the peak power of the forwarding workload, which is
3% / 1.25 = 2.4% at the workload's power. The drops of the two levels add, so the budget is
shared as 2.0% for the top grid from the bumps down to the slice supply pins and 0.4% inside a
slice. Every SRAM counts 3.5 mW, so the figures rest on that value and not on a model of the
macro, and they are estimates.

10.8 Scan chains
----------------

Chains hold at most 1,200 flops. A slice has 12 chains and so holds up to 14,400 flops, against
about 7,400 at 37 entries. The top synthesizes to about 18,100 flops, of which 1,088 are the
texture stages. They fill one chain of their own, and 15 chains hold up to 18,000 flops of the
top's ``core_clk`` logic, so the top has 16 chains of its own.

11 Clocking
===========

``core_clk`` clocks the whole queue at both levels. ``fab_clk`` clocks only the two texture
stages, which have no reset and no enable. No data crosses between the two clocks. The
constraints set no clock group, so a path between the clocks would be timed, and the sign-off's
crossings check finds none. The only signal that enters a clock domain asynchronously is
``core_rst_n``, which passes the two-stage synchronizer ``lsq_sync``.

Every register bank with an enable is clocked through ``lsq_clock_gate``, whose test enable is
``scan_en``. In ``shift`` mode both clocks run at 100 MHz. The budgets of section 10.4 count
from the mean clock arrival at the port registers, so the skew among those registers is kept
small, and sign-off checks it.

12 Resets
=========

``core_rst_n`` is the only reset. It is asynchronous at the pin and passes a two-stage
synchronizer and one register stage in the top, and one more register stage in each slice.
Every ``core_clk`` register with a reset is reset synchronously, because ASAP7 scan flops have
no asynchronous reset.

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles. The synchronizer may miss the
first edge when it samples the fall and the rise, so the logic behind it then still sees the
reset for at least three edges. One edge clears every register with a reset. Data registers
without a reset are qualified by reset valid bits.

A reset of ``core_rst_n`` alone clears every outstanding access, the free vectors, the return
chains, the fence state, the configuration registers and the BIST result. No access that was in
flight is returned or sent to the L1 afterwards. The SRAM contents are kept but not used. The
L1 partner is reset with ``core_rst_n``, so no L1 response crosses a reset. The port behaviour
during and after reset is given in the interface specification, section 9.

The ``fab_clk`` logic has no reset. ``tex_out`` equals ``tex_in`` two ``fab_clk`` edges
earlier at all times, whatever ``core_rst_n`` does.

13 Floorplan
============

ASAP7 routes M1, M3, M5 and M7 vertically and M2, M4 and M6 horizontally. Slices use M1 to
M6, so no top-level net can cross a slice from east to west. The top logic therefore runs as a
vertical spine from the request and return pins on the south edge to the L1 pins on the north
edge, and every slice is placed against it. The following sketch shows the arrangement (not to
scale, with the rows of the texture channels set by the first top trial).

::

   north edge              L1 link pins
   +--------------+-+-------+-+--------------+
   | slice 3 (MY) | |       | | slice 7      |
   +===== texture channel, bits 543:272 =====+
   | slice 2 (MY) | |       | | slice 6      |
   | slice 1 (MY) | | spine | | slice 5      |
   +====== texture channel, bits 271:0 ======+
   | slice 0 (MY) | |       | | slice 4      |
   +--------------+-+-------+-+--------------+
   south edge           request and return pins

The die is 2:1 with the long side east to west. Two plain channels of 6 um flank the spine.
They carry the wires from the slices' pins into the spine and the vertical trunks of the buses
that every slice receives, and they leave the spine's rows room for the cells that repair
adds. The spine carries one bus in each direction for dispatch, fill, return and miss on M3,
M5 and M7, merged or tapped at each slice row, so that only one copy of a bus crosses a row
boundary. The texture bus crosses in two plain channels of at most 12 um, 272 bits each, and
its two stages sit in the spine where the channels cross it. Pins on the south and north edges
use M5 and M7 within the spine and its channels. Pins on the west and east edges use M4 and M6
within the texture channels.

Every slice presents all its signal pins on its spine edge at one track pitch on M4 and M6.
The west column is mirrored, so one abstract serves all eight. The two SRAMs of a slice stand
upright (R0, or MY in a mirrored slice, never turned by 90 degrees) because the fins and gates
of a FinFET macro must run the same way as those of the standard cells. A macro is 33.25 um
wide and 46.8 um tall with its pins on one 46.8 um edge on M4. That edge faces a logic band of
at least 18 um, and the halos are at most 2 um. The macro blocks M1 to M4 only, so the slice's
east-west wiring passes over it on M6. Both SRAMs stand at the end of the slice away from the
spine, each with a logic band in front of its pin edge, and the entry array fills the rest of
the slice.

The RTL is frozen at commit 32d173d. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and it is recorded in ``runs/``.

The outline follows from synthesis and is fixed at RTL freeze. The inputs are the slice cell
area Cs and the top cell area Ct, both with the scan flops swapped in (0.0729 um2 more a flop),
and the SRAM keep-out K, the two SRAMs with their 2 um halos clipped to the slice core. The
slice core Ws x Hs, the row pitch P of the slices, the spine width Wp and the die W x H then
follow from the relations below (lengths in um). The slice die adds a margin of one row (0.27
um) above and below its core, the plain channels p beside the spine and between slice rows are
at most 12 um, and the rows of slices stand on a 0.192 um grid, where the M4 and M6 tracks of
both levels coincide.

::

   Ws Hs = Cs / 0.62 + K
   P     = 0.192 floor((Hs + 0.54 + 12) / 0.192)
   H    >= 3 P + Hs + 0.54 + 2 x 0.27
   Wp    = W - 2 (Ws + p)
   Ct    = 0.60 Wp (H - 0.54)
   W     = 2 H

The slice height Hs must be at least 46.8 + 2 (48.8 um with the SRAMs against the north edge)
for the upright SRAMs. The solution is rounded to whole rows (0.27 um) and sites (0.054 um),
and the slice width is taken one step wider where that brings the spine nearer 60%. The
following table gives the inputs at the RTL freeze and the outline that they set.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Quantity
     - Value
     - Source
   * - Slice cells with scan flops, Cs
     - 5,049 um2
     - 4,480 um2 and 7,785 flops
   * - SRAM keep-out in a slice, K
     - 3,538 um2
     - both SRAMs against the north edge
   * - Top cells with scan flops, Ct
     - 9,742 um2
     - 8,510 um2 and 16,878 flops
   * - Slice core
     - 214.218 x 54.81 um
     - 3,967 sites, 203 rows
   * - Slice die
     - 214.218 x 55.35 um (11,857 um2)
     - starting utilization 61.5%
   * - Slice row pitch, channel between rows
     - 67.2 um, 11.85 um
     - 350 steps of 0.192 um
   * - Top die
     - 515.70 x 257.85 um (132,973 um2)
     - 2:1, long side east to west
   * - Spine rows, channels beside the spine
     - 63.288 um, 11.988 um
     - starting utilization 59.8%

Placement repair adds about a third to the top's cells, mostly buffers on the buses that run
the height of the spine, so rows of 63.288 um were 82% full after placement and the global route
overflowed. The spine's rows were therefore widened within the same die to 75.276 um, which
leaves channels of 5.994 um beside the spine. The top's cells then start at 50.3% of the spine's
rows. The die and the slices' places are unchanged.

The fill hold, added to the slice after the freeze, brought the slice's cells to 5,261 um2 at the
start, 64.3% of the 8,182 um2 of rows that 2 um halos leave. The halos were therefore narrowed
to 0.5 um within the same outline. The rows then hold 8,505 um2, and the slice's cells start at
61.9% of them.

The die size sets the bump map, which holds five rows of ten bumps, 25 for each rail.

13.1 Port registers and row copies
----------------------------------

The first register of every port stands near its pin, so that the wire between them needs no
repeater. The first register of an input is the one that it reaches through buffers and
inverters, and that of an output is the register that drives it through them. The valid and
ready inputs meet logic first. Their first registers are the first stage of registers in their
fan-out cone within the unit that holds the data registers of their port group, such as the
hold state and output clock gate of ``u_miss`` behind ``l1_req_ready``. Registers of the cone
that feed other units (the fill unit's block state, which the order table reads, and the
return count) and clock gates that clock none of the group's data registers (the return
FIFO's row gates) stay with their own logic and are not counted. Distances are taken from the
centre of the pin to the centre of the register, along x plus along y. The following table
gives the limit for each port group.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port group
     - Distance (um)
     - Registers stand
   * - ``req_``, ``ret_``
     - 40
     - along the south edge, under their pins
   * - ``l1_req_``, ``l1_rsp_``
     - 40
     - along the north edge, under their pins
   * - ``tex_in``, ``tex_out``
     - 290
     - in the texture fences at the spine

The limit of 40 um is set by the ready inputs of the L1 link, which leave the least time for
wire. The following table follows ``l1_req_ready`` to the hold state of the L1 request
registers at SS, with the cell delays of that path after the first clock tree.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - Time (ps)
   * - Inside budget (section 10.4)
     - 348
   * - Clock at the register ahead of the mean of the port registers, with derates
     - 60
   * - Setup of the register
     - 30
   * - Hold delay cell and buffer behind the pin
     - 57
   * - Five gates of the hold enable
     - 155
   * - Left for wire
     - 46

Without repeaters and driven with a port buffer's strength (2.55 ps/fF at SS), the wire costs
0.44 ps/um, and its own resistance (32 ohm/um with 0.173 fF/um) adds 0.0021 ps/um\ :sup:`2`.
A register 40 um from the pin leaves 21 ps of wire when the gates stand on the way, and 49 ps
when they stand off it and the wire runs twice the distance, which uses up the 46 ps. An output
register 40 um from its port buffer spends 39 ps of the 174 ps that remain after its
clock-to-output (62 ps), the port buffer into 10 fF (52 ps) and the clock (60 ps).

The texture stages stand in their fences where the texture channels cross the spine, so a
texture pin lies about half the die width from its register: 257.85 um across, up to 15 um
within the fence and up to 12 um along the channel, which is 285 um, rounded up to 290 um. With
repeaters at about 345 ps/mm at SS that wire costs about 100 ps of the 470 ps inside the budget.

The pins of each edge in the spine are spread evenly along it, group after group (``req_``, the
clock, reset and scan pins, then ``ret_`` on the south edge, ``l1_req_`` then ``l1_rsp_`` on
the north edge), in the order of their names. After global placement, every port register that
stands farther than half the limit from its pin is moved to a free place beside the pin,
together with the buffers between them and, behind a handshake input, the gates of its cone,
and legalization settles it there. The other half of
the limit is left for legalization and the clock tree. ``make check-ports`` measures every port
on the routed top.

A register that the RTL copies once for each row of slices, in a generate block
``gen_row[r]`` (r counted from the south, row r holding ``u_slice_r`` and
``u_slice_{r+4}``), stands in the spine within the span of row r's slice pins. One copied for
each slice, in ``gen_slice[i]``, stands within the span of slice i's pins. A copy that global
placement leaves outside its span is moved to the free place in it nearest the centre of the
slice pins that it drives. The spans are read from the placed slices.

14 Power plan
=============

VDD and VSS bumps alternate in a checkerboard at a 50 um pitch on M9 over the whole die, so
each rail has one bump per 5,000 um2. Each bump is fed over its whole pad of 25 um in the drop
analysis. The bump map ``power/bumps.csv`` is generated by a script from the die size and is
read by both the grid script and the sign-off configuration, whose source points cover every
M9 strap of the bump's net under its pad.

The static drop is at most 2.0% in the top and 0.4% in a slice at the forwarding workload's
power (section 10.7). The project's own check confirms 3% per rail at 1.25 times that power.

14.1 Grid
---------

Slices strap M5 and M6 and present their supply pins on M6, where the top's M7 straps land on
them. The SRAM supply pins are on M4 and are reached from the slice's M5 straps. Every SRAM
counts 3.5 mW in the IR analysis. The top grid is given by the following table, widths and
pitches in um.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 22 22

   * - Layer
     - Straps
     - Width
     - Pitch of one net
     - Joined to the layer below
   * - M9
     - three of each net under every bump column, VDD west and VSS east of its centre
     - 1.6
     - 4.0 within a column, 50 between columns
     - V8 cuts at 0.114
   * - M8
     - over the whole die
     - 1.6
     - 5.4
     - V7 cuts at the default pitch
   * - M7
     - over the slices
     - 0.544
     - 5.4
     - V6 cuts 0.34 by 0.08 onto the slices' M6 pins
   * - M7
     - over the spine and the repeater rows (section 14.2)
     - 0.16
     - at most one rail run
     - stacked vias to M2, V6 cuts at 0.078
   * - M1, M2
     - rails of every top row
     - 0.018
     - 0.54
     - V1 along the whole rail

M8 and M9 carry supply only, so they cost no signal tracks and are made as dense as the kit's
rules allow (M8 is at most 2 um wide). With one M9 strap of each net a column and M8 every
10.8 um, the grid from the bumps to M7 alone took about 1.5% of the 2.0% in the spine
(estimate).

14.2 Rail run
-------------

The sign-off analysis gives M1 1.268 and M2 0.832 ohm a square, so the two 0.018 um rails of a
net together have r = 27.9 ohm/um. A stacked via from M2 to M7 has single cuts from V2 to V5
and two V6 cuts, R = 62 ohm. A rail that carries a current i per micrometre between two
straps of its net L apart drops i (r L^2 / 8 + R L) at its middle, and a row end that lies e
beyond its last strap drops i (r e^2 / 2 + R (e + L / 2)).

Of the top's 14 mV (2.0% of 0.7 V), the grid from the bumps to M7 takes up to 4.5 mV at the
worst points (estimate), so a rail may drop 9.5 mV. The following table gives the line
currents, taken from the sign-off power of the forwarding workload as the highest current in
any 10.8 um of one rail, and the longest run that they allow. Taking the highest current along
the whole run makes the bound pessimistic where the load is uneven.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rows
     - Line current (uA/um)
     - Longest run (um)
     - Run used (um)
   * - Spine, 95% of the rails
     - 8.4
     - 11.2
     - 10.794
   * - Spine, edges of a 30 um texture fence
     - 18.0
     - 6.3
     - not used
   * - Spine, edges of a 54 um texture fence (estimate)
     - 15.3
     - 7.1
     - 10.794
   * - Repeater rows
     - 11.4
     - 8.9, ends 4
     - 5.229, ends 2.8

The spine's straps keep 5 um from its edges, where every wire from a slice pin crosses into the
spine and the stacked vias would block its M4 and M6 tracks, so its outer rails end about 5 um
beyond the last strap, half a run. The pads of the stacked vias also block the M3 and M5 tracks
under each strap, which carry the spine's vertical buses, so the spine's run is not shortened
below what its rails need.

A fence takes only the texture registers, so the cells that serve them alone (the inverter
between the two stages of each bit, the repair and hold buffers on their inputs and the leaf
buffers of the ``fab_clk`` tree) were legalized onto the rows just outside it, 78% to 92% full,
and those rails had the top's worst drop. The fences are 54 um wide. The floorplan puts into
each fence the logic whose inputs and loads are all its registers, and before each later
legalization a cell that only serves or is only fed by a fence's members joins it when it stands
within 3 um of the fence. In the layout that make builds (top-route-10), the rows just outside
the fences are 50% to 72% full, partly with buffers of the spine's vertical buses, which cross
the texture band and serve no member. The rows along the south edge hold the input ports'
buffers and hold delay cells three rows deep across the spine, and their VSS rails now have the
level's worst drop. They are the spine's farthest from a VSS bump, and a trial analysis of
top-route-11 put the grid above M7 at about 8 mV there, not the 4.5 mV allowed for above, so at
their 11.5 uA/um their longest run is 6.2 um. Straps at half the run in the rows within 30 um of
the south edge are not in the flow yet: the layout built with them stalled in its routed ECO
(run record of the south band). Runs longer than the table allows are checked there by the drop
analysis of the layout, since a shorter run across the whole spine would block the M3 and M5
tracks of its buses. The repeater rows, the densest rows of the top, get straps of their own on
a shorter run, with both ends within 2.8 um of a strap of each net. The plain and texture
channels hold no rows outside these blocks and carry no M7 straps.

15 Test
=======

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its test enable. Chains
hold at most 1,200 flops, are ordered by placement, never mix ``core_clk`` and ``fab_clk``,
and never end on the first stage of a synchronizer. Each slice carries its own 12 chains to its
own scan pins, and the top has 16 chains of its own (section 10.8). Scan chain c of slice s is
chain 16 + 12 s + c at the top. The scan outputs are tied low until the chains are stitched.

A scan shift simulation runs through every chain, and a four-state simulation checks that no
control output is unknown after reset.

16 Protocol models
==================

The ordering protocol is model-checked in two small Murphi models, which ``make model`` runs
outside CI. The message model covers the messages between ingress, slices, the return chain and
the L1, and treats any message that a state does not expect as an error. The pipeline model
covers the slice from compare to staging cycle by cycle, with its tables and only the stalls
and bypasses stated here, together with the top's return chain. Both check data, order and
deadlock at the smallest size at which requests collide, and each states what it leaves out.
Every counterexample becomes a directed test in the bench.

17 Bench tests and figures
==========================

The self-checking testbench drives ``lsq_top`` together with a model of the L1 partner and
compares every return and every L1 request with a reference model, which also checks that each
ACK leaves after every older return in its reach (its group for a FENCE, every group for a
BARRIER). In every test a monitor also checks the handshake rules, the port levels in and after
reset (interface specification, section 9) and ``tex_out`` against ``tex_in`` at every
``fab_clk`` edge. A bench run takes one test or several in turn, so the four reset tests share
one run. The tests are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - What it checks
   * - ``forwarding``
     - the forwarding workload of the figure ``accept_pct`` below
   * - ``latency``
     - uncontended forwarded loads one at a time, for ``fwd_latency_cycles``
   * - ``miss``
     - loads that all miss at an L1 latency of 8N, for ``miss_accept_pct``
   * - ``group``
     - loads of one group alone, ten seeds of 8,000 full-mask loads to random sectors, for
       ``group_return_pct`` (the lowest seed's figure), failing when a seed is below 90%
   * - ``barrier_order``
     - a BARRIER of another group behind 2 to 10 missing loads and an older ERROR, with a
       return port that takes one edge in six at each of the six phases, and behind a held
       CFG_READ return, each case once alone and once with accesses of a third group taken
       behind the BARRIER. The older word must transfer before the ACK.
   * - ``barrier_grant``
     - a BARRIER offered at 18 distances around the grant of an older ERROR, and at 8 around
       that of an older CFG_READ, with an unused opcode of its own group behind it. Every
       return must arrive in order and none may hang.
   * - ``fill_hold``
     - one group's loads missing to one slice among other groups' loads, with every fill then
       arriving one per cycle to that slice, in 24 cases
   * - ``shift_reset``
     - eight rounds of traffic, two idle cycles, 60 cycles of shift mode with random
       ``scan_in`` and then ``core_rst_n`` for 4 cycles. The queue must then be quiet and empty,
       random traffic must complete, and no assertion may fire.
   * - ``random``
     - five phases of random accesses of every kind with random return and L1 stalls,
       configuration accesses and one BIST run, one phase heavy in fences. In every other
       phase the L1 answers with a random latency and in any order, mostly in bursts to one
       slice, so that fills meet grant reads and full fill holds.
   * - ``directed``
     - dependent accesses to one sector in every order, fence, drain and landing races, and
       the counterexamples of the protocol models (section 16)
   * - ``bist``, ``bist_fault``
     - BIST runs between random traffic and their status, without and with the SRAM model's
       fault
   * - ``entries``
     - the lowest free entry, the last entry of a slice, byte overlap and entry reuse
   * - ``reset_traffic``
     - ``core_rst_n`` alone held for 6 to 35 cycles in mid-traffic, in a BIST run and with the
       L1 stalled, while ``fab_clk`` and the texture bus run on. The ports stay low while the
       reset is held, nothing accepted before it is returned or sent to the L1 afterwards,
       CTRL and BIST read zero, every entry is free, and the traffic that follows completes
       exactly once.
   * - ``reset_first``
     - an access offered from the rise of ``core_rst_n`` after resets of 4 to 9 cycles, for
       every opcode, after an undrained store or a waiting load to the same sector, and once
       offered while the reset is still held. It must be the first access taken, at most 6
       cycles after the rise, and complete as the model expects.
   * - ``reset_short``
     - ``core_rst_n`` low for exactly 4 cycles at a random phase, after random traffic of
       every kind has stopped at a random cycle, once in a BIST run, followed by the checks of
       ``reset_traffic``
   * - ``reset_texture``
     - resets of exactly 4 cycles whose fall steps through the eight eighths of a ``fab_clk``
       cycle from its rising edge, so that the fall and the rise meet every cycle of a texture
       transfer at every phase. ``tex_out`` keeps its two-edge delay and changes only at a
       rising edge of ``fab_clk``, and an access offered at each rise completes.

The check that every entry is free after a reset runs with the L1 stalled. Loads that miss
must then take entry 0 of every slice and then every entry of one slice in order, each without
waiting.

The testbench prints the figures in the following table. The sign-off command reads the first
two as ``bench_accept_pct`` and ``bench_max_fwd_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 48 18

   * - Figure
     - Run
     - Measure
     - Goal
   * - ``accept_pct``
     - forwarding
     - accepted accesses per cycle, in percent, with one access offered every cycle, half of
       them stores each overlapping a load still in flight, each load after a store to its
       bytes, four sectors in flight at a time in four different slices, random data, random
       groups across all 64, the texture bus toggling every ``fab_clk`` cycle, L1 latency 8N and
       the L1 and return port always ready
     - at least 99
   * - ``fwd_latency_cycles``
     - latency
     - cycles from the request handshake edge to the edge at which the load's data first
       transfers on the return port, for an uncontended forwarded load
     - at most 12
   * - ``miss_accept_pct``
     - miss
     - as ``accept_pct``, with loads that all miss at an L1 latency of 8N, counted from 1,500
       cycles after the first offer to the last offer (about 27,000 cycles)
     - reported, below 99 by section 10.3
   * - ``group_return_pct``
     - group
     - returns per cycle, in percent, over the steady window, with every access a LOAD of one
       group to uniformly random sectors, one offered per cycle, L1 latency 20 cycles and the
       L1 and return port always ready
     - at least 90

The forwarding run also gives the activity for power analysis. A figure that misses its goal is
listed in ``signoff/pending`` with its value and cause.
