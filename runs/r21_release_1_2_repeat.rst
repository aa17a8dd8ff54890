=====================================================
Run r21: release 1.2 repeated from a clean checkout
=====================================================

What was run
------------

Run r20 built release 1.2 in two parts, ``make route`` at commit 3276614 and
``make signoff`` at commit 90c29cb, with a failed first sign-off in between.
Run r21 builds the same release in one command from an empty build folder,
to show that a clean checkout gives the same layout.

``make signoff RUN=r21`` ran at commit 7bbcf0f in a fresh clone with an empty
build folder, 8 threads, from 18:57. Every stage input from synthesis to the
views is the same file at 7bbcf0f as at 90c29cb, and every stage stamp of
run r21 equals run r20's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Finished
     - Note
   * - Synthesis to detailed placement
     - 19:12
     -
   * - Clock tree and its repair
     - 19:34
     -
   * - Global route
     - 19:52
     - 17.7 min, 4.7 GB
   * - Detailed route
     - 21:03
     - 71.8 min, 31.9 GB, 0 violations after nine iterations
   * - Repair, finish, views
     - 21:33
     -
   * - Sign-off run
     - about 22:00
     - SIGNOFF PASS, 29 checks

Comparison with run r20
-----------------------

Every database, netlist and DEF of the two runs is byte-equal, from
``1_synth.odb`` through ``5_2_route.odb`` to ``6_final.odb``, ``6_final.v``
and ``6_final.def``, and so are the route guides and the repair stage's
report and swap list (``5_3_electrical.rpt``, ``5_3_swaps.txt``). The SPEF
files differ only in their ``*DATE`` line, and the GDS files only in the
dates of their library and structure records (17,663,798 records compared).
The hand-off views differ only in the run name and commit that they carry,
in the GDS dates and in the SPEF dates.

The sign-off reports of the two runs give the same value for every figure
except the RTL simulation time (12.1 s in r20, 10.8 s in r21), and the same
text for every item except the paths of their own folders.

Sign-off
--------

The sign-off run of ``make signoff`` at 7bbcf0f:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 256 s
   PASS  electrical   19 of 19 items passed, 456 s
   PASS  slack        54 of 54 items passed, 460 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  faults       11 of 11 items passed, 254 s
   SIGNOFF PASS csched: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The own checks of ``make signoff`` gave the same results as run r20's.
``make scan_shift``, ``make four_state``, ``make clock_switch_netlist``,
``make clock_switch_sdf``, ``make check_liberty``, ``make clock_report`` and
``make slvt_share`` pass, and ``make utilization`` fails at 54.51% against
52.0 to 54.0% (listed as ``floorplan_utilization``). The clock report is
byte-equal to run r20's, and the timed rate switch report differs only in
its simulation times. ``make`` therefore ended with an error, as in run r20.

Sign-off at commit 2deb921
--------------------------

Commits after 7bbcf0f change the documents, the clock report and the two
testbenches, and no stage input. ``signoff run signoff/csched.toml -j 4
--release`` at commit 2deb921, in a second clone on run r21's build folder
with its own output folder, ran from 21:42 to 22:41:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 237 s
   PASS  bench        18 of 18 items passed, 1231 s
   PASS  gatesim      24 of 24 items passed, 1892 s
   PASS  faults       15 of 15 items passed, 1238 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS csched: 30 passed; not applicable: lock, antenna, rebuilt, levels

The fifteen faults are the twelve entries of the eleven deliberate bugs in
the DRR rounds (``held_keeps_round`` is tried at the top-level bench and at
the scheduler bench) and the three layout faults. ``make clock_report`` at
2deb921 on the same build gives the column and branch tables quoted in run
r20's record.

Not run
-------

No layout was built from commit 2deb921 itself. Its stage inputs are those
of 7bbcf0f, and its sign-off ran on run r21's build folder.
