Four-state run with working clock gates and traffic
===================================================

The four-state run removes the ``specify`` blocks from build copies of the kit's cell models, because Icarus does not parse them. In the sequential models the function reads ``delayed_CLK``, ``delayed_ENA``, ``delayed_D`` and the like, and only the ``$setuphold`` entries of that block drive them. The copies therefore left every ``ICGx1_ASAP7_75t_R`` output unknown. A small test of the copied cell with a running clock and ``ENA`` at 1 gave:

.. code-block:: text

   0.6 ns clk 1 ena 1 gclk x
   1.1 ns clk 0 ena 1 gclk x
   1.6 ns clk 1 ena 1 gclk x

Every register behind a ``tfc_clock_gate`` stayed unknown, but the run sampled only the idle outputs after reset, so it passed with 800 samples of 10 outputs. The copies now assign each delayed net from its pin (94 nets in the sequential file), and the script fails on a delayed net that is neither a pin copy nor a gate output. The same test then gave ``gclk`` 1 and 0 with the clock while ``ENA`` was 1, and 0 after ``ENA`` fell.

The bench now writes and reads back six channel registers and IRQ_ENABLE, runs a one-tile pass-through job on channel 0 against a memory responder to the interrupt, reads STATUS, and clears IRQ_STATUS. It samples 19 control outputs on both clk_core edges from 20 core cycles after the reset release, and the address and strobes at each handshake. With the copies before the change, the channel registers read back unknown, the job made no read, and no interrupt came. On the design it ends with two outputs unknown from reset:

.. code-block:: text

   FOURSTATE FAIL: m_axi_arid unknown in 700 samples from 36.0 to 385.5 ns
   FOURSTATE FAIL: m_axi_awid unknown in 796 samples from 36.0 to 433.5 ns
   FOURSTATE FAIL: 2 failures in 1710 samples

``m_axi_arid`` is ``ar_id`` in the tile requester, a payload register without reset that loads only with a burst. ``m_axi_awid`` is ``aw_id`` in the write arbiter, loaded through the beat clock gate only when a beat is taken. Both are unknown until the first AR and AW of the job. Every other sampled output was known throughout, and the job ended with STATUS at DONE after 8 AR, 32 W and 32 B.

Both ID registers now take ``mem_rst`` and load with their valid, ``aw_id`` on the ungated memory clock beside ``aw_valid``. The arbiter's payload registers behind the beat gate are unchanged. On that RTL the run passes:

.. code-block:: text

   FOURSTATE PASS: 1710 samples of 19 control outputs after reset, through register accesses and a job of 8 AR, 32 W and 32 B to DONE

========================== ====================== ================================ ================================
Figure                     Models before          IDs without reset                IDs reset
========================== ====================== ================================ ================================
clock gate output          x at every edge        follows CLK while enabled        follows CLK while enabled
samples, outputs           800 of 10, idle only   1710 of 19, accesses and a job   1710 of 19, accesses and a job
job                        none                   DONE, 8 AR, 32 W, 32 B           DONE, 8 AR, 32 W, 32 B
result                     pass                   fail, m_axi_arid and m_axi_awid  pass
========================== ====================== ================================ ================================

Outputs are not sampled during the power-on reset or in the first 20 core cycles after it. After power-on the dividers stay unknown until the reset sequencer clears and stops them, so ``mem_rst`` and ``reg_rst`` take a value only at the first divided clock edge after the release (19.0 ns, 2.75 core cycles after it), and the port outputs that they gate are unknown until then.
