Interface
=========

Boomslang-TFC reads decoder surfaces stored as 64-byte by 32-row tiles over a 512-bit AXI4 manager port and writes them back in raster or block-linear layout. Four channels work independently. Each channel is programmed through the register port and converts one surface per job.

All functional clocks are derived from ``clk_core`` inside the block. ``clk_mem`` (clk_core / 2) and ``clk_reg`` (clk_core / 4) rise together with ``clk_core`` every 4 ns, and both are forwarded on output ports so that the bridge and the configuration fabric are clocked in phase with the block.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ====== ===== ==================================================================
Port            Dir    Width Description
=============== ====== ===== ==================================================================
clk_core        in     1     1.0 GHz core clock
rst_core_n      in     1     core reset, asynchronous, active low, resets the whole block
rst_mem_n       in     1     AXI interface reset, asynchronous, active low
rst_reg_n       in     1     register port reset, asynchronous, active low
clk_mem_out     out    1     clk_mem forwarded to the AXI bridge
clk_reg_out     out    1     clk_reg forwarded to the configuration fabric
scan_clk        in     1     scan shift clock, 100 MHz
test_mode       in     1     1 selects scan_clk for all functional clocks
scan_en         in     1     scan shift enable
scan_in         in     20    scan chain inputs (chains 0 to 15 in the channels, 16 to 19 in the top)
scan_out        out    20    scan chain outputs, held at 0 while test_mode is 0
=============== ====== ===== ==================================================================

Register port (clk_reg)
~~~~~~~~~~~~~~~~~~~~~~~

=============== ====== ===== ==================================================================
Port            Dir    Width Description
=============== ====== ===== ==================================================================
reg_req         in     1     access request
reg_write       in     1     1 for a write, 0 for a read
reg_addr        in     7     word address
reg_wdata       in     32    write data
reg_ack         out    1     access complete
reg_rdata       out    32    read data, valid while reg_ack is 1 after a read
reg_irq         out    1     interrupt, active high, level
=============== ====== ===== ==================================================================

AXI4 manager port (clk_mem)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ====== ===== ==================================================================
Port            Dir    Width Description
=============== ====== ===== ==================================================================
m_axi_araddr    out    40    burst address, 256-byte aligned
m_axi_arid      out    6     burst ID
m_axi_arlen     out    8     always 3 (4 beats)
m_axi_arsize    out    3     always 6 (64 bytes)
m_axi_arburst   out    2     always 1 (INCR)
m_axi_arvalid   out    1
m_axi_arready   in     1
m_axi_rdata     in     512
m_axi_rid       in     6
m_axi_rresp     in     2     bit 1 set marks an error (SLVERR or DECERR)
m_axi_rlast     in     1
m_axi_rvalid    in     1
m_axi_rready    out    1     1 whenever the memory domain is out of reset
m_axi_awaddr    out    40    64-byte aligned
m_axi_awid      out    2     number of the channel that writes
m_axi_awlen     out    8     always 0 (single beat)
m_axi_awsize    out    3     always 6
m_axi_awburst   out    2     always 1 (INCR)
m_axi_awvalid   out    1
m_axi_awready   in     1
m_axi_wdata     out    512
m_axi_wstrb     out    64    one bit a byte
m_axi_wlast     out    1     always 1
m_axi_wvalid    out    1
m_axi_wready    in     1
m_axi_bid       in     2
m_axi_bresp     in     2     bit 1 set marks an error
m_axi_bvalid    in     1
m_axi_bready    out    1     1 whenever the memory domain is out of reset
=============== ====== ===== ==================================================================

AXI signals that are not listed (lock, cache, prot, qos, region, user) are tied by the bridge to their default values. Byte lane i of a data bus is bits 8i+7 to 8i, and byte lane i holds the byte at address offset i of the 64-byte beat.

Register port protocol
----------------------

The register port is a four-phase request/acknowledge handshake sampled on the rising edge of ``clk_reg``. The fabric must be clocked by ``clk_reg_out`` (see the integration notes).

1. The fabric raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid. These must stay unchanged until ``reg_ack`` is seen high.
2. The block performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The fabric lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the clk_reg edge at which it samples ``reg_req`` low. A new request may be raised in the cycle after ``reg_ack`` is seen low.

``reg_ack`` rises at most 16 clk_reg cycles after ``reg_req``. ``reg_rdata`` is 0 while ``reg_ack`` is 0 and after a write. A request raised while the register domain is in reset is held by the fabric and served after the reset ends.

Register map
------------

``reg_addr[5:4]`` selects a channel for addresses 0x00 to 0x3F, and ``reg_addr[3:0]`` selects the channel register. Addresses are word addresses. Unlisted addresses, and bits outside the listed fields, read 0 and ignore writes. Every register resets to 0.

