Run R17: where release 2.2's power goes
=======================================

R17 breaks release 2.2's TT power on the sustained workload down by line,
before any change for release 3.0. It reads run R16's sign-off output of
both configurations (``report.json``, ``power/instances.tsv``,
``activity/activity.tcl``) and R16's final DEF through
``make power-breakdown``, which runs ``flow/power_breakdown.py``. The
script stops on a missing file or section, an activity line that it can't
parse, a clock-net sink of an unknown kind, or lines that don't add up to
sign-off's ``power_mw`` within 0.1%. ``make power-breakdown-bad`` appends
an activity line without its duty and sees the script stop on it::

    power_breakdown: FAIL, .../activity/activity.tcl:266000: unparsed line: set "::so::activity(clk)" {2e+09}

Breakdown
---------

.. list-table:: Release 2.2 at TT on the sustained workload (run R16's sign-off, mW)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Line
     - 900 MHz
     - 1 GHz
     - How it is found
   * - macro clock pins
     - 48.42
     - 53.80
     - 1.345 pJ a clock edge in the macros' views, times each clock pin's
       toggle rate
   * - macro data pins
     - 0.24
     - 0.27
     - the rest of the macros' internal and switching power
   * - macro fixed estimate
     - 56.00
     - 62.36
     - sign-off's ``macro_power_mw`` less the macro instances
   * - macro leakage
     - 2.58
     - 2.58
     -
   * - clock-tree buffers and gates
     - 3.87
     - 4.30
     - buffers and clock gates on the clock nets
   * - register clock pins
     - 7.76
     - 8.62
     - 0.625 fJ a clock edge (fitted over the 10,280 ``SDFHx1`` of LVT),
       times each register's clock rate
   * - register data
     - 2.13
     - 2.37
     -
   * - combinational logic
     - 8.34
     - 9.26
     -
   * - standard-cell leakage
     - 0.07
     - 0.07
     -
   * - total
     - 129.42
     - 143.63
     - equal to sign-off's ``power_mw``

The macros take 119.0 of the 143.63 mW at 1 GHz, as the issue says, and
the clock pins of all 20 of them take 53.8 mW of that, on every cycle.
The 16 data macros' chip enables are high in 12.7 to 15.6% of the cycles
(13.9% on average, at both grades), and the four tag macros' in 98.5 to
98.6%. Every macro is clocked in 100% of the cycles.

Of the 42 clock gates, the 32 load-buffer gates are open 0.0 to 14.8% of
the time (3.9% on average), the 8 store-buffer gates 6.6 to 6.9%, and the
two write-back gates 0.0% (the workload evicts nothing dirty in its window).
They hold 3,456 of the 10,311 registers, 33.5%.

.. list-table:: Registers behind no clock gate, by unit
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Registers
     - Behind no gate
   * - ``u_miss_table``
     - 2,005
     - 2,005
   * - ``u_load_buffer``
     - 2,962
     - 1,426
   * - ``u_line_state``
     - 1,084
     - 1,084
   * - ``g_pipe[0]``, ``g_pipe[1]``
     - 544 each
     - 544 each
   * - ``g_bank[0]`` to ``g_bank[7]``
     - 65 each
     - 65 each
   * - ``u_store_buffer``
     - 1,167
     - 271
   * - ``u_writeback``
     - 1,279
     - 255
   * - ``u_quota_regs``, ``u_apb_regs``
     - 113, 88
     - 113, 88
   * - others
     - 5
     - 5
   * - total
     - 10,311
     - 6,855

What it decided
---------------

Gating the 16 data macros' clocks on their chip enables attacks the macro
clock-pin line. It keeps about 14% of their 43.0 mW, a saving of about
37 mW at 1 GHz and 33 mW at 900 MHz, against the 28.7 and 25.9 mW that the
targets need. The tag macros stay ungated, since at 98.5% a gate would
save 0.2 mW. The register clock-pin line comes next: the eight bank read
registers (512 registers) and the miss table's two fill beat registers
(256) load every cycle and are read only after a read or behind a beat, so
they get gates of their own, about 0.6 mW at 1 GHz. The pipes, the miss
table's entries and the line state stay as they are, for the reasons in
the design specification (Power). The clock tree and SLVT cells are 4.3
and 2.65 mW (leakage, all cells) and are not a line worth a change of
their own here.

The breakdown's files are ``build/power/lsu.txt`` and
``build/power/lsu_1ghz.txt`` of the run's build folder; the tables above
are copied from them.
