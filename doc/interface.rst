ERFT-AUT interface
==================

ERFT-AUT applies the Galois automorphism for an odd g to RNS limbs of N = 65,536 residues of 64 bits. The residue in natural slot i moves to slot g*i + (g-1)/2 mod N, and its value is unchanged. The scratchpad holds a limb in 8,192 rows of eight residues, with residue i in row i >> 3 at lane i & 7. The unit works in two passes. It requests the rows that a pass needs, takes them back as 512-bit beats, and returns every output beat with the 16-bit scratchpad row that it must be written to.

This note is what the testbench and the reference model are written from. Every figure that verification needs is stated here once.

Clocks and ports
----------------

clk_core runs at 943 ps. clk_cfg runs at 1,886 ps and is divided by two from the source of clk_core outside the block, so every rising edge of clk_cfg falls on a rising edge of clk_core. Lane l of a 512-bit data bus is bits 64l+63 to 64l. All transfers use valid and ready, and a transfer happens on a rising edge where both are high. A valid, once raised, is held with its payload until the transfer.

The 1,200 MHz grade of the block (erft_aut_1200, release 1.3) runs clk_core at 833 ps and clk_cfg at 1,666 ps, with the same relation between the two. It has the same ports, function and registers. Where the grade differs in timing at the ports, the paragraph says so.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock
   * - clk_cfg
     - in
     - 1
     -
     - register file clock
   * - rst_core_n
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - rst_cfg_n
     - in
     - 1
     -
     - register file reset, active low, asynchronous assertion
   * - cmd_valid, cmd_ready
     - in, out
     - 1, 1
     - clk_core
     - command handshake
   * - cmd_desc
     - in
     - 64
     - clk_core
     - descriptor
   * - din_req_valid, din_req_ready
     - out, in
     - 1, 1
     - clk_core
     - row request handshake
   * - din_req_row
     - out
     - 16
     - clk_core
     - absolute scratchpad row requested
   * - din_valid, din_ready
     - in, out
     - 1, 1
     - clk_core
     - input beat handshake
   * - din_data
     - in
     - 512
     - clk_core
     - eight residues of the requested row
   * - dout_valid, dout_ready
     - out, in
     - 1, 1
     - clk_core
     - output beat handshake
   * - dout_data
     - out
     - 512
     - clk_core
     - eight residues
   * - dout_addr
     - out
     - 16
     - clk_core
     - absolute scratchpad row of the output beat
   * - axil_aw*, axil_w*, axil_b*, axil_ar*, axil_r*
     - 
     - 
     - clk_cfg
     - AXI4-Lite slave, 8-bit address, 32-bit data, byte strobes
   * - scan_en, scan_mode
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - scan chains, scan_out low until the chains are stitched

Descriptor
----------

A descriptor is one 64-bit word on cmd_desc.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 16:0
     - g
     - Galois element, odd, 1 to 131,071
   * - 19:17
     - limbs
     - number of limbs, 1 to 7
   * - 20
     - pass
     - 0 for pass 1, 1 for pass 2
   * - 23:21
     - reserved
     - must be 0
   * - 39:24
     - dst_base
     - first output row
   * - 55:40
     - src_base
     - first source row
   * - 63:56
     - reserved
     - must be 0

The unit checks a descriptor in the cycle that it is accepted. A descriptor with an even g, a limb count of 0 or a reserved bit set is dropped. It never enters the queue, no row is requested for it, and the matching error flag is set (all that apply). The queue holds four checked descriptors. cmd_ready is low while it is full and while the core is in reset, so a command presented to a full queue waits until a place frees. In the 1,200 MHz grade, an accepted descriptor enters the queue on the edge after its transfer, so STATUS.queue_level and STATUS.busy count it one clk_core cycle later. Until then it holds a place whatever its check found, so a rejected descriptor that takes the last place drops cmd_ready for one cycle. Its error event keeps the transfer edge.

A descriptor starts when it is at the head of the queue, the previous descriptor has presented its last row request on din_req, taken or not, and the enable (CTRL.enable as the core sees it) is high. It can leave the queue on the first edge at which that request is valid, whether or not din_req_ready takes it there, and cmd_ready and STATUS show when. A pass-2 descriptor also waits until every output beat of all earlier descriptors has been accepted on dout, because its rows are the ones those beats write. Only a pass-2 descriptor waits: a pass-1 descriptor must not read rows that an earlier descriptor, queued or in flight, writes, so software queues it once DONE counts that descriptor. A start on the third clk_core edge after the clk_cfg edge that performs a write of CTRL.enable, or later, sees the new value, and a start on an earlier edge sees the old one. Once started, a descriptor always runs to its last output beat, whatever the enable does. Clearing the enable only stops the next start. A descriptor that reaches the head as software clears the enable starts or stays queued by that rule, and never starts in part.

Passes
------

We write a = g mod N and b = ((g-1)/2) mod N, and for each lane l = 0..7

- q_l = ((a*l + b) >> 3) mod 8192
- m_l = (a*l + b) mod 8

