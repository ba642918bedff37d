Runs
====

One row for each run that decided something, newest last. Slack is the worst
setup slack at SS (0.63 V, 100 C) with the flow's constraints, from placement
parasitics unless the stage says otherwise. Hold is at FF. A dash means that
the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``lmx_tile`` first placement
     - ``5ce3cd8``
     - placement
     - +33
     - 0
     - \-
     - \-
     - \-
     - 3,789
   * - ``lmx_tile`` clock tree trial
     - ``5ce3cd8``
     - clock tree
     - about 0
     - \-
     - -41
     - \-
     - \-
     - about 4,230
   * - ``lmx_tile`` with a local reset register
     - ``7844df7``
     - placement
     - +81 (+88 in ``func``)
     - 0
     - \-
     - \-
     - \-
     - 3,818

   * - ``lmx_fabric`` ``base``, 28 um spine
     - ``5ce3cd8``
     - global route on placement
     - \-
     - \-
     - \-
     - 70,242
     - \-
     - \-
   * - ``lmx_fabric`` ``s36``, 36 um spine
     - ``5ce3cd8``
     - global route on placement
     - -39.75
     - -278.7
     - \-
     - 13,290
     - \-
     - \-

   * - ``lmx_fabric`` ``base``, rebuilt from committed files
     - ``8b28260``
     - placement
     - +12.25
     - 0
     - \-
     - \-
     - \-
     - \-

   * - ``lmx_tile`` clock tree and global route trial
     - ``975185f``
     - global route, stopped
     - +10.1 (after the tree)
     - 0
     - -4.5
     - 3,601 (1,427 places)
     - \-
     - about 4,270

Records:

- ``middle_count.rst``: the cell counts that set ``MIDDLE_COUNT``.
- ``lmx_tile/placement.rst``: the tile's placement runs.
- ``lmx_tile/routing_trial.rst``: the tile's clock tree and global route trial.
- ``lmx_fabric/placement.rst``: the block's floorplan, placement and global
  route.
