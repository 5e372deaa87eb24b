Microarchitecture
=================

The block is one top level, ``tfc_top``, and four copies of the hardened channel partition ``tfc_channel`` (``u_channel0`` to ``u_channel3``, west to east). This chapter gives every unit's job and the protocol on every internal interface. The ports seen by the system are in the interface chapter.

Clocks and phase
----------------

``tfc_clock_gen`` holds the dividers, the test clock muxes, the forwarding of ``clk_mem_out`` and ``clk_reg_out``, the reset synchronizers and the reset sequencer.

- ``div2`` and ``div4`` are plain flops clocked by the ``clk_core`` port. ``div2`` toggles on every edge and ``div4`` toggles on the edges where ``div2`` is 0, so both divided clocks rise on the same core edge. Both are cleared by ``div_clear``.
- Three ``tfc_clock_mux`` cells select ``scan_clk`` for the core, memory and register clock roots while ``test_mode`` is 1.
- ``core_phase[2:0]`` is a clk_core counter that is set to 7 while ``div_clear`` is 1 and counts up otherwise. After the core edge that coincides with clk_mem edge k (edge A(k)) it holds ``2 * (k mod 4)``, and after the next core edge (M(k)) it holds ``2 * (k mod 4) + 1``. So in any core cycle, ``core_phase[0]`` = 0 means that the next edge is M(k) and 1 means that it is A(k+1), with ``k mod 4 = core_phase[2:1]``.

Resets
------

Each reset input passes through a ``tfc_reset_sync`` (two flops, the first one not scanned) clocked by its own domain's root. The core request ``core_req`` drives the sequencer, a 12-bit shift register ``hold`` that shifts ``core_req`` in on every clk_core edge:

- ``block_reset`` (registered) = ``core_req`` or any bit of ``hold``.
- ``div_clear`` (registered) = ``core_req`` and ``hold[7]``, so the dividers keep running for 8 core cycles after the reset is seen and restart as soon as it is released.
- ``core_rst`` (clk_core flop) follows ``block_reset``. ``mem_rst`` (clk_mem flop) is the memory request or ``block_reset``. ``reg_rst`` (clk_reg flop) is the register request or ``block_reset``.

Each domain therefore sees at least two of its own clock edges in reset on entry and on exit of a core reset. The three resets are synchronous, active high, and reach every unit of their domain. Core-domain logic that exchanges a handshake with a memory-domain or register-domain unit is also reset by that domain's reset, so that both ends of every handshake leave reset together.

Domain crossings
----------------

All functional clocks rise together every 4 ns, and every crossing is a timed single-cycle path at the closest edges. There are no synchronizers between functional clocks. Events cross in three ways:

- A level that stays stable while the other side reads it (configuration, the landed-group mask, row buffers).
- A toggle: the sender inverts a flop once per event, and the receiver compares it with its own copy. clk_mem to clk_core toggles may change on every clk_mem edge. clk_core to clk_mem toggles are sent at most once every two core cycles.
- A signal whose timing is fixed by ``core_phase`` (the fill writer and the bank crossbar).

A clk_core register that changes on a core edge where clk_mem also rises is seen by a clk_mem register in the same edge in zero-delay simulation, and one clk_mem cycle later in the hardware. Every protocol above works with either latency. A clock gate's enable in a divided domain never depends on a clk_core register directly, because its latch would then race the divided clock in simulation. Such a signal is first taken into a register of the divided domain (the beat assembler's copy of the row count is one).

Read path
---------

``tfc_tile_requester`` (clk_mem) takes tile fetch requests from the channels in round-robin order. A channel holds ``fetch_valid``, ``fetch_addr[39:11]`` and ``fetch_slot[1:0]`` until it sees ``fetch_ready`` with ``fetch_valid`` at a clk_mem edge. ``fetch_ready`` is driven from a flop. The requester keeps one tile in issue and one waiting, and issues the tile's 8 bursts (group 0 to 7, ``araddr = {fetch_addr, group, 8'h00}``) whenever an ID is free. When the AR output register loads, the requester presents ``alloc_valid``, ``alloc_id``, ``alloc_channel``, ``alloc_slot`` and ``alloc_group`` to the scoreboard for that same edge.

``tfc_read_scoreboard`` (clk_mem) owns the 64-bit free-ID mask (``free_ids``, a register) and the 64-entry table {channel, slot, group, beat count, error}. The R input register takes every R beat at the pin. In the cycle after, the entry of ``rid`` gives the beat's global slot ``{channel, slot}`` and row ``{group, beat count}``. At the next edge the beat count is incremented, and on RLAST the count is cleared, the ID is returned to ``free_ids`` and a fill notice (``fill_valid`` for that channel, ``fill_slot``, ``fill_group``, ``fill_error``) is registered for one clk_mem cycle. The loop from the R register through ``free_ids`` to the AR register is three clk_mem cycles, and 64 IDs then cover a 500 ns latency.

``tfc_fill_writer`` (mem to core, no state) writes the beat held in the R register at A(k) during the two following core edges, by bank pair (``pair = word``):

