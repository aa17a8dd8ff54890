======================================================
Run r19: clean run of release 1.1, stopped in routing
======================================================

``make signoff RUN=r19`` at commit 4b9f47b in a fresh clone with an empty
build folder, 8 threads, started at 02:52 beside the resumed runs r17 and
r18. Its databases through the clock tree (``3_place.odb``,
``4_1_cts_tree.odb``, ``4_cts.odb``) were byte-equal to r17's and r18's, and
global routing gave the same setup and hold (+50.35 and +12.17 ps).

It was stopped at 04:02, 7 minutes into detailed routing, by ending its
process group. Its detailed route would have reached 32.5 GB beside the
sign-off run of r18 and the Liberty check of r17 (about 15 and 11 GB), over
this machine's 47 GB, and it could not have ended before the session closed.
No verdict was reached. A ``make signoff`` from an empty build folder to its
end at the release commit is still to be done.
