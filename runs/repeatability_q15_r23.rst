Repeatable builds, probes Q15 to Q18 and run R23
================================================

Release 1.0 was built twice more from clean checkouts of one commit. R21 on
this machine and a later build on a second machine of the same kind gave the
same lane (final netlist md5 a2ffcc12c79f3073264fef3d1d46ebe4), while R20 and
R22 gave another (a2603e4b0b4c...). Both outcomes pass sign-off, but the top's
setup margin moves from +33.2 ps (R22) to +11.7 ps between them, so a user of
``make signoff`` could not tell which block the README describes.

Where the builds part
---------------------

The lane's databases of R21 and R22 were compared stage by stage. The placed
database (``4_place.odb``) is the same file in R20, R21 and R22. The tree
stage's database (``4_cts.odb``) differs, and its two logs differ in three
lines only, all from the last step, ``optimize_mirroring``:

.. code-block:: text

   R21   [INFO DPL-0020] Mirrored 20555 instances   HPWL after 279479.0 u
   R22   [INFO DPL-0020] Mirrored 20554 instances   HPWL after 279479.3 u

Every figure before it, down to the legalizer's HPWL and the hold repair's
7,246 buffers, is equal. Probe Q15 ran the tree stage of 8359e61 four times on
R22's placed database at eight threads, two at a time:

.. list-table::
   :header-rows: 1

   * - Copy
     - Address randomization
     - Mirrored
     - ``4_cts.odb`` md5
   * - a
     - on
     - 20555
     - 345399a03b86 (R21's)
   * - b
     - on
     - 20554
     - 3175eaf57ba9 (R20's and R22's)
   * - c
     - off (``setarch -R``)
     - 20555
     - b1748c85ffee (a third)
   * - d
     - off
     - 20554
     - 3175eaf57ba9

The mirroring pass breaks ties by the order of its objects in memory. After
the stage's threaded steps (hold repair with eight threads) that order depends
on how the threads' allocations interleave, so turning off address
randomization does not fix it.

Probe Q16 wrote the database just before the mirroring and ran
``optimize_mirroring`` on it in fresh sessions that only read the database:
four at eight threads one after the other, three at four threads side by
side, one at one thread, one at eight threads without address randomization.
All nine gave the same orientation of every instance (20,555 mirrored).

Fix
---

Both stages that mirror cells (placement and clock tree) now write their
database, run ``optimize_mirroring`` in a session of its own at one thread
(``flow/scripts/mirror_session.tcl``), and copy its orientations and
locations back (``flow/scripts/mirror_cells.tcl``), so that nothing before the
mirroring in the stage's own session can change its result.

- Probe Q17 ran the new tree stage twice side by side on R22's placed
  database: both wrote ``4_cts.odb`` md5 345399a03b86, the database of R21
  and of the second machine's build.
- Probe Q18 ran the new placement stage on R22's power-grid database: the
  same ``4_place.odb`` as every earlier build (341d9f787a0f).

Every later stage of the lane repeated exactly in the earlier builds once its
input was the same: R20 and R22 from one tree database, and R21 and the
second machine from the other, gave byte-identical final netlists and DEFs.
The top's stages had repeated from one placement in probe Q14.

Run R23 built the lane from a clean clone of 918f0b0, which holds the fix, to
GDS (``make lane-final`` at eight threads, 58 min beside other work). Its
placed and tree databases are those of Q18 and Q17, and its final files match
R21's and the second machine's:

.. list-table::
   :header-rows: 1

   * - File
     - R23
     - Second machine (49ccabb)
   * - ``6_final.v``
     - a2ffcc12c79f3073264fef3d1d46ebe4
     - a2ffcc12c79f3073264fef3d1d46ebe4
   * - ``6_final.def``
     - 4de45dbfaf68388f3af50ac40734a615
     - 4de45dbfaf68388f3af50ac40734a615

Two clean builds side by side
-----------------------------

The release run R24 and a second clean build R25 of b2267dd, run side by side
on one machine, gave byte-identical final netlists and DEFs at both levels,
and the same lane as the second machine (record of the release run R24).
