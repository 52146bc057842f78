====================
GRUNDY-LSQ interface
====================

1 Overview
==========

``lsq_top`` has four functional interfaces. The shader core sends one 32-byte sector access
per ``core_clk`` cycle on the request port at the south edge and takes load data,
acknowledgments and configuration values back on the return port beside it. Misses and store
drains leave on the L1 request port at the north edge, and fills come back on the L1 response
port. The texture bus enters at the west edge and leaves at the east edge on ``fab_clk``. The
request, return and L1 ports are valid/ready ports on ``core_clk``. All numbering is little
endian, and byte i of a sector is data bits 8i+7 to 8i.

2 Ports of lsq_top
==================

2.1 Request
-----------

The request port is listed in the following table. All its pins are on the south edge and on
``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 12 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - request valid
   * - ``req_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - request ready, from a register
   * - ``req_op``
     - in
     - 3
     - ``core_clk``
     - south
     - opcode (section 4)
   * - ``req_addr``
     - in
     - 40
     - ``core_clk``
     - south
     - byte address. LOAD and STORE use bits 39:5 as the sector address. CFG_WRITE and
       CFG_READ use bits 7:2 as the register address.
   * - ``req_mask``
     - in
     - 32
     - ``core_clk``
     - south
     - byte mask within the sector, bit i for byte i
   * - ``req_data``
     - in
     - 256
     - ``core_clk``
     - south
     - store data, or the configuration value in bits 31:0
   * - ``req_group``
     - in
     - 6
     - ``core_clk``
     - south
     - thread group
   * - ``req_tag``
     - in
     - 8
     - ``core_clk``
     - south
     - tag, returned with the access's return

2.2 Return
----------

The return port is listed in the following table. All its pins are on the south edge and on
``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 12 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ret_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - return valid, from a register
   * - ``ret_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - return ready, drives the hold enable of the return output register directly
   * - ``ret_kind``
     - out
     - 2
     - ``core_clk``
     - south
     - return kind (section 4)
   * - ``ret_data``
     - out
     - 256
     - ``core_clk``
     - south
     - load data with the bytes outside the load's mask at zero, or the configuration value
       in bits 31:0 with the rest zero, or all zero for ACK and ERROR
   * - ``ret_group``
     - out
     - 6
     - ``core_clk``
     - south
     - group of the access
   * - ``ret_tag``
     - out
     - 8
     - ``core_clk``
     - south
     - tag of the access

2.3 L1 request
--------------

The L1 request port is listed in the following table. All its pins are on the north edge and
on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 12 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``l1_req_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - L1 request valid, from a register
   * - ``l1_req_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - L1 request ready, drives the hold enable of the L1 output register directly
   * - ``l1_req_write``
     - out
     - 1
     - ``core_clk``
     - north
     - 1 for a store drain (posted, no response), 0 for a load miss (read)
   * - ``l1_req_addr``
     - out
     - 35
     - ``core_clk``
     - north
     - sector address, byte address bits 39:5
   * - ``l1_req_mask``
     - out
     - 32
     - ``core_clk``
     - north
     - byte mask of the access. The L1 writes only the bytes in the mask.
   * - ``l1_req_data``
     - out
     - 256
     - ``core_clk``
     - north
     - store data as received on ``req_data``, all 32 bytes, or zero for a read
   * - ``l1_req_id``
     - out
     - 9
     - ``core_clk``
     - north
     - slice (bits 8:6) and entry (bits 5:0) of the access

2.4 L1 response
---------------

The L1 response port is listed in the following table. All its pins are on the north edge and
on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 12 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``l1_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - fill valid
   * - ``l1_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - fill ready, from a register, low only in reset
   * - ``l1_rsp_id``
     - in
     - 9
     - ``core_clk``
     - north
     - id of the read being answered
   * - ``l1_rsp_data``
     - in
     - 256
     - ``core_clk``
     - north
     - the whole sector

2.5 Texture
-----------

The texture bus is listed in the following table. It has no handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 12 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``tex_in``
     - in
     - 544
     - ``fab_clk``
     - west
     - texture bus from the L2
   * - ``tex_out``
     - out
     - 544
     - ``fab_clk``
     - east
     - ``tex_in`` as sampled two ``fab_clk`` rising edges earlier, at all times

2.6 Clocks, reset and scan
--------------------------

