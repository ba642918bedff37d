Project checks on the routed design
===================================

These are the project's own checks, for what ``signoff`` does not measure.
Each ran on the routed tile of commit ``30212e0`` and the routed block of run
``c35a`` (commit ``0cda6df``, in ``build/lmx_fabric/results/asap7/lmx_fabric/base``),
and each was seen to fail once on a bad input, as its script's comments
say.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Scan shift, tile
     - ``bash tests/scan_shift/run.sh tile``
     - pass: 8 chains of 626 to 650 flops at their expected lengths and
       inversions, 5,105 scan flops, on ``6_final.v`` (Verilator, 54 s)
   * - Scan shift, block
     - ``bash tests/scan_shift/run.sh fabric``
     - pass: chains of 5,590 and 5,591 flops and the ring chain of 76, all
       44,801 scan flops, on the block's ``6_final.v`` with eight copies of
       the tile's (213 s)
   * - Block layout
     - ``flow/scripts/check_block.py`` on the block's ``6_final.odb``
     - 13 passed, 1 failed. Die 648.96 x 151.74 um, aspect 4.28 (fail
       against 4.5 to 5.5); tiles in one row in R0; channels 5.04 um; 65 M7
       bands of 3.328 um every 9.984 um (33.3% of the tracks) with no block
       metal in them; SLVT share 0.45% flat; top utilization 14.7%
   * - Flat timing
     - ``bash scripts/flat_timing.sh --tile-spef ... --top-spef ...``
     - fail, below
   * - Virus toggle share
     - ``make toggle-share``
     - fail: request ranks 1 and 2 at 80.0%, response rank 1 and the delay
       line at 84.2%, request ranks 4 and 5 at 40.0% in the worst cycle,
       request rank 3 and response ranks 2 to 5 at 42 to 54% every eighth
       cycle (commit ``6156e49``, RTL activity)
   * - Four-state reset check
     - ``make reset-check``
     - passes on the RTL (earlier session); not run on the netlists

Flat timing
-----------

The whole block was timed in ``sta`` with the top's and the tile's routed
netlists and the SPEFs that ``signoff`` extracted (one RC set serves both
corners), the tile's read under each instance and the tiles' port wiring
joined into the top's by ``scripts/flat_spef.py``. No driver was left
unannotated.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ps)
     - Hold (ps)
     - Skew (ps)
   * - SS func
     - -304.3 (1,192 endpoints)
     - -33.8 (208)
     - 259.4
   * - SS shift
     - +7,422
     - -33.8 (208)
     - 259.4
   * - FF func
     - -48.0 (7)
     - -32.8 (1,899)
     - 139.4
   * - FF shift
     - +7,672
     - -32.8 (1,899)
     - 139.4

The skew is set by the top's own tree: at SS the tiles' registers see the
clock at about 581 ps and the schedule table's flops at 840 ps. The top's
tree was balanced against the tile clock pins without the tiles' own
insertion delay (243 ps at SS), and the table's entry flops sit behind
unbuffered clock gates. The hold misses that only the flat view shows come
from the same offset. The first flat run stopped on the SPEFs' name maps,
which ``flat_spef.py`` now expands.

Hand-off views
--------------

``make -f flow/lmx_fabric/Makefile views`` wrote the block's abstract,
Liberty at SS, TT and FF (one corner to a session), netlist, SDC and SPEF
from the routed block in 5 minutes. ``flow/scripts/free_bands.py`` split the
abstract's M7 obstruction around the 65 bands (``free_bands: 1 M7
obstructions split around 65 bands``), so the chip can route through them.
The views rest on the tile's views of commit ``30212e0`` and were not read
back by a chip-level run.

Not run
-------

- Flat IR for each tile instance (``scripts/flat_ir.py``) needs both
  levels' runs at the virus window; the tile's whole run predates the
  window.
- The four-state reset check on the netlists.