Channel registers
~~~~~~~~~~~~~~~~~

====== ========= ====== ================================================================================
Offset Name      Access Fields
====== ========= ====== ================================================================================
0x0    CTRL      R/W    [0] START (write 1 starts a job, reads 0), [1] UNPACK, [2] SPLIT, [3] BLOCK_LINEAR
0x1    STATUS    R      [0] BUSY, [1] DONE, [2] ERROR, [3] ABORT
0x2    SRC_LO    R/W    [31:11] source address bits 31 to 11, [10:0] read 0
0x3    SRC_HI    R/W    [7:0] source address bits 39 to 32
0x4    SIZE      R/W    [11:0] surface width in tiles, [27:16] surface height in tiles
0x5    DST_LO    R/W    [31:6] destination plane 0 address bits 31 to 6, [5:0] read 0
0x6    DST_HI    R/W    [7:0] destination plane 0 address bits 39 to 32
0x7    PITCH     R/W    [23:6] destination line pitch in bytes, [5:0] read 0
0x8    DST2_LO   R/W    [31:6] destination plane 1 address bits 31 to 6 (SPLIT only)
0x9    DST2_HI   R/W    [7:0] destination plane 1 address bits 39 to 32
====== ========= ====== ================================================================================

Writes to any channel register while its BUSY bit is 1 are ignored and still acknowledged. A write to CTRL with START set while BUSY is 0 stores the mode bits, clears DONE, ERROR and ABORT, and sets BUSY. Mode bits that are written with START at 0 are stored and start nothing.

Global registers
~~~~~~~~~~~~~~~~

====== ========== ====== ==========================================================================
Offset Name       Access Fields
====== ========== ====== ==========================================================================
0x40   IRQ_STATUS R/W1C  [3:0] channel c finished a job; write 1 to clear
0x41   IRQ_ENABLE R/W    [3:0] interrupt enable for each channel
====== ========== ====== ==========================================================================

IRQ_STATUS bit c is set at most 2 clk_reg cycles after the DONE bit of channel c rises. ``reg_irq`` is a register. It is 1 from the clk_reg cycle after any bit of IRQ_STATUS and IRQ_ENABLE are both set until the cycle after none is. A clear by write and a new rise of DONE in the same cycle leave the bit set.

Surfaces
--------

Source
~~~~~~

A source surface of W by H tiles is stored tile after tile in row-major tile order. Tile (tx, ty) starts at ``SRC + (ty * W + tx) * 2048``, and its row r (0 to 31) occupies the 64 bytes at offset ``r * 64`` within the tile. SRC must be 2 KB aligned. W and H range from 1 to 4095. A job with W or H equal to 0 ends with DONE set and makes no memory access. A STATUS read after its START write returns DONE.

Sample formats
~~~~~~~~~~~~~~

With UNPACK at 0 every byte is one sample. With UNPACK at 1 each 64-byte tile row holds 12 groups of five bytes followed by 4 pad bytes. Group g occupies bytes 5g to 5g+4, read as the little-endian 40-bit value v. Its samples are ``v[9:0]``, ``v[19:10]``, ``v[29:20]`` and ``v[39:30]``, in that order, so that the tile row holds samples 0 to 47. Each sample is written as a 16-bit little-endian container with the sample in bits 9 to 0 and bits 15 to 10 at 0. The pad bytes are not used.

With SPLIT at 1 the samples alternate between the two chroma components. Even samples go to plane 0 and odd samples to plane 1, in their order. With SPLIT at 0 every sample goes to plane 0.

Each tile row r of tile (tx, ty) therefore gives every plane that is written a run of B bytes on destination line ``Y = ty * 32 + r``, starting at byte ``X = tx * B``:

======= ===== =============== ===========
UNPACK  SPLIT planes written  B per plane
======= ===== =============== ===========
0       0     0               64
1       0     0               96
0       1     0 and 1         32
1       1     0 and 1         48
======= ===== =============== ===========

Destination layouts
~~~~~~~~~~~~~~~~~~~

PITCH is the distance between destination lines in bytes, a multiple of 64 and at least ``W * B``. Plane p has base address ``DST`` (p = 0) or ``DST2`` (p = 1), 64-byte aligned. Byte X of line Y of plane p is stored at:

- raster (BLOCK_LINEAR = 0): ``base + Y * PITCH + X``
- block-linear (BLOCK_LINEAR = 1): ``base + (Y / 8) * 8 * PITCH + (X / 64) * 512 + (Y % 8) * 64 + X % 64``

Block-linear layout is thus a row-major array of 64-byte by 8-line groups of 512 bytes, PITCH / 64 groups wide. A surface whose height in lines is not a multiple of 8 cannot occur, since every tile has 32 rows.

Memory traffic
--------------

Reads
~~~~~