============ ===================== =====================
SRAM edge    channel reads         fill writes
============ ===================== =====================
M(k)         ch0 pair k, ch1 k+2   words k+1 and k+3
A(k+1)       ch2 pair k+1, ch3 k+3 words k and k+2
============ ===================== =====================

Indices are mod 4. A word address is {slot[3:0], row[4:0], word[1:0]}, the bank is {word, row[0]} and the bank address is {slot, row[4:1]}. Word w of the beat always goes to the banks of pair w.

``tfc_strip_buffer`` holds 8 ``tfc_sram_256x128`` banks. A bank is enabled by the fill writer's write or the crossbar's read, never both (an assertion checks it), and takes the fill address when writing.

``tfc_bank_crossbar`` (clk_core) has a row reader for each channel. In the core cycle before the channel's read edge, an idle row reader takes ``bank_ren``, ``bank_rslot`` and ``bank_rrow`` into its register. It then reads the row's four words at the channel's next four read edges, one word each, in the order the schedule gives. At each read edge it registers a one-hot select of the bank, ``bank_rvalid`` and ``bank_rword``, so that ``bank_rdata`` in the following core cycle is the SRAM output through an 8:1 AND-OR select. ``bank_rvalid`` is 1 for the one core cycle after each read edge. A channel sees its four words two core cycles apart and may change its request in the cycle after the first of them arrives; the row reader takes no new request for 7 core cycles after taking one. A memory reset drops the row in flight.

Channel
-------

The channel's ports are those of the partition table in the plan (Partitions). It has no ``wr_len``, ``wr_last``, ``cfg_busy`` or ``cfg_error``, because every write is one beat and the status is read through ``cfg_rdata``.

- ``tfc_channel_ctrl`` holds the configuration and status registers (clk_core) and the job state (clk_mem): the tile walk in row-major order, the ring of 4 slots with each slot's landed-group mask, the fetch request, the write-response count and the end of the job. The mode, size and pitch are copied into clk_mem registers when a start is seen, so that no clk_mem path starts at a configuration register. A job of width or height 0 ends on clk_core alone, with BUSY set for one core cycle, so that DONE falls and rises again and the register block sees the job end. Tiles are read in the order in which they are fetched, so the beat assembler keeps its own tile position and line addresses.
- ``tfc_bank_reader`` (clk_core) registers ``bank_rvalid``, ``bank_rword`` and ``bank_rdata`` at the pins, requests the rows of the current slot in order as their groups land, assembles each row in one of three row buffers, and releases a slot to the control after the last word of its row 31.
- ``tfc_unpacker`` (clk_core) converts ``SAMPLES_PER_CYCLE`` samples a cycle from a row buffer: bytes in pass-through, 10-bit samples into 16-bit containers in unpack.
- ``tfc_chroma_splitter`` (clk_core) sends even samples to plane 0 and odd ones to plane 1 when SPLIT is set, and fills one of two 96-byte output row buffers (plane 0 from byte 0, plane 1 from byte 48).
- ``tfc_beat_assembler`` (clk_mem) turns each output row into one to four 64-byte beats with strobes and addresses.
- ``tfc_write_queue`` (clk_mem) holds two beats for the arbiter and counts write responses.

Configuration writes arrive as a one-cycle ``cfg_write`` pulse with ``cfg_addr`` and ``cfg_wdata``. ``cfg_rdata`` is the register addressed by ``cfg_addr`` in the previous core cycle. ``cfg_done`` is the DONE bit.

Write path
----------

``tfc_write_arbiter`` (clk_mem) is a two-level round-robin tree. Its first stages take channels 0 and 1, and 2 and 3, and its last stage joins them. Every stage is a registered 2:1 round-robin with a two-entry skid buffer, so that ``wr_ready`` and each stage's ready come from flops, and it passes one beat a cycle. A channel holds ``wr_valid`` and its beat until ``wr_ready``, and the beat is accepted at an edge where both are 1. The last stage feeds separate AW and W output registers, and a beat leaves the tree only when both can take it. B responses are registered and returned as a one-cycle ``wrsp_valid`` to the channel named by BID, with ``wrsp_error = bresp[1]``.

Register block
--------------

``tfc_reg_block`` runs the port's handshake on clk_reg and moves each access onto clk_core next to itself with a toggle. The clk_core side drives one ``cfg_write`` pulse (to the addressed channel) with ``cfg_addr`` and ``cfg_wdata`` on shared wires, or for a read holds ``cfg_addr`` and samples the channel's ``cfg_rdata`` two core cycles later, then toggles back. It also holds IRQ_STATUS and IRQ_ENABLE (clk_reg) and samples ``cfg_done`` of each channel. ``reg_irq`` comes straight from a flop, which takes the register domain's reset request in its D input and therefore falls at the edge at which ``reg_rst`` rises. ``reg_ack`` and ``reg_rdata`` are gated by ``reg_rst``, because they are sampled on clk_reg_out and timed.