A descriptor handles limbs 0 to limbs-1 in order. Limb k of a descriptor reads the source rows src_base + 8192k + s and writes the output rows dst_base + 8192k + r, both modulo 65,536. The unit requests each row on din_req_row as that absolute row. The scratchpad answers requests in request order, one beat each. A tile is eight consecutive input beats of a limb (tile rows t = 0..7), and each tile leaves as eight consecutive output beats (x = 0..7). Tiles leave in the order in which they arrived.

Pass 1. Input beat n (0..8191) of a limb has source row s = ((n & 7) << 10) | (n >> 3), so tile c = n >> 3 holds source rows c, c + 1024, ..., c + 7168. With X = (a*c + q_x) mod 8192, C = X mod 1024 and h = X >> 10, output beat x of tile c has output row r = 8C + x. Its lane (a*t + h) mod 8 carries lane x of tile row t.

Pass 2. Input beat n of a limb has source row s = n, so tile C holds rows 8C to 8C + 7. Output beat x of tile C has output row r = C + 1024x. Its lane m_t carries lane x of tile row t.

Pass 1 with dst_base = I followed by pass 2 with src_base = I leaves the residue of slot i in slot g*i + (g-1)/2 mod N, both counted from the limb's own base. A limb count of up to 7 lets the output limbs sit 8,192 rows below the input without overlap. A descriptor's output rows must not include a source row of the same or a later limb of it, so the in-place form writes only rows of earlier limbs.

Flow control
------------

The unit requests a row only when the tile buffer has room for its beat, counting the requests still outstanding, so up to 128 rows can be in flight. din_ready is high while at least one accepted request has no beat yet, and low otherwise and during a core reset. The scratchpad may return a beat in any cycle after its request, and may leave gaps.

dout_ready may fall in any cycle. The unit then holds dout_valid, dout_data and dout_addr until the transfer, loses and repeats no beat, and stops requesting rows once the tile buffer is full.

Without gaps on din and without backpressure on dout, one beat enters and one leaves in every cycle across tiles, limbs and descriptors. The exception is the start of a pass-2 descriptor, which waits for the earlier output to drain. The first output beat of a descriptor leaves at most 17 clk_core cycles after its first input beat (15 in releases 1.0 to 1.2, and at most 16 in the 1,200 MHz grade), counted from the din transfer edge to the dout transfer edge, when the tile buffer holds no earlier tile, the first tile's eight beats arrive on consecutive cycles and dout_ready stays high. With the scratchpad answering at a fixed latency of two cycles, one limb's pass 1 and pass 2 take at most 16,418 cycles from the first input beat of pass 1 to the last output beat of pass 2.

Ordering with the scratchpad
----------------------------

The scratchpad must give a row request the data of every dout beat that was accepted before the request. The unit's part of this rule is the wait at the start of a pass-2 descriptor, which makes every intermediate row's write precede every request for it. A request and an output beat on one row in one cycle cannot happen, since no request of a pass-2 descriptor is issued before the last earlier beat was accepted.

Registers
---------

The register file is an AXI4-Lite slave on clk_cfg with one outstanding access each way. Address bits 1 and 0 are ignored. AW and W may arrive in either order or together. awready and wready stay high until that channel's part of the write is taken, and rise again on the edge of the B transfer. The write is performed on the edge at which the second of them is taken. bvalid rises on that edge and is held until bready, so the B transfer happens on the next edge at the earliest. A read is accepted when no read response is waiting. rvalid and rdata are registered on the edge that accepts the read and held until rready. A mapped address answers OKAY (0) and an unmapped one SLVERR (2), with rdata 0 and no effect. A write to a read-only register answers OKAY and changes nothing. Byte strobe 0 enables the write of bits 7:0, and the other strobes cover bits that no register has. Bits that the register table does not name read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - CTRL
     - 0 enable
     - RW
     - 0
     - allows descriptors to start
   * - 0x04
     - STATUS
     - 0 busy, 1 core_reset, 6:4 queue_level
     - RO
     - 0x2 while the core is in reset, else 0 when idle
     - busy: a descriptor is queued or in flight; core_reset: the core domain is in reset; queue_level: descriptors waiting, 0 to 4
   * - 0x08
     - ERROR
     - 0 even_g, 1 zero_limbs, 2 reserved_bits
     - W1C
     - 0
     - sticky descriptor errors
   * - 0x0C
     - DONE
     - 31:0 count
     - RO
     - 0
     - descriptors completed, wrapping at 2^32
   * - 0x10
     - PROGRESS
     - 15:0 count
     - RO
     - 0
     - output beats of the oldest descriptor not yet completed that have been accepted on dout; bits 31:16 read 0

Completion and progress
-----------------------

PROGRESS counts the output beats of the oldest descriptor that has not completed. It rises by one on each clk_core edge that accepts a beat on dout and returns to 0 on the edge e that accepts the descriptor's last beat, so it runs from 0 to limbs x 8,192 - 1. A beat of the next descriptor accepted on edge e+1 is counted on that edge. While dout_ready is low the count holds. The count lives in the core domain: rst_core_n clears it, since the descriptor in flight is abandoned, and rst_cfg_n leaves it, so a read after a cfg reset returns the core's current count.

