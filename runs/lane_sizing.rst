Lane sizing (runs S1 and S2)
============================

The plan sets the number of multiply-add units per lane after the first
synthesis, at the count whose lane comes nearest the planned 27,000 cells
(design review R6). Runs S1 and S2 synthesized the lane at one, two and three
units with ``make lane-sizes`` (ORFS synthesis at the slow corner, LVT, RVT and
SLVT cells, no adder map, ``-noabc``, flops mapped to ``DFFHQN``).

.. list-table::
   :header-rows: 1

   * - Run
     - NUM_FMA
     - Cells
     - Cell area (um2)
     - Flops
   * - S1
     - 1 / 2 / 3
     - 47,988 / 54,906 / 66,222
     - 9,018.6 / 9,897.4 / 11,201.4
     - 6,439 / 7,133 / 8,132
   * - S2
     - 1 / 2 / 3
     - 41,023 / 49,290 / 59,588
     - 5,414.0 / 6,408.9 / 7,630.6
     - 6,317 / 7,011 / 8,010

One unit comes nearest the plan in both runs, so ``tes_pkg`` sets
``NUM_FMA`` to 1. The lane is still about 1.5 times the planned size, and that
measured size is reported rather than cut or padded. Most of the excess is the
weight unit, which holds two FP32 multipliers and two 512-bit weight sets so
that a set is ready within 16 cycles, as an edge point needs. A module trial
put it at about 20,400 cells on its own.

With one unit an inner quad point takes 64 lane cycles, and the sustained
workload measures 11.42 cycles a point against the requirements' proportional
bound of 16.4. The locked goal of 8.2 is the figure for two units, so the
goal ``bench_cycles_per_point`` stands in ``signoff/pending``.

Not run: a synthesis with the default ABC mapping, which would change the
counts but not the choice.
