Run R25: release 3.2 rebuilt on a replaced machine
==================================================

The machine that ran R24 was replaced by a new one of the same kind, on
Debian 13, before release 3.2's issue was closed. The four team tools
report the versions that ``tools/README.rst`` lists. R25 rebuilt release 3.2
there from a fresh clone of commit 5dc3de4 (release 3.2's commit f71673b
and the records after it, none of which changes a layout input) with an
empty ``build/``: ``make signoff THREADS=8``, without ``--record``, then
``signoff run signoff/lsu_1ghz.toml --release`` on the same checkout.

What it showed:

- The final DEF's SHA-256 is ``dff6173a…``, equal to
  ``eco/base_3.2.sha256`` and to run R24's, so the layout repeats byte for
  byte at eight threads on the new machine. The abstract and both timing
  models written by ``make views`` equal ``views/lsu.lef``,
  ``views/lsu_slow.lib`` and ``views/lsu_fast.lib`` (``cmp``), and the
  checkout had no changed file after the run.
- ``make signoff`` took 59 minutes and gave::

      SIGNOFF PASS lsu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
      SIGNOFF PASS lsu_1ghz: 29 passed; not applicable: lock, frozen, antenna, levels, faults

  with every own check passing before it. Each figure of ``goals`` equals
  R24's: cell area 8,807.3 um2, wire 6.908e+05 um, setup +60.84 ps at
  1.000 ns and +171.84 ps at 1.111 ns, hold +11.27 ps, power 103.49 and
  93.291 mW, 1,806 accesses per 1,000 cycles, hit latency 6, stray beats
  828 and 882.
- The release run took 19 minutes and gave::

      PASS  faults       10 of 10 items passed, 27 s
      PASS  record       30 of 30 items passed, 0 s
      SIGNOFF PASS lsu_1ghz: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check was not applicable in either run, because the clone lay in
a folder where sign-off does not find the locked limits. R24's release run,
from the project's own checkout, judged it (31 passed). ``signoff lock`` run
on the project's checkout of the same commit in this session printed
``LOCK PASS``.

The views check of this run gave the table of model against flat timing
that the integration notes now show for release 3.2 (R24's record says that
table was still release 3.1's). CI (``.ci/run`` with an empty ``HOME`` on a
clean clone of 5dc3de4) passed on the new machine in 12 minutes 45 seconds.

Nothing in this run was recorded with ``--record``; ``runs/signoff.csv``
keeps R24's figures.
