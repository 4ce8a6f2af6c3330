scan_en buffer tree
===================

The first run of the floorplan check on a placed RTL layout failed two scan rules:

.. code-block:: text

   FAIL scan_chains    chain 0 does not reach scan_out[0]; ... 0 of 8978 scan flops lie on the chains
   FAIL scan_enable    the port drives 9035 pins, its tree 9035 scan and gate pins

Cause
-----

scan_en is held by case analysis in both modes (0 in func, 1 in shift), so no timing or design-rule
repair sees a transition or a limit on it, and the port was left driving all 8,978 scan enables and the
57 clock-gate test enables alone. The chain failure was a fault of the check itself: timing repair had
moved some scan inputs behind the functional inverter of the previous flop and an inverter of its own,
which the trace did not follow.

Fix
---

The scan stage builds the tree itself after stitching: the enable pins in the chains' serpentine order,
40 to a BUFx4f at their centre, then 12 to a BUFx8, until the port drives 12 or fewer. The tree is held
from later repairs. The check now follows buffers and inverters along a chain.

.. list-table::
   :header-rows: 1

   * - run
     - port load
     - tree
     - chains traced
   * - before
     - 9,035 pins
     - none
     - 0 of 8,978 flops
   * - after
     - 2 buffers
     - 247 buffers in 3 levels
     - 8,978 of 8,978 flops

The timing of the two runs is not compared, since the RTL changed between them. Slew on the tree is
not checked by any mode, as the enable never switches in either; a mode that switches scan_en (capture)
does not exist yet.
