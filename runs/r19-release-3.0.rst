Run R19: release 3.0, the data macros' clocks gated
===================================================

R19 built release 3.0 from a clean checkout of commit ad97078 with an empty
``build/``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The command
synthesized the RTL, laid it out, wrote the GDS and views, ran the
project's own checks and signed the layout off with ``signoff/lsu.toml``
(1.111 ns) and ``signoff/lsu_1ghz.toml`` (1.000 ns). Both ended in SIGNOFF
PASS with 29 checks, every own check passed, and the final DEF matched the
checksum in ``eco/base_3.0.sha256``, which an earlier build of the same
sources had written. ``signoff run signoff/lsu_1ghz.toml --release`` on
the same checkout then passed all 31 checks with nothing open, with the own
checks' bad inputs planted as faults (7 of 7 items passed, 34 s), and the
main figures within 2% of those just recorded. The sign-off lines are in
``r19-signoff.txt``. Power figures rest on the SRAMs' typical-only views
and are estimates.

What changed
------------

Run R17's breakdown put 53.8 of release 2.2's 143.6 mW at 1 GHz on the 20
macros' clock pins, which the kit's views charge 1.345 pJ on every edge,
while each data macro's chip enable was high in 12.7 to 15.6% of the
cycles. Release 3.0 gates each data macro's clock on its chip enable in
the macro's wrapper, and the bank read registers and the miss table's two
fill beat registers on their loads (the design specification, Power). The
tag macros, read in 98.5% of the cycles, stay on the free clock. The
clock tree and SLVT cells were not changed for power: the tree's buffers
and gates took 4.3 mW and the standard cells' leakage 0.07 mW. Run R18
placed the macro gates at their macros' clock pins, kept the spare reach
within 21 um, mended two electrical faults of the scan enable tree and the
port buffers, and let the router take layouts whose global-route slack
reads low.

Before and after
----------------

.. list-table:: Release 2.2 (run R16) against release 3.0 (run R19), TT power on the sustained workload and SS timing
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.2
     - Release 3.0
     - Change
   * - Power at 1 GHz, 900 MHz
     - 143.63, 129.42 mW
     - 104.47, 94.19 mW
     - -27.3%, -27.2%; goals 114.9 and 103.5 mW
   * - Macros (sign-off's group), 1 GHz
     - 119.01 mW
     - 81.93 mW
     - -37.08 mW
   * - Sequential, clock, combinational, 1 GHz
     - 11.02, 4.30, 9.30 mW
     - 9.55, 3.93, 9.08 mW
     -
   * - Internal, switching, leakage, 1 GHz
     - 67.77, 10.86, 2.65 mW
     - 29.85, 9.53, 2.73 mW
     -
   * - Macro clock pins, register clock pins, 1 GHz (breakdown)
     - 53.80, 8.62 mW
     - 16.75, 7.82 mW
     - -37.05, -0.80 mW
   * - Share of cycles a data macro is clocked
     - 100%
     - 12.1 to 15.6%
     - the tag macros stay at 100%
   * - Clock gates
     - 42
     - 68
     - 16 on data macros, 8 on bank read registers, 2 on fill beats
   * - Registers behind a gate
     - 3,456 of 10,311 (33.5%)
     - 4,224 of 10,319 (40.9%)
     -
   * - Setup at 1.000 ns, func and shift
     - +32.9, +308.9 ps
     - +62.1, +268.5 ps
     -
   * - Setup at 1.111 ns, func and shift
     - +143.9, +419.9 ps
     - +173.1, +379.5 ps
     -
   * - Hold at FF
     - +10.6 ps
     - +13.4 ps
     - the flow's margin is 10 ps
   * - ``clk`` mean arrival at the registers, SS
     - 178.7 ps
     - 219.0 ps
     - a deeper tree (run R18)
   * - Port registers' offset from the mean
     - 11.1 ps
     - 20.8 ps
     - bound 50 ps at 1 GHz
   * - Static drop at 1 GHz, VDD and VSS
     - 1.97% (13.8 mV), 1.87%
     - 1.89% (13.2 mV), 1.79%
     - limit 3%
   * - Static drop at 900 MHz, VDD
     - 1.78% (12.5 mV)
     - 1.70% (11.9 mV)
     -
   * - Standard cells, synthesized and final (taps, spares apart)
     - 49,679 and 58,249
     - 49,911 and 62,006
     -
   * - Clock-tree buffers, buffers on long nets, setup repair
     - 631, 5,728, 1,058
     - 723, 8,150, 1,052
     -
   * - Hold cells: shift paths, into macros, other
     - 695, 96, 662
     - 1,051, 251, 1,130
     -
   * - SLVT share, and its leakage over LVT at TT
     - 3.4%, 0.025 mW
     - 14.3%, 0.121 mW
     - limit 32%
   * - Spare reach and area
     - 20.8 um, 1.71%
     - 20.4 um, 1.65%
     - 91 clusters, 1,456 cells
   * - Sustained accesses, hit latency
     - 1,806, 6 cycles
     - 1,806, 6 cycles
     -
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - survivors 102 (new) and 103, see below

Release 2.2's cell counts are release 2.1's (run R14), since its fix took
spare cells.

Paths that decided
------------------

The 16 macro gates' enables, the paths that finding P1 of the review
feared, have +95.7 to +133.0 ps at 1.000 ns in sign-off's timing, from the
store buffer's drain index through bank arbitration::

    0.095710  g_bank[3].u_bank.u_sram_way01.u_clock_gate.u_cell/ENA  from u_store_buffer.stage1_index[1]

The data macros are clocked 48 to 74 ps after the registers' mean at SS
(the tag macros 11 to 27 ps), so hold at their inputs needs the 251 hold
cells above, and the worst macro input hold at FF is +18.3 ps
(``g_bank[4].u_bank.u_sram_way23.u_macro/wd_in[39]`` from
``u_miss_table.beat_data[39]``). The worst setup paths at 1.000 ns no
longer touch a macro's clock::

    0.062144  u_load_buffer.staged[32]$_DFF_P_/D          from u_load_buffer.ready_q[14]$_SDFF_PP0_/QN
    0.063822  u_store_buffer.count[2]$_SDFF_PP0_/D        from req1_valid
    0.064387  g_bank[1].u_bank.u_sram_way01.u_macro/addr_in[7]  from u_store_buffer.stage1_index[1]$_DFF_P_/QN
    0.066273  u_writeback.sent[0]$_SDFFE_PP0P_/D          from m_axi_wready

Mutants
-------

The draw changed with the RTL. Survivor 103 inverts bank 1's half select,
as in earlier draws. Survivor 102 is new: load-buffer slot 25's
``written`` held at 1 as the condition of its ``no_entry`` update. The
locked testbench builds no case with a load that waits for a miss entry
in slot 25, so it stays a listed miss. No drawn mutant only keeps a clock
running; the one on a new gate, the beat gate's clock held at 1, was
caught by ``+test=latency``.

Not run
-------

- No extra DRC window draws were run on this layout.
- No top-level timing was run with release 3.0's models.
- Antennas were not judged: sign-off has no antenna rules for the kit.
- The power of a real SRAM on a clock edge while it is deselected was not
  known here; the saving is what the kit's views charge.
- The placement's spread of the gated groups, which deepened the clock
  tree (run R18), was not mended.
