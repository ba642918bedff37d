Mutants of the block testbench
==============================

signoff's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. Both runs below used
``signoff run signoff/lmx_fabric.toml --only bench,mutants -j 8`` on the RTL of
commit ``7844df7``.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Runs in all
   * - commit ``802f043``
     - 23 of 30 (fail)
     - 16 of 20
     - 33.8 s, 96,567 cycles
   * - with the better tests (committed in ``04d0e75`` and ``dfeebf9``)
     - 29 of 30
     - 16 of 20
     - 41.3 s, 113,306 cycles

The first run's survivors showed four gaps in the bench, each now closed:

- Request payloads carried a sequence number whose top byte was always 0, so
  one byte's parity checker never saw a 1 on a data bit. Every payload bit
  outside the encoded part is now random.
- The parity run read 20 of the 80 counters. It now reads all of them after
  the drain, with most counters between 130 and 160.
- The traffic ran on one schedule, so some compares in the select decoders
  and some terms of the table's register read multiplexer were never
  exercised. The random run now takes its odd slots from a second generated
  schedule (122 writes) and reads back two entries of every slot under
  traffic, and the conflict run ends on a slice of another generated schedule.

The five remaining survivors cannot reach an output:

- Four change a lane's clock-gate enable in a rank-1 or delay register (a
  load while valid is low, or in reset). Such a register's data is used only
  when its own valid is 1, which needs a cycle in which the design and the
  mutant load the same data. The rule that data outputs hold while valid is
  low applies to the rank-5 port registers, which the bench checks in every
  cycle.
- One inverts the ring node's capture condition of the core's refused bit.
  The bit changes only on the edge that raises the acknowledge, and the node
  sees the acknowledge two edges later, so the mutant has already copied the
  same value.

signoff could not prove these equal within its time limit on a design of this
size, so they count as survivors. The bench now takes 41.3 s for all runs on
a quiet machine, just over signoff's aim of 40 s, and the table read-back
covers 32 of the 256 entries, because reading every entry over the ring takes
about 18,000 core cycles.

The short core-reset test added later to the reset run (commit ``c3c6c73``)
left both counts unchanged in the landing checks' own run, where signoff's
bench check measured 43 s for all runs.

The reset-release run and the new reset timing of the bench (commit
``c97adf3``) left both counts unchanged, 30 of 30 and 19 of 20, with the same
ring-node survivor (``runs/reset_release.rst``).