The clock, reset and scan ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 12 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - none
     - south
     - core clock, 833 ps
   * - ``fab_clk``
     - in
     - 1
     - none
     - south
     - texture clock, 1,000 ps, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 112
     - 100 MHz
     - south
     - scan chain inputs. Bits 0 to 15 are the top's own chains, bit 16 + 12 s + c is chain
       c of slice s.
   * - ``scan_out``
     - out
     - 112
     - 100 MHz
     - south
     - scan chain outputs, numbered as ``scan_in``, low until the chains are stitched

3 Handshake rules
=================

A transfer takes place at a rising edge of ``core_clk`` at which valid and ready are both high.
Each port transfers at most one beat per cycle. The rules below hold outside reset (section 9).

* ``ret_valid`` and ``l1_req_valid``, once high, stay high with a stable payload until the
  transfer.
* ``req_ready`` and ``l1_rsp_ready`` come from registers and never depend on the valid of the
  same cycle. ``req_ready`` may fall in any cycle, with or without ``req_valid``.
* ``req_valid`` may be dropped or its payload changed in any cycle. Only the payload at the
  transfer edge counts.
* ``ret_ready`` and ``l1_req_ready`` may change in any cycle and act in the same cycle. Every
  beat is presented until it transfers and is transferred exactly once.
* ``l1_rsp_ready`` is high outside reset, so the partner may send one fill per cycle without
  waiting.

4 Opcodes and return kinds
==========================

The opcodes on ``req_op`` are listed in the following table. A returnable access (LOAD, FENCE,
BARRIER, CFG_READ and the unused codes) gets exactly one return. Returns of one group arrive in
acceptance order, and the order between groups is free.

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 48

   * - Code
     - Name
     - Fields used
     - Return
   * - 0
     - LOAD
     - addr 39:5, mask, group, tag
     - one LOAD return with the data
   * - 1
     - STORE
     - addr 39:5, mask, data, group
     - none
   * - 2
     - FENCE
     - group, tag
     - one ACK, after every older access of its group has completed
   * - 3
     - BARRIER
     - group, tag
     - one ACK, after every older access of every group has completed
   * - 4
     - CFG_WRITE
     - addr 7:2, data 31:0
     - none
   * - 5
     - CFG_READ
     - addr 7:2, group, tag
     - one CFG return, or ERROR for an unmapped register
   * - 6, 7
     - unused
     - group, tag
     - one ERROR return

The return kinds on ``ret_kind`` are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Code
     - Kind
     - ``ret_data``
   * - 0
     - LOAD
     - the load's bytes, zero outside its mask
   * - 1
     - ACK
     - zero, for a FENCE or BARRIER
   * - 2
     - CFG
     - register value in bits 31:0, zero above
   * - 3
     - ERROR
     - zero

An uncontended forwarded load is accepted at edge E0 and ``ret_valid`` rises after edge E11,
so its return transfers at E12 at the earliest.

5 Memory semantics
==================

Two accesses overlap when they address the same sector and their byte masks intersect. For
every byte in its mask, a load returns the value written by the youngest STORE accepted before
it that wrote that byte. If no such store was accepted since the L1's contents were set, the
byte has the L1's value. This holds across groups. The reference model of the testbench keeps a
byte memory, applies every store to it at acceptance and takes each load's expected data from
it at the load's acceptance.

The L1 sees every store exactly once as a write, and overlapping writes reach the L1 in
acceptance order. Writes to one sector with disjoint masks may reach it in either order, which
no load can observe. A load that misses sends exactly one read, and a load that is forwarded
sends none. A load with an all-zero mask overlaps nothing, so it is sent to the L1 as a read and
returns all zeros. A store with an all-zero mask is drained as a write with an all-zero mask.

The L1 partner must perform the requests to one sector in the order in which it accepts them,
and answers each read with the sector as it stood at the read's acceptance. At the end of a
run with every access completed, the L1's memory equals the reference memory.

6 Completion and fences
=======================

A LOAD completes when its word enters the return path after its grant, a STORE when the L1 link
has accepted its drain and no forward read still needs it, and a FENCE or BARRIER when its ACK
enters the return path. A CFG_READ or ERROR completes with its return.

A FENCE of group g is acknowledged only after every older LOAD, CFG_READ and ERROR of g has
returned, every older STORE of g has been accepted by the L1 link, and every older FENCE and
BARRIER of g has been acknowledged. A BARRIER is acknowledged under the same conditions for the
older accesses of every group. Younger accesses of group g are accepted and may take forwarded
data while the fence is pending, but they send no L1 request and no return until it has
completed. Accesses of other groups are not held by a FENCE or a BARRIER.

