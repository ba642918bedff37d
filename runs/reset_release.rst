Core reset release
==================

A memory result that port ``j`` sampled in the first cycle out of a core reset
was neither delivered nor parity-checked, so ``MEMORY_PARITY_ERRORS[j]`` read 0
where the interface specification asks for 1. Each tile registers the
synchronised reset once more before its lanes use it (``lane_rst_n``), while
the top's logic took it straight from ``u_core_reset_sync``. The tiles
therefore entered and left reset one ``clk`` edge after the top, and at the
edge that sampled the result the memory port's rank-1 valid register was still
held in reset while the top's counters already ran.

The top's logic now takes the synchronised reset through one register of its
own (``top_rst_n`` in ``rtl/lmx_fabric.sv``), as each tile does. The tile is
unchanged. Every unit of the core, the tiles' request lanes, delay lines and
error flags included, now sits behind exactly one register after the
synchroniser, so the whole core enters reset on the second ``clk`` edge after
``rst_n`` falls and leaves it on the third edge after ``rst_n`` rises. That
moves the release by one edge at the ports (``st_slot`` shows 0 one cycle
later), and the specification's section Clocks and resets, the reference
model's description of a reset cycle and the testbench's reset tracking say so.
A register with an asynchronous clear in its place would have aligned the
release but not the entry, and a tile fed from the synchroniser's first stage
would have spread an unresolved level to nine second stages across the block.

Testbench
---------

The bench tracks the core reset by the new edge counts and checks ``st_slot``
at every edge, 0 in the first cycle out of every reset. The new run
``+test=reset_release`` presents one result with one wrong parity bit on one
memory, sampled in the last cycle in reset (count 0 expected), the first cycle
out (1) and the second cycle out (1), for resets of 1, 1.6, 3 and 7 cycles and
rises 3, 282, 470, 658 and 938 ps after a ``clk`` edge, on all 32 memories (60
judged cases). Resets of 5 ps and 400 ps are run and printed but not judged,
since the specification asks for at least one cycle. They all read 0, 1 and 1.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - Result
   * - RTL of ``e26c96e``, bench with the old reset timing
     - 30 errors, each a count of 0 where 1 is expected in the first cycle
       out, for example ``MEMORY_PARITY_ERRORS[10] after a parity error in
       the first cycle out of reset (5 ps reset, rise 3 ps after an edge):
       DONE 0, expected DONE 1``
   * - RTL of ``e26c96e``, new bench
     - fails on ``st_slot`` (``st_slot shows 1 in the first cycle out of
       reset``, and it went to 0 one edge early at every reset); the counts
       then match the new timing, since the tiles already left reset at the
       third edge
   * - new RTL, new bench, ``MIDDLE_COUNT`` 4
     - every run passes
   * - new RTL, new bench, ``MIDDLE_COUNT`` 6 (a copy of the RTL)
     - every run passes except ``power_virus``, which stops on its own check
       that the committed virus schedule uses every middle-stage link; that
       schedule is written for four middle switches

The old-timing runs used scratch copies of the bench that were not committed.

Sign-off function checks
------------------------

``signoff run signoff/lmx_fabric.toml --only lock,design,bench,coverage,mutants
-j 4`` on the work tree of this change (``SIGNOFF PARTIAL``, the function
checks alone):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        14 of 14 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 618 s

Line coverage is 99.216% (506 of 510) and branch coverage 98.361% (180 of 183).
The mutants are caught 30 of 30 over all modules and 19 of 20 in control logic.
The survivor inverts the ring node's capture condition of the core's refused
bit (``rtl/lmx_ring_node.sv``, line 279), the one described in
``runs/mutants.rst``, which cannot reach an output. The bench's runs take
about 41 s together, over signoff's aim of 40 s. The four-state reset check
(``tests/reset_check/run.sh``) passes, and the model tests give 54 passed and
4 skipped (the skipped ones need built hand-off views).

Not yet run on this change: equivalence and the gate-level bench (they need
the block's new synthesis), and the layout of the block, which the new
register changes. The tile's netlist is unchanged.