Each tile is read as 8 bursts of 4 beats, one for each group of 4 rows. A burst carries one ARID, which is not used again before the burst's last beat has been accepted. Up to 64 bursts are outstanding. R beats of different IDs may arrive in any order and interleaved, and the block accepts an R beat in every cycle (``m_axi_rready`` is 1). A burst whose beats carry an error response is still converted as returned, and the job ends with ERROR set.

Writes
~~~~~~

Every write is a single 64-byte beat (AWLEN = 0) with AWID equal to the channel number. Its strobes mark exactly the destination bytes that the tile row writes in that beat. A tile row whose run does not fill whole beats writes partial beats, and the bytes of a beat that belong to the neighbouring tile are written by that tile's own beat. Within one channel, beats leave in the order tile, row, plane 0 then plane 1, and ascending address. AW and W of a beat may be accepted in either order or together. The block sends at most one AW and one W beat per clk_mem cycle and accepts a B response in every cycle out of reset. A channel has at most 1,021 writes awaiting a B response and issues more as responses arrive. A B response with an error makes the job end with ERROR set.

Job end
~~~~~~~

A job ends when every beat of the surface has been written and a B response has been received for each. DONE is set and BUSY cleared in the same cycle, at most 3 clk_mem cycles after the last B response is accepted. ERROR is set with DONE. A job ended by ABORT leaves ERROR at 0.

Ordering and conflicts
~~~~~~~~~~~~~~~~~~~~~~

============================================== ===================================================================================
Case                                           Outcome
============================================== ===================================================================================
two channels write the same destination byte   the order between channels is free; the byte ends with one channel's value
two beats of one tile row share an address     the strobes are disjoint; their order is free
a register write to a busy channel             ignored, acknowledged normally
a START against a memory domain reset          a START accepted while the memory domain is in reset stores the mode bits, clears DONE and ERROR, sets ABORT and leaves BUSY at 0, also when W or H is 0
a fill notice against a read of the same slot  cannot happen: a slot is read only after its fill notice, and refilled only after it is released
an error response in the middle of a tile      the data is converted as returned, the job goes on, and ERROR is set with DONE
a register read of STATUS in the cycle of DONE either the old or the new value is returned
a memory reset in the cycle of the job end      the job ends with ABORT set and DONE clear
============================================== ===================================================================================

Resets
------

Each reset input is asynchronous and active low. The block synchronizes it to its own domain and then resets that domain synchronously. While a domain is in reset, none of its ports accepts a transfer: ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready``, ``m_axi_bready``, ``m_axi_arid`` and ``m_axi_awid`` are 0 in memory domain reset, and ``reg_ack``, ``reg_rdata`` and ``reg_irq`` are 0 in register domain reset.

============== =================== ================================================================================================
Reset          Minimum low time    Effect
============== =================== ================================================================================================
rst_core_n     16 clk_core cycles  whole block, including every register; clk_mem_out and clk_reg_out stop while it is held
rst_mem_n      4 clk_mem cycles    AXI side: outstanding reads and writes are dropped; every busy channel ends its job with ABORT set
rst_reg_n      4 clk_reg cycles    register port and IRQ_STATUS and IRQ_ENABLE; jobs and channel registers are kept
============== =================== ================================================================================================

A core reset first resets the memory and register domains with their clocks running, then stops ``clk_mem`` and ``clk_reg``, and on release restarts them and holds every domain in reset for 12 more clk_core cycles. The stop can shorten the last high phase of ``clk_reg_out`` to one clk_core cycle. The block is fully out of reset at most 20 clk_core cycles after ``rst_core_n`` rises, at most 4 clk_mem cycles after ``rst_mem_n`` rises, and at most 4 clk_reg cycles after ``rst_reg_n`` rises. ``rst_mem_n`` and ``rst_reg_n`` take effect at most 4 cycles of their domain's clock after the input falls. After ``rst_core_n`` falls, the AXI port is in reset within 6 clk_core cycles and the register port within 8.

``rst_mem_n`` is the AXI interface reset. The bridge must be reset with it, and with ``rst_core_n``, which stops ``clk_mem_out``. A channel whose job is ended by a memory reset keeps its registers. A register-domain reset raises no interrupt for a job that finished while it was held.

Throughput
----------

In pass-through (UNPACK = 0, SPLIT = 0) with all four channels busy, the block accepts one R beat in every clk_mem cycle at read latencies up to 500 ns, provided that AR, AW and W are accepted at once and every burst returns its four beats in consecutive cycles. The four jobs are programmed first and then started by consecutive register writes. The rate is measured over a steady window that starts at the 512th accepted R beat and ends 512 beats before the last, as 1000 times the R beats accepted in the window divided by its clk_mem cycles. The unpack and split modes write more bytes than they read and are limited by the write port.