Every L1 request of a younger access of group g is accepted after every older STORE of g. While
``ret_ready`` stays high from the fence's acceptance until its ACK is presented, no L1 request
of a younger access of group g appears before the cycle in which the fence's ACK is presented
on the return port. When the return port stalls,
the ACK may wait in the return path while younger L1 requests of g already leave.

7 Configuration registers and BIST
==================================

Configuration registers are selected by ``req_addr[7:2]``, and ``req_addr[39:8]`` and
``req_addr[1:0]`` are ignored. A CFG_WRITE or CFG_READ waits at ingress until every slice is
empty and every older return has been transferred at the port, and the request port accepts
nothing from the cycle after the access is accepted until it has been performed. The registers
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 16 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C53_0825
     - bits 31:24 0x4C, bits 23:16 0x53, bits 15:8 slices (8), bits 7:0 entries per slice
       (0x25 for 37)
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0000
     - bit 0 FWD_DISABLE (loads never forward), other bits read 0
   * - 0x08
     - BIST
     - RW
     - 0x0000_0000
     - write bit 0 = 1 to start. Bit 0 reads 0, bit 1 DONE, bit 2 FAIL, bits 31:16 per-SRAM
       fail, other bits read 0.

A CFG_READ of any other address returns ERROR. A CFG_WRITE to ID, to an unmapped address, or
to BIST with bit 0 at 0 does nothing. The fields of the BIST register are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 1
     - DONE, a BIST run has finished since reset
   * - 2
     - FAIL, the last run found a fault in at least one SRAM
   * - 16 + 2s
     - the last run found a fault in the store-data SRAM of slice s
   * - 17 + 2s
     - the last run found a fault in the return-data SRAM of slice s

A CFG_WRITE of 1 to BIST bit 0 runs March C- on all sixteen SRAMs at once, in the sequence
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-zero and all-one
backgrounds of 256 bits. That is ten operations on each of 64 words, or 640 SRAM cycles, and the
next access is accepted 645 cycles after the BIST write leaves ingress. ``req_ready`` stays low
until the run has finished, so a CFG_READ of BIST offered behind the write reads DONE as 1. The
SRAM contents are lost, which is harmless because the slices are empty.

8 Requests on one address or resource
=====================================

8.1 Same sector
---------------

The outcome when an older access A and a younger access B address the same sector is given in
the following table, for any groups. Accesses to different sectors, or with disjoint masks,
never wait for each other, and their order on the L1 link is free.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - A (older)
     - B (younger)
     - Outcome
   * - STORE
     - LOAD, covered
     - The youngest older undrained store that overlaps B writes every byte of B's mask. B
       takes that store's data and sends no read.
   * - STORE
     - LOAD, partly covered
     - The youngest older undrained overlapping store misses some of B's bytes. B waits until
       every older overlapping store has drained and then reads the L1, which has applied the
       writes first. For example, stores to bytes 0-7 and then 4-7 leave a load of bytes 0-7
       to read the L1.
   * - STORE
     - LOAD, masks disjoint
     - B does not wait. Its read and A's write may reach the L1 in either order.
   * - STORE
     - LOAD, FWD_DISABLE set
     - B waits for every older overlapping store to drain and then reads the L1.
   * - STORE, drained
     - LOAD
     - A is no longer matched. B's read follows A's write through the same slice's path, so the
       L1 applies the write first.
   * - LOAD
     - STORE
     - B's drain waits until A has sent its read or taken its forwarded data. A returns the
       value from before B.
   * - STORE
     - STORE
     - B drains after A. The L1 applies the writes in acceptance order, so B's bytes win where
       both wrote.
   * - LOAD
     - LOAD
     - No order between them. Each forwards or reads by itself, and two reads of one sector are
       not merged. Their returns follow the group order.

8.2 Fences, barriers and configuration in traffic
-------------------------------------------------

The outcomes of a FENCE or BARRIER against other accesses are given in section 6. Two fences of
one group are acknowledged in acceptance order, and fences of different groups in a free
order. A fence waits at ingress until one entry number is free in all eight slices. Because
``req_ready`` comes from a register, one more access may be accepted behind an access that
waits at ingress, after which ``req_ready`` stays low until that access leaves ingress.

