Trial synthesis and the miss-table size
=======================================

The specification plans 16 miss-table entries and accepts 12 to 24, and
asks that the count from the first synthesis set the number, so that the
placed design comes nearest 50,000 cells. Three trials were synthesized
at the SS corner and placed on the L floorplan at 53% utilization. The
placed count excludes taps and includes the scan-enable tree and the
buffers that placement repair adds.

.. list-table::
   :header-rows: 1

   * - Trial
     - Miss table
     - Synthesized cells
     - Flip-flops
     - Placed cells
     - Die (um)
     - Placed WNS (ps)
   * - T1
     - 16 entries with 512-bit line buffers
     - 61,750
     - 18,129
     - 69,655
     - 297.9 x 212.8
     - +28.4
   * - T2
     - 16 entries, beats written to the banks
     - 50,986
     - 10,696
     - 57,554
     - 277.5 x 198.2
     - -54.5
   * - T3
     - 12 entries, beats written to the banks
     - 48,740
     - 10,272
     - 55,079
     - 275.2 x 196.6
     - +55.5

T1 was 40% over the plan's 42,000 synthesized cells. Its line buffers held
8,192 of the 18,129 flip-flops. The RTL was changed so that each AXI read
beat is written straight into its two banks of the reserved, already
invalid way, two cycles after the pin register. AR is sent only once a
dirty victim has been read out, and a beat write wins its two banks over
the pipes. The miss table fell from 24,252 to 12,135 cells. The
specification now describes this fill path, and the change went through
the design review again (see the review table).

Each entry then costs about 530 cells. Neither end of the accepted range
reaches 50,000 placed cells: 12 entries give 55,079 and 16 give 57,554.
``MISS_ENTRIES`` is therefore set to 12, the count nearest the target.
The AXI read ID stays 4 bits wide. No function was cut or added for size.
The load buffer (14,413 cells for 32 entries) and the store buffer (8,556)
are the other large units; both are larger than the plan's estimates
because every entry can be written from either pipe.

Worst placed paths
------------------

T1 (ideal clocks, placement parasitics)::

    slack ps  delay ps  start                                  end
        28.4     885.9  g_bank[4].u_bank.read_data[19]         g_bank[6] way01 wd_in[19]
        34.1     942.9  u_load_buffer.depends[74]              u_load_buffer.staged[40]
        38.9     932.5  u_miss_table.t_index[3]                g_bank[1] way01 wd_in[0]

T2::

    slack ps  delay ps  start                                  end
       -54.5     388.9  u_writeback.m_axi_wdata[33]            m_axi_wdata[33]
         7.7     398.6  m_axi_wready                           u_writeback.m_axi_wdata[33]
        10.0     971.2  g_pipe[0].u_pipe.t_q[11]               g_pipe[0].u_pipe.d_q[52]

T3::

    slack ps  delay ps  start                                  end
        55.5     320.3  u_writeback.m_axi_wdata[51]            m_axi_wdata[51]
        56.1     908.8  u_load_buffer.queue_head[1]            u_store_buffer.lookup_index[2]
        66.6     884.9  u_miss_table.t_index[0]                g_bank[0] way01 ce_in

In T2 the write-data registers of the write-back buffer were placed away
from the AXI pins on the bottom edge, and the output path used 389 of its
471 ps. The same path had 55 ps to spare in T3. These registers are to be
held near the pins (the plan puts the AXI registers at the pins). The
internal paths that remain (load-buffer queue head to the store-buffer
lookup, miss-table index to the data macros' chip enable) have 56 ps or
more at placement.

Not run here: clock tree, routing and extraction. Figures come from the
synthesis tool's and the placer's own timing, and rest on the macros'
typical-only timing views with a 10% derate, so they are estimates.
