==========================================
Run r07: routing of the trial netlist
==========================================

The clock tree database of run r06 (trial netlist, commit 9095991) went
through the stock global route stage with repair at both corners, and then
into detailed routing, at 8 threads in flow variant ``base``. Global routing
had no overflow and met timing after repair:

.. code-block:: text

   M2   649192   345032   53.15%   0 / 0 / 0
   M4   672837   293685   43.65%   0 / 0 / 0
   M6   467018   186235   39.88%   0 / 0 / 0
   Total 3801284 1338187  35.20%   0 / 0 / 0
   final | 1 | 24 | 3 | 0 | 1 | +0.0% | 0.631 | ...    (setup, 552 endpoints at -99 ps)
   [INFO RSZ-0032] Inserted 262 hold buffers.

Detailed routing stopped after 14 minutes, 20% through its first iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net
     clock_macro_u_tracker_entry_bank_0__u_entries_u_macro_net in worker of
     routeBox ( 207480 39900 ) ( 211470 43890 ).

The macro's clock pin is an M4 square of 24 nm at y = 42.456 um. The M4
tracks lie at 12 + 48k nm, so the pin's centre falls halfway between two
tracks. The macros stood flush with the core edge at y = 1.080 um, which puts
every M4 pin of all twelve macros off track in the same way. A clock net is
routed on M4 to M7 only, so it could reach the pin on M4 alone and found no
path.

To see whether the pins alone stop routing, the clock nets were allowed
down to M2, global routing was redone from the repaired database, and timing
was repaired again at global route (setup from -81 to +0.43 ps, hold +14.75
ps, 252 hold buffers). Detailed routing then stopped 9 minutes in, on signal
nets of the same macros:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net
     u_scheduler.u_context.bank\[0\].u_word_l.read_data\[15\] in worker of
     routeBox ( 39900 0 ) ( 43890 3990 ).
   [ERROR DRT-0255] ... write_address\[2\] ...
   [ERROR DRT-0255] ... write_data\[0\] ...

The floorplan now raises each macro by the 24 nm that puts its pins' centres
on the M4 tracks (commit 0abd037). The trial netlist was not placed again,
because the frozen RTL (commit 0fa7a9e) was already in the flow with that
floorplan (run r08). The trial netlist therefore has no routed database, no
GDS and no sign-off run. Nothing after global routing was judged on it.