A CFG_WRITE or CFG_READ is performed after every older access has completed and before any
younger access is accepted, whatever their groups. A write to CTRL therefore applies to exactly
the loads accepted after it. An unused opcode takes no entry, does not wait for other groups,
and returns ERROR in its group's order. CFG_READ and ERROR returns are held in eight slots of
the top until they are granted, and a CFG_READ or unused opcode waits at ingress while all
eight are taken.

8.3 Return port
---------------

Returns of one group leave in acceptance order. Between groups, and between slices, the order
is free and the testbench must accept any interleaving. The return path carries at most one
word per cycle, and a word granted later never reaches the port before one granted earlier.
Every returnable access is returned once ``ret_ready`` is high for long enough.

8.4 L1 link
-----------

Misses and drains of one slice reach the L1 link in the order in which the slice sent them.
Between slices the order is free. Each slice's requests wait in a holding register of their
own, and a round-robin arbiter moves one request per cycle to the link. One sector maps to one
slice, so the order between slices never matters for a sector.

8.5 Fills
---------

The L1 may answer reads in any order and at any time after accepting them, with exactly one fill
per read. ``l1_rsp_ready`` is high outside reset, so fills are never refused. A fill whose id
has no outstanding read is a fault of the partner, and the block's behaviour is then undefined.

8.6 SRAM ports
--------------

Contention for the SRAM ports inside a slice changes only the timing at the ports, never the
data or the order. In the store-data SRAM an allocation write always wins, and a drain read
beats a forward read after losing four times in a row. In the return-data SRAM a granted read
wins over a fill, and a fill that meets a granted read or a full fill hold waits in the hold
(section 10), so the top grants no SRAM read to a slice whose hold is full in a cycle in which
another fill reaches it. The write-back of a staged word waits for reads and fills, and while it
waits the slice raises ``writeback_pending`` and the top grants it no SRAM read, so a stream of
grants cannot hold the word back for good.

8.7 Entry reuse and L1 ids
--------------------------

An entry is reused only after its slice has reported it free to the top. A freed entry is
invisible at once to compares, ages and fences, and the first later access that takes it is
ordered as younger than every entry in the slice. A FENCE or BARRIER holds the same entry
number in all eight slices until its ACK enters the return path.

``l1_req_id`` is the slice and entry of the access. A read's id is carried by no other request
from the read's acceptance until its fill has been received, so no two outstanding reads ever
share an id and the partner may index its reads by id. The id of a drained store may appear on
a later read or write once the drain has been accepted.

9 Reset at the ports
====================

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles. Counting rising edges of
``core_clk`` from its fall, transfers at the first five edges may still take place and are lost
with the rest of the state. From then until the reset ends, ``req_ready``, ``ret_valid``,
``l1_req_valid`` and ``l1_rsp_ready`` are low and no port transfers. After ``core_rst_n``
rises, ``req_ready`` and ``l1_rsp_ready`` rise within 6 ``core_clk`` cycles, and an access
offered from then on is accepted at once. Every register reads its reset value and no access
from before the reset is returned or sent to the L1.

The L1 partner is reset with ``core_rst_n``, so no L1 response crosses a reset. ``tex_out``
keeps its two-cycle delay through the reset, since the texture stages have no reset.

10 Ports of lsq_slice
=====================