DONE counts the descriptor on the first clk_cfg edge after edge e, which is edge e+1 or e+2. Between e and that clk_cfg edge the descriptor is complete in PROGRESS but not yet in DONE.

A read returns PROGRESS, STATUS.busy and STATUS.queue_level as they stood after the clk_core edge before the clk_cfg edge that accepts the read. A beat accepted on the accepting edge itself is therefore not in the value, while DONE, like every register on clk_cfg, is read as it stood before that edge's update. STATUS.busy drops a completed descriptor on edge e+1, so a read accepted on e+1 still counts it.

rst_core_n asserts with no relation to clk_core, and the clear reaches the bits of the count on different edges when the assertion lies close to an edge. With the assertion between edges k-1 and k, the count after edge k is any mix of the bits of the count before edge k, of that count plus one, and zeros. A read accepted on edge k returns the count after edge k-1 as usual, a read accepted on edge k+1 can return that mix, and a read accepted on edge k+2 or later returns 0 until beats flow again.

Requests that meet
------------------

- An error that is set in the clk_cfg cycle in which software clears that flag stays set. That cycle runs from the clk_cfg edge before the write to the clk_cfg edge that performs it. With the write at clk_core edge e, an error raised on edge e-2, e-1 or e stays set, and one raised on edge e-3 or earlier is cleared.
- A read and a write of one register performed on one edge: the read returns the value before the write.
- A command presented while the queue is full waits with cmd_valid high until cmd_ready rises.
- A descriptor at the head of the queue as the enable is cleared either starts or stays queued (see Descriptor).
- Two error events in quick succession set their flags once. The DONE count counts every completed descriptor, since two completions are at least 8,192 cycles apart.
- A read of PROGRESS accepted on the edge of a dout transfer returns the count without that beat.
- A read of PROGRESS accepted on edge e, the edge of a descriptor's last beat, returns limbs x 8,192 - 1. DONE read on that edge does not yet count the descriptor.
- A read accepted on the first clk_cfg edge after e returns PROGRESS 0, or 1 if that edge is e+2 and a beat of the next descriptor was accepted on edge e+1, and DONE without the descriptor. A read accepted on any later clk_cfg edge returns DONE with it.
- rst_core_n asserted after edge e and before edge e+1, when the first clk_cfg edge after e is e+2: the completed descriptor is never counted in DONE, and PROGRESS reads 0. Asserted later, or when that clk_cfg edge is e+1, the descriptor is counted.
- A read of PROGRESS while dout_ready is low returns the beats accepted before the stall, and the value holds until the next transfer.
- Back-to-back descriptors: PROGRESS runs to limbs x 8,192 - 1 for the first, returns to 0 on its last beat, and counts the second's beats from the next edge. A pass-2 descriptor's count stays 0 while it waits for the earlier output to drain.

Resets
------

Each domain has its own active-low reset. Assertion takes effect at once on the domain's ports, and the release is synchronized in two stages, so the domain leaves reset on the second rising edge of its clock after the release. Its readys rise on that edge, and the first transfer can happen on the next one. No port accepts a transfer while the logic behind it is in reset. STATUS.core_reset passes through a two-stage clk_cfg synchronizer, so it follows the core domain's reset, from the assertion of rst_core_n to the edge on which the domain leaves reset, two clk_cfg edges late.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_core_n
     - 4 clk_core cycles
     - Empties the queue, the tile buffer and the pipeline, and abandons the descriptor in flight, which is not counted in DONE. cmd_ready, din_req_valid, din_ready and dout_valid are low while it is asserted. STATUS.core_reset reads 1. PROGRESS is 0 after the second clk_core edge that follows the assertion. CTRL, ERROR and DONE keep their values. An error event whose transfer edge precedes the assertion still reaches ERROR. The scratchpad's read port for the unit must be reset with rst_core_n, so that no answer to an earlier request arrives after the reset.
   * - rst_cfg_n
     - 4 clk_cfg cycles (8 clk_core cycles)
     - Clears CTRL, ERROR and DONE but not PROGRESS, and ends any AXI4-Lite access; all AXI4-Lite readys and valids are low while it is asserted. The core sees the enable low within three clk_core cycles of the assertion, so no further descriptor starts until CTRL.enable is written again. The descriptor in flight completes, queued descriptors stay queued, and ERROR and DONE record only events sampled after the edge on which the domain leaves reset. An event is sampled on the first clk_cfg edge after the core edge that raised it, and one sampled on that edge itself is lost. The AXI4-Lite master must be reset with rst_cfg_n.

Scan
----

In scan shift, scan_en and scan_mode are 1 and both clock ports run at 100 MHz in phase. scan_mode bypasses the reset synchronizers, so while it is 1 each domain is in reset exactly while its reset port is low. The SRAM enables are held off while scan_mode is 1 or the core is in reset. The eight chains are stitched by the flow, and scan_out reads 0 in the RTL.
