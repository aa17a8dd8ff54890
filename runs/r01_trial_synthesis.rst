=============================
Run r01: trial synthesis
=============================

The flow's synthesis settings were brought up on the RTL as it stood while the
units were being written (some units were still port-complete stubs). The run
proved the settings (slow corner, ``-noabc``, no adder map, the macros as
black boxes with their Liberty) and the hooks, and decided nothing about size.

.. code-block:: text

   47619 5.42E+03 cells
   Chip area for module '\csched': 5423.045580

Synthesis took 2 minutes 46 seconds. The complete RTL was synthesized in run
r02.