``lsq_slice`` is a hardened block that the top places eight times. All its signal pins are on
its spine edge (the west edge of an unmirrored slice) on M4 and M6, and its supply pins are on
M6. Every port is on ``clk``, which is ``core_clk``. An input marked as from a top register is
driven straight from a top flop and may be used by the slice in the same cycle. Every output
comes from a slice flop. The ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 17 7 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset register, registered once in the slice
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs, low until stitched
   * - ``fwd_disable``
     - in
     - 1
     - ``CTRL.FWD_DISABLE``, static while the slice holds accesses
   * - ``disp_valid``
     - in
     - 1
     - dispatch of one access, from the top's dispatch register into the slice input register
   * - ``disp_op``
     - in
     - 3
     - LOAD, STORE, FENCE or BARRIER
   * - ``disp_entry``
     - in
     - 6
     - entry assigned by the top, free in this slice
   * - ``disp_addr``
     - in
     - 35
     - sector address
   * - ``disp_mask``
     - in
     - 32
     - byte mask
   * - ``disp_data``
     - in
     - 256
     - store data
   * - ``disp_group``
     - in
     - 6
     - group
   * - ``disp_tag``
     - in
     - 8
     - tag
   * - ``mreq_valid``
     - out
     - 1
     - miss or drain request
   * - ``mreq_ready``
     - in
     - 1
     - the top's holding register for this slice is empty
   * - ``mreq_write``
     - out
     - 1
     - 1 for a drain, 0 for a miss
   * - ``mreq_entry``
     - out
     - 6
     - entry
   * - ``mreq_addr``
     - out
     - 35
     - sector address
   * - ``mreq_mask``
     - out
     - 32
     - byte mask
   * - ``mreq_data``
     - out
     - 256
     - store data for a drain, zero for a miss
   * - ``dack_valid``
     - in
     - 1
     - from a top register, the L1 link accepted the drain of ``dack_entry``
   * - ``dack_entry``
     - in
     - 6
     - entry
   * - ``fill_valid``
     - in
     - 1
     - from a top register. ``fill_data`` is written into the return SRAM at ``fill_entry`` at
       the end of this cycle if no read is granted and the fill hold is empty. Otherwise the
       fill enters the hold, which keeps its entry and word, and is written at the end of the
       first later cycle without a granted read, where a fill arriving then takes the hold.
       The load's word is ready once it is written
   * - ``fill_entry``
     - in
     - 6
     - entry
   * - ``fill_data``
     - in
     - 256
     - whole sector
   * - ``land_valid``
     - out
     - 1
     - the forwarded word of ``land_entry`` is read from the store-data SRAM in this cycle and
       enters the staging register at its end. The next cycle is the word's offer cycle. High
       for exactly one cycle per staged word
   * - ``land_entry``
     - out
     - 6
     - entry
   * - ``land_group``
     - out
     - 6
     - group of that load
   * - ``writeback_pending``
     - out
     - 1
     - the staging register holds a word that was not granted in its offer cycle and is not
       yet written back. The top drives no return SRAM read to this slice two cycles after a
       cycle in which it is high
   * - ``ready_valid``
     - out
     - 1
     - one-cycle pulse, the word of ``ready_entry`` was written into the return SRAM at the
       previous edge
   * - ``ready_entry``
     - out
     - 6
     - entry
   * - ``ready_group``
     - out
     - 6
     - group of that load
   * - ``grant_valid``
     - in
     - 1
     - from the top's grant register, used in the same cycle
   * - ``grant_entry``
     - in
     - 6
     - entry
   * - ``grant_staged``
     - in
     - 1
     - 1 moves the word of the previous cycle's offer from the staging register into the
       slice return register at the end of this cycle. 0 reads the return SRAM at
       ``grant_entry`` in this cycle, and the word enters the slice return register at the end
       of the next cycle.
   * - ``rdata_valid``
     - out
     - 1
     - slice return register valid, one cycle per granted word
   * - ``rdata_data``
     - out
     - 256
     - the word with the bytes outside the load's mask at zero
   * - ``rdata_group``
     - out
     - 6
     - group
   * - ``rdata_tag``
     - out
     - 8
     - tag
   * - ``fdone_valid``
     - out
     - 1
     - one pulse per fence, the fence at ``fdone_entry`` has no older entry of its group (of
       any group for a BARRIER) left in this slice
   * - ``fdone_entry``
     - out
     - 6
     - entry
   * - ``release_valid``
     - in
     - 1
     - from a top register, the fence at ``release_entry`` has completed and is freed
   * - ``release_entry``
     - in
     - 6
     - entry
   * - ``free_valid``
     - out
     - 1
     - ``free_entry`` is free again, one per cycle, with further ones waiting their turn
   * - ``free_entry``
     - out
     - 6
     - entry
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse from a top register
   * - ``bist_done``
     - out
     - 1
     - one-cycle pulse when the slice's March C- run ends
   * - ``bist_fail``
     - out
     - 2
     - valid with ``bist_done`` and held until the next start, bit 0 store-data SRAM, bit 1
       return-data SRAM

A transfer on the miss port takes place at an edge at which ``mreq_valid`` and ``mreq_ready``
are both high. The top keeps the following rules toward every slice.

* It never drives ``fill_valid`` and a grant with ``grant_staged`` at 0 to one slice in a cycle
  in which that slice's fill hold is full.
* It grants a staged word only in its offer cycle, and grants only entries whose word is ready.
* It keeps at most one word per cycle on the merged return bus.
* It changes ``fwd_disable`` only while the slice is empty.

The timing budget across the slice boundary is given in the specification, section 10.5.
