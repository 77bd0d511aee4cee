Hand-off SDC by mode and corner, run R20
========================================

Chip integration gets one SDC for each level, mode and corner, which names
no installed script, variable or repository path. ``make handoff-sdc`` writes
them from the routed databases (``LEVEL_MODE.sdc`` at SS and
``LEVEL_MODE_FF.sdc`` at FF) and copies ``derate.tcl`` and ``limits.tcl``
beside them under ``constraints/``. You source ``derate.tcl`` after the SDC
for the same corner. It was run on R20 with the scripts of eba8428, into a
new folder, and read the SDCs back on R20's hand-off netlists and SPEFs::

    make handoff-sdc HANDOFF=$PWD/build/handoff_new SDC_CHECK_DIR=$PWD/build/handoff

No file of R20 and no link under ``build/`` was written.

Limit script
------------

The clock uncertainty and the design rules moved from both levels' SDCs into
``limits.tcl``, which each SDC sources after its clocks (64fcab6). The old
and the new SDC were read in OpenSTA on R20's final netlists and SPEFs with
propagated clocks, one session each, and gave the same ``write_sdc`` output,
read log and path reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - ``write_sdc``
   * - kura_lane
     - func
     - SS, FF
     - +37.7, +275.1
     - +23.6, +7.7
     - identical
   * - kura_lane
     - shift
     - SS, FF
     - +6398.8, +6667.4
     - +31.9, +10.9
     - identical
   * - kura_tes
     - func
     - SS, FF
     - +6.8, +223.7
     - +23.0, +8.8
     - identical
   * - kura_tes
     - shift
     - SS, FF
     - +725.4, +821.0
     - +23.0, +8.8
     - identical

The same held at SS, without parasitics, for the SDC read from the
repository root without ``REPO_DIR``, with ``WRITE_VIEWS`` set, and before the
clock tree (ideal clocks, as the stock flow reads it). These sessions ran in
``sta`` without the LEFs, so the mean-arrival reference can fall on another
register than in openroad (lane setup +37.7 ps here, +38.1 ps below).

Reference pins resolved
-----------------------

The level's own SDC gives each port delay a reference pin, the register
clock pin nearest the mean clock arrival. OpenSTA adds that pin's arrival of
the same side (late for ``-max``, early for ``-min``) to an input delay and
subtracts it from an output delay. ``mode_sdc.tcl`` reads the SDC on the
routed database with the extracted SPEF, propagated clocks and the corner's
derates, and writes each delay as that sum, counted from the ideal clock
edge. Each file's header names its reference registers, for example
``gclk`` of ``kura_lane`` in func mode at 314.67 ps early and 395.15 ps late
at SS, and at 190.31 ps and 229.94 ps at FF.

Read back
---------

Each SDC was read in a fresh openroad session on the hand-off netlist and
SPEF (the top with the hand-off lane views), followed by ``derate.tcl``. The
level's own SDC was read in a second session on the same inputs. Any warning
while reading fails the check, as does a worst slack more than 0.1 ps from
the level's own, over all paths, the input paths or the output paths.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Object lists
     - Warnings
     - Setup, own / hand-off (ps)
     - Hold, own / hand-off (ps)
     - Largest difference (ps)
   * - kura_lane
     - func
     - SS
     - 5326
     - 0
     - +38.1 / +38.1
     - +23.6 / +23.6
     - 0.0002
   * - kura_lane
     - func
     - FF
     - 5326
     - 0
     - +275.3 / +275.3
     - +7.4 / +7.4
     - 0.0001
   * - kura_lane
     - shift
     - SS
     - 5326
     - 0
     - +6398.8 / +6398.8
     - +31.9 / +31.9
     - 0.0005
   * - kura_lane
     - shift
     - FF
     - 5326
     - 0
     - +6667.4 / +6667.4
     - +10.9 / +10.9
     - 0.0000
   * - kura_tes
     - func
     - SS
     - 8399
     - 0
     - +6.8 / +6.8
     - +23.0 / +23.0
     - 0.0001
   * - kura_tes
     - func
     - FF
     - 8399
     - 0
     - +223.7 / +223.7
     - +8.8 / +8.8
     - 0.0000
   * - kura_tes
     - shift
     - SS
     - 8339
     - 0
     - +725.4 / +725.4
     - +23.0 / +23.0
     - 0.0005
   * - kura_tes
     - shift
     - FF
     - 8339
     - 0
     - +821.0 / +821.0
     - +8.8 / +8.8
     - 0.0010

The differences come from the four decimals of the written delays. The
worst setup of each level in func mode is a port path (lane
``spine_in_fill_data[10]``, top input stream), so the resolved delays are
what those figures test.

Why one SDC per corner
----------------------

The first version wrote one file for each mode, with the SS arrivals. Read
at FF, where the clock arrives 120 to 210 ps earlier, it missed the level's
own SDC on every port path:

.. list-table::
   :header-rows: 1

   * - Level, mode at FF
     - Input hold, own / SS file (ps)
     - Output hold, own / SS file (ps)
   * - kura_lane func
     - +7.4 / +131.8
     - +49.1 / -75.3
   * - kura_tes func
     - +18.2 / +137.7
     - +33.7 / -127.6
   * - kura_tes shift
     - +21.8 / +154.7
     - +32.0 / -129.9

An SS file used at FF would hide input hold misses and report false output
hold misses, so each corner now has its own file (09af61f).

Bad input
---------

A copy of ``kura_lane_func.sdc`` with ``lane_id[0]`` spelt ``lane_idd[0]``
was read back the same way. The check printed three times
``[WARNING STA-0366] port 'lane_idd[0]' not found.``, then ``5326 object
lists read, 3 warnings`` and ``FAIL``, and make stopped with exit 2. The
slacks did not move, so the warning count is what caught it.

Sign-off timing with the new SDCs
---------------------------------

``signoff run signoff/NAME.toml --only timing -j 2`` read each level's SDC
with ``limits.tcl`` from the repository root, into a folder of its own. All
8 timing checks passed at both levels, with the figures of SO28 and SO29:

.. list-table::
   :header-rows: 1

   * - Level
     - ``sdc`` items
     - ``slack`` items
     - Setup (ps)
     - Hold (ps)
   * - kura_lane
     - 22
     - 36
     - +38.084
     - +7.406
   * - kura_tes
     - 23
     - 36
     - +6.818
     - +8.789

Not run
-------

No flow stage was run again with the new SDCs. The stock flow's read was
checked only as the pre-tree read in OpenSTA above. No TT file is written, since sign-off times SS and FF. In a
parallel make, ``handoff-sdc`` can start before the hand-off netlists are
copied, and then stops with a missing file.
